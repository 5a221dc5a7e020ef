`timescale 1ns/1ps

// Each SRAM wrapper and macro model must replace a row on write, not merge into it
module sram_wrapper_tb;

  logic clk = 0;
  int errors = 0;

  always #0.5 clk = ~clk;

  // 256 x 128 through the wrapper and the bare model
  logic         w128_ce;
  logic         w128_we;
  logic [7:0]   w128_addr;
  logic [127:0] w128_wdata;
  logic [127:0] w128_rdata;
  logic [127:0] m128_rdata;

  sram_256x128 u_wrap128 (
    .clk   (clk),
    .ce    (w128_ce),
    .we    (w128_we),
    .addr  (w128_addr),
    .wdata (w128_wdata),
    .rdata (w128_rdata)
  );

  fakeram_256x128 u_model128 (
    .clk     (clk),
    .ce_in   (w128_ce),
    .we_in   (w128_we),
    .addr_in (w128_addr),
    .wd_in   (w128_wdata),
    .rd_out  (m128_rdata)
  );

  // 64 x 256 through the wrapper and the bare model
  logic         w256_ce;
  logic         w256_we;
  logic [5:0]   w256_addr;
  logic [255:0] w256_wdata;
  logic [255:0] w256_rdata;
  logic [255:0] m256_rdata;

  sram_64x256 u_wrap256 (
    .clk   (clk),
    .ce    (w256_ce),
    .we    (w256_we),
    .addr  (w256_addr),
    .wdata (w256_wdata),
    .rdata (w256_rdata)
  );

  fakeram7_64x256 u_model256 (
    .clk     (clk),
    .ce_in   (w256_ce),
    .we_in   (w256_we),
    .addr_in (w256_addr),
    .wd_in   (w256_wdata),
    .rd_out  (m256_rdata)
  );

  task automatic cycle128(bit ce, bit we, bit [7:0] addr, bit [127:0] data);
    w128_ce <= ce;
    w128_we <= we;
    w128_addr <= addr;
    w128_wdata <= data;
    @(posedge clk);
    #0.1;
  endtask

  task automatic cycle256(bit ce, bit we, bit [5:0] addr, bit [255:0] data);
    w256_ce <= ce;
    w256_we <= we;
    w256_addr <= addr;
    w256_wdata <= data;
    @(posedge clk);
    #0.1;
  endtask

  // Write a pattern, then its complement, read back and check the complement
  task automatic row128(bit [7:0] addr);
    bit [127:0] first;
    first = {$urandom, $urandom, $urandom, $urandom};
    cycle128(1, 1, addr, first);
    cycle128(1, 1, addr, ~first);
    cycle128(1, 0, addr, '0);
    cycle128(0, 0, addr, '0);
    if (w128_rdata !== ~first || m128_rdata !== ~first) begin
      $display("ERROR: 256x128 row %0d reads %h (wrapper) and %h (model), expected %h", addr, w128_rdata,
               m128_rdata, ~first);
      errors++;
    end
  endtask

  task automatic row256(bit [5:0] addr);
    bit [255:0] first;
    first = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    cycle256(1, 1, addr, first);
    cycle256(1, 1, addr, ~first);
    cycle256(1, 0, addr, '0);
    cycle256(0, 0, addr, '0);
    if (w256_rdata !== ~first || m256_rdata !== ~first) begin
      $display("ERROR: 64x256 row %0d reads %h (wrapper) and %h (model), expected %h", addr, w256_rdata,
               m256_rdata, ~first);
      errors++;
    end
  endtask

  initial begin
    cycle128(0, 0, 0, '0);
    cycle256(0, 0, 0, '0);
    row128(8'd0);
    row128(8'd1);
    row128(8'd128);
    row128(8'd255);
    row256(6'd0);
    row256(6'd33);
    row256(6'd63);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
