// Wake controller of one clock domain, on its always-on branch.
// core_en opens the core gate in the same cycle as a registered wake flag, so the core
// takes its first edge right after the always-on stage has registered the event. It falls
// once nothing has been busy and nothing has woken it for holdoff cycles, and stays high
// in reset so that the core's synchronous resets are clocked.
module wake_ctl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       wake,
  input  logic       busy,
  input  logic       reset_view,
  input  logic [7:0] holdoff,
  output logic       core_en
);

  // Change of the other domain's reset
  logic reset_view_last;
  logic reset_change;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_view_last <= 1'b1;
    end else begin
      reset_view_last <= reset_view;
    end
  end

  assign reset_change = reset_view ^ reset_view_last;

  // Hold-off count
  logic       awake;
  logic [7:0] idle_count;
  logic [8:0] idle_next;
  logic       active;

  assign active = wake | busy | reset_change;
  assign idle_next = {1'b0, idle_count} + 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awake <= 1'b1;
      idle_count <= 8'd0;
    end else if (active) begin
      awake <= 1'b1;
      idle_count <= 8'd0;
    end else if (awake) begin
      if (idle_next >= {1'b0, holdoff}) begin
        awake <= 1'b0;
        idle_count <= 8'd0;
      end else begin
        idle_count <= idle_next[7:0];
      end
    end
  end

  assign core_en = awake | wake | reset_change | ~rst_n;

endmodule
