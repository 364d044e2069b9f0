// Environment of the tsu_l4p issue stage, and the miter against mutant 27

// output connections of one copy
`define ISSUE_OUTPUTS(out) \
  .head_take(out.head_take), .issue_groups(out.issue_groups), .issue_empty(out.issue_empty), \
  .release_valid(out.release_valid), .release_slot(out.release_slot), .release_needed(out.release_needed), \
  .bank_read(out.bank_read), .bank_addr(out.bank_addr), .slot_valid(out.slot_valid), \
  .slot_first(out.slot_first), .slot_last(out.slot_last), .slot_tag(out.slot_tag), \
  .slot_weight(out.slot_weight), .slot_frac_x(out.slot_frac_x), .slot_frac_y(out.slot_frac_y), \
  .slot_x0(out.slot_x0), .slot_y0(out.slot_y0), .chroma_src_lo(out.chroma_src_lo), \
  .chroma_src_hi(out.chroma_src_hi), .chroma_load(out.chroma_load), .count_probe(out.count_probe), \
  .count_stall(out.count_stall), .conflict_stall(out.conflict_stall)

// every register of one copy but the read stage's slots
`define ISSUE_STATE(unit) { \
  unit.credits, unit.tokens, unit.pop, unit.luma_shadow_valid, unit.luma_shadow_address, \
  unit.chroma_shadow_valid, unit.chroma_shadow_address, unit.chroma_older, unit.low_hit, unit.high_hit, \
  unit.chroma_hit_lo, unit.chroma_hit_hi, unit.chroma_two_word, unit.issue_valid, unit.issue_second, \
  unit.issue_first, unit.issue_last, unit.issue_tag, unit.issue_weight, unit.issue_frac_x, unit.issue_frac_y, \
  unit.issue_x0, unit.issue_y0, unit.issue_slot, unit.bank_read, unit.bank_addr, unit.slot_valid, \
  unit.slot_first, unit.slot_last, unit.slot_tag, unit.slot_weight, unit.slot_frac_x, unit.slot_frac_y, \
  unit.slot_x0, unit.slot_y0, unit.chroma_src_lo, unit.chroma_src_hi, unit.chroma_load, unit.count_probe, \
  unit.count_stall, unit.release_valid, unit.release_slot, unit.release_needed}

module issue_env (
  input logic        clk,
  input logic        reset,
  input logic        head_ready,
  input logic [62:0] head_probe,
  input logic        reuse_clear,
  input logic [5:0]  reuse_clear_slot,
  input logic [2:0]  fill_claim,
  input logic        res_pop
);

  typedef struct packed {
    logic                head_take;
    logic [2:0]          issue_groups;
    logic                issue_empty;
    logic                release_valid;
    logic [3:0][5:0]     release_slot;
    logic [3:0]          release_needed;
    logic [11:0]         bank_read;
    logic [11:0][7:0]    bank_addr;
    logic                slot_valid;
    logic                slot_first;
    logic                slot_last;
    logic [15:0]         slot_tag;
    logic [8:0]          slot_weight;
    logic [7:0]          slot_frac_x;
    logic [7:0]          slot_frac_y;
    logic [3:0]          slot_x0;
    logic [3:0]          slot_y0;
    logic [3:0][1:0]     chroma_src_lo;
    logic [3:0][1:0]     chroma_src_hi;
    logic [3:0]          chroma_load;
    logic                count_probe;
    logic                count_stall;
    logic                conflict_stall;
  } issue_outputs_t;

  issue_outputs_t design_out;
  issue_outputs_t mutant_out;

  tsu_issue u_design (
    .clk, .reset, .head_ready, .head_probe, .reuse_clear, .reuse_clear_slot, .fill_claim, .res_pop,
`ifdef CLOCK_GATES
    .scan_en(1'b0),
`endif
    `ISSUE_OUTPUTS(design_out)
  );

  tsu_issue_mutant u_mutant (
    .clk, .reset, .head_ready, .head_probe, .reuse_clear, .reuse_clear_slot, .fill_claim, .res_pop,
`ifdef CLOCK_GATES
    .scan_en(1'b0),
`endif
    `ISSUE_OUTPUTS(mutant_out)
  );

  // start in reset, both copies from the same state
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
      assume (`ISSUE_STATE(u_design) == `ISSUE_STATE(u_mutant));
      assume ({u_design.read_slot, u_design.read_needed} == {u_mutant.read_slot, u_mutant.read_needed});
    end
  end

  // tiles of the probe in issue that it needs and that the clear names
  logic [3:0] clear_on_needed;

  always_comb begin
    for (int tile = 0; tile < 4; tile++) begin
      clear_on_needed[tile] = reuse_clear & u_design.issue_needed[tile]
                              & (u_design.issue_slot[tile] == reuse_clear_slot);
    end
  end

  // The premise: no reuse clear names a needed slot of the probe in issue while that probe stalls on a chroma
  // pair, or stays in its second issue cycle without leaving. The references and pending bits outside this stage
  // give it, and the bench checks it.
  logic holding;

  assign holding = u_design.stall | (u_design.issue_valid & u_design.issue_second & ~u_design.issue_free);

`ifndef FREE_CLEAR
  always_comb begin
    assume (!(holding && |clear_on_needed));
  end
`endif

  // the outputs of both copies agree in every cycle
  always_comb begin
    a_outputs: assert (design_out == mutant_out);
  end

  // A probe in its second issue cycle has no word pair left to read, and both copies hold the same state. The
  // start state is free, so the first cycle may advance a probe in one copy only. That loads only the read
  // stage's slots, which are compared from the next advance on.
`ifndef FREE_CLEAR
  always_comb begin
    if (started) begin
      a_second_clear: assert (!(u_design.issue_valid & u_design.issue_second & u_design.conflict_any));
      a_second_valid: assert (!u_design.issue_second | u_design.issue_valid);
      a_same_state: assert (`ISSUE_STATE(u_design) == `ISSUE_STATE(u_mutant));
      a_same_read: assert (!u_design.slot_valid
                           || {u_design.read_slot, u_design.read_needed} == {u_mutant.read_slot, u_mutant.read_needed});
    end
  end
`endif

  // The premise must leave the cases that it guards reachable.
`ifdef REACH
  always_comb begin
    if (started && !reset) begin
      c_clear_stall: cover (reuse_clear && u_design.stall);
      c_clear_holding: cover (reuse_clear && u_design.issue_valid && u_design.issue_second && !u_design.issue_free);
      c_second_advance: cover (u_design.issue_second && u_design.advance);
    end
  end
`endif

endmodule
