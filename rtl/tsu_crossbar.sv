// Texel crossbar

module tsu_crossbar (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  input  logic                        gather_valid,
  input  logic [1:0][1:0][1:0][7:0]   luma_side,      // [side][row][column]
  input  logic [3:0][1:0][15:0]       chroma_pair,    // [bank][column k, k+1]
  input  logic                        quad_x0,        // x0[0]
  input  logic [2:0]                  quad_y0,        // y0[2:0]

  output logic                        quad_valid,
  output logic [3:0][7:0]             quad_luma,      // [texel]
  output logic [3:0][3:0][15:0]       quad_chroma     // [texel][near a, near b, far a, far b]
);

  logic [1:0]              row_side;
  logic [1:0]              row_byte;
  logic [1:0]              chroma_row;
  logic [1:0][1:0]         near_bank;
  logic [1:0][1:0]         far_bank;
  logic [3:0][7:0]         luma;
  logic [3:0][3:0][15:0]   chroma;
  logic                    texel_clock;

  // locate quad rows y0 and y0+1 in the luma sides
  assign row_side[0] = quad_y0[1];
  assign row_byte[0] = quad_y0[0];
  assign row_side[1] = quad_y0[1] ^ quad_y0[0];
  assign row_byte[1] = ~quad_y0[0];

  // pick the near and far chroma rows of each quad row
  assign chroma_row = quad_y0[2:1];
  assign near_bank[0] = chroma_row;
  assign far_bank[0] = quad_y0[0] ? chroma_row + 2'd1 : chroma_row - 2'd1;
  assign near_bank[1] = quad_y0[0] ? chroma_row + 2'd1 : chroma_row;
  assign far_bank[1] = quad_y0[0] ? chroma_row : chroma_row + 2'd1;

  // An even texel column sums column k twice, an odd one sums k and k+1 (with x0 odd, texel 1 is even
  // at column k+1).
  always_comb begin
    for (int row = 0; row < 2; row++) begin
      for (int column = 0; column < 2; column++) begin
        luma[2 * row + column] = luma_side[row_side[row]][row_byte[row]][column];
        chroma[2 * row + column][0] = chroma_pair[near_bank[row]][column == 1 && quad_x0];
        chroma[2 * row + column][1] = chroma_pair[near_bank[row]][column == 1 || quad_x0];
        chroma[2 * row + column][2] = chroma_pair[far_bank[row]][column == 1 && quad_x0];
        chroma[2 * row + column][3] = chroma_pair[far_bank[row]][column == 1 || quad_x0];
      end
    end
  end

  // hold the quad until the next one, the lane feed reads it again
  tsu_clock_gate u_texel_gate (
    .clk(clk),
    .enable(gather_valid),
    .test_enable(scan_en),
    .gated_clk(texel_clock)
  );

  always_ff @(posedge texel_clock) begin
    quad_luma <= luma;
    quad_chroma <= chroma;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      quad_valid <= 1'b0;
    end else begin
      quad_valid <= gather_valid;
    end
  end

endmodule
