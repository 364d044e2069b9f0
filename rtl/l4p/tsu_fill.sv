// Fill unit

module tsu_fill (
  input  logic             clk,
  input  logic             reset,
  input  logic             close,
  input  logic             scan_en,
  input  logic             miss_valid,
  input  logic [25:0]      miss_line,
  input  logic [1:0]       miss_way,
  output logic             miss_pop,
  input  logic [2:0]       issue_groups,
  output logic [2:0]       fill_claim,
  output logic             fill_req_valid,
  input  logic             fill_req_ready,
  output logic [25:0]      fill_req_line,
  input  logic             fill_valid,
  output logic             fill_ready,
  input  logic [255:0]     fill_data,
  output logic [11:0]      fill_write,
  output logic [7:0]       fill_addr,
  output logic [255:0]     fill_wdata,
  output logic             reuse_clear,
  output logic [5:0]       reuse_clear_slot,
  output logic             fill_done,
  output logic [5:0]       fill_done_slot,
  output logic             fill_busy,
  output logic             count_miss
);

  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_REQUEST,
    FILL_BEATS
  } fill_state_t;

  fill_state_t state;
  logic [5:0]  fill_slot;
  logic [3:0]  beat;
  logic [2:0]  wait_count;
  logic        start;
  logic        request_done;
  logic        beat_taken;
  logic        last_taken;

  assign start = (state == FILL_IDLE) & miss_valid;
  assign request_done = fill_req_valid & fill_req_ready;
  assign beat_taken = fill_valid & fill_ready;
  assign last_taken = beat_taken & (beat == 4'd11);
  assign miss_pop = start;

  // take the oldest missing line
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= FILL_IDLE;
    end else begin
      case (state)
        FILL_IDLE: begin
          if (start) begin
            state <= FILL_REQUEST;
          end
        end
        FILL_REQUEST: begin
          if (request_done) begin
            state <= FILL_BEATS;
          end
        end
        default: begin
          if (last_taken) begin
            state <= FILL_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fill_slot <= {miss_line[10:9], miss_line[1:0], miss_way};
    end
  end

  // request, held until its transfer
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_req_valid <= 1'b0;
      fill_req_line <= '0;
      count_miss <= 1'b0;
    end else begin
      if (start) begin
        fill_req_valid <= 1'b1;
        fill_req_line <= miss_line;
      end else if (request_done) begin
        fill_req_valid <= 1'b0;
        fill_req_line <= '0;
      end
      if (close) begin
        fill_req_valid <= 1'b0;
        fill_req_line <= '0;
      end
      count_miss <= request_done;
    end
  end

  // drop the victim's reuse shadows as the fill starts
  assign reuse_clear = start;
  assign reuse_clear_slot = {miss_line[10:9], miss_line[1:0], miss_way};

  // bank group of the beat after this cycle: luma rows with y[1] = 0, y[1] = 1, chroma
  logic [3:0] beat_next;
  logic [2:0] group_next;
  logic       owed_next;
  logic       offered;
  logic       waited;
  logic       ready_next;

  assign beat_next = request_done ? 4'd0 : beat + {3'd0, beat_taken};
  assign group_next = beat_next[3] ? 3'b100 : (beat_next[0] ? 3'b010 : 3'b001);
  assign owed_next = request_done | ((state == FILL_BEATS) & ~last_taken);

  // Give way to a probe in issue that uses the beat's banks until the beat
  // has waited four cycles. While issue holds a probe, fill_ready is raised
  // only for a beat that is there or due at once, so that a late beat does
  // not hold the probes behind it.
  assign offered = fill_valid | request_done | ~|issue_groups;
  assign waited = fill_valid & ~fill_ready & (wait_count == 3'd3);
  assign ready_next = owed_next & offered & (waited | ~|(issue_groups & group_next));

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_ready <= 1'b0;
      fill_claim <= '0;
      beat <= '0;
      wait_count <= '0;
    end else begin
      fill_ready <= ready_next & ~close;
      fill_claim <= {3{ready_next}} & group_next;
      beat <= beat_next;
      if (fill_valid & ~fill_ready & (state == FILL_BEATS)) begin
        wait_count <= wait_count + 3'd1;
      end else begin
        wait_count <= '0;
      end
    end
  end

  // write each beat the cycle after it is taken
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_write <= '0;
      fill_addr <= '0;
      fill_done <= 1'b0;
    end else begin
      if (beat_taken) begin
        if (beat[3]) begin
          fill_write <= 12'hF00;
          fill_addr <= {fill_slot, beat[1:0]};
        end else begin
          fill_write <= beat[0] ? 12'h0F0 : 12'h00F;
          fill_addr <= {fill_slot, beat[2:1]};
        end
      end else begin
        fill_write <= '0;
      end
      fill_done <= last_taken;
    end
  end

  // the line turns filled with the last beat's write
  assign fill_done_slot = fill_slot;

  // Stage every cycle that beats may come, through a clock gate on
  // fill_ready, so that fill_valid drives only the write enables.
  logic staging_clock;

  tsu_clock_gate u_staging_gate (
    .clk(clk),
    .enable(fill_ready),
    .test_enable(scan_en),
    .gated_clk(staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    fill_wdata <= fill_data;
  end

  assign fill_busy = (state != FILL_IDLE) | fill_done | miss_valid;

  // Clock gates stay open while scan_en is 1, so the checks are off in shift.
  a_wait_bound: assert property (@(posedge clk) disable iff (reset || scan_en) fill_valid && !fill_ready |-> wait_count <= 3'd3);
  a_ready_owed: assert property (@(posedge clk) disable iff (reset || scan_en) fill_ready |-> state == FILL_BEATS);

endmodule
