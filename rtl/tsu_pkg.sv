// Kemnay-TSU common parameters

package tsu_pkg;

  // conversion lanes
`ifdef TSU_LANES
  localparam int LANES = `TSU_LANES;
`else
  localparam int LANES = 3;
`endif

  // banks and memories
  localparam int LUMA_BANKS = 8;
  localparam int CHROMA_BANKS = 4;
  localparam int BANKS = LUMA_BANKS + CHROMA_BANKS;
  localparam int WORD_BITS = 64;
  localparam int BANK_ADDR_BITS = 8;

  // cache geometry
  localparam int SETS = 16;
  localparam int WAYS = 4;
  localparam int SLOT_BITS = 6;
  localparam int TAG_BITS = 22;

  // result FIFO, output register included
  localparam int RESULT_DEPTH = 20;

  // fill line
  localparam int FILL_BEATS = 12;
  localparam int FILL_BITS = 256;

  // arithmetic widths
  localparam int COEF_BITS = 14;
  localparam int OUT_OFFSET_BITS = 13;
  localparam int WEIGHT_BITS = 9;
  localparam int CHANNEL_BITS = 12;

  // request word fields
  localparam int REQ_U_LSB = 0;
  localparam int REQ_V_LSB = 21;
  localparam int REQ_DU_LSB = 42;
  localparam int REQ_DV_LSB = 56;
  localparam int REQ_LEVEL_LSB = 70;
  localparam int REQ_TEXTURE_LSB = 74;
  localparam int REQ_COUNT_LSB = 78;
  localparam int REQ_TAG_LSB = 81;

  // register offsets
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_COUNT_SAMPLES = 12'h010;
  localparam logic [11:0] REG_COUNT_PROBES = 12'h014;
  localparam logic [11:0] REG_COUNT_MISSES = 12'h018;
  localparam logic [11:0] REG_COUNT_STALLS = 12'h01C;
  localparam logic [11:0] REG_COEF_BASE = 12'h040;
  localparam logic [11:0] REG_LUMA_OFFSET = 12'h064;
  localparam logic [11:0] REG_CHROMA_OFFSET = 12'h068;
  localparam logic [11:0] REG_OUT_OFFSET_BASE = 12'h06C;
  localparam logic [11:0] REG_WEIGHT_BASE = 12'h080;

  // BT.601 limited range to full-range RGB, 11 fraction bits
  localparam logic signed [COEF_BITS-1:0] COEF_DEFAULT [9] = '{
    14'sd2385, 14'sd0, 14'sd3269,
    14'sd2385, -14'sd802, -14'sd1665,
    14'sd2385, 14'sd4131, 14'sd0
  };
  localparam logic [7:0] LUMA_OFFSET_DEFAULT = 8'd16;
  localparam logic [7:0] CHROMA_OFFSET_DEFAULT = 8'd128;

  // default weight of probe i in a sample of n probes
  function automatic logic [WEIGHT_BITS-1:0] weight_default(input int n, input int i);
    return WEIGHT_BITS'((256 * (i + 1)) / n - (256 * i) / n);
  endfunction

endpackage
