`timescale 1ps/1ps
// Scan shift through every chain of a stitched netlist
module scan_tb;

  // CHAIN_LENGTH and CHAIN_INVERTS, traced from the netlist
  `include "scan_chains.svh"

  localparam int CHAINS = 33;
  localparam int TCLK_HALF = 5000;
  localparam int LCLK_LOW = 471;
  localparam int LCLK_HIGH = 470;
  localparam int ECLK_HALF = 625;
  localparam int RCLK_HALF = 5000;

  // Every chain shifts at least this many bits out after its length
  localparam int CHECKED_BITS = 64;

  function automatic int longest_chain();
    int longest;

    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (CHAIN_LENGTH[i] > longest) begin
        longest = CHAIN_LENGTH[i];
      end
    end
    return longest;
  endfunction

  localparam int CYCLES = longest_chain() + CHECKED_BITS;

  logic        lclk = 1'b0;
  logic        eclk = 1'b0;
  logic        rclk = 1'b0;
  logic        tclk = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [32:0] scan_in = '0;
  logic [32:0] scan_out;

  // Functional inputs rest, and the functional clocks run to show that they
  // do not reach the chains in shift
  sra u_sra (
    .lclk              (lclk),
    .lrst_n            (1'b1),
    .rx_tdata          ('0),
    .rx_tkeep          ('0),
    .rx_tuser          (1'b0),
    .rx_tlast          (1'b0),
    .rx_tvalid         (1'b0),
    .rx_tready         (),
    .tx_tdata          (),
    .tx_tkeep          (),
    .tx_tlast          (),
    .tx_tvalid         (),
    .tx_tready         (1'b0),
    .tx_np_credit      (1'b0),
    .fc_ph_inc         (),
    .fc_pd_inc         (),
    .fc_nph_inc        (),
    .fc_npd_inc        (),
    .eclk              (eclk),
    .erst_n            (1'b1),
    .emu_dn_tdata      (),
    .emu_dn_tkeep      (),
    .emu_dn_tuser      (),
    .emu_dn_tlast      (),
    .emu_dn_tvalid     (),
    .emu_dn_tready     (1'b0),
    .emu_dn_ack        (),
    .emu_dn_cplh_limit (),
    .emu_dn_cpld_limit (),
    .emu_up_tdata      ('0),
    .emu_up_tkeep      ('0),
    .emu_up_tuser      ('0),
    .emu_up_tlast      (1'b0),
    .emu_up_tvalid     (1'b0),
    .emu_up_tready     (),
    .rclk              (rclk),
    .rrst_n            (1'b1),
    .ring_node_id      ('0),
    .ring_in_data      ('0),
    .ring_in_valid     (1'b0),
    .ring_out_data     (),
    .ring_out_valid    (),
    .tclk              (tclk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Functional clocks
  always begin
    #LCLK_LOW;
    lclk = 1'b1;
    #LCLK_HIGH;
    lclk = 1'b0;
  end

  always begin
    #ECLK_HALF;
    eclk = 1'b1;
    #ECLK_HALF;
    eclk = 1'b0;
  end

  always begin
    #RCLK_HALF;
    rclk = 1'b1;
    #RCLK_HALF;
    rclk = 1'b0;
  end

  // Random bits in, each chain's output compared with its input delayed by
  // the chain's length
  logic pattern [CHAINS][CYCLES];
  int   checks = 0;
  int   errors = 0;
  int   chain_errors [CHAINS];

  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      chain_errors[i] = 0;
      for (int t = 0; t < CYCLES; t++) begin
        pattern[i][t] = 1'($urandom);
      end
    end

    // Let the OCCs see scan_en before the first tclk edge
    #(20 * 2 * ECLK_HALF);

    for (int t = 0; t < CYCLES; t++) begin
      #(TCLK_HALF / 2);
      for (int i = 0; i < CHAINS; i++) begin
        if (t >= CHAIN_LENGTH[i]) begin
          checks = checks + 1;
          if (scan_out[i] !== (pattern[i][t - CHAIN_LENGTH[i]] ^ CHAIN_INVERTS[i])) begin
            errors = errors + 1;
            chain_errors[i] = chain_errors[i] + 1;
            if (errors <= 20) begin
              $display("ERROR: scan_out[%0d] is %b at shift %0d, expected %b (chain of %0d)", i,
                       scan_out[i], t, pattern[i][t - CHAIN_LENGTH[i]] ^ CHAIN_INVERTS[i],
                       CHAIN_LENGTH[i]);
            end
          end
        end
        scan_in[i] = pattern[i][t];
      end
      #(TCLK_HALF - TCLK_HALF / 2);
      tclk = 1'b1;
      #TCLK_HALF;
      tclk = 1'b0;
    end

    $display("scan_tb: %0d chains, longest %0d registers, %0d shifts", CHAINS, longest_chain(),
             CYCLES);
    for (int i = 0; i < CHAINS; i++) begin
      if (chain_errors[i] > 0) begin
        $display("scan_tb: chain %0d of %0d registers wrong in %0d of %0d bits", i, CHAIN_LENGTH[i],
                 chain_errors[i], CYCLES - CHAIN_LENGTH[i]);
      end
    end
    if (errors == 0) begin
      $display("scan_tb: %0d passed, 0 failed", checks);
      $display("PASS");
    end else begin
      $display("scan_tb: %0d passed, %0d failed", checks - errors, errors);
      $display("FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(longint'(CYCLES + 100) * 2 * TCLK_HALF);
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
