// Cache bank slice

module tsu_bank #(
  parameter bit CHROMA = 1'b0,
  localparam int SELECT_BITS = CHROMA ? 7 : 4
) (
  input  logic                   clk,
  input  logic                   scan_en,

  input  logic                   read,
  input  logic [7:0]             read_address,
  input  logic                   fill_write,
  input  logic [7:0]             fill_address,
  input  logic [63:0]            fill_data,

  // luma: {column_hit[1:0], x0[1:0]}
  // chroma: {load, source_hi[1:0], source_lo[1:0], k[1:0]}
  input  logic [SELECT_BITS-1:0] select,

  output logic [31:0]            gather
);

  logic [63:0]            read_data;
  logic                   read_q;
  logic [SELECT_BITS-1:0] select_q;

  // share the single port between reads and fill writes
  tsu_sram_gated u_sram (
    .clk(clk),
    .test_enable(scan_en),
    .enable(read | fill_write),
    .write(fill_write),
    .address(fill_write ? fill_address : read_address),
    .write_data(fill_data),
    .read_data(read_data)
  );

  // keep the gather select beside the bank
  always_ff @(posedge clk) begin
    read_q <= read;
    select_q <= select;
  end

  if (!CHROMA) begin : g_luma

    logic        reuse_clock;
    logic [63:0] reuse;
    logic [63:0] word;
    logic [1:0]  column_hit;
    logic [1:0]  column_byte [2];

    // replace the reuse word on every read
    tsu_clock_gate u_reuse_gate (
      .clk(clk),
      .enable(read_q),
      .test_enable(scan_en),
      .gated_clk(reuse_clock)
    );

    always_ff @(posedge reuse_clock) begin
      reuse <= read_data;
    end

    assign word = read_q ? read_data : reuse;
    assign column_hit = select_q[3:2];
    assign column_byte[0] = select_q[1:0];
    assign column_byte[1] = select_q[1:0] + 2'd1;

    // pick rows 0 and 1 of both quad columns; a column held by another bank reads 0
    always_comb begin
      for (int row = 0; row < 2; row++) begin
        for (int column = 0; column < 2; column++) begin
          gather[16 * row + 8 * column +: 8] = column_hit[column]
              ? word[8 * {row[0], column_byte[column]} +: 8] : 8'd0;
        end
      end
    end

  end else begin : g_chroma

    logic [1:0]       reuse_clock;
    logic [1:0][63:0] reuse;
    logic [1:0]       pair_index;
    logic [1:0]       pair_next;
    logic [1:0]       source_lo;
    logic [1:0]       source_hi;
    logic             load;
    logic [63:0]      word_lo;
    logic [63:0]      word_hi;

    assign pair_index = select_q[1:0];
    assign pair_next = pair_index + 2'd1;
    assign source_lo = select_q[3:2];
    assign source_hi = select_q[5:4];
    assign load = select_q[6];

    // replace the reuse word that the issue stage named
    tsu_clock_gate u_reuse0_gate (
      .clk(clk),
      .enable(read_q & ~load),
      .test_enable(scan_en),
      .gated_clk(reuse_clock[0])
    );

    tsu_clock_gate u_reuse1_gate (
      .clk(clk),
      .enable(read_q & load),
      .test_enable(scan_en),
      .gated_clk(reuse_clock[1])
    );

    always_ff @(posedge reuse_clock[0]) begin
      reuse[0] <= read_data;
    end

    always_ff @(posedge reuse_clock[1]) begin
      reuse[1] <= read_data;
    end

    // take columns k and k+1, each from the read or a reuse word
    assign word_lo = source_lo[1] ? reuse[1] : (source_lo[0] ? reuse[0] : read_data);
    assign word_hi = source_hi[1] ? reuse[1] : (source_hi[0] ? reuse[0] : read_data);
    assign gather[15:0] = word_lo[16 * pair_index +: 16];
    assign gather[31:16] = word_hi[16 * pair_next +: 16];

  end

endmodule
