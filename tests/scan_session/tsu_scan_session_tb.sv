// Scan shift session testbench

`timescale 1ns/1ps

module tsu_scan_session_tb;

  localparam real SHIFT_PERIOD_NS = 5.0;
  localparam int SAMPLES_BEFORE = 30;
  localparam int SAMPLES_AFTER = 6;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_LIMIT = 40000;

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
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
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
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  int seed;
  int skew;
  int shift_cycles;
  real period_ns;
  real core_high_ns;
  real core_low_ns;
  real drive_ns;
  real axi_offset_ns;
  real shift_change_ns;

  // phases
  typedef enum int {PHASE_RESET, PHASE_TRAFFIC, PHASE_SHIFT, PHASE_CHECK} phase_t;
  phase_t phase;
  longint core_cycle;
  longint axi_cycle;
  longint shift_edges;
  longint shift_axi_edges;

  // random stream
  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic logic [31:0] mix(input logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    return value ^ (value >> 16);
  endfunction

  // report progress and failures
  function automatic void note(input string message);
    $display("[%0.3f ns, core %0d] %s", $realtime, core_cycle, message);
  endfunction

  task automatic fail(input string message);
    $display("ERROR [%0.3f ns, core %0d] %s", $realtime, core_cycle, message);
    $display("SCAN SESSION FAIL");
    $error("scan session failed");
    $finish;
  endtask

  // clocks
  bit clock_stop;
  bit clocks_running;

  // Toggle clk_axi at every clk_core rising edge, so that the rising edges coincide. Stop only after a falling
  // clk_axi edge, so that both clocks rest low.
  task automatic functional_clocks();
    clocks_running = 1;
    forever begin
      clk_axi = ~clk_axi;
      clk_core = 1'b1;
      #(core_high_ns);
      clk_core = 1'b0;
      if (clock_stop && !clk_axi) break;
      #(core_low_ns);
    end
    clocks_running = 0;
  endtask

  task automatic shift_clocks();
    clocks_running = 1;
    fork
      while (!clock_stop) begin
        clk_core = 1'b1;
        #(SHIFT_PERIOD_NS / 2.0);
        clk_core = 1'b0;
        #(SHIFT_PERIOD_NS / 2.0);
      end
      begin
        #(axi_offset_ns);
        while (!clock_stop) begin
          clk_axi = 1'b1;
          #(SHIFT_PERIOD_NS / 2.0);
          clk_axi = 1'b0;
          #(SHIFT_PERIOD_NS / 2.0);
        end
      end
    join
    clocks_running = 0;
  endtask

  task automatic stop_clocks();
    clock_stop = 1;
    wait (!clocks_running);
    clock_stop = 0;
    #(SHIFT_PERIOD_NS / 2.0);
  endtask

  task automatic start_functional_clocks();
    fork
      functional_clocks();
    join_none
    wait (clocks_running);
  endtask

  task automatic start_shift_clocks();
    fork
      shift_clocks();
    join_none
    wait (clocks_running);
  endtask

  task automatic step(input int count = 1);
    repeat (count) @(posedge clk_core);
    #(drive_ns);
  endtask

  // requests
  logic [127:0] request_queue [$];
  logic [15:0] expected_tags [$];
  bit request_busy;
  int request_gap;
  int samples_accepted;
  int results_returned;
  logic [15:0] next_tag;
  int hot_x;
  int hot_y;

  function automatic logic [127:0] random_request();
    logic [127:0] word;
    int count;
    int step_u;
    int step_v;
    word = '0;
    count = random_range(1, 4);
    step_u = random_range(-640, 640);
    step_v = random_range(-640, 640);
    if (count == 1) begin
      step_u = 0;
      step_v = 0;
    end
    word[20:0] = 21'((hot_x + random_range(-48, 48)) * 256 + random_range(0, 255));
    word[41:21] = 21'((hot_y + random_range(-48, 48)) * 256 + random_range(0, 255));
    word[55:42] = 14'(step_u);
    word[69:56] = 14'(step_v);
    word[73:70] = 4'(random_range(0, 1));
    word[77:74] = 4'(random_range(0, 2));
    word[80:78] = 3'(count - 1);
    word[96:81] = next_tag;
    next_tag++;
    return word;
  endfunction

  function automatic void queue_samples(input int count);
    for (int index = 0; index < count; index++) request_queue.push_back(random_request());
  endfunction

  // fills
  bit fill_active;
  bit fill_requested;
  logic [25:0] fill_line;
  int fill_beat;
  int fill_offered_beat;
  int fill_wait;
  int fill_request_wait;
  int fills_requested;

  function automatic logic [255:0] beat_data(input logic [25:0] line, input int beat);
    logic [255:0] data;
    for (int index = 0; index < 8; index++) begin
      data[32 * index +: 32] = mix({line[23:0], 8'(beat * 8 + index)} ^ 32'h5bd1e995);
    end
    return data;
  endfunction

  // results
  int result_ready_percent;

  // register port
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    int aw_wait;
    int w_wait;
  } write_t;

  bit write_busy;
  bit write_aw_done;
  bit write_w_done;
  bit write_b_done;
  int bready_percent;
  write_t write_current;
  bit read_busy;
  bit read_ar_done;
  bit read_r_done;
  logic [11:0] read_address;
  logic [31:0] read_data;

  function automatic string write_state();
    if (!write_busy) return "idle";
    if (!write_aw_done || !write_w_done) return $sformatf("AW %s, W %s", write_aw_done ? "taken" : "offered",
                                                            write_w_done ? "taken" : "offered");
    return "waiting for its B transfer";
  endfunction

  // record core transfers
  always @(posedge clk_core) begin
    core_cycle++;
    if (phase == PHASE_SHIFT) shift_edges++;
    if (phase == PHASE_TRAFFIC || phase == PHASE_CHECK) begin
      if (req_valid && req_ready) begin
        samples_accepted++;
        expected_tags.push_back(req_data[96:81]);
        request_busy = 0;
      end
      if (fill_req_valid && fill_req_ready) begin
        if (fill_active) fail("fill request while a fill is in progress");
        fill_active = 1;
        fill_requested = 0;
        fill_line = fill_req_line;
        fill_beat = 0;
        fill_wait = random_range(2, 10);
        fills_requested++;
      end else if (fill_active && fill_valid && fill_ready) begin
        fill_beat++;
        fill_wait = random_range(0, 2);
        if (fill_beat == 12) fill_active = 0;
      end
      if (res_valid && res_ready) begin
        if (expected_tags.size() == 0) fail($sformatf("result with tag %h and no sample in flight", res_tag));
        else if (res_tag !== expected_tags[0]) begin
          fail($sformatf("result with tag %h, expected %h", res_tag, expected_tags[0]));
        end else begin
          void'(expected_tags.pop_front());
          results_returned++;
        end
      end
    end
  end

  // drive core inputs away from the edges
  always @(posedge clk_core) begin
    #(drive_ns);
    if (phase == PHASE_TRAFFIC || phase == PHASE_CHECK) begin
      if (!request_busy && request_queue.size() > 0) begin
        if (request_gap > 0) request_gap--;
        else begin
          req_data = request_queue.pop_front();
          request_busy = 1;
          request_gap = random_range(0, 3) == 0 ? random_range(1, 6) : 0;
        end
      end
      req_valid = request_busy;

      if (fill_req_valid && !fill_active) begin
        if (fill_requested) fill_request_wait--;
        else begin
          fill_requested = 1;
          fill_request_wait = random_range(0, 6);
        end
      end
      fill_req_ready = fill_req_valid && !fill_active && fill_requested && fill_request_wait <= 0;

      if (fill_valid && (!fill_active || fill_offered_beat != fill_beat)) fill_valid = 0;
      if (fill_active && !fill_valid) begin
        if (fill_wait > 0) fill_wait--;
        else begin
          fill_valid = 1;
          fill_data = beat_data(fill_line, fill_beat);
          fill_offered_beat = fill_beat;
        end
      end

      res_ready = random_range(0, 99) < result_ready_percent;
    end
  end

  // record and drive the register port
  always @(posedge clk_axi) begin
    axi_cycle++;
    if (phase == PHASE_SHIFT) shift_axi_edges++;
    if (phase == PHASE_TRAFFIC || phase == PHASE_CHECK) begin
      if (axi_awvalid && axi_awready) write_aw_done = 1;
      if (axi_wvalid && axi_wready) write_w_done = 1;
      if (axi_bvalid && axi_bready) begin
        if (!write_busy || !write_aw_done || !write_w_done) fail("write response without a write");
        if (axi_bresp !== 2'b00) fail($sformatf("write response %b", axi_bresp));
        write_b_done = 1;
        write_busy = 0;
      end
      if (axi_arvalid && axi_arready) read_ar_done = 1;
      if (axi_rvalid && axi_rready) begin
        if (!read_busy || !read_ar_done) fail("read data without a read");
        read_data = axi_rdata;
        read_r_done = 1;
        read_busy = 0;
      end
    end

    #(drive_ns);
    if (phase == PHASE_TRAFFIC || phase == PHASE_CHECK) begin
      axi_awvalid = 0;
      axi_wvalid = 0;
      if (write_busy && !write_aw_done) begin
        if (write_current.aw_wait > 0) write_current.aw_wait--;
        else axi_awvalid = 1;
      end
      if (write_busy && !write_w_done) begin
        if (write_current.w_wait > 0) write_current.w_wait--;
        else axi_wvalid = 1;
      end
      axi_awaddr = write_current.address;
      axi_wdata = write_current.data;
      axi_wstrb = 4'hf;
      axi_bready = random_range(0, 99) < bready_percent;
      axi_arvalid = read_busy && !read_ar_done;
      axi_araddr = read_address;
      axi_rready = random_range(0, 99) < 70;
    end
  end

  function automatic void post_write(input logic [11:0] address, input logic [31:0] data);
    write_current.address = address;
    write_current.data = data;
    write_current.aw_wait = random_range(0, 2);
    write_current.w_wait = random_range(0, 2);
    write_aw_done = 0;
    write_w_done = 0;
    write_b_done = 0;
    write_busy = 1;
  endfunction

  function automatic void post_read(input logic [11:0] address);
    read_address = address;
    read_ar_done = 0;
    read_r_done = 0;
    read_busy = 1;
  endfunction

  function automatic void quiet_inputs();
    req_valid = 0;
    fill_valid = 0;
    fill_req_ready = 0;
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    axi_bready = 0;
    axi_rready = 0;
  endfunction

  function automatic void clear_bench_state();
    request_queue.delete();
    expected_tags.delete();
    request_busy = 0;
    request_gap = 0;
    fill_active = 0;
    fill_requested = 0;
    fill_beat = 0;
    fill_wait = 0;
    write_busy = 0;
    write_aw_done = 0;
    write_w_done = 0;
    write_b_done = 0;
    read_busy = 0;
    read_ar_done = 0;
    read_r_done = 0;
  endfunction

  // Pick the middle of the longest stretch between the edges of both shift clocks, so that no input changes
  // near a rising or falling edge of either clock.
  function automatic real shift_change_time();
    real edges [4];
    real best_gap;
    real best_time;
    edges[0] = 0.0;
    edges[1] = SHIFT_PERIOD_NS / 2.0;
    edges[2] = axi_offset_ns;
    edges[3] = axi_offset_ns + SHIFT_PERIOD_NS / 2.0;
    if (edges[3] >= SHIFT_PERIOD_NS) edges[3] -= SHIFT_PERIOD_NS;
    edges.sort();
    best_gap = -1.0;
    for (int index = 0; index < 4; index++) begin
      real next;
      next = index == 3 ? edges[0] + SHIFT_PERIOD_NS : edges[index + 1];
      if (next - edges[index] > best_gap) begin
        best_gap = next - edges[index];
        best_time = edges[index] + best_gap / 2.0;
      end
    end
    if (best_time >= SHIFT_PERIOD_NS) best_time -= SHIFT_PERIOD_NS;
    return best_time;
  endfunction

  task automatic hold_resets(input int cycles);
    rst_core_n = 0;
    rst_axi_n = 0;
    step(cycles);
    rst_core_n = 1;
    rst_axi_n = 1;
  endtask

  task automatic traffic(input int cycles);
    int write_start;
    logic [11:0] address;
    logic [31:0] data;
    phase = PHASE_TRAFFIC;
    result_ready_percent = 60;
    bready_percent = 40;
    queue_samples(SAMPLES_BEFORE);
    write_start = cycles - 2 * random_range(1, 3);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle == write_start) begin
        address = 12'h040 + 12'(4 * random_range(0, 8));
        data = random_word() & 32'h3fff;
        post_write(address, data);
        note($sformatf("write %h to COEF register %h", data, address));
      end
      if (cycle % 100 == 99) begin
        note($sformatf("traffic: %0d samples accepted, %0d results, %0d fills", samples_accepted,
                       results_returned, fills_requested));
      end
      // hold res_ready low now and then for a stretch
      if (cycle % 40 == 0) result_ready_percent = random_range(0, 2) == 0 ? 0 : 70;
      step();
    end
  endtask

  task automatic shift_session();
    note($sformatf("shift starts: %0d of %0d samples accepted, %0d results, fill %s, write %s",
                   samples_accepted, SAMPLES_BEFORE, results_returned,
                   fill_active ? $sformatf("in progress at beat %0d", fill_beat) : (fill_req_valid ? "requested" : "idle"),
                   write_state()));
    if (samples_accepted == results_returned && request_queue.size() == 0 && !request_busy && !fill_active
        && !write_busy) begin
      fail("no traffic in flight at the start of the shift");
    end
    if (!write_busy) fail("the COEF write is not in flight at the start of the shift");

    // enter shift with the valids low and the resets inactive
    phase = PHASE_SHIFT;
    quiet_inputs();
    scan_mode = 1;
    scan_en = 1;
    stop_clocks();
    shift_change_ns = shift_change_time();
    note($sformatf("shift: scan_mode 1, scan_en 1, both clocks %0.1f ns, clk_axi %0.3f ns behind clk_core, inputs change %0.3f ns after the clk_core edge",
                   SHIFT_PERIOD_NS, axi_offset_ns, shift_change_ns));
    start_shift_clocks();
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      @(posedge clk_core);
      #(shift_change_ns);
      scan_in = 16'(random_word());
      req_data = {random_word(), random_word(), random_word(), random_word()};
      res_ready = random_word() % 2;
      if (cycle % 100 == 99) note($sformatf("shift: %0d cycles", cycle + 1));
    end
    @(posedge clk_core);
    #(shift_change_ns);
    stop_clocks();
    note($sformatf("shift ends after %0d clk_core and %0d clk_axi edges", shift_edges, shift_axi_edges));
    if (shift_edges < shift_cycles || shift_axi_edges < shift_cycles) fail("too few shift edges");

    // reset both domains through the bypass while scan_mode is still 1, then return to functional mode
    scan_en = 0;
    rst_core_n = 0;
    rst_axi_n = 0;
    phase = PHASE_RESET;
    clear_bench_state();
    note("functional clocks restart with both resets low and scan_mode 1, so the resets act at the first edge");
    start_functional_clocks();
    #(drive_ns);
    step(RESET_CYCLES);
    scan_mode = 0;
    note($sformatf("scan_mode 0 after %0d clk_core cycles, the synchronizers now hold both resets", RESET_CYCLES));
    step(RESET_CYCLES);
    rst_core_n = 1;
    rst_axi_n = 1;
    note($sformatf("both resets held %0d more clk_core cycles and released", RESET_CYCLES));
    step(6);
  endtask

  task automatic check_after();
    longint start;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    phase = PHASE_CHECK;
    result_ready_percent = 80;
    bready_percent = 70;
    queue_samples(SAMPLES_AFTER);
    start = core_cycle;
    while (results_returned < SAMPLES_AFTER) begin
      if (core_cycle - start > CHECK_LIMIT) begin
        fail($sformatf("%0d of %0d results after %0d cycles", results_returned, SAMPLES_AFTER, CHECK_LIMIT));
      end
      step();
    end
    note($sformatf("check: %0d samples returned with their tags, %0d fills", results_returned, fills_requested));

    address = 12'h040 + 12'(4 * random_range(0, 8));
    data = (random_word() & 32'h3fff) | 32'h2000;
    expected = {{18{data[13]}}, data[13:0]};
    post_write(address, data);
    start = core_cycle;
    while (!write_b_done) begin
      if (core_cycle - start > 200) fail("register write not answered");
      step();
    end
    post_read(address);
    while (!read_r_done) begin
      if (core_cycle - start > 400) fail("register read not answered");
      step();
    end
    if (read_data !== expected) fail($sformatf("COEF register %h reads %h after writing %h", address, read_data, data));
    note($sformatf("check: COEF register %h reads %h", address, read_data));
  endtask

  initial begin
    int traffic_cycles;

    // settings
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("skew=%d", skew)) skew = 0;
    if (!$value$plusargs("shift_cycles=%d", shift_cycles)) shift_cycles = 600;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8417;
    core_high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    core_low_ns = real'($rtoi(period_ns * 1000.0 + 0.5)) / 1000.0 - core_high_ns;
    drive_ns = real'($rtoi(period_ns * 250.0 + 0.5)) / 1000.0;
    random_state = mix(32'(seed) * 32'h9e3779b9 + 32'd7) | 32'd1;
    axi_offset_ns = 0.0;
    if (skew != 0) axi_offset_ns = real'(random_range(50, 4950)) / 1000.0;
    traffic_cycles = random_range(30, 160);
    hot_x = random_range(200, 7000);
    hot_y = random_range(200, 7000);
    next_tag = 16'(random_word());

    // inputs and bench state
    clk_core = 0;
    clk_axi = 0;
    rst_core_n = 1;
    rst_axi_n = 1;
    req_data = '0;
    fill_data = '0;
    res_ready = 0;
    axi_awaddr = '0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_araddr = '0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    quiet_inputs();
    phase = PHASE_RESET;
    core_cycle = 0;
    axi_cycle = 0;
    shift_edges = 0;
    shift_axi_edges = 0;
    samples_accepted = 0;
    results_returned = 0;
    fills_requested = 0;
    clock_stop = 0;
    clocks_running = 0;
    clear_bench_state();
    note($sformatf("seed %0d, clk_core %0.4f ns, shift clocks %s, %0d shift cycles after %0d traffic cycles",
                   seed, period_ns, skew != 0 ? "offset" : "aligned", shift_cycles, traffic_cycles));

    // reset both domains
    start_functional_clocks();
    #(drive_ns);
    hold_resets(RESET_CYCLES);
    step(6);
    note("reset done");

    traffic(traffic_cycles);
    shift_session();
    check_after();

    note("results and registers as expected after the shift");
    $display("SCAN SESSION PASS");
    $finish;
  end

endmodule
