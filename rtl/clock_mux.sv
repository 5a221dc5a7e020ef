// Two-input clock mux from an AND-OR cell
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  assign sel_n = ~sel;

  // The kit has no mux cell. x2 is the strongest AO22 and drives the tree's first buffer.
  AO22x2_ASAP7_75t_R u_ao22 (
    .A1 (clk1),
    .A2 (sel),
    .B1 (clk0),
    .B2 (sel_n),
    .Y  (clk_out)
  );

endmodule
