// Reset synchronizer

module tsu_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic first_stage_n;
  logic second_stage_n;
  logic scan_mode_n;

  // Sample the port twice, so that the domain enters and leaves reset on its own edges. The port reaches no
  // other flop, which keeps the raw reset off every path but this chain.
  always_ff @(posedge clk) begin
    first_stage_n <= reset_n;
    second_stage_n <= first_stage_n;
  end

  // The tester drives the reset directly in scan mode, so the synchronizer flops stay off the chains. The
  // select is built from kit cells, because a synthesized mux may add a consensus term through which the raw
  // port would reach the domain in functional mode.
  INVx1_ASAP7_75t_L u_scan_mode_inverter (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  AOI22x1_ASAP7_75t_L u_reset_select (
    .A1(scan_mode),
    .A2(reset_n),
    .B1(scan_mode_n),
    .B2(second_stage_n),
    .Y(reset)
  );

endmodule
