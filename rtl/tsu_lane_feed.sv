// Lane feed

module tsu_lane_feed
  import tsu_pkg::LANES;
(
  // verilator lint_off UNUSEDSIGNAL
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  // verilator lint_on UNUSEDSIGNAL

  input  logic                          quad_valid,
  input  logic [3:0][7:0]               quad_luma,
  input  logic [3:0][3:0][15:0]         quad_chroma,

  output logic [LANES-1:0]              lane_valid,
  output logic [LANES-1:0][1:0]         lane_position,
  output logic [LANES-1:0][7:0]         lane_luma,
  output logic [LANES-1:0][3:0][15:0]   lane_chroma
);

  if (LANES == 4) begin : g_direct

    assign lane_valid = {4{quad_valid}};
    assign lane_luma = quad_luma;
    assign lane_chroma = quad_chroma;

    for (genvar lane = 0; lane < 4; lane++) begin : g_position
      assign lane_position[lane] = 2'(lane);
    end

  end else begin : g_gearbox

    // The texels wait as one stream, the tail of the last quad first. The lane tokens let a quad in only
    // while at most LANES - 1 texels of the previous one wait, so the tail is texels 2 and 3 at most.
    logic [1:0]            backlog;
    logic [2:0]            total;
    logic [2:0]            taken;
    logic [3:2][7:0]       tail_luma;
    logic [3:2][3:0][15:0] tail_chroma;

    assign total = {1'b0, backlog} + (quad_valid ? 3'd4 : 3'd0);
    assign taken = (total > 3'(LANES)) ? 3'(LANES) : total;

    always_ff @(posedge clk) begin
      if (reset) begin
        backlog <= 2'd0;
      end else begin
        backlog <= 2'(total - taken);
      end
    end

    // Keep texels 2 and 3 only where a new quad can arrive behind them (three lanes). With two lanes
    // the crossbar register still holds them, because quads come at most every other cycle.
    if (LANES == 3) begin : g_tail_copy

      logic tail_clock;

      tsu_clock_gate u_tail_gate (
        .clk(clk),
        .enable(quad_valid),
        .test_enable(scan_en),
        .gated_clk(tail_clock)
      );

      always_ff @(posedge tail_clock) begin
        tail_luma <= quad_luma[3:2];
        tail_chroma <= quad_chroma[3:2];
      end

    end else begin : g_tail_held

      assign tail_luma = quad_luma[3:2];
      assign tail_chroma = quad_chroma[3:2];

    end

    // hand out the stream in order, texel (lane - backlog) mod 4 on each lane
    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [1:0] position;
        position = 2'(lane) - backlog;
        lane_valid[lane] = 3'(lane) < total;
        lane_position[lane] = position;
        if (LANES == 3 && lane < backlog && quad_valid) begin
          lane_luma[lane] = tail_luma[{1'b1, position[0]}];
          lane_chroma[lane] = tail_chroma[{1'b1, position[0]}];
        end else begin
          lane_luma[lane] = quad_luma[position];
          lane_chroma[lane] = quad_chroma[position];
        end
      end
    end

    // Clock gates stay open while scan_en is 1, so the checks are off in shift.
    // check the lane token rate that the tail store relies on
    always_ff @(posedge clk) begin
      if (!reset && !scan_en && quad_valid) begin
        assert (backlog <= 2'(LANES - 1));
      end
    end

  end

endmodule
