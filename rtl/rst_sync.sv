// Reset synchronizer: the port is sampled by two plain flops, so the domain
// enters and leaves reset on its own clock edges
module rst_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic [1:0] stage;
  logic       test_mode_n;

  // No asynchronous clear, because every register of the domain takes the
  // output as a synchronous reset and must not see the port change between edges
  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_in_n};
  end

  // Test bypass, so the tester controls the domain reset from the port. It is
  // one AND-OR cell, because synthesis built the mux with a consensus term
  // that joined the port to the output whatever test_mode was.
  assign test_mode_n = ~test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (rst_in_n),
    .A2 (test_mode),
    .B1 (stage[1]),
    .B2 (test_mode_n),
    .Y  (rst_out_n)
  );

endmodule
