// Core register block miter, tsu_l4p_lp_hs against B0

// output connections of one copy
`define REGS_CORE_OUTPUTS(out) \
  .commit_ack(out.commit_ack), .commit_pending(out.commit_pending), .invalidate(out.invalidate), \
  .coef(out.coef), .luma_offset(out.luma_offset), .chroma_offset(out.chroma_offset), \
  .out_offset(out.out_offset), .weight(out.weight), .conflict_seen(out.conflict_seen), \
  .count_samples(out.count_samples), .count_probes(out.count_probes), .count_misses(out.count_misses), \
  .count_stalls(out.count_stalls)

// registers of one copy that no output shows
`define REGS_CORE_STATE(unit) {unit.invalidate_seen, unit.clear_seen, unit.status_clear, unit.count_event}

// the flags of one counter match its low bytes
`define FLAGS_MATCH(count, full) \
  (full == {&count[23:16], &count[15:8], &count[7:0]})

module regs_core_env (
  input logic                 clk,
  input logic                 reset,
  input logic                 axi_reset,
  input logic                 axi_close,
  input logic                 commit_request,
  input logic                 invalidate_request,
  input logic                 clear_request,
  input logic                 commit_take,
  input logic [8:0][13:0]     shadow_coef,
  input logic [7:0]           shadow_luma_offset,
  input logic [7:0]           shadow_chroma_offset,
  input logic [2:0][12:0]     shadow_out_offset,
  input logic [7:0][7:0][8:0] shadow_weight,
  input logic                 count_sample,
  input logic                 count_probe,
  input logic                 count_miss,
  input logic                 count_stall,
  input logic                 conflict_stall
);

  typedef struct packed {
    logic                 commit_ack;
    logic                 commit_pending;
    logic                 invalidate;
    logic [8:0][13:0]     coef;
    logic [7:0]           luma_offset;
    logic [7:0]           chroma_offset;
    logic [2:0][12:0]     out_offset;
    logic [7:0][7:0][8:0] weight;
    logic                 conflict_seen;
    logic [31:0]          count_samples;
    logic [31:0]          count_probes;
    logic [31:0]          count_misses;
    logic [31:0]          count_stalls;
  } regs_core_outputs_t;

  regs_core_outputs_t hs_out;
  regs_core_outputs_t released_out;

  tsu_regs_core_hs u_hs (
    .clk, .reset, .axi_reset, .axi_close, .scan_en(1'b0), .commit_request, .invalidate_request, .clear_request, .commit_take,
    .shadow_coef, .shadow_luma_offset, .shadow_chroma_offset, .shadow_out_offset, .shadow_weight,
    .count_sample, .count_probe, .count_miss, .count_stall, .conflict_stall,
    `REGS_CORE_OUTPUTS(hs_out)
  );

  tsu_regs_core u_released (
    .clk, .reset, .axi_reset, .axi_close, .scan_en(1'b0), .commit_request, .invalidate_request, .clear_request, .commit_take,
    .shadow_coef, .shadow_luma_offset, .shadow_chroma_offset, .shadow_out_offset, .shadow_weight,
    .count_sample, .count_probe, .count_miss, .count_stall, .conflict_stall,
    `REGS_CORE_OUTPUTS(released_out)
  );

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  logic same_state;
  logic flags_match;

  assign same_state = hs_out == released_out && `REGS_CORE_STATE(u_hs) == `REGS_CORE_STATE(u_released);
  assign flags_match = `FLAGS_MATCH(u_hs.count_samples, u_hs.samples_full)
                    && `FLAGS_MATCH(u_hs.count_probes, u_hs.probes_full)
                    && `FLAGS_MATCH(u_hs.count_misses, u_hs.misses_full)
                    && `FLAGS_MATCH(u_hs.count_stalls, u_hs.stalls_full);

  // start in reset
`ifdef RESET_START
  always_comb begin
    if (!started) assume (reset);
  end
`endif

  // start both copies alike, with the flags left free
`ifdef SAME_START
  always_comb begin
    if (!started) assume (same_state);
  end
`endif

  // Start from any state that satisfies the invariant. Every such state is reachable from reset: a counter
  // reaches any value by counting, its flags then match its bytes, and the inputs set the other registers
  // in any combination independently of the counters.
`ifdef INVARIANT_START
  always_comb begin
    if (!started) assume (same_state && flags_match);
  end
`endif

  // Count stalls only. The sed of survivor 8 changes the flag function of all four counters, and this keeps
  // the trace on the stalls counter, where the survivor was reported.
`ifdef STALLS_ONLY
  always_comb begin
    assume (!count_sample && !count_probe && !count_miss);
    if (!started) assume (u_released.count_event[2:0] == 3'd0);
  end
`endif

  // Compare every output from the second cycle on. The outputs are registers, which hold no reset value
  // in the first cycle.
  always_comb begin
    if (started) a_outputs: assert (hs_out == released_out);
  end

  // Both copies hold the same state and every flag matches its byte. This makes the miter inductive.
`ifdef INVARIANT
  always_comb begin
    if (started) a_same_state: assert (same_state);
  end

  always_comb begin
    if (started) a_flags: assert (flags_match);
  end
`endif

endmodule
