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
  wire [31:0] axi_rdata;
  logic axi_arvalid = 0;
  logic [11:0] axi_araddr = '0;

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
    .axi_arvalid(axi_arvalid), .axi_arready(axi_arready), .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid), .axi_rready(1'b1), .axi_rdata(axi_rdata), .axi_rresp()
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

  // Registers read after reset: STATUS reads IDLE alone, the counters 0
  int read_offsets [5] = '{'h004, 'h010, 'h014, 'h018, 'h01C};
  logic [31:0] read_expected [5] = '{32'h1, 32'h0, 32'h0, 32'h0, 32'h0};
  logic [31:0] read_data;
  int read_faults = 0;

  // Read one register over AXI4-Lite, with rready held at 1
  // Handshakes are sampled mid-cycle, on the falling edge of clk_axi.
  task automatic read_word(input int offset);
    int wait_cycles = 0;
    @(negedge clk_axi);
    axi_araddr = offset[11:0];
    axi_arvalid = 1;
    #1;
    while (axi_arready !== 1'b1 && wait_cycles < 64) begin
      @(negedge clk_axi) #1;
      wait_cycles++;
    end
    @(negedge clk_axi) axi_arvalid = 0;
    #1;
    while (axi_rvalid !== 1'b1 && wait_cycles < 64) begin
      @(negedge clk_axi) #1;
      wait_cycles++;
    end
    read_data = axi_rdata;
    if (wait_cycles >= 64) begin
      $display("xcheck: no read response at 0x%03h", offset);
      read_data = 'x;
    end
    @(negedge clk_axi);
  endtask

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

    // Read STATUS and the four counters, which must be known after reset
    foreach (read_offsets[index]) begin
      read_word(read_offsets[index]);
      if ($isunknown(read_data) || read_data !== read_expected[index]) begin
        $display("xcheck: register 0x%03h reads %b, expected %h", read_offsets[index], read_data,
                 read_expected[index]);
        read_faults++;
      end else begin
        $display("xcheck: register 0x%03h reads %h", read_offsets[index], read_data);
      end
    end
    if (unknown_seen == '0 && read_faults == 0) $display("XCHECK PASS 0/9,0/5 outputs and registers unknown or wrong");
    else $display("XCHECK FAIL %0d/9,%0d/5 outputs and registers unknown or wrong", $countones(unknown_seen),
                  read_faults);
    $finish;
  end

endmodule
