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

  // radix-4 digits of a 14-bit coefficient
  localparam int DIGITS = 7;

  // digit rows of one channel: luma * 8, then both chroma products
  localparam int ROWS = 3 * DIGITS;

  // Sign bits of the digit rows are inverted, so every row is added as an unsigned word. The constant takes
  // back the weight of those sign bits and of the offset's, and adds the rounding half.
  function automatic logic [27:0] row_bias();
    logic [27:0] bias;
    bias = 28'd512 - (28'd1 << 22);
    for (int digit = 0; digit < DIGITS; digit++) begin
      bias = bias - 28'd3 * (28'd1 << (2 * digit + 12));
    end
    return bias;
  endfunction

  localparam logic [27:0] BIAS = row_bias();

  // lowest bit of a digit row
  function automatic int row_low(int row);
    return (row < DIGITS) ? 2 * row + 3 : 2 * (row % DIGITS);
  endfunction

  // highest bit of a digit row: ten bits for luma, thirteen for chroma
  function automatic int row_high(int row);
    return row_low(row) + ((row < DIGITS) ? 9 : 12);
  endfunction

  // place of a row's bit in its column
  function automatic int row_slot(int row, int column);
    int slot;
    slot = 0;
    for (int other = 0; other < row; other++) begin
      if (row_low(other) <= column && column <= row_high(other)) begin
        slot++;
      end
    end
    return slot;
  endfunction

  // Bits in a column after each level of full adders. Each level adds the bits of a column in threes; a
  // sum stays in the column and a carry moves to the next one.
  function automatic int column_height(int level, int column);
    int height [28];
    int next [28];
    for (int place = 0; place < 28; place++) begin
      height[place] = row_slot(ROWS, place);
    end
    for (int step = 0; step < level; step++) begin
      for (int place = 0; place < 28; place++) begin
        next[place] = height[place] / 3 + height[place] % 3 + ((place > 0) ? height[place - 1] / 3 : 0);
      end
      height = next;
    end
    return height[column];
  endfunction

  function automatic int tree_levels();
    int level;
    int tallest;
    level = 0;
    tallest = ROWS;
    while (tallest > 3) begin
      level++;
      tallest = 0;
      for (int place = 0; place < 28; place++) begin
        if (column_height(level, place) > tallest) begin
          tallest = column_height(level, place);
        end
      end
    end
    return level;
  endfunction

  localparam int LEVELS = tree_levels();

  // levels of the final carry network
  localparam int PREFIX_LEVELS = 5;

  logic                         settings_clock;
  logic [8:0][DIGITS-1:0]       lane_coef_one;
  logic [8:0][DIGITS-1:0]       lane_coef_two;
  logic [8:0][DIGITS-1:0]       lane_coef_negative;
  logic [8:0][DIGITS-1:0]       digit_one;
  logic [8:0][DIGITS-1:0]       digit_two;
  logic [8:0][DIGITS-1:0]       digit_negative;
  logic [2:0][27:0]             constant_row;
  logic [7:0]                   lane_luma_offset;
  logic [7:0]                   lane_chroma_offset;
  logic [2:0][12:0]             lane_out_offset;
  logic                         settings_loaded;
  logic                         constant_load;
  logic                         constant_clock;
  logic [2:0][27:0]             lane_constant;

  logic                         upsample_valid;
  logic                         product_valid;
  logic [1:0]                   upsample_position;
  logic [1:0]                   product_position;
  logic                         upsample_clock;
  logic                         product_clock;
  logic                         clamp_clock;

  logic [1:0][11:0]             upsample_sum;
  logic [1:0][11:0]             upsample_carry;
  logic signed [8:0]            luma_diff;
  logic signed [11:0]           chroma_diff [2];
  logic signed [8:0]            luma_diff_q;
  logic signed [11:0]           chroma_diff_q [2];

  logic [27:0]                  rows [3][ROWS];
  logic                         tree [3][LEVELS+1][28][ROWS];
  logic [2:0][2:0][27:0]        partial;
  logic [2:0][2:0][27:0]        partial_q;

  logic [2:0][27:0]             constant_sum;
  logic [2:0][27:0]             constant_carry;
  logic [2:0][27:0]             final_sum;
  logic [2:0][27:0]             final_carry;
  (* keep *) logic [27:0]       adder_a [8];
  (* keep *) logic [27:0]       adder_b [8];
  logic [27:0]                  adder_total [8];
  logic [2:0][27:0]             total;
  logic [2:0][11:0]             clamped;

  // Recode the coefficients into radix-4 digits (one, two, negative) as they are loaded. A digit of minus
  // zero is stored as zero.
  always_comb begin
    for (int index = 0; index < 9; index++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        logic [2:0] bits;
        bits[2] = coef[index][2 * digit + 1];
        bits[1] = coef[index][2 * digit];
        bits[0] = (digit == 0) ? 1'b0 : coef[index][2 * digit - 1];
        digit_one[index][digit] = bits[1] ^ bits[0];
        digit_two[index][digit] = (bits == 3'b100) | (bits == 3'b011);
        digit_negative[index][digit] = bits[2] & ~(bits[1] & bits[0]);
      end
    end
  end

  // Keep a copy of the active settings in the lane, loaded while the data path is empty. The active set
  // changes only then, and the copy keeps the long wires from the register block off the multipliers.
  tsu_clock_gate u_settings_gate (
    .clk(clk),
    .enable(settings_load),
    .test_enable(scan_en),
    .gated_clk(settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    lane_coef_one <= digit_one;
    lane_coef_two <= digit_two;
    lane_coef_negative <= digit_negative;
    lane_luma_offset <= luma_offset;
    lane_chroma_offset <= chroma_offset;
    lane_out_offset <= out_offset;
  end

  // Add up the rows that only the settings give: the negation bits of the digits, the output offset * 1024
  // and the constant. The sum is taken from the lane's own copy of the settings and enters after the
  // product register. Two levels of full adders leave two words for the carry network.
  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic [27:0] offset_row;
      logic [27:0] luma_negation;
      logic [27:0] chroma_negation [2];
      logic [27:0] first_sum;
      logic [27:0] first_carry;

      luma_negation = '0;
      chroma_negation = '{default: '0};
      for (int digit = 0; digit < DIGITS; digit++) begin
        luma_negation[2 * digit + 3] = lane_coef_negative[3 * channel][digit];
        chroma_negation[0][2 * digit] = lane_coef_negative[3 * channel + 1][digit];
        chroma_negation[1][2 * digit] = lane_coef_negative[3 * channel + 2][digit];
      end
      offset_row = 28'({~lane_out_offset[channel][12], lane_out_offset[channel][11:0]}) << 10;

      // luma negation bits are odd and the first chroma ones even, so they share a row
      first_sum = offset_row ^ (luma_negation | chroma_negation[0]) ^ chroma_negation[1];
      first_carry = majority(offset_row, luma_negation | chroma_negation[0], chroma_negation[1]) << 1;
      constant_sum[channel] = first_sum ^ first_carry ^ BIAS;
      constant_carry[channel] = majority(first_sum, first_carry, BIAS) << 1;
      constant_row[channel] = adder_total[3 + channel];
    end
  end

  // Load the constant row once, in the cycle after the last load of the settings, which keeps its adder
  // off the wires from the register block and its register off the clock while the lanes wait. The lanes
  // are empty while settings load, and a texel reaches the final sum two cycles after it enters, so the
  // row is always ready in time.
  always_ff @(posedge clk) begin
    if (reset) begin
      settings_loaded <= 1'b0;
    end else begin
      settings_loaded <= settings_load;
    end
  end

  assign constant_load = settings_loaded & ~settings_load;

  tsu_clock_gate u_constant_gate (
    .clk(clk),
    .enable(constant_load),
    .test_enable(scan_en),
    .gated_clk(constant_clock)
  );

  always_ff @(posedge constant_clock) begin
    lane_constant <= constant_row;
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

  // Upsample chroma in eighths (three parts of the near row, one of the far row) and remove the offset,
  // all in one sum: 3a + 3b + c + d - offset * 8, where a and b are the near texels and c and d the far
  // ones. Three levels of full adders reduce the seven rows to two for the carry network. The + 1 of the
  // negated offset takes the empty low bit of the row 2a.
  always_comb begin
    for (int component = 0; component < 2; component++) begin
      logic [11:0] near_a;
      logic [11:0] near_b;
      logic [11:0] far_a;
      logic [11:0] far_b;
      logic [11:0] offset_row;
      logic [11:0] level1 [5];
      logic [11:0] level2 [4];
      logic [11:0] level3 [3];

      near_a = 12'(in_chroma[0][8 * component +: 8]);
      near_b = 12'(in_chroma[1][8 * component +: 8]);
      far_a = 12'(in_chroma[2][8 * component +: 8]);
      far_b = 12'(in_chroma[3][8 * component +: 8]);
      offset_row = ~{1'b0, lane_chroma_offset, 3'b000};

      level1[0] = near_a ^ near_b ^ far_a;
      level1[1] = majority12(near_a, near_b, far_a) << 1;
      level1[2] = (near_a << 1 | 12'd1) ^ (near_b << 1) ^ far_b;
      level1[3] = majority12(near_a << 1 | 12'd1, near_b << 1, far_b) << 1;
      level1[4] = offset_row;

      level2[0] = level1[0] ^ level1[1] ^ level1[2];
      level2[1] = majority12(level1[0], level1[1], level1[2]) << 1;
      level2[2] = level1[3];
      level2[3] = level1[4];

      level3[0] = level2[0] ^ level2[1] ^ level2[2];
      level3[1] = majority12(level2[0], level2[1], level2[2]) << 1;
      level3[2] = level2[3];

      upsample_sum[component] = level3[0] ^ level3[1] ^ level3[2];
      upsample_carry[component] = majority12(level3[0], level3[1], level3[2]) << 1;
      chroma_diff[component] = signed'(adder_total[6 + component][11:0]);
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

  // Form the digit rows of each channel: luma * 8 and both chroma products. Each row is the operand,
  // doubled or not and inverted where the digit is negative.
  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        logic [9:0]  luma_row;
        logic [12:0] chroma_row [2];
        luma_row = digit_row_luma(lane_coef_one[3 * channel][digit], lane_coef_two[3 * channel][digit],
            lane_coef_negative[3 * channel][digit], luma_diff_q);
        rows[channel][digit] = 28'({~luma_row[9], luma_row[8:0]}) << (2 * digit + 3);
        for (int component = 0; component < 2; component++) begin
          chroma_row[component] = digit_row_chroma(lane_coef_one[3 * channel + component + 1][digit],
              lane_coef_two[3 * channel + component + 1][digit],
              lane_coef_negative[3 * channel + component + 1][digit], chroma_diff_q[component]);
          rows[channel][DIGITS * (component + 1) + digit] =
              28'({~chroma_row[component][12], chroma_row[component][11:0]}) << (2 * digit);
        end
      end
    end
  end

  // Reduce each column with full adders down to three words, which are summed after the register.
  for (genvar channel = 0; channel < 3; channel++) begin : g_channel
    for (genvar column = 0; column < 28; column++) begin : g_column

      // rows into the columns
      for (genvar row = 0; row < ROWS; row++) begin : g_row
        if (row_low(row) <= column && column <= row_high(row)) begin : g_bit
          assign tree[channel][0][column][row_slot(row, column)] = rows[channel][row][column];
        end
      end

      for (genvar slot = row_slot(ROWS, column); slot < ROWS; slot++) begin : g_empty
        assign tree[channel][0][column][slot] = 1'b0;
      end

      for (genvar level = 0; level < LEVELS; level++) begin : g_level

        localparam int HEIGHT = column_height(level, column);
        localparam int GROUPS = HEIGHT / 3;
        localparam int CARRIES_IN = (column > 0) ? column_height(level, column - 1) / 3 : 0;

        // full adders; a carry out of the top column is dropped, because the sum is taken mod 2^28
        for (genvar group = 0; group < GROUPS; group++) begin : g_adder
          logic a;
          logic b;
          logic c;
          assign a = tree[channel][level][column][3 * group];
          assign b = tree[channel][level][column][3 * group + 1];
          assign c = tree[channel][level][column][3 * group + 2];
          assign tree[channel][level + 1][column][group] = a ^ b ^ c;
          if (column < 27) begin : g_carry
            localparam int NEXT_HEIGHT = column_height(level, column + 1);
            assign tree[channel][level + 1][column + 1][NEXT_HEIGHT / 3 + NEXT_HEIGHT % 3 + group] =
                (a & b) | (a & c) | (b & c);
          end
        end

        for (genvar rest = 0; rest < HEIGHT % 3; rest++) begin : g_rest
          assign tree[channel][level + 1][column][GROUPS + rest] = tree[channel][level][column][3 * GROUPS + rest];
        end

        for (genvar slot = GROUPS + HEIGHT % 3 + CARRIES_IN; slot < ROWS; slot++) begin : g_empty
          assign tree[channel][level + 1][column][slot] = 1'b0;
        end

      end

      assign partial[channel][0][column] = tree[channel][LEVELS][column][0];
      assign partial[channel][1][column] = tree[channel][LEVELS][column][1];
      assign partial[channel][2][column] = tree[channel][LEVELS][column][2];
    end
  end

  tsu_clock_gate u_product_gate (
    .clk(clk),
    .enable(upsample_valid),
    .test_enable(scan_en),
    .gated_clk(product_clock)
  );

  always_ff @(posedge product_clock) begin
    partial_q <= partial;
  end

  // Add the three words and the constant row with two levels of full adders.
  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic [27:0] first_sum;
      logic [27:0] first_carry;
      first_sum = partial_q[channel][0] ^ partial_q[channel][1] ^ partial_q[channel][2];
      first_carry = majority(partial_q[channel][0], partial_q[channel][1], partial_q[channel][2]) << 1;
      final_sum[channel] = first_sum ^ first_carry ^ lane_constant[channel];
      final_carry[channel] = majority(first_sum, first_carry, lane_constant[channel]) << 1;
      total[channel] = adder_total[channel];
    end
  end

  // Kogge-Stone adders: the channel sums, the constant rows, then the two chroma differences, which are
  // twelve bits wide. The kept nets hold the levels apart, because synthesis otherwise trades the short
  // carry network for area wherever its own estimate shows time to spare.
  for (genvar index = 0; index < 8; index++) begin : g_adder

    localparam int WIDTH = (index < 6) ? 28 : 12;

    (* keep *) logic [27:0] group_generate [PREFIX_LEVELS+1];
    (* keep *) logic [27:0] group_propagate [PREFIX_LEVELS+1];

    if (index < 3) begin : g_sum
      assign adder_a[index] = final_sum[index];
      assign adder_b[index] = final_carry[index];
    end else if (index < 6) begin : g_constant
      assign adder_a[index] = constant_sum[index - 3];
      assign adder_b[index] = constant_carry[index - 3];
    end else begin : g_upsample
      assign adder_a[index] = 28'(upsample_sum[index - 6]);
      assign adder_b[index] = 28'(upsample_carry[index - 6]);
    end

    assign group_generate[0] = adder_a[index] & adder_b[index];
    assign group_propagate[0] = adder_a[index] ^ adder_b[index];

    for (genvar level = 0; level < PREFIX_LEVELS; level++) begin : g_prefix
      localparam int SPAN = 1 << level;
      for (genvar place = 0; place < 28; place++) begin : g_place
        if (place >= WIDTH) begin : g_unused
          assign group_generate[level + 1][place] = 1'b0;
          assign group_propagate[level + 1][place] = 1'b0;
        end else if (place >= SPAN) begin : g_join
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

    assign adder_total[index] = group_propagate[0] ^ {group_generate[PREFIX_LEVELS][26:0], 1'b0};

  end

  // shift by ten and clamp to 0..4095
  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic [17:0] value;
      value = total[channel][27:10];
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

  function automatic logic [27:0] majority(logic [27:0] a, logic [27:0] b, logic [27:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  function automatic logic [11:0] majority12(logic [11:0] a, logic [11:0] b, logic [11:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // one digit row of a luma product, ten bits
  function automatic logic [9:0] digit_row_luma(logic one, logic two, logic negative, logic [8:0] operand);
    logic [9:0] magnitude;
    magnitude = ({10{one}} & {operand[8], operand}) | ({10{two}} & {operand, 1'b0});
    return magnitude ^ {10{negative}};
  endfunction

  // one digit row of a chroma product, thirteen bits
  function automatic logic [12:0] digit_row_chroma(logic one, logic two, logic negative, logic [11:0] operand);
    logic [12:0] magnitude;
    magnitude = ({13{one}} & {operand[11], operand}) | ({13{two}} & {operand, 1'b0});
    return magnitude ^ {13{negative}};
  endfunction

endmodule
