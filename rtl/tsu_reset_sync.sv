// Reset synchronizer

module tsu_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b1;
      second_stage <= 1'b1;
    end else begin
      first_stage <= 1'b0;
      second_stage <= first_stage;
    end
  end

  // The tester drives the reset directly in scan mode, so the synchronizer flops stay off the chains.
  assign reset = scan_mode ? ~reset_n : second_stage;

endmodule
