// Trace of the OCC branch gates' enables, bound into every occ for the idle-power report

module root_gate_trace (
  input logic clk,
  input logic clk_on_func,
  input logic clk_core_func,
  input logic on_en,
  input logic core_gate_en
);

  // Edges of the raw clock and of each gated branch
  longint unsigned clock_edges = 0;
  longint unsigned on_edges = 0;
  longint unsigned core_edges = 0;

  always @(posedge clk) clock_edges <= clock_edges + 1;
  always @(posedge clk_on_func) on_edges <= on_edges + 1;
  always @(posedge clk_core_func) core_edges <= core_edges + 1;

  // One line for each change of an enable, with the edge counts so far
  initial begin
    $display("GATE %m on %0b %0.3f 0 0 0", on_en, $realtime);
    $display("GATE %m core %0b %0.3f 0 0 0", core_gate_en, $realtime);
    forever begin
      @(on_en or core_gate_en);
      $display("GATE %m on %0b %0.3f %0d %0d %0d", on_en, $realtime, clock_edges, on_edges, core_edges);
      $display("GATE %m core %0b %0.3f %0d %0d %0d", core_gate_en, $realtime, clock_edges, on_edges, core_edges);
    end
  end

  final $display("GATE %m end - %0.3f %0d %0d %0d", $realtime, clock_edges, on_edges, core_edges);

endmodule

bind occ root_gate_trace u_root_gate_trace (
  .clk           (clk),
  .clk_on_func   (clk_on_func),
  .clk_core_func (clk_core_func),
  .on_en         (on_en),
  .core_gate_en  (core_gate_en)
);
