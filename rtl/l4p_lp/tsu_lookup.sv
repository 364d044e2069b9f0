// Tile lookup

module tsu_lookup (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 walk_valid,
  input  logic                 walk_move,
  input  logic                 walk_first,
  input  logic                 walk_last,
  input  logic [15:0]          walk_tag,
  input  logic [8:0]           walk_weight,
  input  logic [7:0]           walk_frac_x,
  input  logic [7:0]           walk_frac_y,
  input  logic [3:0]           walk_x0,
  input  logic [3:0]           walk_y0,
  input  logic [3:0]           walk_texture,
  input  logic [3:0]           walk_level,
  input  logic [8:0]           walk_tile_x0,
  input  logic [8:0]           walk_tile_x1,
  input  logic [8:0]           walk_tile_y0,
  input  logic [8:0]           walk_tile_y1,
  input  logic [3:0]           walk_needed,
  output logic                 walk_miss,
  output logic                 lookup_free,
  input  logic                 invalidate,
  input  logic [63:0]          referenced,
  input  logic                 miss_full,
  output logic                 miss_push,
  output logic [25:0]          miss_line,
  output logic [1:0]           miss_way,
  input  logic                 fill_done,
  input  logic [5:0]           fill_done_slot,
  output logic [63:0]          pending,
  output logic                 lookup_valid,
  output logic [62:0]          lookup_probe,
  output logic [3:0]           lookup_waiting,
  output logic                 lookup_take,
  output logic [3:0][5:0]      lookup_slot,
  output logic [3:0]           lookup_needed,
  input  logic                 queue_ready
);

  logic [63:0]      tag_valid;
  logic [3:0][5:0]  tile_slot;
  logic [15:0][1:0] pointer;
  logic [3:0]       set_match [16];
  logic [3:0]       set_pending [16];
  logic [15:0]      set_clock;
  logic [15:0]      set_write;
  logic [15:0]      set_needed;
  logic [15:0]      set_missing;

  // victims and allocation
  logic [63:0]      reserved;
  logic [15:0]      victim_found;
  logic [15:0][1:0] victim_way;
  logic             held;
  logic [1:0]       held_tile;
  logic [3:0]       held_set;
  logic             allocate;
  logic [1:0]       allocate_way;

  for (genvar set = 0; set < 16; set++) begin : g_set
    logic [3:0][21:0] tag_key;
    logic [21:0]      lookup;

    // Write the set's keys through its own clock gate. The key is the set's
    // own window tile, and the walk register holds its probe while the miss
    // is held, so the key needs no choice by the missing tile.
    assign set_write[set] = held & (held_set == 4'(set)) & victim_found[set] & ~miss_full;

    tsu_clock_gate u_gate (
      .clk(clk),
      .enable(set_write[set]),
      .test_enable(scan_en),
      .gated_clk(set_clock[set])
    );

    for (genvar way = 0; way < 4; way++) begin : g_way
      always_ff @(posedge set_clock[set]) begin
        if (victim_way[set] == 2'(way)) begin
          tag_key[way] <= lookup;
        end
      end
    end

    // the window tile that falls in this set
    logic first_row;
    logic first_column;
    logic second_row;
    logic second_column;

    assign first_row = walk_tile_y0[1:0] == 2'(set >> 2);
    assign first_column = walk_tile_x0[1:0] == 2'(set & 3);
    assign second_row = walk_tile_y1[1:0] == 2'(set >> 2);
    assign second_column = walk_tile_x1[1:0] == 2'(set & 3);
    assign lookup[21:18] = walk_texture;
    assign lookup[17:14] = walk_level;
    assign lookup[13:7] = first_row ? walk_tile_y0[8:2] : walk_tile_y1[8:2];
    assign lookup[6:0] = first_column ? walk_tile_x0[8:2] : walk_tile_x1[8:2];
    assign set_needed[set] = (first_row & first_column & walk_needed[0]) | (first_row & second_column & walk_needed[1])
                             | (second_row & first_column & walk_needed[2]) | (second_row & second_column & walk_needed[3]);

    // Compare each key with both rows and both columns of the window and pick
    // the set's own afterwards, so the choice runs beside the compare.
    for (genvar way = 0; way < 4; way++) begin : g_match
      logic key_texture;
      logic key_row;
      logic key_column;

      assign key_texture = tag_key[way][21:14] == {walk_texture, walk_level};
      assign key_row = first_row ? (tag_key[way][13:7] == walk_tile_y0[8:2])
                                 : (tag_key[way][13:7] == walk_tile_y1[8:2]);
      assign key_column = first_column ? (tag_key[way][6:0] == walk_tile_x0[8:2])
                                       : (tag_key[way][6:0] == walk_tile_x1[8:2]);
      assign set_match[set][way] = tag_valid[4 * set + way] & key_texture & key_row & key_column;
      assign set_pending[set][way] = pending[4 * set + way];
    end

    assign set_missing[set] = set_needed[set] & ~|set_match[set];
  end

  // The probe in the lookup register has no references until the edge
  // after its entry, so its needed slots count as referenced until then.
  always_comb begin
    reserved = '0;
    for (int tile = 0; tile < 4; tile++) begin
      if (lookup_take & lookup_needed[tile]) begin
        reserved[lookup_slot[tile]] = 1'b1;
      end
    end
  end

  // Choose each set's victim from flops only: round-robin from the pointer
  // among the ways that no probe references and no fill owns. An allocation
  // in a set always takes that set's victim.

  always_comb begin
    for (int set = 0; set < 16; set++) begin
      logic [3:0] free;

      free = ~referenced[4 * set +: 4] & ~reserved[4 * set +: 4] & ~pending[4 * set +: 4];
      victim_found[set] = |free;
      victim_way[set] = pointer[set];
      for (int step = 3; step >= 0; step--) begin
        if (free[2'(pointer[set] + 2'(step))]) begin
          victim_way[set] = 2'(pointer[set] + 2'(step));
        end
      end
    end
  end

  // compare the window's four tiles, tile (c, r) at index c + 2r
  logic [3:0][3:0] window_set;
  logic [3:0][8:0] window_x;
  logic [3:0][8:0] window_y;
  logic [3:0][3:0] window_match;
  logic [3:0]      tile_hit;
  logic [3:0]      tile_pending;

  always_comb begin
    window_x[0] = walk_tile_x0;
    window_x[1] = walk_tile_x1;
    window_x[2] = walk_tile_x0;
    window_x[3] = walk_tile_x1;
    window_y[0] = walk_tile_y0;
    window_y[1] = walk_tile_y0;
    window_y[2] = walk_tile_y1;
    window_y[3] = walk_tile_y1;
    for (int tile = 0; tile < 4; tile++) begin
      window_set[tile] = {window_y[tile][1:0], window_x[tile][1:0]};
      window_match[tile] = set_match[window_set[tile]];
      tile_hit[tile] = |window_match[tile];
      tile_pending[tile] = |(window_match[tile] & set_pending[window_set[tile]]);
      tile_slot[tile][5:2] = window_set[tile];
      tile_slot[tile][1] = window_match[tile][2] | window_match[tile][3];
      tile_slot[tile][0] = window_match[tile][1] | window_match[tile][3];
    end
  end

  // first missing needed tile in window order
  logic [3:0] missing;
  logic [1:0] first_missing;

  assign missing = walk_needed & ~tile_hit;

  always_comb begin
    first_missing = 2'd3;
    for (int tile = 2; tile >= 0; tile--) begin
      if (missing[tile]) begin
        first_missing = 2'(tile);
      end
    end
  end

  // The window's tiles lie in four different sets, so a miss is the OR of
  // the sets' own misses, with no choice of set behind the compare.
  assign walk_miss = walk_valid & |set_missing;

  // Hold the first missing tile of the compare and allocate its way in the
  // next cycle. The walk register keeps the probe meanwhile, and the probe
  // compares again in the cycle after the allocation.
  always_ff @(posedge clk) begin
    if (reset) begin
      held <= 1'b0;
    end else if (held) begin
      held <= ~allocate;
    end else begin
      held <= walk_miss;
    end
  end

  always_ff @(posedge clk) begin
    if (~held) begin
      held_tile <= first_missing;
      held_set <= window_set[first_missing];
    end
  end

  assign allocate = |set_write;
  assign allocate_way = victim_way[held_set];

  // push the allocated line into the miss queue one edge later
  always_ff @(posedge clk) begin
    if (reset) begin
      miss_push <= 1'b0;
    end else begin
      miss_push <= allocate;
    end
  end

  // Clock the miss line, the valid and pending bits and the victim pointers
  // through one gate. Its enable takes held in place of the allocation, which
  // follows the victim choice, and the registers keep their own conditions.
  logic state_clock;

  tsu_clock_gate u_state_gate (
    .clk(clk),
    .enable(reset | held | invalidate | fill_done),
    .test_enable(scan_en),
    .gated_clk(state_clock)
  );

  always_ff @(posedge state_clock) begin
    if (allocate) begin
      miss_line <= {walk_texture, walk_level, window_y[held_tile], window_x[held_tile]};
      miss_way <= allocate_way;
    end
  end

  // valid and pending bits, victim pointers
  always_ff @(posedge state_clock) begin
    if (reset) begin
      tag_valid <= '0;
      pending <= '0;
      pointer <= '0;
    end else begin
      for (int slot = 0; slot < 64; slot++) begin
        if (invalidate) begin
          tag_valid[slot] <= 1'b0;
        end else if (set_write[slot / 4] & (victim_way[slot / 4] == 2'(slot % 4))) begin
          tag_valid[slot] <= 1'b1;
        end
        if (set_write[slot / 4] & (victim_way[slot / 4] == 2'(slot % 4))) begin
          pending[slot] <= 1'b1;
        end else if (fill_done & (fill_done_slot == 6'(slot))) begin
          pending[slot] <= 1'b0;
        end
      end
      for (int set = 0; set < 16; set++) begin
        if (set_write[set]) begin
          pointer[set] <= victim_way[set] + 2'd1;
        end
      end
    end
  end

  // lookup register
  logic [3:0] arrive_waiting;
  logic [3:0] lookup_done;

  assign lookup_free = ~lookup_valid | queue_ready;

  // a fill that completes at this edge no longer makes the probe wait
  always_comb begin
    for (int tile = 0; tile < 4; tile++) begin
      arrive_waiting[tile] = walk_needed[tile] & tile_pending[tile] & ~(fill_done & (tile_slot[tile] == fill_done_slot));
      lookup_done[tile] = fill_done & (lookup_slot[tile] == fill_done_slot);
    end
  end

  // Load the lookup register whenever it is free and the walk register
  // holds a probe, so that only the valid bits wait for the compare. An
  // entry loaded without a move stays invalid.
  logic lookup_load;

  assign lookup_load = walk_valid & lookup_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      lookup_take <= 1'b0;
    end else begin
      lookup_valid <= walk_move | (lookup_valid & ~queue_ready);
      lookup_take <= walk_move;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_waiting <= '0;
    end else if (lookup_load) begin
      lookup_waiting <= arrive_waiting;
    end else begin
      lookup_waiting <= lookup_waiting & ~lookup_done;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_load) begin
      lookup_probe <= {tile_slot[3][1:0], tile_slot[2][1:0], tile_slot[1][1:0], tile_slot[0][1:0], window_set[0],
                       walk_y0, walk_x0, walk_frac_y, walk_frac_x, walk_weight, walk_last, walk_first, walk_tag};
      lookup_needed <= walk_needed;
    end
  end

  // slots of the probe in the lookup register, references are taken on them
  always_comb begin
    for (int tile = 0; tile < 4; tile++) begin
      lookup_slot[tile] = {lookup_probe[54:53] + 2'(tile >> 1), lookup_probe[52:51] + 2'(tile & 1),
                           lookup_probe[56 + 2 * tile -: 2]};
    end
  end

  // Clock gates stay open while scan_en is 1, so the checks are off in shift.
  a_victim_free: assert property (@(posedge clk) disable iff (reset || scan_en)
    allocate |-> !referenced[{held_set, allocate_way}] && !reserved[{held_set, allocate_way}]
                 && !pending[{held_set, allocate_way}]);

  // Only the held allocation makes the held tile hit, so the probe cannot
  // move on and a line is never allocated twice.
  a_held_misses: assert property (@(posedge clk) disable iff (reset || scan_en)
    held |-> walk_valid && missing[held_tile] && held_set == window_set[held_tile]);

  for (genvar tile = 0; tile < 4; tile++) begin : g_check
    a_one_way: assert property (@(posedge clk) disable iff (reset || scan_en) walk_valid |-> $onehot0(window_match[tile]));
  end

  a_move_hits: assert property (@(posedge clk) disable iff (reset || scan_en)
    walk_move |-> walk_valid && (walk_needed & ~tile_hit) == 4'd0);

  a_set_misses: assert property (@(posedge clk) disable iff (reset || scan_en) walk_valid |-> |set_missing == |missing);

endmodule
