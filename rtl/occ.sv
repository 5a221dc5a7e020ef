// On-chip clock controller for one functional clock.
// The clock feeds an always-on branch and a gated core branch, each through its own clock
// gate and a clock mux that picks the shared tclk gate in shift. In capture, the fall of
// scan_en is synchronized to the functional clock, and the pattern from the control register
// then opens both gates for one cycle per set bit, least significant bit first.
module occ (
  input  logic clk,
  input  logic tclk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic core_en,
  input  logic ctrl_scan_in,
  output logic ctrl_scan_out,
  output logic clk_on,
  output logic clk_core
);

  // Control register, on tclk alone so capture pulses never reach it
  logic       ctrl_enable;
  logic [3:0] ctrl_pattern;

  always_ff @(posedge tclk) begin
    if (scan_en) begin
      ctrl_enable <= ctrl_scan_in;
      ctrl_pattern <= {ctrl_enable, ctrl_pattern[3:1]};
    end
  end

  assign ctrl_scan_out = ctrl_pattern[0];

  // Pulse logic on the ungated functional clock. Edge 1 after the fall of scan_en reaches the
  // first stage and edge 3 loads the pattern, so bit n passes the pulse of edge 4 + n.
  // Outside test mode the synchronizer is held in reset, which keeps the window closed.
  logic       pulse_scan_en;
  logic       pulse_capture;
  logic       pulse_armed;
  logic [3:0] pulse_shift;

  sync_bit #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_pulse_sync (
    .clk   (clk),
    .rst_n (test_mode),
    .d     (scan_en),
    .q     (pulse_scan_en)
  );

  assign pulse_capture = ~pulse_scan_en;

  always_ff @(posedge clk) begin
    if (!pulse_capture) begin
      pulse_armed <= 1'b0;
      pulse_shift <= 4'b0000;
    end else if (!pulse_armed) begin
      pulse_armed <= 1'b1;
      pulse_shift <= ctrl_enable ? ctrl_pattern : 4'b0000;
    end else begin
      pulse_shift <= {1'b0, pulse_shift[3:1]};
    end
  end

  // Gate enables
  // scan_en closes both gates at once in shift, before the synchronizer has seen it. It
  // only changes while the window is closed, so it never cuts a pulse.
  logic on_en;
  logic core_gate_en;

  assign on_en = ~test_mode | (pulse_shift[0] & ~scan_en);
  assign core_gate_en = core_en & on_en;

  // Branch gates
  logic clk_on_func;
  logic clk_core_func;
  logic tclk_gated;

  clock_gate u_on_gate (
    .clk     (clk),
    .en      (on_en),
    .test_en (1'b0),
    .gclk    (clk_on_func)
  );

  clock_gate u_core_gate (
    .clk     (clk),
    .en      (core_gate_en),
    .test_en (1'b0),
    .gclk    (clk_core_func)
  );

  clock_gate u_tclk_gate (
    .clk     (tclk),
    .en      (scan_en),
    .test_en (1'b0),
    .gclk    (tclk_gated)
  );

  // Branch muxes
  logic shift_sel;

  assign shift_sel = scan_en & test_mode;

  clock_mux u_on_mux (
    .clk0    (clk_on_func),
    .clk1    (tclk_gated),
    .sel     (shift_sel),
    .clk_out (clk_on)
  );

  clock_mux u_core_mux (
    .clk0    (clk_core_func),
    .clk1    (tclk_gated),
    .sel     (shift_sel),
    .clk_out (clk_core)
  );

endmodule
