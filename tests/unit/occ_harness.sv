// Both OCCs as the top connects them, with the cores held awake
module occ_harness (
  input  logic lclk,
  input  logic eclk,
  input  logic tclk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic chain_in,
  output logic chain_out,
  output logic lclk_on,
  output logic lclk_core,
  output logic eclk_on,
  output logic eclk_core
);

  logic chain_link;

  occ u_occ_l (
    .clk           (lclk),
    .tclk          (tclk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .core_en       (1'b1),
    .ctrl_scan_in  (chain_in),
    .ctrl_scan_out (chain_link),
    .clk_on        (lclk_on),
    .clk_core      (lclk_core)
  );

  occ u_occ_e (
    .clk           (eclk),
    .tclk          (tclk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .core_en       (1'b1),
    .ctrl_scan_in  (chain_link),
    .ctrl_scan_out (chain_out),
    .clk_on        (eclk_on),
    .clk_core      (eclk_core)
  );

endmodule
