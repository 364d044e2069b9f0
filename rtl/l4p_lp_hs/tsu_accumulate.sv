// Probe accumulator

module tsu_accumulate (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             filter_valid,
  input  logic [2:0][11:0] filter_rgb,
  input  logic [2:0][8:0]  filter_weight,     // one copy for each channel
  input  logic             filter_first,
  input  logic             filter_last,
  input  logic [15:0]      filter_tag,

  output logic             result_valid,
  output logic [2:0][11:0] result_rgb,
  output logic [15:0]      result_tag,
  output logic             busy
);

  // levels of the rounding adder's carry network
  localparam int PREFIX_LEVELS = 5;

  logic                        sum_valid;
  logic                        sum_last;
  logic [15:0]                 sum_tag;
  logic [2:0][23:0]            sum;
  logic [2:0][23:0]            sum_carry;
  logic [23:0]                 rows [3][11];
  (* keep *) logic [23:0]      level1 [3][8];
  (* keep *) logic [23:0]      level2 [3][6];
  (* keep *) logic [23:0]      level3 [3][4];
  (* keep *) logic [23:0]      level4 [3][3];
  (* keep *) logic [2:0][23:0] sum_next;
  (* keep *) logic [2:0][23:0] carry_next;
  logic [2:0][23:0]            total;
  logic [2:0][11:0]            normal;
  logic                        normal_valid;
  logic                        sum_clock;
  logic                        result_clock;

  // Add the weighted probe, restarting at a sample's first probe. The running sum stays in carry-save
  // form (sum and sum_carry), so the loop holds no carry chain, and its carries are propagated when it is
  // rounded. Eleven rows (nine of the product, two of the sum) take five levels of full adders. The kept
  // levels stop synthesis from trading the loop's spare time for area.
  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      for (int bit_index = 0; bit_index < 9; bit_index++) begin
        rows[channel][bit_index] = 24'({12{filter_weight[channel][bit_index]}} & filter_rgb[channel]) << bit_index;
      end
      rows[channel][9] = filter_first ? 24'd0 : sum[channel];
      rows[channel][10] = filter_first ? 24'd0 : sum_carry[channel];

      {level1[channel][0], level1[channel][1]} = carry_save(rows[channel][0], rows[channel][1], rows[channel][2]);
      {level1[channel][2], level1[channel][3]} = carry_save(rows[channel][3], rows[channel][4], rows[channel][5]);
      {level1[channel][4], level1[channel][5]} = carry_save(rows[channel][6], rows[channel][7], rows[channel][8]);
      level1[channel][6] = rows[channel][9];
      level1[channel][7] = rows[channel][10];

      {level2[channel][0], level2[channel][1]} = carry_save(level1[channel][0], level1[channel][1], level1[channel][2]);
      {level2[channel][2], level2[channel][3]} = carry_save(level1[channel][3], level1[channel][4], level1[channel][5]);
      level2[channel][4] = level1[channel][6];
      level2[channel][5] = level1[channel][7];

      {level3[channel][0], level3[channel][1]} = carry_save(level2[channel][0], level2[channel][1], level2[channel][2]);
      {level3[channel][2], level3[channel][3]} = carry_save(level2[channel][3], level2[channel][4], level2[channel][5]);

      {level4[channel][0], level4[channel][1]} = carry_save(level3[channel][0], level3[channel][1], level3[channel][2]);
      level4[channel][2] = level3[channel][3];

      {sum_next[channel], carry_next[channel]} = carry_save(level4[channel][0], level4[channel][1], level4[channel][2]);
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
    sum_carry <= carry_next;
    sum_last <= filter_last;
    sum_tag <= filter_tag;
  end

  // Round the sum to 8.4 and saturate. The two words and the rounding half go through one level of full
  // adders and a Kogge-Stone adder, held apart by kept nets as in the loop.
  for (genvar channel = 0; channel < 3; channel++) begin : g_round

    (* keep *) logic [23:0] round_sum;
    (* keep *) logic [23:0] round_carry;
    (* keep *) logic [23:0] group_generate [PREFIX_LEVELS+1];
    (* keep *) logic [23:0] group_propagate [PREFIX_LEVELS+1];

    assign {round_sum, round_carry} = carry_save(sum[channel], sum_carry[channel], 24'd128);
    assign group_generate[0] = round_sum & round_carry;
    assign group_propagate[0] = round_sum ^ round_carry;

    for (genvar level = 0; level < PREFIX_LEVELS; level++) begin : g_prefix
      localparam int SPAN = 1 << level;
      for (genvar place = 0; place < 24; place++) begin : g_place
        if (place >= SPAN) begin : g_join
          assign group_generate[level + 1][place] = group_generate[level][place]
              | (group_propagate[level][place] & group_generate[level][place - SPAN]);
          assign group_propagate[level + 1][place] = group_propagate[level][place]
              & group_propagate[level][place - SPAN];
        end else begin : g_pass
          assign group_generate[level + 1][place] = group_generate[level][place];
          assign group_propagate[level + 1][place] = group_propagate[level][place];
        end
      end
    end

    assign total[channel] = group_propagate[0] ^ {group_generate[PREFIX_LEVELS][22:0], 1'b0};

  end

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic [15:0] rounded;
      rounded = total[channel][23:8];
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

  // one carry-save level: the bit sums, then the carries moved up one place
  function automatic logic [47:0] carry_save(logic [23:0] a, logic [23:0] b, logic [23:0] c);
    logic [23:0] bit_sum;
    logic [23:0] carry;
    bit_sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {bit_sum, carry};
  endfunction

endmodule
