// SRAM bank with gated clock, 256 x 64

module tsu_sram_gated (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic sram_clock;

  // clock the SRAM only in enabled cycles; the read port then holds its last word
  tsu_sram_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(sram_clock)
  );

  fakeram_256x64 u_ram (
    .clk(sram_clock),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
