// SRAM clock gate

module tsu_sram_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // An x1 gate cannot drive the SRAM clock pin within its transition limit, so this one is x5.
  ICGx5_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
