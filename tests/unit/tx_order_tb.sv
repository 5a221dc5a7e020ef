`timescale 1ps/1ps
// Transmit buffer read order: main ring TLPs that pass a waiting non-posted request
module tx_order_tb;
  import sra_pkg::*;

  // TLP numbers, in the order in which they are offered on up_rd_
  localparam int LEAD = 1;
  localparam int AHEAD = 2;
  localparam int REQUEST = 3;
  localparam int FIRST_BEHIND = 4;
  localparam int LAST_BEHIND = 6;
  localparam int LOCAL_BASE = 16;
  localparam int TIMEOUT = 400;

  logic                  lclk = 1'b0;
  logic                  l_rst_n = 1'b0;
  logic                  up_rd_valid = 1'b0;
  logic                  up_rd_ready;
  logic [255:0]          up_rd_data = '0;
  logic                  up_rd_first = 1'b0;
  logic                  up_rd_last = 1'b0;
  logic [1:0]            up_rd_class = CLASS_POSTED;
  logic                  lc_valid = 1'b0;
  logic                  lc_ready;
  logic [95:0]           lc_header = '0;
  logic                  out_beat_valid;
  logic [255:0]          out_beat_data;
  logic [7:0]            out_beat_keep;
  logic                  out_beat_last;
  logic                  out_beat_sent;
  logic                  out_np_credit;
  logic [255:0]          tx_tdata;
  logic [7:0]            tx_tkeep;
  logic                  tx_tlast;
  logic                  tx_tvalid;
  logic                  tx_tready = 1'b1;
  logic                  cpl_check_valid;
  logic [NP_INDEX_W-1:0] cpl_check_entry;
  logic [15:0]           cpl_check_hseq;
  logic                  cpl_check_final;
  logic                  cpl_done_valid;
  logic [NP_INDEX_W-1:0] cpl_done_entry;
  logic                  cpl_done_retire;
  logic                  cpl_done_cut;
  logic                  busy;
  logic                  request_head_valid;
  logic [READ_KEY_W-1:0] request_head_key;
  logic [9:0]            request_head_length;
  logic                  request_start;
  logic                  request_sent;
  logic                  request_drop;
  logic                  request_may_start;
  logic                  request_checking;
  logic [7:0]            read_rel_cplh;
  logic [9:0]            read_rel_cpld;
  logic                  read_table_busy;

  tx_buffer dut (
    .lclk_core       (lclk),
    .l_rst_n         (l_rst_n),
    .up_rd_valid     (up_rd_valid),
    .up_rd_ready     (up_rd_ready),
    .up_rd_data      (up_rd_data),
    .up_rd_keep      (8'h0f),
    .up_rd_first     (up_rd_first),
    .up_rd_last      (up_rd_last),
    .up_rd_class     (up_rd_class),
    .up_rd_entry     ('0),
    .up_rd_hseq      (16'd0),
    .up_rd_cpl_last  (1'b0),
    .up_rd_abort     (1'b0),
    .up_rd_flush     (1'b0),
    .cpl_check_valid (cpl_check_valid),
    .cpl_check_entry (cpl_check_entry),
    .cpl_check_hseq  (cpl_check_hseq),
    .cpl_check_final (cpl_check_final),
    .cpl_check_match (1'b0),
    .cpl_done_valid  (cpl_done_valid),
    .cpl_done_entry  (cpl_done_entry),
    .cpl_done_retire (cpl_done_retire),
    .cpl_done_cut    (cpl_done_cut),
    .lc_valid        (lc_valid),
    .lc_ready        (lc_ready),
    .lc_header       (lc_header),
    .out_beat_valid  (out_beat_valid),
    .out_beat_data   (out_beat_data),
    .out_beat_keep   (out_beat_keep),
    .out_beat_last   (out_beat_last),
    .out_beat_sent   (out_beat_sent),
    .out_np_credit   (out_np_credit),
    .request_head_valid (request_head_valid),
    .request_head_key (request_head_key),
    .request_head_length (request_head_length),
    .request_start   (request_start),
    .request_sent    (request_sent),
    .request_drop    (request_drop),
    .request_may_start (request_may_start),
    .request_checking  (request_checking),
    .busy            (busy)
  );

  // The read table starts empty and sees no completions, so it only adds its own delay
  read_table u_read_table (
    .lclk_core           (lclk),
    .l_rst_n             (l_rst_n),
    .request_head_valid  (request_head_valid),
    .request_head_key    (request_head_key),
    .request_head_length (request_head_length),
    .request_start       (request_start),
    .request_sent        (request_sent),
    .request_drop        (request_drop),
    .request_may_start   (request_may_start),
    .request_checking    (request_checking),
    .host_cpl_valid      (1'b0),
    .host_cpl_key        ('0),
    .host_cpl_stored     (1'b0),
    .host_cpl_last       (1'b0),
    .host_cpl_data       (9'd0),
    .read_rel_cplh       (read_rel_cplh),
    .read_rel_cpld       (read_rel_cpld),
    .busy                (read_table_busy)
  );

  // tx_np_credit is high throughout
  tx_out u_tx_out (
    .lclk_core      (lclk),
    .l_rst_n        (l_rst_n),
    .out_beat_valid (out_beat_valid),
    .out_beat_data  (out_beat_data),
    .out_beat_keep  (out_beat_keep),
    .out_beat_last  (out_beat_last),
    .out_beat_sent  (out_beat_sent),
    .out_np_credit  (out_np_credit),
    .tx_tdata       (tx_tdata),
    .tx_tkeep       (tx_tkeep),
    .tx_tlast       (tx_tlast),
    .tx_tvalid      (tx_tvalid),
    .tx_tready      (tx_tready),
    .tx_np_credit   (1'b1)
  );

  always begin
    #471 lclk = 1'b1;
    #470 lclk = 1'b0;
  end

  // One case of the sweep. The lead TLP and the local completions only set up the read side,
  // and a stall of tx_tready is the one departure from an always ready tx_ side.
  typedef struct {
    int lead_words;
    int gap_lead;
    int gap_request;
    int gap_behind;
    int gap_main;
    int local_count;
    int local_at;
    int stall_at;
    int stall_cycles;
  } case_t;

  int    cycle = 0;
  int    start_cycle = 0;
  bit    up_taken = 1'b0;
  bit    lc_taken = 1'b0;
  bit    tracing = 1'b0;
  int    errors = 0;
  string trace [$];

  always @(posedge lclk) begin
    cycle <= cycle + 1;
    up_taken <= up_rd_valid && up_rd_ready;
    lc_taken <= lc_valid && lc_ready;
  end

  function automatic void harness_error(input string text);
    errors = errors + 1;
    $display("ERROR at cycle %0d: %s", cycle - start_cycle, text);
  endfunction

  // Output order, taken at the tx_ handshake
  int  order [$];
  int  beats [64];
  int  request_ahead;
  int  request_pushes;
  bit  tx_first = 1'b1;
  int  current;

  always @(posedge lclk) begin
    if (!l_rst_n) begin
      tx_first <= 1'b1;
    end else if (tx_tvalid && tx_tready) begin
      tx_first <= tx_tlast;
    end
  end

  always @(posedge lclk) begin
    if (l_rst_n && tx_tvalid && tx_tready) begin
      if (tx_first) begin
        current = int'(tx_tdata[15:0]);
        order.push_back(current);
      end
      if (current < LOCAL_BASE) begin
        if (int'(tx_tdata[31:16]) != beats[current]) begin
          harness_error($sformatf("TLP %0d beat %0d carries word %0d", current, beats[current],
                                  tx_tdata[31:16]));
        end
        beats[current] = beats[current] + 1;
      end
    end
    if (l_rst_n && dut.np_push) begin
      request_ahead = int'(dut.main_count);
      request_pushes = request_pushes + 1;
    end
  end

  // Cycle trace
  function automatic string tlp_name(input int number);
    case (number)
      LEAD: return "P";
      AHEAD: return "A";
      REQUEST: return "R";
      4: return "B";
      5: return "C";
      6: return "D";
      default: return $sformatf("L%0d", number - LOCAL_BASE);
    endcase
  endfunction

  always @(posedge lclk) begin
    if (tracing && l_rst_n && cycle >= start_cycle) begin
      trace.push_back($sformatf(
        "%4d  %-3s %-4s  %4d  %4d   %1d   %1d   %1d   %1d   %1d   %1d   %-5s  %1d   %-3s",
        cycle - start_cycle,
        up_rd_valid && up_rd_ready ? tlp_name(int'(up_rd_data[15:0])) : "",
        dut.main_push ? {"m:", tlp_name(int'(dut.in_data[15:0]))} :
          dut.np_push ? {"n:", tlp_name(int'(dut.in_data[15:0]))} : "",
        dut.main_count,
        dut.np_count != 0 ? int'(dut.np_ahead[dut.np_head]) : -1,
        dut.np_count != 0 && dut.np_due[dut.np_head],
        dut.main_started,
        dut.np_ready,
        dut.out_np_credit,
        dut.rd_active,
        dut.out_count,
        dut.start_main ? "main" : dut.start_np ? "np" : dut.start_lc ? "local" : "",
        tx_tready,
        tx_tvalid && tx_tready && tx_first ? tlp_name(int'(tx_tdata[15:0])) : ""));
    end
  end

  // Stimulus
  task automatic offer(input int number, input logic [1:0] kind, input int words);
    for (int w = 0; w < words; w++) begin
      up_rd_valid = 1'b1;
      up_rd_data = {224'd0, 16'(w), 16'(number)};
      up_rd_first = w == 0;
      up_rd_last = w == words - 1;
      up_rd_class = kind;
      do begin
        @(negedge lclk);
      end while (!up_taken);
    end
  endtask

  task automatic idle(input int cycles);
    up_rd_valid = 1'b0;
    repeat (cycles) @(negedge lclk);
  endtask

  task automatic upstream(input case_t c);
    if (c.lead_words > 0) begin
      offer(LEAD, CLASS_POSTED, c.lead_words);
      idle(c.gap_lead);
    end
    offer(AHEAD, CLASS_POSTED, 1);
    idle(c.gap_request);
    offer(REQUEST, CLASS_NONPOSTED, 1);
    idle(c.gap_behind);
    for (int number = FIRST_BEHIND; number <= LAST_BEHIND; number++) begin
      offer(number, CLASS_POSTED, 1);
      idle(c.gap_main);
    end
    up_rd_valid = 1'b0;
  endtask

  task automatic local_completions(input case_t c);
    repeat (c.local_at) @(negedge lclk);
    for (int k = 0; k < c.local_count; k++) begin
      lc_valid = 1'b1;
      lc_header = {80'd0, 16'(LOCAL_BASE + k)};
      do begin
        @(negedge lclk);
      end while (!lc_taken);
    end
    lc_valid = 1'b0;
  endtask

  task automatic stall(input case_t c);
    repeat (c.stall_at) @(negedge lclk);
    tx_tready = c.stall_cycles == 0;
    repeat (c.stall_cycles) @(negedge lclk);
    tx_tready = 1'b1;
  endtask

  // Passes are the main TLPs offered after the request that reach tx_ before it
  task automatic run_case(input case_t c, output int passes, output int ahead,
                          output bit overtook);
    int expected;
    bit seen;

    l_rst_n = 1'b0;
    up_rd_valid = 1'b0;
    lc_valid = 1'b0;
    tx_tready = 1'b1;
    repeat (3) @(negedge lclk);
    l_rst_n = 1'b1;
    order.delete();
    beats = '{default: 0};
    request_ahead = -1;
    request_pushes = 0;
    repeat (2) @(negedge lclk);
    start_cycle = cycle;
    trace.delete();

    expected = (c.lead_words > 0) + LAST_BEHIND - AHEAD + 1 + c.local_count;
    fork
      upstream(c);
      local_completions(c);
      stall(c);
    join_none
    for (int t = 0; t < TIMEOUT && order.size() < expected; t++) begin
      @(negedge lclk);
    end
    repeat (4) @(negedge lclk);
    disable fork;
    up_rd_valid = 1'b0;
    lc_valid = 1'b0;
    tx_tready = 1'b1;

    // Harness checks: each TLP once, whole, and the request queued once
    if (order.size() != expected) begin
      harness_error($sformatf("%0d of %0d TLPs reached tx_", order.size(), expected));
    end
    for (int number = 0; number < 64; number++) begin
      seen = 1'b0;
      foreach (order[i]) begin
        if (order[i] == number) begin
          if (seen) begin
            harness_error($sformatf("TLP %0d sent twice", number));
          end
          seen = 1'b1;
        end
      end
    end
    if (c.lead_words > 0 && beats[LEAD] != c.lead_words) begin
      harness_error($sformatf("lead TLP sent with %0d beats", beats[LEAD]));
    end
    if (request_pushes != 1) begin
      harness_error($sformatf("request queued %0d times", request_pushes));
    end

    passes = 0;
    overtook = 1'b0;
    foreach (order[i]) begin
      if (order[i] == LEAD || order[i] == AHEAD) begin
        break;
      end
      if (order[i] == REQUEST) begin
        overtook = 1'b1;
      end
    end
    foreach (order[i]) begin
      if (order[i] == REQUEST) begin
        break;
      end
      if (order[i] >= FIRST_BEHIND && order[i] <= LAST_BEHIND) begin
        passes = passes + 1;
      end
    end
    ahead = request_ahead;
  endtask

  function automatic string describe(input case_t c);
    return {$sformatf("lead %0d words gap %0d, gaps A-R %0d R-B %0d main %0d, ", c.lead_words,
                      c.gap_lead, c.gap_request, c.gap_behind, c.gap_main),
            $sformatf("%0d local at %0d, stall %0d cycles at %0d", c.local_count, c.local_at,
                      c.stall_cycles, c.stall_at)};
  endfunction

  // Sweep
  // Family 0 keeps tx_ ready with no local completion, family 1 adds local completions and
  // family 2 adds one tx_tready stall. Only families 0 and 1 keep the tx_ side always ready.
  localparam int FAMILIES = 3;
  localparam int LEADS [4] = '{0, 1, 3, 6};
  localparam int STALLS [4] = '{2, 4, 8, 12};

  string family_name [FAMILIES] = '{"ready", "ready, local completions", "tx_tready stall"};
  int    family_cases [FAMILIES];
  int    family_max [FAMILIES];
  int    family_max_any [FAMILIES];
  int    family_histogram [FAMILIES][4];
  int    family_ahead [FAMILIES][3];
  int    family_overtook [FAMILIES];
  case_t family_worst [FAMILIES];
  bit    family_found [FAMILIES];

  task automatic sweep_case(input int family, input case_t c);
    int passes;
    int ahead;
    bit overtook;

    run_case(c, passes, ahead, overtook);
    family_cases[family]++;
    if (ahead < 0) begin
      return;
    end
    family_ahead[family][ahead > 2 ? 2 : ahead]++;
    family_overtook[family] += overtook;
    if (passes > family_max_any[family]) begin
      family_max_any[family] = passes;
    end
    if (ahead == 1) begin
      family_histogram[family][passes > 3 ? 3 : passes]++;
      if (!family_found[family] || passes > family_max[family]) begin
        family_max[family] = passes;
        family_worst[family] = c;
        family_found[family] = 1'b1;
      end
    end
  endtask

  initial begin
    case_t c;
    int    passes;
    int    ahead;
    int    worst;
    bit    overtook;

    family_cases = '{default: 0};
    family_max = '{default: 0};
    family_max_any = '{default: 0};
    family_histogram = '{default: '{default: 0}};
    family_ahead = '{default: '{default: 0}};
    family_overtook = '{default: 0};
    family_found = '{default: 1'b0};

    foreach (LEADS[l]) begin
      for (int gap_lead = 0; gap_lead <= 2; gap_lead++) begin
        for (int gap_request = 0; gap_request <= 2; gap_request++) begin
          for (int gap_behind = 0; gap_behind <= 2; gap_behind++) begin
            for (int gap_main = 0; gap_main <= 2; gap_main++) begin
              c = '{LEADS[l], gap_lead, gap_request, gap_behind, gap_main, 0, 0, 0, 0};
              sweep_case(0, c);

              for (int count = 1; count <= 2; count++) begin
                for (int at = 0; at <= 20; at++) begin
                  c.local_count = count;
                  c.local_at = at;
                  sweep_case(1, c);
                end
              end
              c.local_count = 0;
              c.local_at = 0;

              foreach (STALLS[s]) begin
                for (int at = 0; at <= 16; at++) begin
                  c.stall_cycles = STALLS[s];
                  c.stall_at = at;
                  sweep_case(2, c);
                end
              end
            end
          end
        end
      end
    end

    // Results
    worst = 0;
    for (int f = 0; f < FAMILIES; f++) begin
      $display("%-26s %0d cases; main TLPs ahead of the request: 0 in %0d, 1 in %0d, 2 in %0d",
               family_name[f], family_cases[f], family_ahead[f][0], family_ahead[f][1],
               family_ahead[f][2]);
      $display("%-26s request sent before a TLP ahead of it: %0d cases", "", family_overtook[f]);
      $display("%-26s passes behind one: 0 in %0d, 1 in %0d, 2 in %0d, 3 or more in %0d",
               "", family_histogram[f][0], family_histogram[f][1], family_histogram[f][2],
               family_histogram[f][3]);
      $display("%-26s passes in any case: at most %0d", "", family_max_any[f]);
      if (family_found[f] && family_max[f] > family_max[worst]) begin
        worst = f;
      end
    end

    for (int f = 0; f < FAMILIES; f++) begin
      if (!family_found[f]) begin
        $display("\n%s: no case put the request behind exactly one main TLP", family_name[f]);
        continue;
      end
      c = family_worst[f];
      tracing = 1'b1;
      run_case(c, passes, ahead, overtook);
      tracing = 1'b0;
      $display("\n%s: worst case %s", family_name[f], describe(c));
      $display("request queued behind %0d main TLP, passed by %0d", ahead, passes);
      $display("cycle up  push  main  ahead due strt rdy cred act out start  rdy tx");
      foreach (trace[i]) begin
        $display("%s", trace[i]);
      end
      $write("tx_ order:");
      foreach (order[i]) begin
        $write(" %s", tlp_name(order[i]));
      end
      $write("\n");
    end

    $display("");
    $display("tx_order_tb: tx_ always ready: at most %0d main TLPs passed a request behind one",
             family_max[0] > family_max[1] ? family_max[0] : family_max[1]);
    $display("tx_order_tb: with a tx_tready stall: at most %0d", family_max[2]);
    $display("tx_order_tb: at most %0d main TLPs passed a waiting request", family_max[worst]);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("tx_order_tb: %0d harness errors", errors);
      $display("FAIL");
    end
    $finish;
  end

endmodule
