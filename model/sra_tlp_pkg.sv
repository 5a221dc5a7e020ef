// TLP and emulator message transactions for the testbench and the reference model
package sra_tlp_pkg;
  import sra_pkg::*;

  typedef enum int {
    KIND_POSTED,
    KIND_NONPOSTED,
    KIND_COMPLETION,
    KIND_UNKNOWN
  } tlp_kind_e;

  // Fmt and Type, as one byte of header DW0
  localparam bit [7:0] FT_MRD3 = 8'h00;
  localparam bit [7:0] FT_MRD4 = 8'h20;
  localparam bit [7:0] FT_MRDLK3 = 8'h01;
  localparam bit [7:0] FT_MRDLK4 = 8'h21;
  localparam bit [7:0] FT_MWR3 = 8'h40;
  localparam bit [7:0] FT_MWR4 = 8'h60;
  localparam bit [7:0] FT_IORD = 8'h02;
  localparam bit [7:0] FT_IOWR = 8'h42;
  localparam bit [7:0] FT_CFGRD0 = 8'h04;
  localparam bit [7:0] FT_CFGWR0 = 8'h44;
  localparam bit [7:0] FT_CFGRD1 = 8'h05;
  localparam bit [7:0] FT_CFGWR1 = 8'h45;
  localparam bit [7:0] FT_MSG = 8'h30;
  localparam bit [7:0] FT_MSGD = 8'h70;
  localparam bit [7:0] FT_CPL = 8'h0A;
  localparam bit [7:0] FT_CPLD = 8'h4A;
  localparam bit [7:0] FT_CPLLK = 8'h0B;
  localparam bit [7:0] FT_CPLDLK = 8'h4B;
  localparam bit [7:0] FT_FETCHADD3 = 8'h4C;
  localparam bit [7:0] FT_SWAP3 = 8'h4D;
  localparam bit [7:0] FT_CAS3 = 8'h4E;
  localparam bit [7:0] FT_FETCHADD4 = 8'h6C;
  localparam bit [7:0] FT_SWAP4 = 8'h6D;
  localparam bit [7:0] FT_CAS4 = 8'h6E;

  // Requester and completer IDs used on the two sides
  localparam bit [15:0] HOST_ID = 16'h0000;
  localparam bit [15:0] EMU_ID = 16'h0100;

  // One TLP: header DWs as on the stream (DW0 first) and payload DWs
  class Tlp;
    bit [31:0] hdr[4];
    bit [31:0] data[$];

    // Set by the reference model when an emulator request leaves tx_
    bit on_tx;

    function new();
      for (int i = 0; i < 4; i++)
        hdr[i] = '0;
    endfunction

    function bit [7:0] fmt_type();
      return hdr[0][31:24];
    endfunction

    function int hdr_dws();
      return hdr[0][29] ? 4 : 3;
    endfunction

    function bit has_data();
      return hdr[0][30];
    endfunction

    function int length_dw();
      if (!has_data())
        return 0;
      if (hdr[0][9:0] == 0)
        return 1024;
      return int'(hdr[0][9:0]);
    endfunction

    // Length field as DWs, also for a read
    function int length_field();
      return hdr[0][9:0] == 0 ? 1024 : int'(hdr[0][9:0]);
    endfunction

    function int data_credits();
      return (length_dw() + 3) / 4;
    endfunction

    function int total_dws();
      return hdr_dws() + length_dw();
    endfunction

    function tlp_kind_e kind();
      bit [2:0] fmt;
      bit [4:0] typ;
      fmt = hdr[0][31:29];
      typ = hdr[0][28:24];
      if (fmt[2])
        return KIND_UNKNOWN;
      if (typ[4:3] == 2'b10)
        return fmt[0] ? KIND_POSTED : KIND_UNKNOWN;
      case (typ)
        5'b00000: return fmt[1] ? KIND_POSTED : KIND_NONPOSTED;
        5'b00001: return fmt[1] ? KIND_UNKNOWN : KIND_NONPOSTED;
        5'b00010, 5'b00100, 5'b00101: return (fmt[0] == 1'b0) ? KIND_NONPOSTED : KIND_UNKNOWN;
        5'b01010, 5'b01011: return (fmt[0] == 1'b0) ? KIND_COMPLETION : KIND_UNKNOWN;
        5'b01100, 5'b01101, 5'b01110: return fmt[1] ? KIND_NONPOSTED : KIND_UNKNOWN;
        default: return KIND_UNKNOWN;
      endcase
    endfunction

    function bit [1:0] msg_class();
      case (kind())
        KIND_POSTED: return CLASS_POSTED;
        KIND_NONPOSTED: return CLASS_NONPOSTED;
        KIND_COMPLETION: return CLASS_COMPLETION;
        default: return CLASS_CONTROL;
      endcase
    endfunction

    function bit is_config();
      return hdr[0][28:25] == 4'b0010;
    endfunction

    function bit is_locked_read();
      return fmt_type() == FT_MRDLK3 || fmt_type() == FT_MRDLK4;
    endfunction

    function bit is_read();
      return kind() == KIND_NONPOSTED && !has_data();
    endfunction

    // Request fields
    function bit [15:0] requester_id();
      return hdr[1][31:16];
    endfunction

    function bit [7:0] tag();
      return hdr[1][15:8];
    endfunction

    function bit [63:0] address();
      if (hdr_dws() == 4)
        return {hdr[2], hdr[3][31:2], 2'b00};
      return {32'h0, hdr[2][31:2], 2'b00};
    endfunction

    function bit [15:0] target_id();
      return hdr[2][31:16];
    endfunction

    // Completion fields
    function bit [15:0] completer_id();
      return hdr[1][31:16];
    endfunction

    function bit [2:0] status();
      return hdr[1][15:13];
    endfunction

    function bit [11:0] byte_count();
      return hdr[1][11:0];
    endfunction

    function bit [15:0] cpl_requester_id();
      return hdr[2][31:16];
    endfunction

    function bit [7:0] cpl_tag();
      return hdr[2][15:8];
    endfunction

    function bit [6:0] lower_address();
      return hdr[2][6:0];
    endfunction

    // Header and payload as one DW sequence, as on rx_ and tx_
    function void to_dws(ref bit [31:0] dws[$]);
      dws.delete();
      for (int i = 0; i < hdr_dws(); i++)
        dws.push_back(hdr[i]);
      foreach (data[i])
        dws.push_back(data[i]);
    endfunction

    function Tlp copy();
      Tlp t;
      t = new();
      t.hdr = hdr;
      t.data = data;
      return t;
    endfunction

    function bit same(Tlp other);
      if (other.hdr_dws() != hdr_dws())
        return 0;
      for (int i = 0; i < hdr_dws(); i++)
        if (other.hdr[i] != hdr[i])
          return 0;
      if (other.data.size() != data.size())
        return 0;
      foreach (data[i])
        if (other.data[i] != data[i])
          return 0;
      return 1;
    endfunction

    function string name();
      case (fmt_type())
        FT_MRD3: return "MRd3";
        FT_MRD4: return "MRd4";
        FT_MRDLK3: return "MRdLk3";
        FT_MRDLK4: return "MRdLk4";
        FT_MWR3: return "MWr3";
        FT_MWR4: return "MWr4";
        FT_IORD: return "IORd";
        FT_IOWR: return "IOWr";
        FT_CFGRD0: return "CfgRd0";
        FT_CFGWR0: return "CfgWr0";
        FT_CFGRD1: return "CfgRd1";
        FT_CFGWR1: return "CfgWr1";
        FT_CPL: return "Cpl";
        FT_CPLD: return "CplD";
        FT_CPLLK: return "CplLk";
        FT_CPLDLK: return "CplDLk";
        FT_FETCHADD3, FT_FETCHADD4: return "FetchAdd";
        FT_SWAP3, FT_SWAP4: return "Swap";
        FT_CAS3, FT_CAS4: return "CAS";
        default: return $sformatf("FT%02h", fmt_type());
      endcase
    endfunction

    function string describe();
      string s;
      s = $sformatf("%s len %0d", name(), length_dw());
      if (kind() == KIND_COMPLETION)
        s = {s, $sformatf(" req %04h tag %02h status %0d bc %0d", cpl_requester_id(), cpl_tag(), status(), byte_count())};
      else if (kind() != KIND_UNKNOWN)
        s = {s, $sformatf(" req %04h tag %02h addr %0h", requester_id(), tag(), address())};
      s = {s, $sformatf(" hdr %08h %08h %08h", hdr[0], hdr[1], hdr[2])};
      if (hdr_dws() == 4)
        s = {s, $sformatf(" %08h", hdr[3])};
      return s;
    endfunction

    function string diff(Tlp other);
      for (int i = 0; i < 4; i++)
        if (i < hdr_dws() && other.hdr[i] != hdr[i])
          return $sformatf("header DW%0d %08h, expected %08h", i, other.hdr[i], hdr[i]);
      if (other.data.size() != data.size())
        return $sformatf("%0d payload DWs, expected %0d", other.data.size(), data.size());
      foreach (data[i])
        if (other.data[i] != data[i])
          return $sformatf("payload DW%0d %08h, expected %08h", i, other.data[i], data[i]);
      return "no difference";
    endfunction
  endclass

  // Payload pattern, different for every TLP and DW
  function automatic bit [31:0] pattern(int unsigned seed, int unsigned index);
    bit [31:0] x;
    x = seed * 32'h9E3779B1 + index * 32'h85EBCA77 + 32'h165667B1;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    return x ^ (x >> 13);
  endfunction

  // Memory contents on the two sides, by byte address of the DW
  function automatic bit [31:0] emu_memory(bit [63:0] addr);
    return pattern(32'hE0000000 ^ addr[31:0], 7);
  endfunction

  function automatic bit [31:0] host_memory(bit [63:0] addr);
    return pattern(32'h50000000 ^ addr[31:0] ^ addr[63:32], 11);
  endfunction

  function automatic void fill(Tlp t, int dws, int unsigned seed);
    t.data.delete();
    for (int i = 0; i < dws; i++)
      t.data.push_back(pattern(seed, i));
  endfunction

  function automatic void set_address(Tlp t, bit four_dw, bit [63:0] addr);
    if (four_dw) begin
      t.hdr[2] = addr[63:32];
      t.hdr[3] = {addr[31:2], 2'b00};
    end else begin
      t.hdr[2] = {addr[31:2], 2'b00};
    end
  endfunction

  function automatic bit [7:0] byte_enables(int dws);
    // first and last DW byte enables
    return (dws == 1) ? 8'h0F : 8'hFF;
  endfunction

  function automatic Tlp make_write(bit four_dw, bit [63:0] addr, int dws, bit [15:0] req_id,
                                    bit [2:0] tc, bit [1:0] attr, int unsigned seed);
    Tlp t;
    t = new();
    t.hdr[0] = {four_dw ? FT_MWR4 : FT_MWR3, 1'b0, tc, 4'b0, 2'b00, attr, 2'b00, 10'(dws)};
    t.hdr[1] = {req_id, 8'h00, byte_enables(dws)};
    set_address(t, four_dw, addr);
    fill(t, dws, seed);
    return t;
  endfunction

  function automatic Tlp make_read(bit four_dw, bit [63:0] addr, int dws, bit [15:0] req_id,
                                   bit [7:0] tag, bit [2:0] tc, bit [1:0] attr);
    Tlp t;
    t = new();
    t.hdr[0] = {four_dw ? FT_MRD4 : FT_MRD3, 1'b0, tc, 4'b0, 2'b00, attr, 2'b00, 10'(dws)};
    t.hdr[1] = {req_id, tag, byte_enables(dws)};
    set_address(t, four_dw, addr);
    return t;
  endfunction

  function automatic Tlp make_config(bit write, bit type1, bit [15:0] req_id, bit [7:0] tag,
                                     bit [15:0] target, bit [9:0] register, int unsigned seed);
    Tlp t;
    bit [7:0] ft;
    t = new();
    ft = write ? (type1 ? FT_CFGWR1 : FT_CFGWR0) : (type1 ? FT_CFGRD1 : FT_CFGRD0);
    t.hdr[0] = {ft, 24'h000001};
    t.hdr[1] = {req_id, tag, 8'h0F};
    t.hdr[2] = {target, 4'h0, register, 2'b00};
    if (write)
      fill(t, 1, seed);
    return t;
  endfunction

  function automatic Tlp make_io(bit write, bit [15:0] req_id, bit [7:0] tag, bit [31:0] addr,
                                 int unsigned seed);
    Tlp t;
    t = new();
    t.hdr[0] = {write ? FT_IOWR : FT_IORD, 24'h000001};
    t.hdr[1] = {req_id, tag, 8'h0F};
    t.hdr[2] = {addr[31:2], 2'b00};
    if (write)
      fill(t, 1, seed);
    return t;
  endfunction

  function automatic Tlp make_fetch_add(bit [15:0] req_id, bit [7:0] tag, bit [31:0] addr,
                                        int unsigned seed);
    Tlp t;
    t = new();
    t.hdr[0] = {FT_FETCHADD3, 24'h000001};
    t.hdr[1] = {req_id, tag, 8'h0F};
    t.hdr[2] = {addr[31:2], 2'b00};
    fill(t, 1, seed);
    return t;
  endfunction

  // FetchAdd, Swap or CAS with 1 to 8 DW of operands, with a 3 or 4 DW header as Fmt says
  function automatic Tlp make_atomic(bit [7:0] ft, bit [15:0] req_id, bit [7:0] tag, bit [63:0] addr, int dws,
                                     int unsigned seed);
    Tlp t;
    t = new();
    t.hdr[0] = {ft, 14'h0, 10'(dws)};
    t.hdr[1] = {req_id, tag, 8'hFF};
    set_address(t, ft[5], addr);
    fill(t, dws, seed);
    return t;
  endfunction

  function automatic Tlp make_message(bit with_data, bit [15:0] req_id, bit [7:0] code, int dws,
                                      int unsigned seed);
    Tlp t;
    t = new();
    t.hdr[0] = {with_data ? FT_MSGD : FT_MSG, 14'h0, with_data ? 10'(dws) : 10'd0};
    t.hdr[1] = {req_id, 8'h00, code};
    t.hdr[2] = pattern(seed, 1000);
    t.hdr[3] = pattern(seed, 1001);
    if (with_data)
      fill(t, dws, seed);
    return t;
  endfunction

  // Type 11111 with Fmt 000 is reserved
  function automatic Tlp make_unknown(int unsigned seed);
    Tlp t;
    t = new();
    t.hdr[0] = {8'h1F, 24'h0};
    t.hdr[1] = pattern(seed, 2000);
    t.hdr[2] = pattern(seed, 2001);
    return t;
  endfunction

  function automatic Tlp make_completion(bit with_data, bit [15:0] completer, bit [2:0] status,
                                         bit [11:0] byte_count, bit [15:0] req_id, bit [7:0] tag,
                                         bit [6:0] lower_addr, bit [2:0] tc, bit [1:0] attr,
                                         int dws, int unsigned seed);
    Tlp t;
    t = new();
    t.hdr[0] = {with_data ? FT_CPLD : FT_CPL, 1'b0, tc, 4'b0, 2'b00, attr, 2'b00,
                with_data ? 10'(dws) : 10'd0};
    t.hdr[1] = {completer, status, 1'b0, byte_count};
    t.hdr[2] = {req_id, tag, 1'b0, lower_addr};
    if (with_data)
      fill(t, dws, seed);
    return t;
  endfunction

  // A locally built completion: no data, byte count 4, lower address 0, and CplLk for a locked read
  function automatic Tlp make_local(Tlp request, bit [2:0] status, bit [15:0] completer_id);
    Tlp t;
    bit [15:0] completer;
    t = new();
    completer = request.is_config() ? request.target_id() : completer_id;
    t.hdr[0] = {request.is_locked_read() ? FT_CPLLK : FT_CPL, 1'b0, request.hdr[0][22:20], 1'b0,
                request.hdr[0][18], 2'b00, 2'b00, request.hdr[0][13:12], 2'b00, 10'd0};
    t.hdr[1] = {completer, status, 1'b0, 12'd4};
    t.hdr[2] = {request.requester_id(), request.tag(), 8'h00};
    return t;
  endfunction

  // Completions for one request: a read is split at 64-byte boundaries when asked
  function automatic void answer(Tlp req, bit [15:0] completer, bit split, bit from_host,
                                 ref Tlp out[$]);
    Tlp c;
    bit [2:0] tc;
    bit [1:0] attr;
    out.delete();
    tc = req.hdr[0][22:20];
    attr = req.hdr[0][13:12];
    if (req.fmt_type() == FT_MRD3 || req.fmt_type() == FT_MRD4) begin
      bit [63:0] addr;
      int left;
      addr = req.address();
      left = req.hdr[0][9:0] == 0 ? 1024 : int'(req.hdr[0][9:0]);
      while (left > 0) begin
        int n;
        n = left;
        if (split)
          n = (64 - int'(addr[5:0])) / 4;
        if (n > left)
          n = left;
        c = make_completion(1, completer, CPL_SC, 12'(left * 4), req.requester_id(), req.tag(),
                            addr[6:0], tc, attr, n, 0);
        for (int i = 0; i < n; i++)
          c.data[i] = from_host ? host_memory(addr + 4 * i) : emu_memory(addr + 4 * i);
        out.push_back(c);
        addr += 4 * n;
        left -= n;
      end
      return;
    end
    if (req.has_data() && req.fmt_type() != FT_FETCHADD3) begin
      out.push_back(make_completion(0, completer, CPL_SC, 12'd4, req.requester_id(), req.tag(),
                                    7'd0, tc, attr, 0, 0));
      return;
    end
    c = make_completion(1, completer, CPL_SC, 12'd4, req.requester_id(), req.tag(),
                        req.is_config() ? 7'd0 : req.address()[6:0], tc, attr, 1, 0);
    c.data[0] = req.is_config() ? pattern({16'h0, req.target_id()}, {22'h0, req.hdr[2][11:2]})
                                : emu_memory(req.address());
    out.push_back(c);
  endfunction

  // Error count of the whole bench, where any error fails the run
  int unsigned error_count = 0;
  localparam int unsigned ERROR_LIMIT = 20;

  function automatic void fail(realtime now, string text);
    if (error_count >= ERROR_LIMIT)
      return;
    error_count++;
    $display("ERROR %0.3f ns: %s", now, text);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    end
  endfunction

  // One emulator message, either direction
  class Msg;
    bit [1:0] cls;
    bit [15:0] seq;
    bit [5:0] entry;
    bit [15:0] hseq;
    bit last;
    bit abort;
    bit [7:0] opcode;
    bit lclk_reset;
    bit [7:0] count;
    Tlp tlp;
    realtime first_time;
    realtime last_time;

    function string describe();
      if (cls == CLASS_CONTROL)
        return $sformatf("control seq %0d opcode %0d hseq %0d count %0d lclk reset %0d", seq, opcode, hseq, count,
                       lclk_reset);
      return $sformatf("class %0d seq %0d entry %0d hseq %0d last %0d %s", cls, seq, entry, hseq,
                       last, tlp == null ? "-" : tlp.describe());
    endfunction
  endclass

endpackage
