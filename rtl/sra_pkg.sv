// Shared sizes and field positions of the speed-rate adapter
package sra_pkg;

  // Tracker size, set after trial synthesis (32 to 64)
  localparam int NP_ENTRIES = 32;
  localparam int NP_INDEX_W = 6;

  // Data store: 1,024 slots of 128 bits, four macros of 256 rows
  localparam int SLOTS = 1024;
  localparam int SLOT_W = 10;
  localparam int FWD_SLOTS = 960;
  localparam int NP_SLOT_BASE = 960;
  localparam int NP_SLOTS = 64;

  // Forward header store rows
  localparam int FHS_ROWS = 256;

  // Advertised credits and reserves, in PCIe units
  localparam int PH_CREDITS = 192;
  localparam int PD_CREDITS = 768;
  localparam int CPLH_RESERVE = 64;
  localparam int CPLD_RESERVE = 192;
  localparam int NPD_CREDITS = 64;

  // Read table of the emulator's own requests at the host
  localparam int READ_ENTRIES = 16;
  localparam int READ_KEY_W = 26;

  // Message classes on both emulator streams
  localparam logic [1:0] CLASS_POSTED = 2'd0;
  localparam logic [1:0] CLASS_NONPOSTED = 2'd1;
  localparam logic [1:0] CLASS_COMPLETION = 2'd2;
  localparam logic [1:0] CLASS_CONTROL = 2'd3;

  // emu_dn_tuser fields
  localparam int DN_USER_W = 25;
  localparam int DN_SEQ_LSB = 0;
  localparam int DN_CLASS_LSB = 16;
  localparam int DN_ENTRY_LSB = 18;
  localparam int DN_ABORT_BIT = 24;

  // emu_up_tuser fields
  localparam int UP_USER_W = 41;
  localparam int UP_SEQ_LSB = 0;
  localparam int UP_CLASS_LSB = 16;
  localparam int UP_ENTRY_LSB = 18;
  localparam int UP_HSEQ_LSB = 24;
  localparam int UP_LAST_BIT = 40;

  // Register ring flit
  localparam int RING_W = 48;
  localparam logic [1:0] RING_READ = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_RESPONSE = 2'd2;
  localparam logic [1:0] RING_EVENT = 2'd3;

  // PCIe completion status codes
  localparam logic [2:0] CPL_SC = 3'b000;
  localparam logic [2:0] CPL_UR = 3'b001;
  localparam logic [2:0] CPL_CRS = 3'b010;
  localparam logic [2:0] CPL_CA = 3'b100;

  // Completion credits that the emulator counts for a request of this Length field. A read
  // of n bytes takes ceil(n/64) + 1 header credits and ceil(n/16) + ceil(n/64) + 1 data credits.
  function automatic logic [7:0] cplh_of(input logic [9:0] length);
    logic [10:0] dws;
    dws = {length == 10'd0, length};
    return 8'((dws + 11'd15) >> 4) + 8'd1;
  endfunction

  function automatic logic [11:0] cpld_of(input logic [9:0] length);
    logic [10:0] dws;
    dws = {length == 10'd0, length};
    return 12'((dws + 11'd3) >> 2) + 12'((dws + 11'd15) >> 4) + 12'd1;
  endfunction

  // Scan chains: 32 core chains and the OCC control chain
  localparam int SCAN_CHAINS = 33;
  localparam int OCC_CHAIN = 32;

endpackage
