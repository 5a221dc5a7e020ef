`timescale 1ps/1ps
// OCC unit test: chain shift, capture pulses for every pattern, functional mode
module occ_tb;

  localparam longint LCLK_LOW = 471;
  localparam longint LCLK_HIGH = 470;
  localparam longint ECLK_HALF = 625;
  localparam int TCLK_HALF = 5000;
  localparam int CAPTURE_PS = 30000;
  localparam int FIRST_PULSE_EDGE = 4;

  typedef enum int {
    PHASE_IDLE,
    PHASE_QUIET,
    PHASE_SHIFT,
    PHASE_CAPTURE,
    PHASE_FUNC
  } phase_t;

  logic lclk = 1'b0;
  logic eclk = 1'b0;
  logic tclk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic chain_in = 1'b0;
  logic chain_out;
  logic lclk_on;
  logic lclk_core;
  logic eclk_on;
  logic eclk_core;

  occ_harness dut (
    .lclk      (lclk),
    .eclk      (eclk),
    .tclk      (tclk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .chain_in  (chain_in),
    .chain_out (chain_out),
    .lclk_on   (lclk_on),
    .lclk_core (lclk_core),
    .eclk_on   (eclk_on),
    .eclk_core (eclk_core)
  );

  // Free-running clocks; each edge count moves just before its rising edge
  int  l_edge = 0;
  int  e_edge = 0;
  int  t_edge = 0;
  time l_rise = 0;
  time e_rise = 0;
  time t_rise = 0;

  always begin
    #LCLK_LOW;
    l_edge = l_edge + 1;
    l_rise = $time;
    lclk = 1'b1;
    #LCLK_HIGH;
    lclk = 1'b0;
  end

  always begin
    #ECLK_HALF;
    e_edge = e_edge + 1;
    e_rise = $time;
    eclk = 1'b1;
    #ECLK_HALF;
    eclk = 1'b0;
  end

  task automatic tclk_pulse();
    #TCLK_HALF;
    t_edge = t_edge + 1;
    t_rise = $time;
    tclk = 1'b1;
    #TCLK_HALF;
    tclk = 1'b0;
  endtask

  // Branch monitors: 0 lclk_on, 1 lclk_core, 2 eclk_on, 3 eclk_core
  phase_t      phase = PHASE_IDLE;
  int          l_base = 0;
  int          e_base = 0;
  int          pulses [4];
  logic [63:0] edges [4];
  int          checks = 0;
  int          errors = 0;

  function automatic string branch_name(input int b);
    case (b)
      0: return "lclk_on";
      1: return "lclk_core";
      2: return "eclk_on";
      default: return "eclk_core";
    endcase
  endfunction

  function automatic void fail(input string text);
    errors = errors + 1;
    $display("ERROR at %0t ps: %s", $time, text);
  endfunction

  function automatic void branch_pulse(input int b);
    time source_rise;
    int  offset;

    pulses[b] = pulses[b] + 1;
    if (phase == PHASE_IDLE) begin
      return;
    end
    if (phase == PHASE_QUIET) begin
      fail($sformatf("%s pulse with tclk stopped and scan_en high", branch_name(b)));
      return;
    end
    if (phase == PHASE_SHIFT) begin
      source_rise = t_rise;
    end else if (b < 2) begin
      source_rise = l_rise;
    end else begin
      source_rise = e_rise;
    end
    if ($time != source_rise) begin
      fail($sformatf("%s pulse not on its source clock edge", branch_name(b)));
    end
    if (phase == PHASE_CAPTURE) begin
      offset = (b < 2) ? l_edge - l_base : e_edge - e_base;
      if (offset < 0 || offset > 63) begin
        fail($sformatf("%s pulse far outside the window", branch_name(b)));
      end else begin
        edges[b][offset] = 1'b1;
      end
    end
  endfunction

  always @(posedge lclk_on) branch_pulse(0);
  always @(posedge lclk_core) branch_pulse(1);
  always @(posedge eclk_on) branch_pulse(2);
  always @(posedge eclk_core) branch_pulse(3);

  function automatic void clear_monitors();
    for (int b = 0; b < 4; b++) begin
      pulses[b] = 0;
      edges[b] = '0;
    end
  endfunction

  // Keep mode changes away from the functional clock edges
  function automatic bit near_edge();
    longint l_phase;
    longint e_phase;

    l_phase = longint'($time) % (LCLK_LOW + LCLK_HIGH);
    e_phase = longint'($time) % (2 * ECLK_HALF);
    return (l_phase < 30) || (l_phase > LCLK_LOW + LCLK_HIGH - 30) ||
           (l_phase > LCLK_LOW - 30 && l_phase < LCLK_LOW + 30) ||
           (e_phase < 30) || (e_phase > 2 * ECLK_HALF - 30) ||
           (e_phase > ECLK_HALF - 30 && e_phase < ECLK_HALF + 30);
  endfunction

  task automatic step_off_edges();
    while (near_edge()) begin
      #7;
    end
  endtask

  // Chain order from scan_in: lclk enable, lclk pattern 3 to 0, eclk enable, eclk pattern 3 to 0
  logic [9:0] chain_model;
  bit         chain_known = 1'b0;

  function automatic logic [9:0] chain_value(input logic l_enable, input logic [3:0] l_pattern,
                                              input logic e_enable, input logic [3:0] e_pattern);
    return {l_enable, l_pattern, e_enable, e_pattern};
  endfunction

  task automatic load_chain(input logic [9:0] value);
    clear_monitors();
    phase = PHASE_SHIFT;
    for (int i = 0; i < 10; i++) begin
      chain_in = value[i];
      #(TCLK_HALF / 2);
      if (chain_known) begin
        checks = checks + 1;
        if (chain_out !== chain_model[i]) begin
          fail($sformatf("chain_out bit %0d is %b, expected %b", i, chain_out, chain_model[i]));
        end
      end
      #(TCLK_HALF / 2);
      t_edge = t_edge + 1;
      t_rise = $time;
      tclk = 1'b1;
      #TCLK_HALF;
      tclk = 1'b0;
    end
    #TCLK_HALF;
    for (int b = 0; b < 4; b++) begin
      checks = checks + 1;
      if (pulses[b] != 10) begin
        fail($sformatf("%s gave %0d pulses in a 10-bit shift", branch_name(b), pulses[b]));
      end
    end
    chain_model = value;
    chain_known = 1'b1;
    phase = PHASE_QUIET;
  endtask

  task automatic capture(input logic [9:0] value);
    logic [3:0]  l_expect;
    logic [3:0]  e_expect;
    logic [63:0] expect_edges [4];

    l_expect = value[9] ? value[8:5] : 4'b0000;
    e_expect = value[4] ? value[3:0] : 4'b0000;
    expect_edges[0] = 64'(l_expect) << FIRST_PULSE_EDGE;
    expect_edges[1] = expect_edges[0];
    expect_edges[2] = 64'(e_expect) << FIRST_PULSE_EDGE;
    expect_edges[3] = expect_edges[2];

    step_off_edges();
    clear_monitors();
    l_base = l_edge;
    e_base = e_edge;
    phase = PHASE_CAPTURE;
    scan_en = 1'b0;
    #CAPTURE_PS;
    step_off_edges();
    scan_en = 1'b1;
    #(4 * 2 * ECLK_HALF);
    phase = PHASE_QUIET;

    for (int b = 0; b < 4; b++) begin
      checks = checks + 1;
      if (edges[b] !== expect_edges[b]) begin
        fail($sformatf("%s pulsed on edges %h, expected %h (chain %b)",
                       branch_name(b), edges[b], expect_edges[b], value));
      end
    end
  endtask

  task automatic func_window();
    int l_start;
    int e_start;

    phase = PHASE_IDLE;
    test_mode = 1'b0;
    scan_en = 1'b0;
    #(10 * 2 * ECLK_HALF);
    step_off_edges();
    clear_monitors();
    l_start = l_edge;
    e_start = e_edge;
    phase = PHASE_FUNC;
    // tclk keeps running and must not reach the branches
    for (int i = 0; i < 5; i++) begin
      tclk_pulse();
    end
    step_off_edges();
    phase = PHASE_IDLE;
    checks = checks + 2;
    if (pulses[0] != l_edge - l_start || pulses[1] != l_edge - l_start) begin
      fail($sformatf("lclk branches gave %0d and %0d pulses for %0d edges", pulses[0], pulses[1],
                     l_edge - l_start));
    end
    if (pulses[2] != e_edge - e_start || pulses[3] != e_edge - e_start) begin
      fail($sformatf("eclk branches gave %0d and %0d pulses for %0d edges", pulses[2], pulses[3],
                     e_edge - e_start));
    end
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(10 * 2 * ECLK_HALF);
  endtask

  logic [9:0] value;

  initial begin
    #(10 * 2 * ECLK_HALF);
    load_chain(10'b0);

    // Every pattern on each OCC, with the other one disabled or set to zero
    for (int target = 0; target < 2; target++) begin
      for (int pattern = 0; pattern < 16; pattern++) begin
        logic [3:0] other;
        logic       other_enable;

        other_enable = pattern[0];
        other = other_enable ? 4'b0000 : ~4'(pattern);
        if (target == 0) begin
          value = chain_value(1'b1, 4'(pattern), other_enable, other);
        end else begin
          value = chain_value(other_enable, other, 1'b1, 4'(pattern));
        end
        load_chain(value);
        capture(value);
      end
    end

    // Both disabled, then both enabled at once
    value = chain_value(1'b0, 4'b0011, 1'b0, 4'b0011);
    load_chain(value);
    capture(value);
    value = chain_value(1'b1, 4'b0011, 1'b1, 4'b1010);
    load_chain(value);
    capture(value);

    // Functional mode, then one more capture
    func_window();
    value = chain_value(1'b1, 4'b1001, 1'b0, 4'b0000);
    load_chain(value);
    capture(value);
    load_chain(10'b0);

    if (errors == 0) begin
      $display("occ_tb: %0d passed, 0 failed", checks);
      $display("PASS");
    end else begin
      $display("occ_tb: %0d passed, %0d failed", checks - errors, errors);
      $display("FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
