// Issue stage

module tsu_issue (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 walk_move,
  input  logic                 walk_first,
  input  logic                 walk_last,
  input  logic [15:0]          walk_tag,
  input  logic [8:0]           walk_weight,
  input  logic [7:0]           walk_frac_x,
  input  logic [7:0]           walk_frac_y,
  input  logic [3:0]           walk_x0,
  input  logic [3:0]           walk_y0,
  input  logic [3:0][5:0]      tile_slot,
  input  logic                 reuse_clear,
  input  logic                 res_pop,
  output logic                 issue_free,
  output logic                 issue_empty,
  output logic                 pipe_empty,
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
  output logic                 count_stall
);

  // issue register
  logic            issue_valid;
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

  // chroma columns k and k + 1, rows j - 1 (even y0 only), j and j + 1
  logic [2:0] column_k;
  logic       column_k1_half;
  logic       column_k1_tile;
  logic       straddle;
  logic [2:0] row_j;
  logic [2:0] row_before;
  logic [2:0] row_after;
  logic       row_j_tile;
  logic       row_after_tile;

  assign column_k = issue_x0[3:1];
  assign straddle = column_k[1:0] == 2'd3;
  assign column_k1_half = column_k[2] ^ straddle;
  assign column_k1_tile = column_k == 3'd7;
  assign row_j = issue_y0[3:1];
  assign row_before = row_j - 3'd1;
  assign row_after = row_j + 3'd1;
  assign row_j_tile = issue_y0 == 4'd0;
  assign row_after_tile = (row_j == 3'd7) | (issue_y0 == 4'd0);

  // chroma bank m[1:0], address {slot, m[2], k[2]}
  logic [3:0]      chroma_need;
  logic [3:0][7:0] chroma_low_address;
  logic [3:0][7:0] chroma_high_address;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic row_half;
      logic row_tile;

      chroma_need[bank] = 1'b1;
      row_half = row_j[2];
      row_tile = row_j_tile;
      if (~issue_y0[0] & (row_before[1:0] == 2'(bank))) begin
        row_half = row_before[2];
        row_tile = 1'b0;
      end else if (row_after[1:0] == 2'(bank)) begin
        row_half = row_after[2];
        row_tile = row_after_tile;
      end else if (row_j[1:0] != 2'(bank)) begin
        chroma_need[bank] = 1'b0;
      end

      chroma_low_address[bank] = {issue_slot[{row_tile, 1'b0}], row_half, column_k[2]};
      chroma_high_address[bank] = {issue_slot[{row_tile, column_k1_tile}], row_half, column_k1_half};
    end
  end

  // reuse address shadows
  logic [7:0]           luma_shadow_valid;
  logic [7:0][7:0]      luma_shadow_address;
  logic [3:0][1:0]      chroma_shadow_valid;
  logic [3:0][1:0][7:0] chroma_shadow_address;
  logic [3:0]           chroma_older;

  // reuse check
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
        low_hit[bank][register] = chroma_shadow_valid[bank][register] & (chroma_shadow_address[bank][register] == chroma_low_address[bank]);
        high_hit[bank][register] = chroma_shadow_valid[bank][register] & (chroma_shadow_address[bank][register] == chroma_high_address[bank]);
        register_used[bank][register] = low_hit[bank][register] | (straddle & high_hit[bank][register]);
      end
      chroma_hit_lo[bank] = |low_hit[bank];
      chroma_hit_hi[bank] = |high_hit[bank];
    end
  end

  // A0 conflict: a two-word pair takes a second cycle whatever the reuse
  // registers hold
  assign chroma_two_word = {4{straddle}} & chroma_need;
  assign conflict_any = |chroma_two_word;
  assign stall = issue_valid & ~issue_second & conflict_any;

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
  assign advance = issue_valid & ~stall & final_ok;
  assign issue_cycle = stall | (issue_valid & final_ok);
  assign issue_free = ~issue_valid | advance;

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
      chroma_read[bank] = issue_cycle & chroma_need[bank] & (~chroma_hit_lo[bank] | (straddle & ~chroma_hit_hi[bank]));
      chroma_address[bank] = chroma_hit_lo[bank] ? chroma_high_address[bank] : chroma_low_address[bank];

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

  // shadow updates
  always_ff @(posedge clk) begin
    if (reset | reuse_clear) begin
      luma_shadow_valid <= '0;
      chroma_shadow_valid <= '0;
      chroma_older <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        if (luma_read[bank]) begin
          luma_shadow_valid[bank] <= 1'b1;
        end
      end
      for (int bank = 0; bank < 4; bank++) begin
        if (chroma_read[bank]) begin
          chroma_shadow_valid[bank][replace[bank]] <= 1'b1;
          chroma_older[bank] <= ~replace[bank];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (luma_read[bank]) begin
        luma_shadow_address[bank] <= luma_address[bank];
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (chroma_read[bank]) begin
        chroma_shadow_address[bank][replace[bank]] <= chroma_address[bank];
      end
    end
  end

  // issue register
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      issue_second <= 1'b0;
    end else if (walk_move) begin
      issue_valid <= 1'b1;
      issue_second <= 1'b0;
    end else if (issue_free) begin
      issue_valid <= 1'b0;
      issue_second <= 1'b0;
    end else if (stall) begin
      issue_second <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_move) begin
      issue_first <= walk_first;
      issue_last <= walk_last;
      issue_tag <= walk_tag;
      issue_weight <= walk_weight;
      issue_frac_x <= walk_frac_x;
      issue_frac_y <= walk_frac_y;
      issue_x0 <= walk_x0;
      issue_y0 <= walk_y0;
      issue_slot <= tile_slot;
    end
  end

  // bank address registers and slot fields
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_read <= '0;
      bank_addr <= '0;
      slot_valid <= 1'b0;
      slot_first <= 1'b0;
      slot_last <= 1'b0;
      slot_tag <= '0;
      slot_weight <= '0;
      slot_frac_x <= '0;
      slot_frac_y <= '0;
      slot_x0 <= '0;
      slot_y0 <= '0;
      chroma_src_lo <= '0;
      chroma_src_hi <= '0;
      chroma_load <= '0;
      count_probe <= 1'b0;
      count_stall <= 1'b0;
    end else begin
      bank_read <= {chroma_read, luma_read};
      for (int bank = 0; bank < 8; bank++) begin
        if (luma_read[bank]) begin
          bank_addr[bank] <= luma_address[bank];
        end
      end
      for (int bank = 0; bank < 4; bank++) begin
        if (chroma_read[bank]) begin
          bank_addr[8 + bank] <= chroma_address[bank];
        end
      end
      slot_valid <= advance;
      if (advance) begin
        slot_first <= issue_first;
        slot_last <= issue_last;
        slot_tag <= issue_tag;
        slot_weight <= issue_weight;
        slot_frac_x <= issue_frac_x;
        slot_frac_y <= issue_frac_y;
        slot_x0 <= issue_x0;
        slot_y0 <= issue_y0;
      end
      if (issue_cycle) begin
        chroma_src_lo <= source_low;
        chroma_src_hi <= source_high;
        chroma_load <= replace;
      end
      count_probe <= advance;
      count_stall <= stall;
    end
  end

  // stages behind issue, for the fill and COMMIT
  logic read_busy;
  logic sram_busy;
  logic gather_busy;

  assign read_busy = slot_valid | (|bank_read);

  always_ff @(posedge clk) begin
    if (reset) begin
      sram_busy <= 1'b0;
      gather_busy <= 1'b0;
    end else begin
      sram_busy <= read_busy;
      gather_busy <= sram_busy;
    end
  end

  assign issue_empty = ~issue_valid & ~read_busy;
  assign pipe_empty = ~issue_valid & ~read_busy & ~sram_busy & ~gather_busy;

endmodule
