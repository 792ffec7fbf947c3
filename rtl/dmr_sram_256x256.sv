module dmr_sram_256x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // shifting flops drive ce, so a shift must not reach the array
  logic chip_enable;

  assign chip_enable = ce & ~scan_en;

  // The macro draws its clock energy on every edge, whatever ce does, so its
  // clock runs only in the cycles that read or write it. ce comes from
  // registers through at most two gates, so the gate's latch sees it settle
  // early in the cycle before the access.
  logic macro_clk;

  dmr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (chip_enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
