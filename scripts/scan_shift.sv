// Scan shift testbench

`timescale 1ns/1ps

module tsu_scan_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 5.0;

  logic clk = 0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Hold every functional input low
  tsu dut (
    .clk_core(clk), .clk_axi(clk), .rst_core_n(1'b1), .rst_axi_n(1'b1),
    .scan_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .req_valid(1'b0), .req_ready(), .req_data('0),
    .fill_req_valid(), .fill_req_ready(1'b0), .fill_req_line(),
    .fill_valid(1'b0), .fill_ready(), .fill_data('0),
    .res_valid(), .res_ready(1'b0), .res_rgb(), .res_tag(),
    .axi_awvalid(1'b0), .axi_awready(), .axi_awaddr('0),
    .axi_wvalid(1'b0), .axi_wready(), .axi_wdata('0), .axi_wstrb('0),
    .axi_bvalid(), .axi_bready(1'b0), .axi_bresp(),
    .axi_arvalid(1'b0), .axi_arready(), .axi_araddr('0),
    .axi_rvalid(), .axi_rready(1'b0), .axi_rdata(), .axi_rresp()
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  int longest;
  int cycles;
  int errors [16];
  int compared [16];
  logic [15:0] history [$];
  logic [31:0] lfsr = 32'h1;

  initial begin
    longest = 0;
    foreach (CHAIN_LENGTH[chain]) longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    cycles = 2 * longest;
    $display("scan_shift: shifting %0d cycles, longest chain %0d flops", cycles, longest);

    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk);

      // Compare what left each chain after this many shift edges
      foreach (CHAIN_LENGTH[chain]) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (history[cycle - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERT[chain])) begin
            if (errors[chain] < 3)
              $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], history[cycle - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERT[chain]);
            errors[chain]++;
          end
        end
      end

      // Drive the next bits from a 32-bit LFSR
      for (int chain = 0; chain < 16; chain++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        scan_in[chain] = lfsr[0];
      end
      history.push_back(scan_in);
      if (cycle % 200 == 0) $display("scan_shift: cycle %0d", cycle);
    end

    // Report per chain
    begin
      automatic int failed = 0;
      automatic int flops = 0;
      foreach (CHAIN_LENGTH[chain]) begin
        $display("scan_shift: chain %0d, %0d flops, %0d bits compared, %0d errors", chain, CHAIN_LENGTH[chain],
                 compared[chain], errors[chain]);
        flops += CHAIN_LENGTH[chain];
        if (errors[chain] != 0 || compared[chain] < CHAIN_LENGTH[chain]) failed++;
      end
      if (failed == 0) $display("SCAN_SHIFT PASS %0d/16 chains, %0d flops", 16 - failed, flops);
      else $display("SCAN_SHIFT FAIL %0d/16 chains, %0d flops", 16 - failed, flops);
    end
    $finish;
  end

endmodule
