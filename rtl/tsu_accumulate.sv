// Probe accumulator

module tsu_accumulate (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             filter_valid,
  input  logic [2:0][11:0] filter_rgb,
  input  logic [8:0]       filter_weight,
  input  logic             filter_first,
  input  logic             filter_last,
  input  logic [15:0]      filter_tag,

  output logic             result_valid,
  output logic [2:0][11:0] result_rgb,
  output logic [15:0]      result_tag,
  output logic             busy
);

  logic             sum_valid;
  logic             sum_last;
  logic [15:0]      sum_tag;
  logic [2:0][23:0] sum;
  logic [2:0][23:0] sum_next;
  logic [2:0][11:0] normal;
  logic             normal_valid;
  logic             sum_clock;
  logic             result_clock;

  // add the weighted probe, restarting at a sample's first probe
  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      sum_next[channel] = (filter_first ? 24'd0 : sum[channel]) + filter_weight * filter_rgb[channel];
    end
  end

  tsu_clock_gate u_sum_gate (
    .clk(clk),
    .enable(filter_valid),
    .test_enable(scan_en),
    .gated_clk(sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum <= sum_next;
    sum_last <= filter_last;
    sum_tag <= filter_tag;
  end

  // round the sum to 8.4 and saturate
  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic [15:0] rounded;
      rounded = 16'((25'(sum[channel]) + 25'd128) >> 8);
      normal[channel] = (rounded > 16'd4095) ? 12'd4095 : rounded[11:0];
    end
  end

  tsu_clock_gate u_result_gate (
    .clk(clk),
    .enable(sum_valid & sum_last),
    .test_enable(scan_en),
    .gated_clk(result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_rgb <= normal;
    result_tag <= sum_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
      normal_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      sum_valid <= filter_valid;
      normal_valid <= sum_valid;
      result_valid <= sum_valid & sum_last;
    end
  end

  assign busy = sum_valid | normal_valid;

endmodule
