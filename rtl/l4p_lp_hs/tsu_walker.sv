// Probe walker

module tsu_walker (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 head_valid,
  input  logic [96:0]          head_data,
  output logic                 head_take,
  input  logic [7:0][7:0][8:0] weight,
  input  logic                 commit_pending,
  input  logic                 datapath_busy,
  input  logic                 issue_empty,
  output logic                 commit_take,
  input  logic                 walk_miss,
  input  logic                 issue_free,
  output logic                 walk_move,
  output logic                 setup_valid,
  output logic                 walk_valid,
  output logic                 walk_first,
  output logic                 walk_last,
  output logic [15:0]          walk_tag,
  output logic [8:0]           walk_weight,
  output logic [7:0]           walk_frac_x,
  output logic [7:0]           walk_frac_y,
  output logic [3:0]           walk_x0,
  output logic [3:0]           walk_y0,
  output logic [3:0]           walk_texture,
  output logic [3:0]           walk_level,
  output logic [8:0]           walk_tile_x0,
  output logic [8:0]           walk_tile_x1,
  output logic [8:0]           walk_tile_y0,
  output logic [8:0]           walk_tile_y1,
  output logic [3:0]           walk_needed
);

  // request word fields
  logic [20:0]        request_u;
  logic [20:0]        request_v;
  logic signed [13:0] request_du;
  logic signed [13:0] request_dv;
  logic [2:0]         request_count_m1;

  assign request_u = head_data[20:0];
  assign request_v = head_data[41:21];
  assign request_du = head_data[55:42];
  assign request_dv = head_data[69:56];
  assign request_count_m1 = head_data[80:78];

  // Both adds of the setup stage are written out as parallel-prefix adders.
  // As word sums, synthesis shares one adder between them and puts the setup
  // mux select ahead of it.
  function automatic logic [20:0] prefix_sum(input logic [20:0] left, input logic [20:0] right, input logic carry_in);
    logic [20:0] half_sum;
    logic [20:0] group_generate;
    logic [20:0] group_propagate;
    logic [20:0] carry;

    half_sum = left ^ right;
    group_generate = left & right;
    group_propagate = half_sum;

    // combine spans of 1, 2, 4, 8 and 16 bits, the upper bits first
    for (int distance = 1; distance < 21; distance = distance * 2) begin
      for (int bit_index = 20; bit_index >= distance; bit_index--) begin
        group_generate[bit_index] = group_generate[bit_index]
                                  | (group_propagate[bit_index] & group_generate[bit_index - distance]);
        group_propagate[bit_index] = group_propagate[bit_index] & group_propagate[bit_index - distance];
      end
    end

    carry = {group_generate[19:0] | (group_propagate[19:0] & {20{carry_in}}), carry_in};
    return half_sum ^ carry;
  endfunction

  // First probe p_0 = p + ((1 - (N-1) d) >>> 1), which equals
  // p - (((N-1) d) >>> 1). The three bits of N-1 select three multiples of
  // d, which are reduced with p in carry-save form ahead of one carry
  // propagate add.
  function automatic logic [20:0] first_probe(input logic [20:0] position, input logic [13:0] step,
                                              input logic [2:0] count_m1);
    logic [20:0] wide_step;
    logic [20:0] half_term;
    logic [20:0] single_term;
    logic [20:0] double_term;
    logic [20:0] sum_one;
    logic [20:0] carry_one;
    logic [20:0] sum_two;
    logic [20:0] carry_two;

    wide_step = 21'($signed(step));

    // invert the multiples, the missing ones are added back below
    half_term = ~(count_m1[0] ? {wide_step[20], wide_step[20:1]} : 21'd0);
    single_term = ~(count_m1[1] ? wide_step : 21'd0);
    double_term = ~(count_m1[2] ? {wide_step[19:0], 1'b0} : 21'd0);

    // compress four operands to two
    sum_one = position ^ half_term ^ single_term;
    carry_one = {(position[19:0] & half_term[19:0]) | (position[19:0] & single_term[19:0])
                 | (half_term[19:0] & single_term[19:0]), 1'b1};
    sum_two = sum_one ^ carry_one ^ double_term;
    carry_two = {(sum_one[19:0] & carry_one[19:0]) | (sum_one[19:0] & double_term[19:0])
                 | (carry_one[19:0] & double_term[19:0]), 1'b1};

    // The two ones shifted in above and this carry in make up the +3 of the inversions.
    return prefix_sum(sum_two, carry_two, 1'b1);
  endfunction

  logic [20:0] first_x;
  logic [20:0] first_y;
  logic [20:0] step_x;
  logic [20:0] step_y;

  assign first_x = first_probe(request_u, request_du, request_count_m1);
  assign first_y = first_probe(request_v, request_dv, request_count_m1);

  // setup register
  logic [20:0] setup_x;
  logic [20:0] setup_y;
  logic [13:0] setup_du;
  logic [13:0] setup_dv;
  logic [2:0]  setup_count_m1;
  logic [2:0]  setup_index;
  logic [15:0] setup_tag;
  logic [3:0]  setup_texture;
  logic [3:0]  setup_level;
  logic        setup_first;
  logic        setup_last;
  logic        setup_step;
  logic        commit_hold;
  logic        walk_free;

  // next probe of the sample
  assign step_x = prefix_sum(setup_x, 21'($signed(setup_du)), 1'b0);
  assign step_y = prefix_sum(setup_y, 21'($signed(setup_dv)), 1'b0);

  assign setup_first = setup_index == 3'd0;
  assign setup_last = setup_index == setup_count_m1;

  // hold the first probe of a sample while a COMMIT waits
  assign commit_hold = commit_pending & setup_first;
  assign commit_take = commit_pending & (~setup_valid | setup_first) & ~walk_valid & issue_empty & ~datapath_busy;

  // move probes along
  assign walk_move = walk_valid & ~walk_miss & issue_free;
  assign walk_free = ~walk_valid | walk_move;
  assign setup_step = setup_valid & walk_free & ~commit_hold;

  // walk_miss comes late from the tag compare, so it only gates the last term
  logic setup_ready;
  logic walk_open;
  logic walk_pass;
  logic setup_open;
  logic setup_enable;
  logic walk_enable;
  logic take_open;
  logic take_pass;

  assign setup_ready = setup_valid & ~commit_hold;
  assign walk_open = setup_ready & ~walk_valid;
  assign walk_pass = setup_ready & issue_free;
  assign setup_open = walk_open | (head_valid & ~setup_valid);
  assign walk_enable = walk_open | (walk_pass & ~walk_miss);
  assign setup_enable = setup_open | (walk_pass & ~walk_miss);

  // take the head when setup is empty or its last probe moves on
  assign take_open = head_valid & (~setup_valid | (setup_last & walk_open));
  assign take_pass = head_valid & setup_last & walk_pass;
  assign head_take = take_open | (take_pass & ~walk_miss);

  always_ff @(posedge clk) begin
    if (reset) begin
      setup_valid <= 1'b0;
    end else if (head_take) begin
      setup_valid <= 1'b1;
    end else if (setup_step & setup_last) begin
      setup_valid <= 1'b0;
    end
  end

  // setup register, through one gate
  logic setup_clock;

  tsu_clock_gate u_setup_gate (
    .clk(clk),
    .enable(setup_enable),
    .test_enable(scan_en),
    .gated_clk(setup_clock)
  );

  // While the gate is open, head_take equals this select, which is free of walk_miss.
  logic setup_load;

  assign setup_load = ~setup_valid | (setup_last & head_valid);

  always_ff @(posedge setup_clock) begin
    if (setup_load) begin
      setup_x <= first_x;
      setup_y <= first_y;
      setup_du <= request_du;
      setup_dv <= request_dv;
      setup_count_m1 <= request_count_m1;
      setup_index <= 3'd0;
      setup_tag <= head_data[96:81];
      setup_texture <= head_data[77:74];
      setup_level <= head_data[73:70];
    end else begin
      setup_x <= step_x;
      setup_y <= step_y;
      setup_index <= setup_index + 3'd1;
    end
  end

  // quad origin and tile window of the probe in setup
  logic [12:0] probe_x0;
  logic [12:0] probe_y0;
  logic [8:0]  tile_x0;
  logic [8:0]  tile_y0;
  logic        next_column;
  logic        next_row;

  assign probe_x0 = setup_x[20:8];
  assign probe_y0 = setup_y[20:8];
  assign tile_x0 = probe_x0[12:4];

  // window rows start at ((y0 - 1) mod 8192) >> 4
  assign tile_y0 = probe_y0[12:4] - {8'd0, probe_y0[3:0] == 4'd0};

  // Column 1 holds chroma column k + 1 when x0 mod 16 is 14 or 15. Row 1 holds
  // a luma or chroma row when y0 mod 16 is 0, 14 or 15, and row 0 is always
  // used because it holds chroma row j - 1 when y0 mod 16 is 0.
  assign next_column = probe_x0[3:1] == 3'b111;
  assign next_row = (probe_y0[3:0] == 4'd0) | (probe_y0[3:1] == 3'b111);

  // walk register
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_valid <= 1'b0;
    end else if (setup_step) begin
      walk_valid <= 1'b1;
    end else if (walk_move) begin
      walk_valid <= 1'b0;
    end
  end

  // walk register fields, through one gate
  logic walk_clock;

  tsu_clock_gate u_walk_gate (
    .clk(clk),
    .enable(walk_enable),
    .test_enable(scan_en),
    .gated_clk(walk_clock)
  );

  always_ff @(posedge walk_clock) begin
    walk_first <= setup_first;
    walk_last <= setup_last;
    walk_tag <= setup_tag;
    walk_weight <= weight[setup_count_m1][setup_index];
    walk_frac_x <= setup_x[7:0];
    walk_frac_y <= setup_y[7:0];
    walk_x0 <= probe_x0[3:0];
    walk_y0 <= probe_y0[3:0];
    walk_texture <= setup_texture;
    walk_level <= setup_level;
    walk_tile_x0 <= tile_x0;
    walk_tile_x1 <= tile_x0 + 9'd1;
    walk_tile_y0 <= tile_y0;
    walk_tile_y1 <= tile_y0 + 9'd1;
    walk_needed <= {next_column & next_row, next_row, next_column, 1'b1};
  end

endmodule
