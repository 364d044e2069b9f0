// Reset synchronizer

module tsu_reset_sync #(
  parameter int TRAIL = 0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset,
  output logic close
);

  logic first_stage_n;
  logic second_stage_n;
  logic domain_n;
  logic scan_mode_n;

  // Sample the port twice, so that the domain enters and leaves reset on its own edges. The port reaches no
  // other flop, which keeps the raw reset off every path but this chain.
  always_ff @(posedge clk) begin
    first_stage_n <= reset_n;
    second_stage_n <= first_stage_n;
  end

  // The domain's reset follows the synchronizer by TRAIL more flops, and close rises with the synchronizer's
  // output. A port whose next state takes close is then 0 in every cycle of the domain's reset, the first one
  // included, and on the core side also at the first clk_axi edge of it, which can be two clk_core edges away.
  if (TRAIL > 0) begin : g_trail
    logic [TRAIL-1:0] trail_n;
    logic             open_n;

    always_ff @(posedge clk) begin
      trail_n[0] <= second_stage_n;
      for (int stage = 1; stage < TRAIL; stage++) begin
        trail_n[stage] <= trail_n[stage - 1];
      end
    end

    assign domain_n = trail_n[TRAIL-1];
    assign open_n = second_stage_n & (&trail_n);

    AOI22x1_ASAP7_75t_L u_close_select (
      .A1(scan_mode),
      .A2(reset_n),
      .B1(scan_mode_n),
      .B2(open_n),
      .Y(close)
    );
  end else begin : g_direct
    assign domain_n = second_stage_n;
    assign close = reset;
  end

  // The tester drives the reset directly in scan mode, so the synchronizer flops stay off the chains. The
  // selects are built from kit cells, because a synthesized mux may add a consensus term through which the raw
  // port would reach the domain in functional mode.
  INVx1_ASAP7_75t_L u_scan_mode_inverter (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  AOI22x1_ASAP7_75t_L u_reset_select (
    .A1(scan_mode),
    .A2(reset_n),
    .B1(scan_mode_n),
    .B2(domain_n),
    .Y(reset)
  );

endmodule
