// Receive port register on the always-on branch of lclk.
// Each accepted beat is held here for one cycle, and the held beat is the wake flag of the
// lclk core, so the core clock runs from the next edge on and rx_decode takes the beat.
module rx_front (
  input  logic         lclk_on,
  input  logic         l_rst_n,

  // Controller receive stream
  input  logic [255:0] rx_tdata,
  input  logic         rx_tuser,
  input  logic         rx_tlast,
  input  logic         rx_tvalid,
  output logic         rx_tready,

  // Registered beat toward rx_decode
  output logic         rx_wake,
  output logic [255:0] beat_data,
  output logic         beat_user,
  output logic         beat_last
);

  // Ready follows the reset, never the traffic
  always_ff @(posedge lclk_on) begin
    if (!l_rst_n) begin
      rx_tready <= 1'b0;
      rx_wake <= 1'b0;
    end else begin
      rx_tready <= 1'b1;
      rx_wake <= rx_tvalid & rx_tready;
    end
  end

  // Beat register, loaded only by a valid beat
  always_ff @(posedge lclk_on) begin
    if (rx_tvalid) begin
      beat_data <= rx_tdata;
      beat_user <= rx_tuser;
      beat_last <= rx_tlast;
    end
  end

endmodule
