// Reset synchronizer: the port is sampled by two plain flops, so the domain
// enters and leaves reset on its own clock edges
module rst_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic [1:0] stage;

  // No asynchronous clear, because every register of the domain takes the
  // output as a synchronous reset and must not see the port change between edges
  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_in_n};
  end

  // Test bypass, so the tester controls the domain reset from the port
  assign rst_out_n = test_mode ? rst_in_n : stage[1];

endmodule
