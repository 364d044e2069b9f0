// Tag store

module tsu_tags (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 walk_valid,
  input  logic [3:0]           walk_texture,
  input  logic [3:0]           walk_level,
  input  logic [8:0]           walk_tile_x0,
  input  logic [8:0]           walk_tile_x1,
  input  logic [8:0]           walk_tile_y0,
  input  logic [8:0]           walk_tile_y1,
  input  logic [3:0]           walk_needed,
  output logic [3:0]           tile_hit,
  output logic [3:0][5:0]      tile_slot,
  output logic                 walk_miss,
  output logic [15:0][1:0]     victim_way,
  input  logic                 invalidate,
  input  logic                 victim_clear,
  input  logic [5:0]           victim_slot,
  input  logic                 tag_write,
  input  logic [5:0]           tag_write_slot,
  input  logic [21:0]          tag_write_key,
  input  logic                 tag_write_valid
);

  logic [15:0][3:0] tag_valid;
  logic [15:0]      set_clock;
  logic [15:0]      set_write;
  logic [3:0]       set_match [16];

  for (genvar set = 0; set < 16; set++) begin : g_set
    logic [3:0][21:0] tag_key;
    logic [21:0]      lookup;

    // write the set's keys through its own clock gate
    assign set_write[set] = tag_write & (tag_write_slot[5:2] == 4'(set));

    tsu_clock_gate u_gate (
      .clk(clk),
      .enable(set_write[set]),
      .test_enable(scan_en),
      .gated_clk(set_clock[set])
    );

    for (genvar way = 0; way < 4; way++) begin : g_way
      always_ff @(posedge set_clock[set]) begin
        if (tag_write_slot[1:0] == 2'(way)) begin
          tag_key[way] <= tag_write_key;
        end
      end
    end

    // Compare against the window tile that falls in this set. The four
    // window tiles sit in four different sets, so each set has one key.
    assign lookup[21:18] = walk_texture;
    assign lookup[17:14] = walk_level;
    assign lookup[13:7] = (walk_tile_y0[1:0] == 2'(set >> 2)) ? walk_tile_y0[8:2] : walk_tile_y1[8:2];
    assign lookup[6:0] = (walk_tile_x0[1:0] == 2'(set & 3)) ? walk_tile_x0[8:2] : walk_tile_x1[8:2];

    for (genvar way = 0; way < 4; way++) begin : g_match
      assign set_match[set][way] = tag_valid[set][way] & (tag_key[way] == lookup);
    end
  end

  // valid bits and victim pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= '0;
      victim_way <= '0;
    end else begin
      for (int set = 0; set < 16; set++) begin
        for (int way = 0; way < 4; way++) begin
          if (invalidate) begin
            tag_valid[set][way] <= 1'b0;
          end else if (tag_write & (tag_write_slot == {4'(set), 2'(way)})) begin
            tag_valid[set][way] <= tag_write_valid;
          end else if (victim_clear & (victim_slot == {4'(set), 2'(way)})) begin
            tag_valid[set][way] <= 1'b0;
          end
        end
        if (set_write[set]) begin
          victim_way[set] <= victim_way[set] + 2'd1;
        end
      end
    end
  end

  // gather the result of each window tile (c, r) at index c + 2r
  logic [3:0][3:0] window_set;
  logic [3:0][3:0] window_match;

  always_comb begin
    window_set[0] = {walk_tile_y0[1:0], walk_tile_x0[1:0]};
    window_set[1] = {walk_tile_y0[1:0], walk_tile_x1[1:0]};
    window_set[2] = {walk_tile_y1[1:0], walk_tile_x0[1:0]};
    window_set[3] = {walk_tile_y1[1:0], walk_tile_x1[1:0]};
    for (int tile = 0; tile < 4; tile++) begin
      window_match[tile] = set_match[window_set[tile]];
      tile_hit[tile] = |window_match[tile];
      tile_slot[tile][5:2] = window_set[tile];
      tile_slot[tile][1] = window_match[tile][2] | window_match[tile][3];
      tile_slot[tile][0] = window_match[tile][1] | window_match[tile][3];
    end
  end

  assign walk_miss = walk_valid & |(walk_needed & ~tile_hit);

endmodule
