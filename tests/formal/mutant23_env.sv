// Environment of the B0 issue stage, and the output miter against mutant 23

// every register of one copy
`define ISSUE_STATE(unit) { \
  unit.credits, unit.tokens, unit.pop, unit.luma_shadow_valid, unit.luma_shadow_address, \
  unit.chroma_shadow_valid, unit.chroma_shadow_address, unit.chroma_older, unit.low_hit, unit.high_hit, \
  unit.chroma_hit_lo, unit.chroma_hit_hi, unit.chroma_two_word, unit.issue_valid, unit.issue_second, \
  unit.issue_first, unit.issue_last, unit.issue_tag, unit.issue_weight, unit.issue_frac_x, unit.issue_frac_y, \
  unit.issue_x0, unit.issue_y0, unit.issue_slot, unit.bank_read, unit.bank_addr, unit.slot_valid, \
  unit.slot_first, unit.slot_last, unit.slot_tag, unit.slot_weight, unit.slot_frac_x, unit.slot_frac_y, \
  unit.slot_x0, unit.slot_y0, unit.chroma_src_lo, unit.chroma_src_hi, unit.chroma_load, unit.count_probe, \
  unit.count_stall, unit.sram_busy, unit.gather_busy}

module issue_env (
  input  logic            clk,
  input  logic            reset,
  input  logic            walk_move,
  input  logic            walk_first,
  input  logic            walk_last,
  input  logic [15:0]     walk_tag,
  input  logic [8:0]      walk_weight,
  input  logic [7:0]      walk_frac_x,
  input  logic [7:0]      walk_frac_y,
  input  logic [3:0]      walk_x0,
  input  logic [3:0]      walk_y0,
  input  logic [3:0][5:0] tile_slot,
  input  logic            reuse_clear,
  input  logic            res_pop
);

  localparam int OUT_BITS = 186;

  logic [OUT_BITS-1:0] out_design;
  logic [OUT_BITS-1:0] out_mutant;

  tsu_issue u_design (
    .clk, .reset, .walk_move, .walk_first, .walk_last, .walk_tag, .walk_weight, .walk_frac_x, .walk_frac_y,
    .walk_x0, .walk_y0, .tile_slot, .reuse_clear, .res_pop,
    .issue_free(out_design[0]), .issue_empty(out_design[1]), .pipe_empty(out_design[2]),
    .bank_read(out_design[14:3]), .bank_addr(out_design[110:15]), .slot_valid(out_design[111]),
    .slot_first(out_design[112]), .slot_last(out_design[113]), .slot_tag(out_design[129:114]),
    .slot_weight(out_design[138:130]), .slot_frac_x(out_design[146:139]), .slot_frac_y(out_design[154:147]),
    .slot_x0(out_design[158:155]), .slot_y0(out_design[162:159]), .chroma_src_lo(out_design[170:163]),
    .chroma_src_hi(out_design[178:171]), .chroma_load(out_design[182:179]), .count_probe(out_design[183]),
    .count_stall(out_design[184]), .conflict_stall(out_design[185])
  );

  tsu_issue_mutant u_mutant (
    .clk, .reset, .walk_move, .walk_first, .walk_last, .walk_tag, .walk_weight, .walk_frac_x, .walk_frac_y,
    .walk_x0, .walk_y0, .tile_slot, .reuse_clear, .res_pop,
    .issue_free(out_mutant[0]), .issue_empty(out_mutant[1]), .pipe_empty(out_mutant[2]),
    .bank_read(out_mutant[14:3]), .bank_addr(out_mutant[110:15]), .slot_valid(out_mutant[111]),
    .slot_first(out_mutant[112]), .slot_last(out_mutant[113]), .slot_tag(out_mutant[129:114]),
    .slot_weight(out_mutant[138:130]), .slot_frac_x(out_mutant[146:139]), .slot_frac_y(out_mutant[154:147]),
    .slot_x0(out_mutant[158:155]), .slot_y0(out_mutant[162:159]), .chroma_src_lo(out_mutant[170:163]),
    .chroma_src_hi(out_mutant[178:171]), .chroma_load(out_mutant[182:179]), .count_probe(out_mutant[183]),
    .count_stall(out_mutant[184]), .conflict_stall(out_mutant[185])
  );

  // start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (reset);
  end

  // The fill raises reuse_clear only while the issue, read and gather stages are empty.
`ifndef FREE_CLEAR
  always_comb begin
    assume (!reuse_clear || out_design[2]);
  end
`endif

`ifdef MITER
  // start both copies from the same state
  always_comb begin
    if (!started) assume (`ISSUE_STATE(u_design) == `ISSUE_STATE(u_mutant));
  end

  // the outputs of both copies agree in every cycle
  always_comb begin
    a_outputs: assert (out_design == out_mutant);
  end

  // Both copies hold the same state. With the design's invariants this makes the miter inductive.
  always_comb begin
    if (started) a_same_state: assert (`ISSUE_STATE(u_design) == `ISSUE_STATE(u_mutant));
  end
`endif

endmodule
