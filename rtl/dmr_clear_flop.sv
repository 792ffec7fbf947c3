module dmr_clear_flop (
  input  logic clk,
  input  logic clear,
  input  logic d,
  output logic q
);

  // No ASAP7 scan flop has an asynchronous reset, so this register stays off
  // the scan chains.
  logic reset_n;
  logic q_n;

  assign reset_n = ~clear;

  DFFASRHQNx1_ASAP7_75t_R u_flop (
    .CLK    (clk),
    .D      (d),
    .RESETN (reset_n),
    .SETN   (1'b1),
    .QN     (q_n)
  );

  assign q = ~q_n;

endmodule
