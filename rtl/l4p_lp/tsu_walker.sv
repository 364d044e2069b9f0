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

  // First probe p_0 = p + ((1 - (N-1) d) >>> 1), which equals
  // p - (((N-1) d) >>> 1). The three bits of N-1 give three terms, so the
  // product and the sum form one carry-save tree with a single carry chain.
  logic [20:0] wide_du;
  logic [20:0] wide_dv;
  logic [20:0] first_x;
  logic [20:0] first_y;

  assign wide_du = 21'(request_du);
  assign wide_dv = 21'(request_dv);
  assign first_x = request_u
                 - (request_count_m1[0] ? {wide_du[20], wide_du[20:1]} : 21'd0)
                 - (request_count_m1[1] ? wide_du : 21'd0)
                 - (request_count_m1[2] ? {wide_du[19:0], 1'b0} : 21'd0);
  assign first_y = request_v
                 - (request_count_m1[0] ? {wide_dv[20], wide_dv[20:1]} : 21'd0)
                 - (request_count_m1[1] ? wide_dv : 21'd0)
                 - (request_count_m1[2] ? {wide_dv[19:0], 1'b0} : 21'd0);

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

  assign setup_first = setup_index == 3'd0;
  assign setup_last = setup_index == setup_count_m1;

  // hold the first probe of a sample while a COMMIT waits
  assign commit_hold = commit_pending & setup_first;
  assign commit_take = commit_pending & (~setup_valid | setup_first) & ~walk_valid & issue_empty & ~datapath_busy;

  // move probes along
  assign walk_move = walk_valid & ~walk_miss & issue_free;
  assign walk_free = ~walk_valid | walk_move;
  assign setup_step = setup_valid & walk_free & ~commit_hold;
  assign head_take = head_valid & (~setup_valid | (setup_step & setup_last));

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
    .enable(head_take | setup_step),
    .test_enable(scan_en),
    .gated_clk(setup_clock)
  );

  always_ff @(posedge setup_clock) begin
    if (head_take) begin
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
      setup_x <= setup_x + 21'($signed(setup_du));
      setup_y <= setup_y + 21'($signed(setup_dv));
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
    .enable(setup_step),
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
