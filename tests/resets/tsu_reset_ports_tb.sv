// Port behaviour in reset
`timescale 1ns/1fs

module tsu_reset_ports_tb;

  // run settings
  real period_ns = 0.8417;
  int unsigned seed = 1;
  int trials = 24;

  logic         clk_core = 1'b0;
  logic         clk_axi = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_axi_n = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [127:0] req_data = '0;
  logic         fill_req_valid;
  logic         fill_req_ready = 1'b0;
  logic [25:0]  fill_req_line;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [255:0] fill_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [35:0]  res_rgb;
  logic [15:0]  res_tag;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = 4'hf;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  tsu dut (.*);

  // values just before each rising edge
  clocking core_cb @(posedge clk_core);
    default input #1step;
    input core_reset = dut.core_reset;
    input rst_core_n;
    input req_valid, req_ready, req_data;
    input fill_req_valid, fill_req_ready, fill_req_line, fill_valid, fill_ready;
    input res_valid, res_ready, res_tag;
    input axi_awready, axi_wready, axi_arready;
  endclocking

  clocking axi_cb @(posedge clk_axi);
    default input #1step;
    input core_reset = dut.core_reset;
    input axi_reset = dut.axi_reset;
    input rst_axi_n;
    input axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_bvalid, axi_bready, axi_bresp;
    input axi_arvalid, axi_arready, axi_rvalid, axi_rready, axi_rdata, axi_rresp;
  endclocking

  function automatic void read_settings();
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trials=%d", trials));
  endfunction

  // clocks, clk_axi rising at every second clk_core rising edge
  initial begin
    real high;
    read_settings();
    high = period_ns / 2.0;
    forever begin
      #(high) clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #(period_ns - high) clk_core = 1'b0;
    end
  end

  // checks and their counts
  localparam int CORE_AT_CORE = 0;
  localparam int CORE_AT_AXI = 1;
  localparam int AXI_AT_AXI = 2;

  string group_name [3] = '{"core_reset at clk_core", "core_reset at clk_axi", "axi_reset at clk_axi"};
  string port_name [3][5] = '{
    '{"req_ready", "fill_req_valid", "fill_ready", "res_valid", ""},
    '{"axi_awready", "axi_wready", "axi_arready", "", ""},
    '{"axi_awready", "axi_wready", "axi_arready", "axi_bvalid", "axi_rvalid"}};
  string partner_name [3][5] = '{
    '{"req_valid", "fill_req_ready", "fill_valid", "res_ready", ""},
    '{"axi_awvalid", "axi_wvalid", "axi_arvalid", "", ""},
    '{"axi_awvalid", "axi_wvalid", "axi_arvalid", "axi_bready", "axi_rready"}};
  int port_count [3] = '{4, 3, 5};

  int event_edges [3];
  int event_first [3];
  int event_high [3][5];
  int event_taken [3][5];
  int event_offered [3][5];
  int total_edges [3];
  int total_events [3];
  int total_faulty_events [3];
  int total_first_edge [3];
  int total_high [3][5];
  int total_taken [3][5];
  int total_offered [3][5];
  int sync_mismatches = 0;
  int core_cycle_edges = 0;
  int core_cycle_faults = 0;
  int protocol_errors = 0;

  function automatic void clear_event();
    for (int group = 0; group < 3; group++) begin
      event_edges[group] = 0;
      event_first[group] = -1;
      for (int port = 0; port < 5; port++) begin
        event_high[group][port] = 0;
        event_taken[group][port] = 0;
        event_offered[group][port] = 0;
      end
    end
  endfunction

  // count one edge at which the group's reset is high
  function automatic void note_edge(int group, logic [4:0] outputs, logic [4:0] partners);
    for (int port = 0; port < port_count[group]; port++) begin
      if (partners[port] === 1'b1) begin
        event_offered[group][port]++;
        total_offered[group][port]++;
      end
      if (outputs[port] === 1'b1) begin
        event_high[group][port]++;
        total_high[group][port]++;
        if (event_first[group] < 0)
          event_first[group] = event_edges[group];
        if (partners[port] === 1'b1) begin
          event_taken[group][port]++;
          total_taken[group][port]++;
        end
      end
    end
    event_edges[group]++;
    total_edges[group]++;
  endfunction

  // print one reset event of a group and flag it if a port was open
  int kind_trials [4];
  int kind_faulty [4];
  bit trial_faulty;

  function automatic void report_event(int trial, int kind, string label, int group);
    string line;
    int faults = 0;
    line = $sformatf("trial %0d %s, %s: %0d edges,", trial, label, group_name[group], event_edges[group]);
    for (int port = 0; port < port_count[group]; port++) begin
      line = {line, $sformatf(" %s high %0d taken %0d (%s %0d)", port_name[group][port],
                              event_high[group][port], event_taken[group][port],
                              partner_name[group][port], event_offered[group][port])};
      faults += event_high[group][port] + event_taken[group][port];
    end
    total_events[group]++;
    if (event_edges[group] == 0) begin
      $error("trial %0d %s, %s: the reset was never seen high at an edge", trial, label, group_name[group]);
    end else if (faults != 0) begin
      total_faulty_events[group]++;
      trial_faulty = 1'b1;
      if (event_first[group] == 0)
        total_first_edge[group]++;
      $error("FAULT %s, first at edge %0d of the reset", line, event_first[group]);
    end else begin
      $display("ok    %s", line);
    end
  endfunction

  // traffic controls, set by the sequence
  bit pressing = 1'b0;
  bit hold_results = 1'b0;
  bit hold_fill_request = 1'b0;
  bit hold_write_response = 1'b0;
  bit hold_read_data = 1'b0;

  // core side: own copy of the reset synchronizer, requester, L1 and result sink
  logic [3:0] core_sync = 4'b1111;
  bit core_seeded = 1'b0;
  bit request_on = 1'b0;
  logic [127:0] request = '0;
  logic [15:0] next_tag = 16'd1;
  int requests_taken = 0;
  int results_taken = 0;

  localparam int FIRST_IDLE = 0;
  localparam int FIRST_OFFERED = 1;
  localparam int FIRST_TAKEN = 2;
  localparam int FIRST_DONE = 3;
  localparam int FIRST_FAILED = 4;
  localparam int FIRST_REQUEST_LIMIT = 64;
  localparam int FIRST_RESULT_LIMIT = 4000;
  int first_state = FIRST_IDLE;
  logic [15:0] first_tag;
  int first_wait = 0;
  int first_taken_at = 0;
  int first_checked = 0;
  int first_failed = 0;

  logic [25:0] fill_lines [$];
  bit beats_on = 1'b0;
  bit beat_on = 1'b0;
  int beat = 0;
  int beat_delay = 0;
  logic [255:0] beat_word = '0;
  int fill_requests = 0;
  int beats_taken = 0;

  // isotropic one-probe requests, mostly hits in a small area and some misses far from it
  function automatic logic [127:0] new_request(logic [15:0] tag);
    logic [127:0] word = '0;
    int span = $urandom_range(99) < 85 ? 31 : 511;
    word[20:0] = {13'($urandom_range(span)), 8'($urandom())};
    word[41:21] = {13'($urandom_range(span)), 8'($urandom())};
    word[77:74] = span == 31 ? 4'd0 : 4'($urandom_range(3));
    word[96:81] = tag;
    return word;
  endfunction

  always @(core_cb) begin
    bit reset_before;
    bit reset_ends;

    if (!core_seeded) begin
      void'($urandom(seed * 2 + 1));
      core_seeded = 1'b1;
    end

    // follow the synchronizer: high four edges after the port falls, low four edges after it rises
    reset_before = core_sync[3];
    reset_ends = core_sync[3] && !core_sync[2];
    core_sync = {core_sync[2:0], !core_cb.rst_core_n};
    if (core_cb.core_reset !== 1'bx && core_cb.core_reset !== reset_before) begin
      sync_mismatches++;
      $error("core_reset is %b where the port gives %b", core_cb.core_reset, reset_before);
    end

    // The AXI readies must also be 0 in every clk_core cycle of the core reset, not only at the clk_axi edges
    if (core_cb.core_reset === 1'b1) begin
      core_cycle_edges++;
      if (core_cb.axi_awready === 1'b1 || core_cb.axi_wready === 1'b1 || core_cb.axi_arready === 1'b1) begin
        core_cycle_faults++;
        $error("FAULT AXI ready high in a clk_core cycle of the core reset (awready %b wready %b arready %b)",
               core_cb.axi_awready, core_cb.axi_wready, core_cb.axi_arready);
      end
    end

    // check the ports in core reset
    if (core_cb.core_reset === 1'b1)
      note_edge(CORE_AT_CORE,
                {1'b0, core_cb.res_valid, core_cb.fill_ready, core_cb.fill_req_valid, core_cb.req_ready},
                {1'b0, core_cb.res_ready, core_cb.fill_valid, core_cb.fill_req_ready, core_cb.req_valid});

    // take results
    if (core_cb.res_valid && core_cb.res_ready) begin
      results_taken++;
      if (first_state == FIRST_TAKEN && core_cb.res_tag == first_tag) begin
        first_state = FIRST_DONE;
        $display("first request after core reset: tag 0x%04h taken at edge %0d and answered at edge %0d after core_reset fell",
                 first_tag, first_taken_at, first_wait + 1);
      end
    end

    // offer requests
    if (core_cb.req_valid && core_cb.req_ready) begin
      requests_taken++;
      request_on = 1'b0;
      if (first_state == FIRST_OFFERED && core_cb.req_data[96:81] == first_tag) begin
        first_state = FIRST_TAKEN;
        first_taken_at = first_wait + 1;
      end
    end
    if (!request_on && (pressing || $urandom_range(99) < 60)) begin
      request = new_request(next_tag);
      next_tag++;
      request_on = 1'b1;
    end

    // track the request offered in the first cycle after the reset
    if (reset_ends) begin
      first_checked++;
      first_wait = 0;
      if (request_on) begin
        first_state = FIRST_OFFERED;
        first_tag = request[96:81];
      end else begin
        first_state = FIRST_FAILED;
        first_failed++;
        $error("no request offered in the first cycle after core reset");
      end
    end else if (first_state == FIRST_OFFERED || first_state == FIRST_TAKEN) begin
      first_wait++;
      if (first_state == FIRST_OFFERED && first_wait > FIRST_REQUEST_LIMIT) begin
        first_state = FIRST_FAILED;
        first_failed++;
        $error("first request after core reset (tag 0x%04h) not taken within %0d edges", first_tag, FIRST_REQUEST_LIMIT);
      end else if (first_state == FIRST_TAKEN && first_wait > FIRST_RESULT_LIMIT) begin
        first_state = FIRST_FAILED;
        first_failed++;
        $error("first request after core reset (tag 0x%04h) got no result within %0d edges", first_tag, FIRST_RESULT_LIMIT);
      end
    end

    // act as the L1, which shares the core reset and drops its fill when the reset ends
    if (reset_ends) begin
      fill_lines.delete();
      beats_on = 1'b0;
      beat_on = 1'b0;
    end else begin
      if (core_cb.fill_req_valid && core_cb.fill_req_ready) begin
        fill_lines.push_back(core_cb.fill_req_line);
        fill_requests++;
      end
      if (core_cb.fill_valid && core_cb.fill_ready) begin
        beats_taken++;
        beat_on = 1'b0;
        beat++;
        if (beat == 12)
          beats_on = 1'b0;
      end
      if (!beats_on && fill_lines.size() > 0) begin
        void'(fill_lines.pop_front());
        beats_on = 1'b1;
        beat = 0;
        beat_delay = $urandom_range(1, 4);
      end
      if (beats_on && !beat_on) begin
        if (beat_delay > 0) begin
          beat_delay--;
        end else if (pressing || $urandom_range(99) < 80) begin
          beat_on = 1'b1;
          beat_word = {8{$urandom()}};
        end
      end
    end

    req_valid <= request_on;
    req_data <= request;
    fill_valid <= beat_on;
    fill_data <= beat_word;
    fill_req_ready <= !hold_fill_request && (pressing || $urandom_range(1) == 1);
    res_ready <= !hold_results && (pressing ? $urandom_range(1) == 1 : $urandom_range(99) < 75);
  end

  // AXI side: own copy of the reset synchronizer and a master with one write and one read at a time
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] COEF0 = 12'h040;
  localparam int CHANNEL_IDLE = 0;
  localparam int CHANNEL_ADDRESS = 1;
  localparam int CHANNEL_RESPONSE = 2;
  localparam int ACCESS_IDLE = 0;
  localparam int ACCESS_OFFERED = 1;
  localparam int ACCESS_READBACK = 2;
  localparam int ACCESS_DONE = 3;
  localparam int ACCESS_FAILED = 4;
  localparam int ACCESS_LIMIT = 400;
  localparam int CHANNEL_LIMIT = 4000;

  logic [2:0] axi_sync = 3'b111;
  bit axi_seeded = 1'b0;
  int write_state = CHANNEL_IDLE;
  bit address_taken, data_taken;
  bit write_is_access = 1'b0;
  logic [11:0] write_address = '0;
  logic [31:0] write_value = '0;
  int write_age = 0;
  int read_state = CHANNEL_IDLE;
  int read_kind = 0;
  logic [11:0] read_address = '0;
  int read_age = 0;
  int writes_done = 0;
  int reads_done = 0;

  int access_state = ACCESS_IDLE;
  bit access_write_done, access_read_done;
  int access_wait = 0;
  int access_coef = 0;
  logic [31:0] access_value;
  int access_checked = 0;
  int access_failed = 0;

  function automatic logic [31:0] coef_value();
    logic [13:0] field = 14'($urandom());
    return {{18{field[13]}}, field};
  endfunction

  function automatic void start_write(logic [11:0] address, logic [31:0] value, bit is_access);
    write_state = CHANNEL_ADDRESS;
    address_taken = 1'b0;
    data_taken = 1'b0;
    write_address = address;
    write_value = value;
    write_is_access = is_access;
    write_age = 0;
  endfunction

  // read kinds: 0 background, 1 access read, 2 readback of the access write
  function automatic void start_read(logic [11:0] address, int kind);
    read_state = CHANNEL_ADDRESS;
    read_address = address;
    read_kind = kind;
    read_age = 0;
  endfunction

  function automatic void fail_access(string reason);
    access_state = ACCESS_FAILED;
    access_failed++;
    $error("first AXI access after AXI reset: %s", reason);
  endfunction

  always @(axi_cb) begin
    bit reset_before;
    bit reset_ends;

    if (!axi_seeded) begin
      void'($urandom(seed * 2 + 2));
      axi_seeded = 1'b1;
    end

    // follow the synchronizer: high three edges after the port falls, low three edges after it rises
    reset_before = axi_sync[2];
    reset_ends = axi_sync[2] && !axi_sync[1];
    axi_sync = {axi_sync[1:0], !axi_cb.rst_axi_n};
    if (axi_cb.axi_reset !== 1'bx && axi_cb.axi_reset !== reset_before) begin
      sync_mismatches++;
      $error("axi_reset is %b where the port gives %b", axi_cb.axi_reset, reset_before);
    end

    // check the ports in core reset and in AXI reset
    if (axi_cb.core_reset === 1'b1)
      note_edge(CORE_AT_AXI,
                {2'b0, axi_cb.axi_arready, axi_cb.axi_wready, axi_cb.axi_awready},
                {2'b0, axi_cb.axi_arvalid, axi_cb.axi_wvalid, axi_cb.axi_awvalid});
    if (axi_cb.axi_reset === 1'b1)
      note_edge(AXI_AT_AXI,
                {axi_cb.axi_rvalid, axi_cb.axi_bvalid, axi_cb.axi_arready, axi_cb.axi_wready, axi_cb.axi_awready},
                {axi_cb.axi_rready, axi_cb.axi_bready, axi_cb.axi_arvalid, axi_cb.axi_wvalid, axi_cb.axi_awvalid});

    if (reset_ends) begin
      // drop what the reset cancelled and offer a write and a read at once
      access_checked++;
      access_coef = $urandom_range(8);
      access_value = coef_value();
      access_write_done = 1'b0;
      access_read_done = 1'b0;
      access_wait = 0;
      access_state = ACCESS_OFFERED;
      start_write(COEF0 + 12'(4 * access_coef), access_value, 1'b1);
      start_read(STATUS, 1);
    end else begin
      // write channel
      if (write_state == CHANNEL_ADDRESS) begin
        if (axi_cb.axi_awvalid && axi_cb.axi_awready)
          address_taken = 1'b1;
        if (axi_cb.axi_wvalid && axi_cb.axi_wready)
          data_taken = 1'b1;
        if (address_taken && data_taken)
          write_state = CHANNEL_RESPONSE;
      end else if (axi_cb.axi_bvalid && axi_cb.axi_bready && axi_cb.axi_reset !== 1'b1) begin
        if (write_state != CHANNEL_RESPONSE) begin
          protocol_errors++;
          $error("write response without a write in progress");
        end else begin
          writes_done++;
          write_state = CHANNEL_IDLE;
          if (axi_cb.axi_bresp !== 2'b00) begin
            protocol_errors++;
            $error("write to 0x%03h answered with %b", write_address, axi_cb.axi_bresp);
          end
          if (write_is_access && access_state == ACCESS_OFFERED) begin
            if (axi_cb.axi_bresp !== 2'b00)
              fail_access($sformatf("write to COEF%0d answered with %b", access_coef, axi_cb.axi_bresp));
            else
              access_write_done = 1'b1;
          end
        end
      end

      // read channel
      if (read_state == CHANNEL_ADDRESS) begin
        if (axi_cb.axi_arvalid && axi_cb.axi_arready)
          read_state = CHANNEL_RESPONSE;
      end else if (axi_cb.axi_rvalid && axi_cb.axi_rready && axi_cb.axi_reset !== 1'b1) begin
        if (read_state != CHANNEL_RESPONSE) begin
          protocol_errors++;
          $error("read data without a read in progress");
        end else begin
          reads_done++;
          read_state = CHANNEL_IDLE;
          if (axi_cb.axi_rresp !== 2'b00) begin
            protocol_errors++;
            $error("read of 0x%03h answered with %b", read_address, axi_cb.axi_rresp);
          end
          if (read_kind == 1 && access_state == ACCESS_OFFERED) begin
            if (axi_cb.axi_rresp !== 2'b00)
              fail_access($sformatf("read of STATUS answered with %b", axi_cb.axi_rresp));
            else
              access_read_done = 1'b1;
          end else if (read_kind == 2 && access_state == ACCESS_READBACK) begin
            if (axi_cb.axi_rresp !== 2'b00 || axi_cb.axi_rdata !== access_value) begin
              fail_access($sformatf("COEF%0d reads 0x%08h with %b after writing 0x%08h", access_coef,
                                    axi_cb.axi_rdata, axi_cb.axi_rresp, access_value));
            end else begin
              access_state = ACCESS_DONE;
              $display("first AXI access after AXI reset: write of COEF%0d and read of STATUS OKAY, COEF%0d reads 0x%08h, %0d clk_axi edges",
                       access_coef, access_coef, axi_cb.axi_rdata, access_wait + 1);
            end
          end
        end
      end

      // read back the access write once both first accesses are answered
      if (access_state == ACCESS_OFFERED && access_write_done && access_read_done && read_state == CHANNEL_IDLE) begin
        access_state = ACCESS_READBACK;
        start_read(COEF0 + 12'(4 * access_coef), 2);
      end

      // start background accesses while no first access is open
      if (access_state != ACCESS_OFFERED && access_state != ACCESS_READBACK) begin
        if (write_state == CHANNEL_IDLE && (pressing || $urandom_range(1) == 1))
          start_write(COEF0 + 12'(4 * $urandom_range(8)), coef_value(), 1'b0);
        if (read_state == CHANNEL_IDLE && (pressing || $urandom_range(1) == 1))
          start_read($urandom_range(1) ? STATUS : COEF0 + 12'(4 * $urandom_range(8)), 0);
      end

      // give up on a first access or a channel that hangs
      if (access_state == ACCESS_OFFERED || access_state == ACCESS_READBACK) begin
        access_wait++;
        if (access_wait > ACCESS_LIMIT)
          fail_access($sformatf("not answered within %0d clk_axi edges (write %0d, read %0d, readback %0d)", ACCESS_LIMIT,
                                access_write_done, access_read_done, access_state == ACCESS_READBACK));
      end
      write_age = write_state == CHANNEL_IDLE ? 0 : write_age + 1;
      read_age = read_state == CHANNEL_IDLE ? 0 : read_age + 1;
      if (write_age == CHANNEL_LIMIT || read_age == CHANNEL_LIMIT) begin
        protocol_errors++;
        $error("AXI %s channel open for %0d clk_axi edges", write_age == CHANNEL_LIMIT ? "write" : "read", CHANNEL_LIMIT);
      end
    end

    axi_awvalid <= write_state == CHANNEL_ADDRESS && !address_taken;
    axi_wvalid <= write_state == CHANNEL_ADDRESS && !data_taken;
    axi_awaddr <= write_address;
    axi_wdata <= write_value;
    axi_bready <= !hold_write_response && (pressing || $urandom_range(99) < 75);
    axi_arvalid <= read_state == CHANNEL_ADDRESS;
    axi_araddr <= read_address;
    axi_rready <= !hold_read_data && (pressing || $urandom_range(99) < 75);
  end

  // pick a point inside a clk_core cycle, away from both edges
  function automatic real cycle_point();
    return period_ns * (0.1 + 0.8 * $urandom_range(1000) / 1000.0);
  endfunction

  // lower rst_core_n in the cycle after the given number of clk_core edges and hold it for the given edges
  task automatic pulse_core(int delay, int edges);
    repeat (delay) @(posedge clk_core);
    #(cycle_point()) rst_core_n = 1'b0;
    repeat (edges) @(posedge clk_core);
    #(cycle_point()) rst_core_n = 1'b1;
  endtask

  // lower rst_axi_n likewise and hold it for the given clk_axi edges
  task automatic pulse_axi(int delay, int edges);
    repeat (delay) @(posedge clk_core);
    #(cycle_point()) rst_axi_n = 1'b0;
    repeat (edges) @(posedge clk_axi);
    #(cycle_point() + ($urandom_range(1) ? period_ns : 0.0)) rst_axi_n = 1'b1;
  endtask

  // let waiting outputs meet the reset's first edges, then release them
  task automatic release_holds();
    wait (!rst_core_n || !rst_axi_n);
    repeat ($urandom_range(6)) @(posedge clk_core);
    hold_results = 1'b0;
    hold_fill_request = 1'b0;
    hold_write_response = 1'b0;
    hold_read_data = 1'b0;
  endtask

  // wait for both synchronized resets to end and for the first accesses to be answered
  task automatic settle(int trial);
    int limit = 20000;
    do @(posedge clk_core);
    while ((core_sync != 4'b0000 || axi_sync != 3'b000 || first_state == FIRST_OFFERED || first_state == FIRST_TAKEN ||
            access_state == ACCESS_OFFERED || access_state == ACCESS_READBACK) && --limit > 0);
    if (limit == 0)
      $error("trial %0d: the first accesses did not settle", trial);
    #(cycle_point());
  endtask

  string kind_name [4] = '{"core reset", "AXI reset", "both resets", "power-up"};

  task automatic run_trial(int trial, int kind, int index);
    int core_delay = 2 * $urandom_range(3) + index % 2;
    int axi_delay = 2 * $urandom_range(3) + (kind == 1 ? index % 2 : $urandom_range(1));
    int core_edges = (index / 2) % 2 == 0 ? 4 : $urandom_range(5, 24);
    int axi_edges = (kind == 2 ? $urandom_range(1) : (index / 2) % 2) == 0 ? 4 : $urandom_range(5, 12);
    string label;

    if (kind == 0)
      label = $sformatf("core reset, half %0d, %0d clk_core edges low", core_delay % 2, core_edges);
    else if (kind == 1)
      label = $sformatf("AXI reset, half %0d, %0d clk_axi edges low", axi_delay % 2, axi_edges);
    else
      label = $sformatf("both resets, core half %0d %0d clk_core edges low, AXI %0d clk_core edges %s, %0d clk_axi edges low",
                        core_delay % 2, core_edges, axi_delay > core_delay ? axi_delay - core_delay : core_delay - axi_delay,
                        axi_delay >= core_delay ? "later" : "earlier", axi_edges);
    $display("trial %0d: %s", trial, label);

    // let outputs wait with valid high when the reset comes
    clear_event();
    trial_faulty = 1'b0;
    hold_results = $urandom_range(1);
    hold_fill_request = $urandom_range(2) == 0;
    hold_write_response = $urandom_range(2) == 0;
    hold_read_data = $urandom_range(2) == 0;
    pressing = 1'b1;
    repeat ($urandom_range(16, 48)) @(posedge clk_core);

    // assert the resets asynchronously, timed from a clk_axi rising edge
    @(posedge clk_axi);
    fork
      if (kind != 1) pulse_core(core_delay, core_edges);
      if (kind != 0) pulse_axi(axi_delay, axi_edges);
      release_holds();
    join
    settle(trial);

    // report the reset events
    if (kind != 1) begin
      report_event(trial, kind, kind_name[kind], CORE_AT_CORE);
      report_event(trial, kind, kind_name[kind], CORE_AT_AXI);
    end
    if (kind != 0)
      report_event(trial, kind, kind_name[kind], AXI_AT_AXI);
    kind_trials[kind]++;
    kind_faulty[kind] += trial_faulty;

    // run normal traffic
    pressing = 1'b0;
    repeat ($urandom_range(64, 160)) @(posedge clk_core);
  endtask

  initial begin
    int failures;
    int cycles_limit;

    read_settings();
    void'($urandom(seed));
    $timeformat(-9, 3, " ns", 12);
    $display("reset ports: clk_core %0.4f ns, clk_axi %0.4f ns, seed %0d, %0d trials of each case",
             period_ns, 2.0 * period_ns, seed, trials);

    // reset both domains at power-up, offering traffic once the resets have reached the flops
    clear_event();
    trial_faulty = 1'b0;
    repeat (8) @(posedge clk_core);
    pressing = 1'b1;
    repeat (8) @(posedge clk_core);
    fork
      #(cycle_point()) rst_core_n = 1'b1;
      #(cycle_point() + period_ns) rst_axi_n = 1'b1;
    join
    settle(0);
    report_event(0, 3, kind_name[3], CORE_AT_CORE);
    report_event(0, 3, kind_name[3], CORE_AT_AXI);
    report_event(0, 3, kind_name[3], AXI_AT_AXI);
    kind_trials[3]++;
    kind_faulty[3] += trial_faulty;
    pressing = 1'b0;
    repeat (400) @(posedge clk_core);
    $display("reset ports: %0d requests and %0d results taken, %0d fills, %0d writes and %0d reads after power-up",
             requests_taken, results_taken, fill_requests, writes_done, reads_done);

    // core reset, AXI reset and both, in turn
    for (int trial = 1; trial <= 3 * trials; trial++)
      run_trial(trial, (trial - 1) % 3, (trial - 1) / 3);

    // summary
    $display("reset ports: %0d requests and %0d results taken, %0d fills with %0d beats, %0d writes and %0d reads",
             requests_taken, results_taken, fill_requests, beats_taken, writes_done, reads_done);
    failures = sync_mismatches + protocol_errors + first_failed + access_failed + core_cycle_faults;
    $display("check AXI readies at clk_core edges in core reset: %0d edges evaluated, %0d with a ready high",
             core_cycle_edges, core_cycle_faults);
    if (core_cycle_edges == 0) begin
      failures++;
      $error("the AXI ready check at clk_core edges never evaluated an edge");
    end
    for (int group = 0; group < 3; group++) begin
      $display("check %s: %0d reset events, %0d with a fault (%0d at the first edge), %0d edges evaluated",
               group_name[group], total_events[group], total_faulty_events[group], total_first_edge[group],
               total_edges[group]);
      failures += total_faulty_events[group];
      if (total_edges[group] == 0) begin
        failures++;
        $error("check %s never evaluated an edge", group_name[group]);
      end
      for (int port = 0; port < port_count[group]; port++) begin
        $display("  %s high at %0d edges, taken at %0d, %s high at %0d edges", port_name[group][port],
                 total_high[group][port], total_taken[group][port], partner_name[group][port],
                 total_offered[group][port]);
        if (total_offered[group][port] == 0) begin
          failures++;
          $error("check %s: %s was never high at an edge in reset, so no transfer of %s could be seen",
                 group_name[group], partner_name[group][port], port_name[group][port]);
        end
      end
    end
    for (int kind = 0; kind < 4; kind++)
      $display("case %s: %0d trials, %0d with a fault", kind_name[kind], kind_trials[kind], kind_faulty[kind]);
    $display("first request after core reset: %0d checked, %0d failed", first_checked, first_failed);
    $display("first AXI access after AXI reset: %0d checked, %0d failed", access_checked, access_failed);
    $display("synchronizer mismatches %0d, protocol errors %0d", sync_mismatches, protocol_errors);
    if (first_checked == 0 || access_checked == 0) begin
      failures++;
      $error("no first access was checked");
    end
    if (failures == 0) begin
      $display("RESET PORTS PASS");
    end else begin
      $error("%0d failures", failures);
      $display("RESET PORTS FAIL");
    end
    $finish;
  end

  // stop a run that hangs
  initial begin
    read_settings();
    #(period_ns * (4000.0 + 1000.0 * trials * 3));
    $error("run did not finish in time");
    $display("RESET PORTS FAIL");
    $finish;
  end

endmodule
