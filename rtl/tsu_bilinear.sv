// Bilinear filter

module tsu_bilinear
  import tsu_pkg::LANES;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic [LANES-1:0]              lane_valid,
  input  logic [LANES-1:0][1:0]         lane_position,
  input  logic [LANES-1:0][2:0][11:0]   lane_rgb,

  // the probe whose quad completes in the lanes this cycle
  input  logic                          quad_valid,
  input  logic [7:0]                    frac_x,
  input  logic [7:0]                    frac_y,
  input  logic [8:0]                    weight,
  input  logic                          first,
  input  logic                          last,
  input  logic [15:0]                   tag,

  output logic                          filter_valid,
  output logic [2:0][11:0]              filter_rgb,
  output logic [8:0]                    filter_weight,
  output logic                          filter_first,
  output logic                          filter_last,
  output logic [15:0]                   filter_tag,
  output logic                          busy
);

  logic [3:0][2:0][11:0]  texel;
  logic [8:0]             left_x;
  logic [8:0]             upper_y;
  logic [2:0][19:0]       row_sum [2];
  logic [2:0][19:0]       row_sum_q [2];
  logic [2:0][11:0]       blend;
  logic                   row_valid;
  logic [7:0]             row_frac_y;
  logic [8:0]             row_weight;
  logic                   row_first;
  logic                   row_last;
  logic [15:0]            row_tag;
  logic                   row_clock;
  logic                   blend_clock;

  if (LANES == 4) begin : g_direct

    assign texel = lane_rgb;

    // Clock gates stay open while scan_en is 1, so the checks are off in shift.
    // check that lane n carries texel n
    always_ff @(posedge clk) begin
      if (!reset && !scan_en && quad_valid) begin
        assert (lane_valid == 4'hF);
        assert (lane_position == {2'd3, 2'd2, 2'd1, 2'd0});
      end
    end

  end else if (LANES == 2) begin : g_pairs

    // Two lanes carry texels 0 and 1, then 2 and 3 in the next cycle, so the top row waits here.
    logic [1:0][2:0][11:0] held;
    logic                  held_clock;

    tsu_clock_gate u_held_gate (
      .clk(clk),
      .enable(lane_valid[0] & ~lane_position[0][1]),
      .test_enable(scan_en),
      .gated_clk(held_clock)
    );

    always_ff @(posedge held_clock) begin
      held <= lane_rgb;
    end

    assign texel = {lane_rgb, held};

    // check that the quad completes with texels 2 and 3 in lanes 0 and 1
    always_ff @(posedge clk) begin
      if (!reset && !scan_en && quad_valid) begin
        assert (lane_valid == 2'b11);
        assert (lane_position == {2'd3, 2'd2});
      end
    end

  end else begin : g_collect

    // Texels 0 to 2 wait here until texel 3 leaves its lane. A lane beyond texel 3 already carries the next
    // quad, so only lanes up to that one are taken.
    logic [2:0][2:0][11:0] held;
    logic [2:0]            held_load;
    logic [2:0][2:0][11:0] held_next;
    logic [2:0]            held_clock;
    int                    last_lane;

    always_comb begin
      last_lane = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_valid[lane] && lane_position[lane] == 2'd3) begin
          last_lane = lane;
        end
      end
    end

    always_comb begin
      texel[2:0] = held;
      texel[3] = lane_rgb[last_lane];
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_valid[lane] && lane_position[lane] != 2'd3 && lane <= last_lane) begin
          texel[lane_position[lane]] = lane_rgb[lane];
        end
      end
    end

    // capture early texels by position
    always_comb begin
      held_load = 3'b000;
      held_next = held;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_valid[lane] && lane_position[lane] != 2'd3) begin
          held_load[lane_position[lane]] = 1'b1;
          held_next[lane_position[lane]] = lane_rgb[lane];
        end
      end
    end

    for (genvar position = 0; position < 3; position++) begin : g_held

      logic [2:0][11:0] rgb;

      tsu_clock_gate u_held_gate (
        .clk(clk),
        .enable(held_load[position]),
        .test_enable(scan_en),
        .gated_clk(held_clock[position])
      );

      always_ff @(posedge held_clock[position]) begin
        rgb <= held_next[position];
      end

      assign held[position] = rgb;

    end

  end

  // blend each row along x
  assign left_x = 9'd256 - 9'(frac_x);

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      for (int channel = 0; channel < 3; channel++) begin
        row_sum[row][channel] = left_x * texel[2 * row][channel] + frac_x * texel[2 * row + 1][channel];
      end
    end
  end

  tsu_clock_gate u_row_gate (
    .clk(clk),
    .enable(quad_valid),
    .test_enable(scan_en),
    .gated_clk(row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_sum_q <= row_sum;
    row_frac_y <= frac_y;
    row_weight <= weight;
    row_first <= first;
    row_last <= last;
    row_tag <= tag;
  end

  // blend the rows along y and round once
  assign upper_y = 9'd256 - 9'(row_frac_y);

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      blend[channel] = 12'((upper_y * row_sum_q[0][channel] + row_frac_y * row_sum_q[1][channel] + 28'd32768) >> 16);
    end
  end

  tsu_clock_gate u_blend_gate (
    .clk(clk),
    .enable(row_valid),
    .test_enable(scan_en),
    .gated_clk(blend_clock)
  );

  always_ff @(posedge blend_clock) begin
    filter_rgb <= blend;
    filter_weight <= row_weight;
    filter_first <= row_first;
    filter_last <= row_last;
    filter_tag <= row_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid <= 1'b0;
      filter_valid <= 1'b0;
    end else begin
      row_valid <= quad_valid;
      filter_valid <= row_valid;
    end
  end

  assign busy = row_valid | filter_valid;

endmodule
