// Probe queue

module tsu_probe_queue (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [62:0] in_probe,
  input  logic [3:0]  in_waiting,
  input  logic        fill_done,
  input  logic [5:0]  fill_done_slot,
  input  logic [63:0] pending,
  output logic        head_ready,
  output logic [62:0] head_probe,
  input  logic        head_take,
  output logic        empty
);

  localparam int HEAD_DEPTH = 5;

  // slot of window tile (c, r) = tile c + 2r, from the first tile's set and the ways
  function automatic logic [5:0] probe_slot(input logic [62:0] probe, input int tile);
    return {probe[54:53] + 2'(tile >> 1), probe[52:51] + 2'(tile & 1), probe[56 + 2 * tile -: 2]};
  endfunction

  // needed tiles from the quad origin within its tile
  function automatic logic [3:0] probe_needed(input logic [3:1] x0, input logic [3:0] y0);
    logic next_column;
    logic next_row;

    next_column = x0[3:1] == 3'b111;
    next_row = (y0 == 4'd0) | (y0[3:1] == 3'b111);
    return {next_column & next_row, next_row, next_column, 1'b1};
  endfunction

  // tiles whose fill completes at this edge
  function automatic logic [3:0] probe_done(input logic [62:0] probe, input logic done, input logic [5:0] slot);
    logic [3:0] match;

    for (int tile = 0; tile < 4; tile++) begin
      match[tile] = done & (probe_slot(probe, tile) == slot);
    end
    return match;
  endfunction

  // head buffer, entry 0 faces issue
  logic [HEAD_DEPTH-1:0][62:0] head_entry;
  logic [HEAD_DEPTH-1:0][3:0]  head_wait;
  logic [2:0]                  head_count;
  logic                        head_valid;

  // tail buffer, pairs for the SRAM word
  logic [1:0][62:0] tail_entry;
  logic [1:0][3:0]  tail_wait;
  logic [1:0]       tail_count;

  // SRAM words
  logic [8:0]  words;
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic        read_phase;
  logic        read_pending;
  // bit 63 of each word is unused
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] read_low;
  logic [63:0] read_high;
  // verilator lint_on UNUSEDSIGNAL

  // decide the moves of this cycle from flops only
  logic       sram_idle;
  logic [2:0] room;
  logic [1:0] tail_to_head;
  logic       bypass;
  logic [1:0] tail_left;
  logic       write_word;
  logic       read_word;
  logic       arrive;

  assign sram_idle = (words == 9'd0) & ~read_pending;
  assign room = 3'(HEAD_DEPTH) - head_count;

  // While the SRAMs hold nothing, the tail and then the lookup register feed the head.
  always_comb begin
    tail_to_head = 2'd0;
    if (sram_idle) begin
      if ((room >= 3'd2) || (room >= 3'(tail_count))) begin
        tail_to_head = tail_count;
      end else begin
        tail_to_head = 2'(room);
      end
    end
  end

  assign bypass = sram_idle & (room > 3'(tail_count)) & (tail_count != 2'd2);
  assign tail_left = tail_count - tail_to_head;
  assign write_word = ~read_phase & (tail_left == 2'd2) & ~words[8];
  assign read_word = read_phase & (words != 9'd0) & (head_count <= 3'(HEAD_DEPTH - 2));
  assign in_ready = bypass | (tail_left != 2'd2) | write_word;
  assign arrive = in_valid & in_ready;

  // inputs to the head in age order
  logic [1:0]       head_in_count;
  logic [1:0][62:0] head_in;
  logic [1:0][3:0]  head_in_wait;

  always_comb begin
    head_in_count = 2'd0;
    head_in[0] = in_probe;
    head_in[1] = in_probe;
    head_in_wait[0] = in_waiting;
    head_in_wait[1] = in_waiting;
    if (read_pending) begin
      head_in_count = 2'd2;
      head_in[0] = read_low[62:0];
      head_in[1] = read_high[62:0];
      for (int tile = 0; tile < 4; tile++) begin
        head_in_wait[0][tile] = pending[probe_slot(read_low[62:0], tile)];
        head_in_wait[1][tile] = pending[probe_slot(read_high[62:0], tile)];
      end
      head_in_wait[0] = head_in_wait[0] & probe_needed(read_low[46:44], read_low[50:47]);
      head_in_wait[1] = head_in_wait[1] & probe_needed(read_high[46:44], read_high[50:47]);
    end else begin
      head_in_count = tail_to_head + {1'b0, bypass & in_valid};
      if (tail_count != 2'd0) begin
        head_in[0] = tail_entry[0];
        head_in_wait[0] = tail_wait[0];
      end
      if (tail_count == 2'd2) begin
        head_in[1] = tail_entry[1];
        head_in_wait[1] = tail_wait[1];
      end
    end
    for (int index = 0; index < 2; index++) begin
      head_in_wait[index] = head_in_wait[index] & ~probe_done(head_in[index], fill_done, fill_done_slot);
    end
  end

  // Shift the head on a take. head_take comes last, so both outcomes are
  // prepared and it only selects.
  logic [HEAD_DEPTH-1:0][62:0] hold_entry;
  logic [HEAD_DEPTH-1:0][3:0]  hold_wait;
  logic [HEAD_DEPTH-1:0][62:0] shift_entry;
  logic [HEAD_DEPTH-1:0][3:0]  shift_wait;
  logic [HEAD_DEPTH-1:0][3:0]  kept_wait;

  always_comb begin
    for (int index = 0; index < HEAD_DEPTH; index++) begin
      kept_wait[index] = head_wait[index] & ~probe_done(head_entry[index], fill_done, fill_done_slot);
    end
    for (int index = 0; index < HEAD_DEPTH; index++) begin
      hold_entry[index] = head_entry[index];
      hold_wait[index] = kept_wait[index];
      if (3'(index) == head_count) begin
        hold_entry[index] = head_in[0];
        hold_wait[index] = head_in_wait[0];
      end else if (3'(index) == head_count + 3'd1) begin
        hold_entry[index] = head_in[1];
        hold_wait[index] = head_in_wait[1];
      end

      if (index < HEAD_DEPTH - 1) begin
        shift_entry[index] = head_entry[index + 1];
        shift_wait[index] = kept_wait[index + 1];
      end else begin
        shift_entry[index] = head_entry[index];
        shift_wait[index] = kept_wait[index];
      end
      if (3'(index + 1) == head_count) begin
        shift_entry[index] = head_in[0];
        shift_wait[index] = head_in_wait[0];
      end else if (3'(index) == head_count) begin
        shift_entry[index] = head_in[1];
        shift_wait[index] = head_in_wait[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    head_entry <= head_take ? shift_entry : hold_entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_wait <= '0;
      head_count <= '0;
    end else begin
      head_wait <= head_take ? shift_wait : hold_wait;
      head_count <= head_count + {1'b0, head_in_count} - {2'd0, head_take};
    end
  end

  assign head_valid = head_count != 3'd0;
  assign head_ready = head_valid & (head_wait[0] == 4'd0);
  assign head_probe = head_entry[0];

  // tail: drop what left for the head or the SRAMs, then append the arrival
  logic [1:0][62:0] tail_kept;
  logic [1:0][3:0]  tail_kept_wait;
  logic [1:0]       tail_base;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      tail_kept_wait[index] = tail_wait[index] & ~probe_done(tail_entry[index], fill_done, fill_done_slot);
    end
    tail_kept = tail_entry;
    if (tail_to_head == 2'd1) begin
      tail_kept[0] = tail_entry[1];
      tail_kept_wait[0] = tail_wait[1] & ~probe_done(tail_entry[1], fill_done, fill_done_slot);
    end
    tail_base = write_word ? 2'd0 : tail_left;
  end

  // Clock each tail entry through its own gate. An entry changes only when
  // the arrival lands in it, or for entry 0 when entry 1 moves down.
  logic [1:0] tail_load;
  logic [1:0] tail_clock;

  assign tail_load[0] = (arrive & ~bypass & (tail_base == 2'd0)) | (tail_to_head == 2'd1);
  assign tail_load[1] = arrive & ~bypass & (tail_base == 2'd1);

  for (genvar index = 0; index < 2; index++) begin : g_tail
    tsu_clock_gate u_gate (
      .clk(clk),
      .enable(tail_load[index]),
      .test_enable(scan_en),
      .gated_clk(tail_clock[index])
    );

    always_ff @(posedge tail_clock[index]) begin
      if (arrive & ~bypass & (tail_base == 2'(index))) begin
        tail_entry[index] <= in_probe;
      end else begin
        tail_entry[index] <= tail_kept[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_wait <= '0;
      tail_count <= '0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (arrive & ~bypass & (tail_base == 2'(index))) begin
          tail_wait[index] <= in_waiting & ~probe_done(in_probe, fill_done, fill_done_slot);
        end else begin
          tail_wait[index] <= tail_kept_wait[index];
        end
      end
      tail_count <= tail_base + {1'b0, arrive & ~bypass};
    end
  end

  // words in the SRAMs, written and read in alternate cycles
  always_ff @(posedge clk) begin
    if (reset) begin
      words <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      read_phase <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      if (write_word) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_word) begin
        read_pointer <= read_pointer + 8'd1;
      end
      words <= words + {8'd0, write_word} - {8'd0, read_word};
      read_phase <= ~read_phase;
      read_pending <= read_word;
    end
  end

  // the older probe of a pair in the low SRAM
  tsu_sram_gated u_sram_low (
    .clk(clk),
    .test_enable(scan_en),
    .enable(write_word | read_word),
    .write(write_word),
    .address(write_word ? write_pointer : read_pointer),
    .write_data({1'b0, tail_entry[0]}),
    .read_data(read_low)
  );

  tsu_sram_gated u_sram_high (
    .clk(clk),
    .test_enable(scan_en),
    .enable(write_word | read_word),
    .write(write_word),
    .address(write_word ? write_pointer : read_pointer),
    .write_data({1'b0, tail_entry[1]}),
    .read_data(read_high)
  );

  assign empty = (head_count == 3'd0) & (tail_count == 2'd0) & sram_idle;

  // Clock gates stay open while scan_en is 1, so the checks are off in shift.
  a_head_overflow: assert property (@(posedge clk) disable iff (reset || scan_en)
    head_in_count != 2'd0 |-> 32'(head_count) + 32'(head_in_count) <= HEAD_DEPTH);
  a_head_take: assert property (@(posedge clk) disable iff (reset || scan_en) head_take |-> head_ready);
  a_sram_overflow: assert property (@(posedge clk) disable iff (reset || scan_en) write_word |-> words < 9'd256);
  a_tail_overflow: assert property (@(posedge clk) disable iff (reset || scan_en) arrive && !bypass |-> tail_base != 2'd2);

endmodule
