// Transmit stream output stage.
// tx_buffer issues a read only while it holds one of four credits, and the beat arrives here
// two cycles later, so every beat finds a place in the output register or in one of the three
// skid entries behind it. out_beat_sent returns a credit for each beat that the controller
// takes, which keeps tx_ at one beat per cycle while tx_tready is high and loses nothing while
// it is low.
module tx_out (
  input  logic         lclk_core,
  input  logic         l_rst_n,

  // Beats from tx_buffer
  input  logic         out_beat_valid,
  input  logic [255:0] out_beat_data,
  input  logic [7:0]   out_beat_keep,
  input  logic         out_beat_last,
  output logic         out_beat_sent,
  output logic         out_np_credit,

  // Controller transmit stream
  output logic [255:0] tx_tdata,
  output logic [7:0]   tx_tkeep,
  output logic         tx_tlast,
  output logic         tx_tvalid,
  input  logic         tx_tready,
  input  logic         tx_np_credit
);

  localparam int SKID_BEATS = 3;
  localparam int BEAT_W = 256 + 8 + 1;

  logic [BEAT_W-1:0] skid [SKID_BEATS];
  logic [1:0]        skid_head;
  logic [1:0]        skid_tail;
  logic [1:0]        skid_count;
  logic              advance;
  logic              from_skid;
  logic              push;
  logic              pop;
  logic              load;
  logic [BEAT_W-1:0] next_beat;

  // tx_tready goes straight to the output register enables, because a registered ready
  // would cost the beat after every stall. The rest of the stage sees it only through
  // out_beat_sent.
  assign advance = !tx_tvalid || tx_tready;
  assign from_skid = skid_count != 2'd0;
  assign pop = advance && from_skid;
  assign push = out_beat_valid && !(advance && !from_skid);

  // Skid entries
  // The entry at the tail is written with every arriving beat, counted or not. It is free
  // whenever a beat arrives, because tx_buffer never has more beats out than this stage holds.
  always_ff @(posedge lclk_core) begin
    if (out_beat_valid) begin
      skid[skid_tail] <= {out_beat_last, out_beat_keep, out_beat_data};
    end
  end

  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
      skid_head <= 2'd0;
      skid_tail <= 2'd0;
      skid_count <= 2'd0;
    end else begin
      if (pop) begin
        skid_head <= (skid_head == 2'(SKID_BEATS - 1)) ? 2'd0 : skid_head + 2'd1;
      end
      if (push) begin
        skid_tail <= (skid_tail == 2'(SKID_BEATS - 1)) ? 2'd0 : skid_tail + 2'd1;
      end
      skid_count <= skid_count + {1'b0, push} - {1'b0, pop};
    end
  end

  // Output register
  always_comb begin
    if (!from_skid) begin
      next_beat = {out_beat_last, out_beat_keep, out_beat_data};
    end else if (skid_head == 2'd0) begin
      next_beat = skid[0];
    end else if (skid_head == 2'd1) begin
      next_beat = skid[1];
    end else begin
      next_beat = skid[2];
    end
  end

  assign load = advance && (from_skid || out_beat_valid);

  always_ff @(posedge lclk_core) begin
    if (load) begin
      tx_tdata <= next_beat[255:0];
    end
  end

  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
      tx_tvalid <= 1'b0;
      tx_tkeep <= 8'd0;
      tx_tlast <= 1'b0;
    end else begin
      if (advance) begin
        tx_tvalid <= from_skid || out_beat_valid;
      end
      if (load) begin
        tx_tkeep <= next_beat[263:256];
        tx_tlast <= next_beat[264];
      end
    end
  end

  // Credit return and pin registers
  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
      out_beat_sent <= 1'b0;
      out_np_credit <= 1'b0;
    end else begin
      out_beat_sent <= tx_tvalid && tx_tready;
      out_np_credit <= tx_np_credit;
    end
  end

endmodule
