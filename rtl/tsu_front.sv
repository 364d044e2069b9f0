// Cache control front

module tsu_front (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 close,
  input  logic                 scan_en,
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [127:0]         req_data,
  output logic                 fill_req_valid,
  input  logic                 fill_req_ready,
  output logic [25:0]          fill_req_line,
  input  logic                 fill_valid,
  output logic                 fill_ready,
  input  logic [255:0]         fill_data,
  output logic [11:0]          bank_read,
  output logic [11:0][7:0]     bank_addr,
  output logic                 slot_valid,
  output logic                 slot_first,
  output logic                 slot_last,
  output logic [15:0]          slot_tag,
  output logic [8:0]           slot_weight,
  output logic [7:0]           slot_frac_x,
  output logic [7:0]           slot_frac_y,
  output logic [3:0]           slot_x0,
  output logic [3:0]           slot_y0,
  output logic [3:0][1:0]      chroma_src_lo,
  output logic [3:0][1:0]      chroma_src_hi,
  output logic [3:0]           chroma_load,
  output logic [11:0]          fill_write,
  output logic [7:0]           fill_addr,
  output logic [255:0]         fill_wdata,
  input  logic                 res_pop,
  input  logic                 datapath_busy,
  input  logic                 commit_pending,
  input  logic                 invalidate,
  input  logic [7:0][7:0][8:0] weight,
  output logic                 commit_take,
  output logic                 count_sample,
  output logic                 count_probe,
  output logic                 count_miss,
  output logic                 count_stall,
  output logic                 front_idle,
  output logic                 fill_busy
);

  // request to walker
  logic        head_valid;
  logic [96:0] head_data;
  logic        head_take;
  logic        spare_valid;

  // walk register
  logic        setup_valid;
  logic        walk_valid;
  logic        walk_move;
  logic        walk_first;
  logic        walk_last;
  logic [15:0] walk_tag;
  logic [8:0]  walk_weight;
  logic [7:0]  walk_frac_x;
  logic [7:0]  walk_frac_y;
  logic [3:0]  walk_x0;
  logic [3:0]  walk_y0;
  logic [3:0]  walk_texture;
  logic [3:0]  walk_level;
  logic [8:0]  walk_tile_x0;
  logic [8:0]  walk_tile_x1;
  logic [8:0]  walk_tile_y0;
  logic [8:0]  walk_tile_y1;
  logic [3:0]  walk_needed;

  // tag lookup
  logic [3:0]       tile_hit;
  logic [3:0][5:0]  tile_slot;
  logic             walk_miss;
  logic [15:0][1:0] victim_way;

  // issue
  logic issue_free;
  logic issue_empty;
  logic pipe_empty;

  // fill to tags and issue
  logic        reuse_clear;
  logic        victim_clear;
  logic [5:0]  victim_slot;
  logic        tag_write;
  logic [5:0]  tag_write_slot;
  logic [21:0] tag_write_key;
  logic        tag_write_valid;

  tsu_request u_request (
    .clk(clk),
    .reset(reset),
    .close(close),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_take(head_take),
    .spare_valid(spare_valid),
    .count_sample(count_sample)
  );

  tsu_walker u_walker (
    .clk(clk),
    .reset(reset),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_take(head_take),
    .weight(weight),
    .commit_pending(commit_pending),
    .datapath_busy(datapath_busy),
    .issue_empty(issue_empty),
    .commit_take(commit_take),
    .walk_miss(walk_miss),
    .issue_free(issue_free),
    .walk_move(walk_move),
    .setup_valid(setup_valid),
    .walk_valid(walk_valid),
    .walk_first(walk_first),
    .walk_last(walk_last),
    .walk_tag(walk_tag),
    .walk_weight(walk_weight),
    .walk_frac_x(walk_frac_x),
    .walk_frac_y(walk_frac_y),
    .walk_x0(walk_x0),
    .walk_y0(walk_y0),
    .walk_texture(walk_texture),
    .walk_level(walk_level),
    .walk_tile_x0(walk_tile_x0),
    .walk_tile_x1(walk_tile_x1),
    .walk_tile_y0(walk_tile_y0),
    .walk_tile_y1(walk_tile_y1),
    .walk_needed(walk_needed)
  );

  tsu_tags u_tags (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .walk_valid(walk_valid),
    .walk_texture(walk_texture),
    .walk_level(walk_level),
    .walk_tile_x0(walk_tile_x0),
    .walk_tile_x1(walk_tile_x1),
    .walk_tile_y0(walk_tile_y0),
    .walk_tile_y1(walk_tile_y1),
    .walk_needed(walk_needed),
    .tile_hit(tile_hit),
    .tile_slot(tile_slot),
    .walk_miss(walk_miss),
    .victim_way(victim_way),
    .invalidate(invalidate),
    .victim_clear(victim_clear),
    .victim_slot(victim_slot),
    .tag_write(tag_write),
    .tag_write_slot(tag_write_slot),
    .tag_write_key(tag_write_key),
    .tag_write_valid(tag_write_valid)
  );

  tsu_issue u_issue (
    .clk(clk),
    .reset(reset),
    .walk_move(walk_move),
    .walk_first(walk_first),
    .walk_last(walk_last),
    .walk_tag(walk_tag),
    .walk_weight(walk_weight),
    .walk_frac_x(walk_frac_x),
    .walk_frac_y(walk_frac_y),
    .walk_x0(walk_x0),
    .walk_y0(walk_y0),
    .tile_slot(tile_slot),
    .reuse_clear(reuse_clear),
    .res_pop(res_pop),
    .issue_free(issue_free),
    .issue_empty(issue_empty),
    .pipe_empty(pipe_empty),
    .bank_read(bank_read),
    .bank_addr(bank_addr),
    .slot_valid(slot_valid),
    .slot_first(slot_first),
    .slot_last(slot_last),
    .slot_tag(slot_tag),
    .slot_weight(slot_weight),
    .slot_frac_x(slot_frac_x),
    .slot_frac_y(slot_frac_y),
    .slot_x0(slot_x0),
    .slot_y0(slot_y0),
    .chroma_src_lo(chroma_src_lo),
    .chroma_src_hi(chroma_src_hi),
    .chroma_load(chroma_load),
    .count_probe(count_probe),
    .count_stall(count_stall)
  );

  tsu_fill u_fill (
    .clk(clk),
    .reset(reset),
    .close(close),
    .scan_en(scan_en),
    .walk_valid(walk_valid),
    .walk_miss(walk_miss),
    .walk_needed(walk_needed),
    .tile_hit(tile_hit),
    .walk_texture(walk_texture),
    .walk_level(walk_level),
    .walk_tile_x0(walk_tile_x0),
    .walk_tile_x1(walk_tile_x1),
    .walk_tile_y0(walk_tile_y0),
    .walk_tile_y1(walk_tile_y1),
    .victim_way(victim_way),
    .pipe_empty(pipe_empty),
    .invalidate(invalidate),
    .fill_req_valid(fill_req_valid),
    .fill_req_ready(fill_req_ready),
    .fill_req_line(fill_req_line),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .fill_write(fill_write),
    .fill_addr(fill_addr),
    .fill_wdata(fill_wdata),
    .reuse_clear(reuse_clear),
    .victim_clear(victim_clear),
    .victim_slot(victim_slot),
    .tag_write(tag_write),
    .tag_write_slot(tag_write_slot),
    .tag_write_key(tag_write_key),
    .tag_write_valid(tag_write_valid),
    .fill_busy(fill_busy),
    .count_miss(count_miss)
  );

  assign front_idle = ~head_valid & ~spare_valid & ~setup_valid & ~walk_valid & issue_empty & ~fill_busy;

endmodule
