// Fill unit

module tsu_fill (
  input  logic             clk,
  input  logic             reset,
  input  logic             close,
  input  logic             scan_en,
  input  logic             walk_valid,
  input  logic             walk_miss,
  input  logic [3:0]       walk_needed,
  input  logic [3:0]       tile_hit,
  input  logic [3:0]       walk_texture,
  input  logic [3:0]       walk_level,
  input  logic [8:0]       walk_tile_x0,
  input  logic [8:0]       walk_tile_x1,
  input  logic [8:0]       walk_tile_y0,
  input  logic [8:0]       walk_tile_y1,
  input  logic [15:0][1:0] victim_way,
  input  logic             pipe_empty,
  input  logic             invalidate,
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
  output logic             victim_clear,
  output logic [5:0]       victim_slot,
  output logic             tag_write,
  output logic [5:0]       tag_write_slot,
  output logic [21:0]      tag_write_key,
  output logic             tag_write_valid,
  output logic             fill_busy,
  output logic             count_miss
);

  typedef enum logic [2:0] {
    FILL_IDLE,
    FILL_REQUEST,
    FILL_DRAIN,
    FILL_BEATS,
    FILL_LAST
  } fill_state_t;

  fill_state_t state;
  logic [21:0] fill_key;
  logic [5:0]  fill_slot;
  logic [3:0]  beat;
  logic        invalidated;
  logic        start;
  logic        request_done;
  logic        beat_taken;

  // first missing needed tile in window order c + 2r
  logic [3:0] missing;
  logic [1:0] first_missing;
  logic [8:0] miss_tile_x;
  logic [8:0] miss_tile_y;
  logic [3:0] miss_set;

  assign missing = walk_needed & ~tile_hit;

  always_comb begin
    if (missing[0]) begin
      first_missing = 2'd0;
    end else if (missing[1]) begin
      first_missing = 2'd1;
    end else if (missing[2]) begin
      first_missing = 2'd2;
    end else if (missing[3]) begin
      first_missing = 2'd3;
    end else begin
      first_missing = 2'd0;
    end
  end

  assign miss_tile_x = first_missing[0] ? walk_tile_x1 : walk_tile_x0;
  assign miss_tile_y = first_missing[1] ? walk_tile_y1 : walk_tile_y0;
  assign miss_set = {miss_tile_y[1:0], miss_tile_x[1:0]};

  assign start = (state == FILL_IDLE) & walk_valid & walk_miss;
  assign request_done = fill_req_valid & fill_req_ready;
  assign beat_taken = fill_valid & fill_ready;

  // state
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
            state <= FILL_DRAIN;
          end
        end
        FILL_DRAIN: begin
          if (pipe_empty) begin
            state <= FILL_BEATS;
          end
        end
        FILL_BEATS: begin
          if (beat_taken & (beat == 4'd11)) begin
            state <= FILL_LAST;
          end
        end
        default: begin
          state <= FILL_IDLE;
        end
      endcase
    end
  end

  // line and victim slot, fixed at the start
  always_ff @(posedge clk) begin
    if (start) begin
      fill_key <= {walk_texture, walk_level, miss_tile_y[8:2], miss_tile_x[8:2]};
      fill_slot <= {miss_set, victim_way[miss_set]};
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
        fill_req_line <= {walk_texture, walk_level, miss_tile_y, miss_tile_x};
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

  // Clear the victim's tag one edge after the start. Only the waiting probe
  // compares in between, and it misses in that set anyway.
  always_ff @(posedge clk) begin
    if (reset) begin
      victim_clear <= 1'b0;
      invalidated <= 1'b0;
    end else begin
      victim_clear <= start;
      if (start) begin
        invalidated <= 1'b0;
      end else if (invalidate & (state != FILL_IDLE)) begin
        invalidated <= 1'b1;
      end
    end
  end

  // clear the reuse shadows at the edge that raises fill_ready
  assign reuse_clear = (state == FILL_DRAIN) & pipe_empty;

  // beats
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_ready <= 1'b0;
      beat <= '0;
      fill_write <= '0;
      fill_addr <= '0;
    end else begin
      if ((state == FILL_DRAIN) & pipe_empty) begin
        fill_ready <= 1'b1;
        beat <= '0;
      end else if (beat_taken) begin
        fill_ready <= beat != 4'd11;
        beat <= beat + 4'd1;
      end
      if (close) begin
        fill_ready <= 1'b0;
      end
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
    end
  end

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

  // tag written with the last beat
  assign tag_write = state == FILL_LAST;
  assign tag_write_slot = fill_slot;
  assign tag_write_key = fill_key;
  assign tag_write_valid = ~invalidated & ~invalidate;
  assign victim_slot = fill_slot;

  assign fill_busy = state != FILL_IDLE;

endmodule
