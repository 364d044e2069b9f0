// Issue stage

module tsu_issue (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 head_ready,
  input  logic [62:0]          head_probe,
  output logic                 head_take,
  input  logic                 reuse_clear,
  input  logic [5:0]           reuse_clear_slot,
  input  logic [2:0]           fill_claim,
  output logic [2:0]           issue_groups,
  input  logic                 res_pop,
  output logic                 issue_empty,
  output logic                 release_valid,
  output logic [3:0][5:0]      release_slot,
  output logic [3:0]           release_needed,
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
  output logic                 count_probe,
  output logic                 count_stall,
  output logic                 conflict_stall
);

  // fields of the queue head
  logic            head_first;
  logic            head_last;
  logic [15:0]     head_tag;
  logic [8:0]      head_weight;
  logic [7:0]      head_frac_x;
  logic [7:0]      head_frac_y;
  logic [3:0]      head_x0;
  logic [3:0]      head_y0;
  logic [3:0][5:0] head_slot;

  assign {head_y0, head_x0, head_frac_y, head_frac_x, head_weight, head_last, head_first, head_tag} = head_probe[50:0];

  // slot of window tile (c, r) = tile c + 2r, from the first tile's set and the ways
  always_comb begin
    for (int tile = 0; tile < 4; tile++) begin
      head_slot[tile] = {head_probe[54:53] + 2'(tile >> 1), head_probe[52:51] + 2'(tile & 1),
                         head_probe[56 + 2 * tile -: 2]};
    end
  end

  // issue register
  logic            issue_valid;
  logic            issue_free;
  logic            head_move;
  logic            issue_second;
  logic            issue_first;
  logic            issue_last;
  logic [15:0]     issue_tag;
  logic [8:0]      issue_weight;
  logic [7:0]      issue_frac_x;
  logic [7:0]      issue_frac_y;
  logic [3:0]      issue_x0;
  logic [3:0]      issue_y0;
  logic [3:0][5:0] issue_slot;

  // luma texel rows and columns of the quad, with their window row and column
  logic [3:1] row_a;
  logic [3:1] row_b;
  logic       row_a_tile;
  logic       row_b_tile;
  logic [1:0] column_a_word;
  logic [1:0] column_b_word;
  logic       column_b_tile;

  assign row_a = issue_y0[3:1];
  assign row_b = issue_y0[3:1] + {2'd0, issue_y0[0]};
  assign row_a_tile = issue_y0 == 4'd0;
  assign row_b_tile = (issue_y0 == 4'd0) | (issue_y0 == 4'd15);
  assign column_a_word = issue_x0[3:2];
  assign column_b_word = issue_x0[3:2] + {1'b0, issue_x0[1:0] == 2'd3};
  assign column_b_tile = issue_x0 == 4'd15;

  // luma bank {y[1], x[3:2]}, address {slot, y[3:2]}
  logic [7:0]      luma_need;
  logic [7:0][7:0] luma_address;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic       row_found;
      logic [1:0] row_word;
      logic       row_tile;
      logic       column_found;
      logic       column_tile;

      row_found = 1'b1;
      row_word = row_a[3:2];
      row_tile = row_a_tile;
      if (row_a[1] != bank[2]) begin
        row_word = row_b[3:2];
        row_tile = row_b_tile;
        row_found = row_b[1] == bank[2];
      end

      column_found = 1'b1;
      column_tile = 1'b0;
      if (column_a_word != bank[1:0]) begin
        column_tile = column_b_tile;
        column_found = column_b_word == bank[1:0];
      end

      luma_need[bank] = row_found & column_found;
      luma_address[bank] = {issue_slot[{row_tile, column_tile}], row_word};
    end
  end

  // chroma rows j - 1 (even y0 only), j and j + 1 each fall in their own bank
  function automatic logic [3:0] chroma_banks_needed(input logic [3:0] y0);
    logic [2:0] row_j;
    logic [3:0] needed;

    row_j = y0[3:1];
    needed = '0;
    needed[row_j[1:0]] = 1'b1;
    needed[2'(row_j + 3'd1)] = 1'b1;
    if (~y0[0]) begin
      needed[2'(row_j - 3'd1)] = 1'b1;
    end
    return needed;
  endfunction

  // chroma bank m[1:0], address {slot, m[2], k[2]} of column k (or k + 1 when upper)
  function automatic logic [7:0] chroma_word(input logic [2:0] column_k, input logic [3:0] y0,
                                             input logic [3:0][5:0] slot, input logic [1:0] bank,
                                             input logic upper);
    logic       straddles;
    logic [2:0] row_j;
    logic [2:0] row_before;
    logic [2:0] row_after;
    logic       row_half;
    logic       row_tile;

    straddles = column_k[1:0] == 2'd3;
    row_j = y0[3:1];
    row_before = row_j - 3'd1;
    row_after = row_j + 3'd1;

    row_half = row_j[2];
    row_tile = y0 == 4'd0;
    if (~y0[0] & (row_before[1:0] == bank)) begin
      row_half = row_before[2];
      row_tile = 1'b0;
    end else if (row_after[1:0] == bank) begin
      row_half = row_after[2];
      row_tile = (row_j == 3'd7) | (y0 == 4'd0);
    end

    if (upper) begin
      return {slot[{row_tile, column_k == 3'd7}], row_half, column_k[2] ^ straddles};
    end
    return {slot[{row_tile, 1'b0}], row_half, column_k[2]};
  endfunction

  // chroma words of the probe in issue and of the probe at the queue head
  logic            straddle;
  logic [3:0]      chroma_need;
  logic [3:0][7:0] chroma_low_address;
  logic [3:0][7:0] chroma_high_address;
  logic [3:0][7:0] head_low_address;
  logic [3:0][7:0] head_high_address;

  assign straddle = issue_x0[2:1] == 2'd3;
  assign chroma_need = chroma_banks_needed(issue_y0);

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      chroma_low_address[bank] = chroma_word(issue_x0[3:1], issue_y0, issue_slot, 2'(bank), 1'b0);
      chroma_high_address[bank] = chroma_word(issue_x0[3:1], issue_y0, issue_slot, 2'(bank), 1'b1);
      head_low_address[bank] = chroma_word(head_x0[3:1], head_y0, head_slot, 2'(bank), 1'b0);
      head_high_address[bank] = chroma_word(head_x0[3:1], head_y0, head_slot, 2'(bank), 1'b1);
    end
  end

  // reuse address shadows
  logic [7:0]           luma_shadow_valid;
  logic [7:0][7:0]      luma_shadow_address;
  logic [3:0][1:0]      chroma_shadow_valid;
  logic [3:0][1:0][7:0] chroma_shadow_address;
  logic [3:0]           chroma_older;

  // reuse hits, the chroma ones registered a cycle ahead
  logic [7:0]      luma_hit;
  logic [3:0][1:0] low_hit;
  logic [3:0][1:0] high_hit;
  logic [3:0][1:0] register_used;

  // Revision B0 rewires these nets by name, so synthesis must keep them.
  (* keep *) logic [3:0] chroma_two_word;
  (* keep *) logic [3:0] chroma_hit_lo;
  (* keep *) logic [3:0] chroma_hit_hi;
  (* keep *) logic       conflict_any;
  (* keep *) logic       stall;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      luma_hit[bank] = luma_shadow_valid[bank] & (luma_shadow_address[bank] == luma_address[bank]);
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int register = 0; register < 2; register++) begin
        register_used[bank][register] = low_hit[bank][register] | (straddle & high_hit[bank][register]);
      end
    end
  end

  // Bank groups of the probe in issue: luma rows with y[1] = 0, with y[1] = 1, and chroma.
  logic [2:0] probe_groups;
  logic       go;

  assign probe_groups = {1'b1, issue_y0[1] | issue_y0[0], ~issue_y0[1] | issue_y0[0]};
  assign issue_groups = {3{issue_valid}} & probe_groups;

  // hold the whole probe while the fill owns one of its bank groups
  assign go = ~|(fill_claim & probe_groups);

  // A two-word pair takes a second cycle only when neither of its words sits
  // in a reuse register.
  assign conflict_any = |(chroma_two_word & ~(chroma_hit_lo | chroma_hit_hi));
  assign stall = issue_valid & ~issue_second & conflict_any & go;
  assign conflict_stall = stall;

  // result credits and lane tokens
  localparam int LANES = tsu_pkg::LANES;
  localparam int TOKEN_CAP = 3 + LANES;

  logic [4:0] credits;
  logic [2:0] tokens;
  logic       pop;
  logic       final_ok;
  logic       advance;
  logic       issue_cycle;
  logic [3:0] tokens_sum;

  assign final_ok = (~issue_first | (credits != 5'd0)) & (tokens >= 3'd4);

  // Let conflict_any choose between two ready terms at the last gate. B0
  // lengthens the path into conflict_any, and its required time is set by
  // the advance, the head's move and the reads that follow from it.
  (* keep *) logic advance_on_conflict;
  (* keep *) logic advance_clear;
  (* keep *) logic cycle_on_conflict;
  (* keep *) logic free_on_conflict;
  (* keep *) logic free_clear;

  assign advance_on_conflict = issue_valid & issue_second & final_ok & go;
  assign advance_clear = issue_valid & final_ok & go;
  assign cycle_on_conflict = issue_valid & go & (~issue_second | final_ok);
  assign free_on_conflict = ~issue_valid | (issue_second & final_ok & go);
  assign free_clear = ~issue_valid | (final_ok & go);

  assign advance = conflict_any ? advance_on_conflict : advance_clear;
  assign issue_cycle = conflict_any ? cycle_on_conflict : advance_clear;
  assign issue_free = conflict_any ? free_on_conflict : free_clear;
  assign head_move = head_ready & issue_free;
  assign head_take = head_move;

  assign tokens_sum = {1'b0, tokens} - (advance ? 4'd4 : 4'd0) + 4'(LANES);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 5'(tsu_pkg::RESULT_DEPTH);
      tokens <= 3'(TOKEN_CAP);
      pop <= 1'b0;
    end else begin
      credits <= credits - {4'd0, advance & issue_first} + {4'd0, pop};
      tokens <= (tokens_sum > 4'(TOKEN_CAP)) ? 3'(TOKEN_CAP) : tokens_sum[2:0];
      pop <= res_pop;
    end
  end

  // The kept hits feed only the read request, to keep their load light. The
  // address select and the register choice take the hits of each register.
  logic [3:0] chroma_wanted;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      chroma_wanted[bank] = chroma_need[bank] & (~chroma_hit_lo[bank] | (straddle & ~chroma_hit_hi[bank]));
    end
  end

  // reads of this cycle
  logic [7:0]      luma_read;
  logic [3:0]      chroma_read;
  logic [3:0][7:0] chroma_address;
  logic [3:0]      replace;
  logic [3:0][1:0] source_low;
  logic [3:0][1:0] source_high;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      luma_read[bank] = issue_cycle & luma_need[bank] & ~luma_hit[bank];
    end
    for (int bank = 0; bank < 4; bank++) begin
      chroma_read[bank] = issue_cycle & chroma_wanted[bank];
      chroma_address[bank] = (|low_hit[bank]) ? chroma_high_address[bank] : chroma_low_address[bank];

      // replace the register the probe does not use, else the older one
      if (register_used[bank][0]) begin
        replace[bank] = 1'b1;
      end else if (register_used[bank][1]) begin
        replace[bank] = 1'b0;
      end else begin
        replace[bank] = chroma_older[bank];
      end

      source_low[bank] = low_hit[bank][0] ? 2'd1 : (low_hit[bank][1] ? 2'd2 : 2'd0);
      source_high[bank] = high_hit[bank][0] ? 2'd1 : (high_hit[bank][1] ? 2'd2 : 2'd0);
    end
  end

  // A fill start drops the shadows that name its victim slot. No probe that
  // can reach issue before the fill completes uses that slot.
  logic [7:0]      luma_kept;
  logic [3:0][1:0] chroma_kept;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      luma_kept[bank] = luma_shadow_valid[bank]
          & ~(reuse_clear & (luma_shadow_address[bank][7:2] == reuse_clear_slot));
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int register = 0; register < 2; register++) begin
        chroma_kept[bank][register] = chroma_shadow_valid[bank][register]
            & ~(reuse_clear & (chroma_shadow_address[bank][register][7:2] == reuse_clear_slot));
      end
    end
  end

  // shadow updates
  always_ff @(posedge clk) begin
    if (reset) begin
      luma_shadow_valid <= '0;
      chroma_shadow_valid <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        luma_shadow_valid[bank] <= luma_kept[bank] | luma_read[bank];
      end
      for (int bank = 0; bank < 4; bank++) begin
        chroma_shadow_valid[bank] <= chroma_kept[bank];
        if (chroma_read[bank]) begin
          chroma_shadow_valid[bank][replace[bank]] <= 1'b1;
        end
      end
    end
  end

  // A bank's shadow address and bank address load together on its read, so
  // each bank clocks them through one gate.
  for (genvar bank = 0; bank < 8; bank++) begin : g_luma_gate
    logic luma_clock;

    tsu_clock_gate u_gate (
      .clk(clk),
      .enable(reset | luma_read[bank]),
      .test_enable(scan_en),
      .gated_clk(luma_clock)
    );

    always_ff @(posedge luma_clock) begin
      if (luma_read[bank]) begin
        luma_shadow_address[bank] <= luma_address[bank];
      end
    end

    always_ff @(posedge luma_clock) begin
      if (reset) begin
        bank_addr[bank] <= '0;
      end else begin
        bank_addr[bank] <= luma_address[bank];
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_chroma_gate
    logic chroma_clock;

    tsu_clock_gate u_gate (
      .clk(clk),
      .enable(reset | chroma_read[bank]),
      .test_enable(scan_en),
      .gated_clk(chroma_clock)
    );

    always_ff @(posedge chroma_clock) begin
      if (chroma_read[bank]) begin
        chroma_shadow_address[bank][replace[bank]] <= chroma_address[bank];
      end
    end

    always_ff @(posedge chroma_clock) begin
      if (reset) begin
        chroma_older[bank] <= 1'b0;
        bank_addr[8 + bank] <= '0;
      end else begin
        chroma_older[bank] <= ~replace[bank];
        bank_addr[8 + bank] <= chroma_address[bank];
      end
    end
  end

  // Register the reuse terms of next cycle's probe. The issue register either
  // keeps its probe or loads the queue head on head_move, and each register of
  // a bank either keeps its word or takes this cycle's read. Every case is
  // compared in parallel. head_move and then issue_cycle choose last, because
  // both follow conflict_any.
  (* keep *) logic [3:0][1:0] low_if_issued;
  (* keep *) logic [3:0][1:0] low_if_idle;
  (* keep *) logic [3:0][1:0] high_if_issued;
  (* keep *) logic [3:0][1:0] high_if_idle;
  logic [3:0][1:0]            next_low_hit;
  logic [3:0][1:0]            next_high_hit;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic read_hold_low;
      logic read_hold_high;
      logic read_move_low;
      logic read_move_high;

      read_hold_low = chroma_address[bank] == chroma_low_address[bank];
      read_hold_high = chroma_address[bank] == chroma_high_address[bank];
      read_move_low = chroma_address[bank] == head_low_address[bank];
      read_move_high = chroma_address[bank] == head_high_address[bank];

      for (int register = 0; register < 2; register++) begin
        logic       written;
        logic       valid;
        logic [7:0] address;
        logic       kept_hold_low;
        logic       kept_hold_high;
        logic       kept_move_low;
        logic       kept_move_high;

        valid = chroma_kept[bank][register];
        address = chroma_shadow_address[bank][register];
        kept_hold_low = valid & (address == chroma_low_address[bank]);
        kept_hold_high = valid & (address == chroma_high_address[bank]);
        kept_move_low = valid & (address == head_low_address[bank]);
        kept_move_high = valid & (address == head_high_address[bank]);

        // the register takes the read if the probe issues this cycle
        written = chroma_wanted[bank] & (replace[bank] == 1'(register));
        low_if_issued[bank][register] = head_move ? (written ? read_move_low : kept_move_low)
                                                  : (written ? read_hold_low : kept_hold_low);
        high_if_issued[bank][register] = head_move ? (written ? read_move_high : kept_move_high)
                                                   : (written ? read_hold_high : kept_hold_high);
        low_if_idle[bank][register] = head_move ? kept_move_low : kept_hold_low;
        high_if_idle[bank][register] = head_move ? kept_move_high : kept_hold_high;
      end
    end
  end

  assign next_low_hit = issue_cycle ? low_if_issued : low_if_idle;
  assign next_high_hit = issue_cycle ? high_if_issued : high_if_idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      low_hit <= '0;
      high_hit <= '0;
      chroma_hit_lo <= '0;
      chroma_hit_hi <= '0;
    end else begin
      low_hit <= next_low_hit;
      high_hit <= next_high_hit;
      for (int bank = 0; bank < 4; bank++) begin
        chroma_hit_lo[bank] <= |next_low_hit[bank];
        chroma_hit_hi[bank] <= |next_high_hit[bank];
      end
    end
  end

  // issue register and its two-word terms, through one gate
  logic issue_clock;

  tsu_clock_gate u_issue_gate (
    .clk(clk),
    .enable(reset | head_move),
    .test_enable(scan_en),
    .gated_clk(issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    if (reset) begin
      chroma_two_word <= '0;
    end else begin
      chroma_two_word <= {4{head_x0[2:1] == 2'd3}} & chroma_banks_needed(head_y0);
    end
  end

  // issue register
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      issue_second <= 1'b0;
    end else if (head_move) begin
      issue_valid <= 1'b1;
      issue_second <= 1'b0;
    end else if (issue_free) begin
      issue_valid <= 1'b0;
      issue_second <= 1'b0;
    end else if (stall) begin
      issue_second <= 1'b1;
    end
  end

  always_ff @(posedge issue_clock) begin
    if (head_move) begin
      issue_first <= head_first;
      issue_last <= head_last;
      issue_tag <= head_tag;
      issue_weight <= head_weight;
      issue_frac_x <= head_frac_x;
      issue_frac_y <= head_frac_y;
      issue_x0 <= head_x0;
      issue_y0 <= head_y0;
      issue_slot <= head_slot;
    end
  end

  // bank reads and slot fields
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_read <= '0;
      slot_valid <= 1'b0;
      chroma_src_lo <= '0;
      chroma_src_hi <= '0;
      chroma_load <= '0;
      count_probe <= 1'b0;
      count_stall <= 1'b0;
    end else begin
      bank_read <= {chroma_read, luma_read};
      slot_valid <= advance;
      if (issue_cycle) begin
        chroma_src_lo <= source_low;
        chroma_src_hi <= source_high;
        chroma_load <= replace;
      end
      count_probe <= advance;
      count_stall <= stall;
    end
  end

  // stage behind issue, for COMMIT
  assign issue_empty = ~issue_valid & ~slot_valid & ~(|bank_read);

  // Carry the probe's slots to its gather edge, where its references end.
  logic            issue_next_column;
  logic            issue_next_row;
  logic [3:0]      issue_needed;
  logic [3:0][5:0] read_slot;
  logic [3:0]      read_needed;

  assign issue_next_column = issue_x0[3:1] == 3'b111;
  assign issue_next_row = (issue_y0 == 4'd0) | (issue_y0[3:1] == 3'b111);
  assign issue_needed = {issue_next_column & issue_next_row, issue_next_row, issue_next_column, 1'b1};

  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= slot_valid;
    end
  end

  // slot fields and read slots, through one gate on the advance
  logic advance_clock;

  tsu_clock_gate u_advance_gate (
    .clk(clk),
    .enable(reset | advance),
    .test_enable(scan_en),
    .gated_clk(advance_clock)
  );

  always_ff @(posedge advance_clock) begin
    if (reset) begin
      slot_first <= 1'b0;
      slot_last <= 1'b0;
      slot_tag <= '0;
      slot_weight <= '0;
      slot_frac_x <= '0;
      slot_frac_y <= '0;
      slot_x0 <= '0;
      slot_y0 <= '0;
    end else begin
      slot_first <= issue_first;
      slot_last <= issue_last;
      slot_tag <= issue_tag;
      slot_weight <= issue_weight;
      slot_frac_x <= issue_frac_x;
      slot_frac_y <= issue_frac_y;
      slot_x0 <= issue_x0;
      slot_y0 <= issue_y0;
    end
  end

  always_ff @(posedge advance_clock) begin
    if (advance) begin
      read_slot <= issue_slot;
      read_needed <= issue_needed;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      release_slot <= read_slot;
      release_needed <= read_needed;
    end
  end

  // Compare the registered reuse terms with a direct recomputation from the
  // issue register and the shadows. Only the assertions read it, so it never
  // reaches the netlist.
  function automatic logic [1:0] shadow_match(input logic [1:0] valid, input logic [1:0][7:0] address,
                                              input logic [7:0] word);
    return {valid[1] & (address[1] == word), valid[0] & (address[0] == word)};
  endfunction

  // Clock gates stay open while scan_en is 1, so the checks are off in shift.
  a_two_word: assert property (@(posedge clk) disable iff (reset || scan_en)
    issue_valid |-> chroma_two_word == ({4{straddle}} & chroma_need));

  for (genvar bank = 0; bank < 4; bank++) begin : g_reuse_check
    a_low_hit: assert property (@(posedge clk) disable iff (reset || scan_en)
      issue_valid |-> low_hit[bank] == shadow_match(chroma_shadow_valid[bank], chroma_shadow_address[bank],
                                                    chroma_low_address[bank])
                      && chroma_hit_lo[bank] == |shadow_match(chroma_shadow_valid[bank],
                                                              chroma_shadow_address[bank],
                                                              chroma_low_address[bank]));
    a_high_hit: assert property (@(posedge clk) disable iff (reset || scan_en)
      issue_valid |-> high_hit[bank] == shadow_match(chroma_shadow_valid[bank], chroma_shadow_address[bank],
                                                     chroma_high_address[bank])
                      && chroma_hit_hi[bank] == |shadow_match(chroma_shadow_valid[bank],
                                                              chroma_shadow_address[bank],
                                                              chroma_high_address[bank]));
  end

endmodule
