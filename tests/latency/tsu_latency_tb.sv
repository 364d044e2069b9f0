// Kemnay-TSU hit latency cases

`timescale 1ns/1ps

module tsu_latency_tb;

  import tsu_pkg::LANES;

  localparam int RESULT_TIMEOUT = 2000;

  // ports
  logic         clk_core;
  logic         clk_axi;
  logic         rst_core_n;
  logic         rst_axi_n;
  logic         req_valid;
  logic         req_ready;
  logic [127:0] req_data;
  logic         fill_req_valid;
  logic         fill_req_ready;
  logic [25:0]  fill_req_line;
  logic         fill_valid;
  logic         fill_ready;
  logic [255:0] fill_data;
  logic         res_valid;
  logic         res_ready;
  logic [35:0]  res_rgb;
  logic [15:0]  res_tag;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic [15:0]  scan_out;

  tsu dut (
    .clk_core(clk_core),
    .clk_axi(clk_axi),
    .rst_core_n(rst_core_n),
    .rst_axi_n(rst_axi_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .fill_req_valid(fill_req_valid),
    .fill_req_ready(fill_req_ready),
    .fill_req_line(fill_req_line),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_rgb(res_rgb),
    .res_tag(res_tag),
    .axi_awvalid(1'b0),
    .axi_awready(axi_awready),
    .axi_awaddr(12'd0),
    .axi_wvalid(1'b0),
    .axi_wready(axi_wready),
    .axi_wdata(32'd0),
    .axi_wstrb(4'd0),
    .axi_bvalid(axi_bvalid),
    .axi_bready(1'b1),
    .axi_bresp(axi_bresp),
    .axi_arvalid(1'b0),
    .axi_arready(axi_arready),
    .axi_araddr(12'd0),
    .axi_rvalid(axi_rvalid),
    .axi_rready(1'b1),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // clk_axi is clk_core / 2 with rising edges together, set in one step so neither domain sees the other's
  // new values at a shared edge
  initial begin
    clk_core = 1'b0;
    clk_axi = 1'b0;
    #0.5;
    forever begin
      clk_axi = ~clk_axi;
      clk_core = 1'b1;
      #0.5;
      clk_core = 1'b0;
      #0.5;
    end
  end

  // request and result records, indexed by tag
  longint cycle;
  longint accept_cycle [int];
  longint result_cycle [int];
  int next_tag;
  int errors;
  bit withhold_fill;

  // requests waiting to be offered
  logic [127:0] request_queue [$];
  bit offering;

  // fill beats still owed
  int beats_owed;
  int fills_served;

  // sample at the rising edge, before the block's registers change
  always @(posedge clk_core) begin
    cycle++;
    if (req_valid && req_ready === 1'b1) begin
      accept_cycle[int'(req_data[96:81])] = cycle;
      offering = 0;
    end
    if (res_valid === 1'b1 && res_ready) begin
      result_cycle[int'(res_tag)] = cycle;
    end
    if (fill_req_valid === 1'b1 && fill_req_ready) begin
      beats_owed = 12;
      fills_served++;
      $display("latency: fill of line %h requested at edge %0d", fill_req_line, cycle);
    end else if (fill_valid && fill_ready === 1'b1) begin
      beats_owed--;
    end
  end

  // drive at the falling edge
  always @(negedge clk_core) begin
    if (!offering && request_queue.size() > 0) begin
      req_data = request_queue.pop_front();
      offering = 1;
    end
    req_valid = offering;
    fill_req_ready = rst_core_n;
    fill_valid = beats_owed > 0 && !withhold_fill;

    // The texels are never checked here, so any beat contents serve.
    fill_data = {8{32'(beats_owed) * 32'h9e37_79b9 ^ 32'h5a5a_0f0f}};
  end

  // request word of the interface, step in the u direction only
  function automatic logic [127:0] request(input int u, input int v, input int du, input int count, input int tag);
    logic [127:0] word;
    word = '0;
    word[20:0] = 21'(u);
    word[41:21] = 21'(v);
    word[55:42] = 14'(du);
    word[69:56] = 14'd0;
    word[73:70] = 4'd0;
    word[77:74] = 4'd1;
    word[80:78] = 3'(count - 1);
    word[96:81] = 16'(tag);
    return word;
  endfunction

  function automatic int send(input int u, input int v, input int du, input int count);
    int tag;
    tag = next_tag;
    next_tag++;
    request_queue.push_back(request(u, v, du, count, tag));
    return tag;
  endfunction

  task automatic wait_result(input int tag);
    longint start;
    start = cycle;
    while (!result_cycle.exists(tag) && cycle - start < RESULT_TIMEOUT) @(posedge clk_core);
    if (!result_cycle.exists(tag)) begin
      $display("latency: ERROR no result for tag %0d within %0d cycles", tag, RESULT_TIMEOUT);
      errors++;
    end
  endtask

  task automatic settle();
    repeat (40) @(posedge clk_core);
  endtask

  // acceptance edge counted from the first sample of the case
  function automatic void report(input string name, input int tag, input int first, input int probes);
    if (!accept_cycle.exists(tag) || !accept_cycle.exists(first) || !result_cycle.exists(tag)) begin
      $display("LATENCY lanes=%0d case=%s probes=%0d result=missing", LANES, name, probes);
      return;
    end
    $display("LATENCY lanes=%0d case=%s probes=%0d accepted=e%0d cycles=%0d", LANES, name, probes,
             accept_cycle[tag] - accept_cycle[first], result_cycle[tag] - accept_cycle[tag]);
  endfunction

  // Every case samples texel (20, 21) of tile (1, 1). Its window needs that tile alone, and x0[2:1] = 2
  // keeps the chroma columns in one word, so no probe meets a two-word conflict.
  localparam int U = 256 * 20 + 128;
  localparam int V = 256 * 21 + 128;
  localparam int STEP = 32;

  int warm;
  int isolated [2];
  int isolated_long;
  int long_ahead;
  int short_behind;
  int stream [8];

  initial begin
    withhold_fill = $test$plusargs("withhold_fill");
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    req_valid = 1'b0;
    req_data = '0;
    res_ready = 1'b1;
    fill_valid = 1'b0;
    fill_req_ready = 1'b0;
    fill_data = '0;
    repeat (8) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    repeat (10) @(posedge clk_core);
    $display("latency: %0d lanes, reset released", LANES);

    // fill the tile with one miss
    warm = send(U, V, 0, 1);
    wait_result(warm);
    settle();
    if (fills_served != 1) begin
      $display("latency: ERROR %0d fills for the warm-up sample, expected 1", fills_served);
      errors++;
    end

    // isolated isotropic hits
    for (int index = 0; index < 2; index++) begin
      isolated[index] = send(U, V, 0, 1);
      wait_result(isolated[index]);
      settle();
    end

    // isolated 8-probe hit
    isolated_long = send(U, V, STEP, 8);
    wait_result(isolated_long);
    settle();

    // 8-probe hit with an isotropic hit offered the next cycle
    long_ahead = send(U, V, STEP, 8);
    short_behind = send(U, V, 0, 1);
    wait_result(short_behind);
    settle();

    // isotropic hits offered in every cycle
    foreach (stream[index]) stream[index] = send(U, V, 0, 1);
    wait_result(stream[7]);
    settle();
    if (fills_served != 1) begin
      $display("latency: ERROR %0d fills in all, the cases must hit", fills_served);
      errors++;
    end

    report("warm_miss", warm, warm, 1);
    report("isolated_1", isolated[0], isolated[0], 1);
    report("isolated_1_again", isolated[1], isolated[1], 1);
    report("isolated_8", isolated_long, isolated_long, 8);
    report("queued_8_ahead", long_ahead, long_ahead, 8);
    report("queued_1_behind", short_behind, long_ahead, 1);
    foreach (stream[index]) report($sformatf("stream_1_%0d", index), stream[index], stream[0], 1);
    if (accept_cycle.exists(short_behind) && accept_cycle.exists(long_ahead)
        && accept_cycle[short_behind] != accept_cycle[long_ahead] + 1) begin
      $display("latency: ERROR the 1-probe sample was accepted %0d cycles after the 8-probe one, expected 1",
               accept_cycle[short_behind] - accept_cycle[long_ahead]);
      errors++;
    end

    if (errors == 0) $display("LATENCY PASS");
    else $display("LATENCY FAIL");
    if (errors != 0) $fatal(1, "latency: %0d errors", errors);
    $finish;
  end

endmodule
