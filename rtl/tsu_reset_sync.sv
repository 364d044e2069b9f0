// Reset synchronizer

module tsu_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // Sample the port twice, so that the domain enters and leaves reset on its own edges. The port reaches no
  // other flop, which keeps the raw reset off every path but this chain.
  always_ff @(posedge clk) begin
    first_stage <= ~reset_n;
    second_stage <= first_stage;
  end

  // The tester drives the reset directly in scan mode, so the synchronizer flops stay off the chains.
  assign reset = scan_mode ? ~reset_n : second_stage;

endmodule
