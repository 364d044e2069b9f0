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
  output logic                 conflict_stall,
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

  // lookup
  logic            walk_miss;
  logic            lookup_free;
  logic [63:0]     referenced;
  logic [63:0]     pending;
  logic            lookup_valid;
  logic [62:0]     lookup_probe;
  logic [3:0]      lookup_waiting;
  logic            lookup_take;
  logic [3:0][5:0] lookup_slot;
  logic [3:0]      lookup_needed;

  // miss queue
  logic        miss_full;
  logic        miss_push;
  logic [25:0] miss_line;
  logic [1:0]  miss_way;
  logic        miss_pop;
  logic        miss_valid;
  logic [25:0] miss_head_line;
  logic [1:0]  miss_head_way;

  // probe queue
  logic        queue_ready;
  logic        queue_empty;
  logic        queue_head_ready;
  logic [62:0] queue_head_probe;
  logic        queue_head_take;

  // issue
  logic            issue_empty;
  logic            walker_issue_empty;
  logic [2:0]      issue_groups;
  logic            release_valid;
  logic [3:0][5:0] release_slot;
  logic [3:0]      release_needed;

  // fill
  logic [2:0] fill_claim;
  logic       reuse_clear;
  logic [5:0] reuse_clear_slot;
  logic       fill_done;
  logic [5:0] fill_done_slot;
  logic       fill_unit_busy;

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

  // COMMIT waits until lookup, the probe queue and issue are empty as well
  assign walker_issue_empty = ~lookup_valid & queue_empty & issue_empty;

  tsu_walker u_walker (
    .clk(clk),
    .reset(reset),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_take(head_take),
    .weight(weight),
    .commit_pending(commit_pending),
    .datapath_busy(datapath_busy),
    .issue_empty(walker_issue_empty),
    .commit_take(commit_take),
    .walk_miss(walk_miss),
    .issue_free(lookup_free),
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

  tsu_lookup u_lookup (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .walk_valid(walk_valid),
    .walk_move(walk_move),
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
    .walk_needed(walk_needed),
    .walk_miss(walk_miss),
    .lookup_free(lookup_free),
    .invalidate(invalidate),
    .referenced(referenced),
    .miss_full(miss_full),
    .miss_push(miss_push),
    .miss_line(miss_line),
    .miss_way(miss_way),
    .fill_done(fill_done),
    .fill_done_slot(fill_done_slot),
    .pending(pending),
    .lookup_valid(lookup_valid),
    .lookup_probe(lookup_probe),
    .lookup_waiting(lookup_waiting),
    .lookup_take(lookup_take),
    .lookup_slot(lookup_slot),
    .lookup_needed(lookup_needed),
    .queue_ready(queue_ready)
  );

  tsu_references u_references (
    .clk(clk),
    .reset(reset),
    .take(lookup_take),
    .take_slot(lookup_slot),
    .take_needed(lookup_needed),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .release_needed(release_needed),
    .referenced(referenced)
  );

  tsu_miss_queue u_miss_queue (
    .clk(clk),
    .reset(reset),
    .push(miss_push),
    .push_line(miss_line),
    .push_way(miss_way),
    .full(miss_full),
    .pop(miss_pop),
    .head_valid(miss_valid),
    .head_line(miss_head_line),
    .head_way(miss_head_way)
  );

  tsu_probe_queue u_probe_queue (
    .clk(clk),
    .reset(reset),
    .in_valid(lookup_valid),
    .in_ready(queue_ready),
    .in_probe(lookup_probe),
    .in_waiting(lookup_waiting),
    .fill_done(fill_done),
    .fill_done_slot(fill_done_slot),
    .pending(pending),
    .head_ready(queue_head_ready),
    .head_probe(queue_head_probe),
    .head_take(queue_head_take),
    .empty(queue_empty)
  );

  tsu_issue u_issue (
    .clk(clk),
    .reset(reset),
    .head_ready(queue_head_ready),
    .head_probe(queue_head_probe),
    .head_take(queue_head_take),
    .reuse_clear(reuse_clear),
    .reuse_clear_slot(reuse_clear_slot),
    .fill_claim(fill_claim),
    .issue_groups(issue_groups),
    .res_pop(res_pop),
    .issue_empty(issue_empty),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .release_needed(release_needed),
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
    .count_stall(count_stall),
    .conflict_stall(conflict_stall)
  );

  tsu_fill u_fill (
    .clk(clk),
    .reset(reset),
    .close(close),
    .scan_en(scan_en),
    .miss_valid(miss_valid),
    .miss_line(miss_head_line),
    .miss_way(miss_head_way),
    .miss_pop(miss_pop),
    .issue_groups(issue_groups),
    .fill_claim(fill_claim),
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
    .reuse_clear_slot(reuse_clear_slot),
    .fill_done(fill_done),
    .fill_done_slot(fill_done_slot),
    .fill_busy(fill_unit_busy),
    .count_miss(count_miss)
  );

  // a line on its way into the miss queue counts as waiting there
  assign fill_busy = fill_unit_busy | miss_push;

  assign front_idle = ~head_valid & ~spare_valid & ~setup_valid & ~walk_valid & walker_issue_empty & ~fill_busy;

  // Clock gates stay open while scan_en is 1, so the checks are off in shift.
  // The banks have one port, so a beat and a read never meet in a bank.
  a_bank_port: assert property (@(posedge clk) disable iff (reset || scan_en) fill_write != 12'd0 |-> (fill_write & bank_read) == 12'd0);

endmodule
