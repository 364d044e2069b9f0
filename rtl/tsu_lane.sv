// Conversion lane

module tsu_lane (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  in_valid,
  input  logic [1:0]            in_position,
  input  logic [7:0]            in_luma,
  input  logic [3:0][15:0]      in_chroma,      // near a, near b, far a, far b; Cb low byte

  input  logic                  settings_load,
  input  logic [8:0][13:0]      coef,
  input  logic [7:0]            luma_offset,
  input  logic [7:0]            chroma_offset,
  input  logic [2:0][12:0]      out_offset,

  output logic                  out_valid,
  output logic [1:0]            out_position,
  output logic [2:0][11:0]      out_rgb         // [0] R, [1] G, [2] B
);

  logic                         settings_clock;
  logic [8:0][13:0]             lane_coef;
  logic [7:0]                   lane_luma_offset;
  logic [7:0]                   lane_chroma_offset;
  logic [2:0][12:0]             lane_out_offset;

  logic                         upsample_valid;
  logic                         product_valid;
  logic [1:0]                   upsample_position;
  logic [1:0]                   product_position;
  logic                         upsample_clock;
  logic                         product_clock;
  logic                         clamp_clock;

  logic [1:0][10:0]             chroma_up;
  logic signed [8:0]            luma_diff;
  logic signed [11:0]           chroma_diff [2];
  logic signed [8:0]            luma_diff_q;
  logic signed [11:0]           chroma_diff_q [2];

  logic signed [13:0]           coefficient [9];
  logic signed [22:0]           luma_product [3];
  logic signed [27:0]           luma_term [3];
  logic [2:0][1:0][25:0]        chroma_product;
  logic signed [27:0]           luma_term_q [3];
  logic [2:0][1:0][25:0]        chroma_product_q;

  logic [2:0][11:0]             clamped;

  // Keep a copy of the active settings in the lane, loaded while the data path is empty. The active set
  // changes only then, and the copy keeps the long wires from the register block off the multipliers.
  tsu_clock_gate u_settings_gate (
    .clk(clk),
    .enable(settings_load),
    .test_enable(scan_en),
    .gated_clk(settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    lane_coef <= coef;
    lane_luma_offset <= luma_offset;
    lane_chroma_offset <= chroma_offset;
    lane_out_offset <= out_offset;
  end

  // valid and texel position
  always_ff @(posedge clk) begin
    if (reset) begin
      upsample_valid <= 1'b0;
      product_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      upsample_valid <= in_valid;
      product_valid <= upsample_valid;
      out_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    upsample_position <= in_position;
    product_position <= upsample_position;
    out_position <= product_position;
  end

  // upsample chroma in eighths: three parts of the near row, one of the far row
  always_comb begin
    for (int component = 0; component < 2; component++) begin
      logic [8:0] near;
      logic [8:0] far;
      near = 9'(in_chroma[0][8 * component +: 8]) + 9'(in_chroma[1][8 * component +: 8]);
      far = 9'(in_chroma[2][8 * component +: 8]) + 9'(in_chroma[3][8 * component +: 8]);
      chroma_up[component] = 11'(near) + 11'({near, 1'b0}) + 11'(far);
      chroma_diff[component] = signed'({1'b0, chroma_up[component]})
          - signed'({1'b0, lane_chroma_offset, 3'b000});
    end
  end

  // remove the luma offset, eighths are applied in the sum
  assign luma_diff = signed'({1'b0, in_luma}) - signed'({1'b0, lane_luma_offset});

  tsu_clock_gate u_upsample_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(upsample_clock)
  );

  always_ff @(posedge upsample_clock) begin
    luma_diff_q <= luma_diff;
    chroma_diff_q[0] <= chroma_diff[0];
    chroma_diff_q[1] <= chroma_diff[1];
  end

  // Multiply by the nine coefficients. The shorter luma product also takes the rounding half and the
  // output offset. Adding out_offset * 1024 before the shift by ten equals adding out_offset after it,
  // because the low ten bits of that term are zero.
  always_comb begin
    for (int index = 0; index < 9; index++) begin
      coefficient[index] = signed'(lane_coef[index]);
    end
    for (int channel = 0; channel < 3; channel++) begin
      luma_product[channel] = coefficient[3 * channel] * luma_diff_q;
      luma_term[channel] = (28'(luma_product[channel]) <<< 3) + 28'sd512
          + (28'(signed'(lane_out_offset[channel])) <<< 10);
      chroma_product[channel][0] = coefficient[3 * channel + 1] * chroma_diff_q[0];
      chroma_product[channel][1] = coefficient[3 * channel + 2] * chroma_diff_q[1];
    end
  end

  tsu_clock_gate u_product_gate (
    .clk(clk),
    .enable(upsample_valid),
    .test_enable(scan_en),
    .gated_clk(product_clock)
  );

  always_ff @(posedge product_clock) begin
    luma_term_q <= luma_term;
    chroma_product_q <= chroma_product;
  end

  // sum, shift by ten and clamp to 0..4095
  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic signed [17:0] value;
      value = 18'((luma_term_q[channel] + 28'(signed'(chroma_product_q[channel][0]))
          + 28'(signed'(chroma_product_q[channel][1]))) >>> 10);
      if (value[17]) begin
        clamped[channel] = 12'd0;
      end else if (value[16:12] != 5'd0) begin
        clamped[channel] = 12'd4095;
      end else begin
        clamped[channel] = value[11:0];
      end
    end
  end

  tsu_clock_gate u_clamp_gate (
    .clk(clk),
    .enable(product_valid),
    .test_enable(scan_en),
    .gated_clk(clamp_clock)
  );

  always_ff @(posedge clamp_clock) begin
    out_rgb <= clamped;
  end

endmodule
