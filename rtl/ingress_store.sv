// Ingress data store (u_ds0 to u_ds3) and forward header store (u_fhs).
// Every macro has its own address. A write from rx_decode takes its macro for the cycle,
// and a read request from dispatch is granted on each macro that is not written. Read data
// is captured in flops at the macro pins one cycle after the read and selected from there.
module ingress_store (
  input  logic          lclk_core,
  input  logic          l_rst_n,

  // Writes from rx_decode
  input  logic [3:0]    ds_wr_en,
  input  logic [31:0]   ds_wr_row,
  input  logic [511:0]  ds_wr_data,
  input  logic          fhs_wr_en,
  input  logic [7:0]    fhs_wr_row,
  input  logic [127:0]  fhs_wr_data,

  // Reads from dispatch
  input  logic [3:0]    ds_rd_req,
  input  logic [31:0]   ds_rd_row,
  output logic [3:0]    ds_rd_grant,
  input  logic [1:0]    ds_sel_lo,
  input  logic [1:0]    ds_sel_hi,
  output logic [127:0]  ds_rd_lo,
  output logic [127:0]  ds_rd_hi,
  input  logic          fhs_rd_req,
  input  logic [7:0]    fhs_rd_row,
  output logic          fhs_rd_grant,
  output logic [127:0]  fhs_rd_data
);

  // Data store macros
  logic [127:0] ds_rdata [4];
  logic [127:0] ds_held [4];
  logic [3:0]   ds_issued;

  assign ds_rd_grant = ds_rd_req & ~ds_wr_en;

  sram_256x128 u_ds0 (
    .clk   (lclk_core),
    .ce    (ds_wr_en[0] | ds_rd_grant[0]),
    .we    (ds_wr_en[0]),
    .addr  (ds_wr_en[0] ? ds_wr_row[7:0] : ds_rd_row[7:0]),
    .wdata (ds_wr_data[127:0]),
    .rdata (ds_rdata[0])
  );

  sram_256x128 u_ds1 (
    .clk   (lclk_core),
    .ce    (ds_wr_en[1] | ds_rd_grant[1]),
    .we    (ds_wr_en[1]),
    .addr  (ds_wr_en[1] ? ds_wr_row[15:8] : ds_rd_row[15:8]),
    .wdata (ds_wr_data[255:128]),
    .rdata (ds_rdata[1])
  );

  sram_256x128 u_ds2 (
    .clk   (lclk_core),
    .ce    (ds_wr_en[2] | ds_rd_grant[2]),
    .we    (ds_wr_en[2]),
    .addr  (ds_wr_en[2] ? ds_wr_row[23:16] : ds_rd_row[23:16]),
    .wdata (ds_wr_data[383:256]),
    .rdata (ds_rdata[2])
  );

  sram_256x128 u_ds3 (
    .clk   (lclk_core),
    .ce    (ds_wr_en[3] | ds_rd_grant[3]),
    .we    (ds_wr_en[3]),
    .addr  (ds_wr_en[3] ? ds_wr_row[31:24] : ds_rd_row[31:24]),
    .wdata (ds_wr_data[511:384]),
    .rdata (ds_rdata[3])
  );

  // Flops at the macro pins
  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
      ds_issued <= 4'd0;
    end else begin
      ds_issued <= ds_rd_grant;
    end
  end

  always_ff @(posedge lclk_core) begin
    for (int m = 0; m < 4; m++) begin
      if (ds_issued[m]) begin
        ds_held[m] <= ds_rdata[m];
      end
    end
  end

  assign ds_rd_lo = ds_held[ds_sel_lo];
  assign ds_rd_hi = ds_held[ds_sel_hi];

  // Forward header store
  logic [127:0] fhs_rdata;
  logic         fhs_issued;

  assign fhs_rd_grant = fhs_rd_req & ~fhs_wr_en;

  sram_256x128 u_fhs (
    .clk   (lclk_core),
    .ce    (fhs_wr_en | fhs_rd_grant),
    .we    (fhs_wr_en),
    .addr  (fhs_wr_en ? fhs_wr_row : fhs_rd_row),
    .wdata (fhs_wr_data),
    .rdata (fhs_rdata)
  );

  always_ff @(posedge lclk_core) begin
    if (!l_rst_n) begin
      fhs_issued <= 1'b0;
    end else begin
      fhs_issued <= fhs_rd_grant;
    end
  end

  always_ff @(posedge lclk_core) begin
    if (fhs_issued) begin
      fhs_rd_data <= fhs_rdata;
    end
  end

endmodule
