// Reset X check testbench

`timescale 1ns/1ps

module tsu_xcheck_tb;

  localparam int RESET_EDGES = 4;
  localparam int CHECK_CYCLES = 32;

  logic clk_core = 0;
  logic clk_axi = 0;
  logic rst_core_n = 0;
  logic rst_axi_n = 0;

  wire req_ready, fill_req_valid, fill_ready, res_valid;
  wire axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid;

  // Hold every other input low
  tsu dut (
    .clk_core(clk_core), .clk_axi(clk_axi), .rst_core_n(rst_core_n), .rst_axi_n(rst_axi_n),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in('0), .scan_out(),
    .req_valid(1'b0), .req_ready(req_ready), .req_data('0),
    .fill_req_valid(fill_req_valid), .fill_req_ready(1'b0), .fill_req_line(),
    .fill_valid(1'b0), .fill_ready(fill_ready), .fill_data('0),
    .res_valid(res_valid), .res_ready(1'b0), .res_rgb(), .res_tag(),
    .axi_awvalid(1'b0), .axi_awready(axi_awready), .axi_awaddr('0),
    .axi_wvalid(1'b0), .axi_wready(axi_wready), .axi_wdata('0), .axi_wstrb('0),
    .axi_bvalid(axi_bvalid), .axi_bready(1'b0), .axi_bresp(),
    .axi_arvalid(1'b0), .axi_arready(axi_arready), .axi_araddr('0),
    .axi_rvalid(axi_rvalid), .axi_rready(1'b0), .axi_rdata(), .axi_rresp()
  );

  // Generate clk_axi at half rate with its rising edges on those of clk_core
  always #5 clk_core = ~clk_core;
  initial begin
    #5 clk_axi = 1;
    forever #10 clk_axi = ~clk_axi;
  end

  // Release each reset after its minimum length
  initial begin
    repeat (RESET_EDGES) @(posedge clk_core);
    @(negedge clk_core) rst_core_n = 1;
    $display("xcheck: rst_core_n released at %0t after %0d clk_core edges", $time, RESET_EDGES);
  end
  initial begin
    repeat (RESET_EDGES) @(posedge clk_axi);
    @(negedge clk_core) rst_axi_n = 1;
    $display("xcheck: rst_axi_n released at %0t after %0d clk_axi edges", $time, RESET_EDGES);
  end

  // Check the control outputs on every clk_core cycle once both resets have been applied
  string names [9] = '{"req_ready", "fill_req_valid", "fill_ready", "res_valid", "axi_awready", "axi_wready",
                       "axi_arready", "axi_bvalid", "axi_rvalid"};
  logic [8:0] unknown_seen = '0;

  initial begin
    wait (rst_core_n && rst_axi_n);
    $display("xcheck: checking %0d control outputs for %0d clk_core cycles", 9, CHECK_CYCLES);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      automatic logic [8:0] values = {axi_rvalid, axi_bvalid, axi_arready, axi_wready, axi_awready, res_valid,
                                      fill_ready, fill_req_valid, req_ready};
      for (int output_index = 0; output_index < 9; output_index++) begin
        if ($isunknown(values[output_index]) && !unknown_seen[output_index]) begin
          $display("xcheck: %s is %b at %0t", names[output_index], values[output_index], $time);
          unknown_seen[output_index] = 1;
        end
      end
      @(negedge clk_core);
    end
    if (unknown_seen == '0) $display("XCHECK PASS 0/9 outputs unknown");
    else $display("XCHECK FAIL %0d/9 outputs unknown", $countones(unknown_seen));
    $finish;
  end

endmodule
