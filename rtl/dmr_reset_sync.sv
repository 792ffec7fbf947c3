module dmr_reset_sync #(
  parameter int DELAY_STAGES = 0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic early_reset,
  output logic late_reset
);

  // synchronizer
  logic first_q;
  logic second_q;

  always_ff @(posedge clk) begin
    first_q <= reset_n;
    second_q <= first_q;
  end

  // delay to the late tap
  logic [DELAY_STAGES:0] chain;

  assign chain[0] = second_q;

  for (genvar stage = 0; stage < DELAY_STAGES; stage++) begin : g_delay
    logic delay_q;

    always_ff @(posedge clk) begin
      delay_q <= chain[stage];
    end

    assign chain[stage + 1] = delay_q;
  end

  // scan bypass
  assign early_reset = scan_mode ? ~reset_n : ~second_q;
  assign late_reset = scan_mode ? ~reset_n : ~chain[DELAY_STAGES];

endmodule
