// Sampler data path

module tsu_datapath
  import tsu_pkg::LANES;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 close,
  input  logic                 scan_en,
  input  logic [11:0]          bank_read,
  input  logic [11:0][7:0]     bank_addr,
  input  logic                 slot_valid,
  input  logic                 slot_first,
  input  logic                 slot_last,
  input  logic [15:0]          slot_tag,
  input  logic [8:0]           slot_weight,
  input  logic [7:0]           slot_frac_x,
  input  logic [7:0]           slot_frac_y,
  input  logic [3:0]           slot_x0,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]           slot_y0,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0][1:0]      chroma_src_lo,
  input  logic [3:0][1:0]      chroma_src_hi,
  input  logic [3:0]           chroma_load,
  input  logic [11:0]          fill_write,
  input  logic [7:0]           fill_addr,
  input  logic [255:0]         fill_wdata,
  input  logic [8:0][13:0]     coef,
  input  logic [7:0]           luma_offset,
  input  logic [7:0]           chroma_offset,
  input  logic [2:0][12:0]     out_offset,
  output logic                 res_valid,
  input  logic                 res_ready,
  output logic [35:0]          res_rgb,
  output logic [15:0]          res_tag,
  output logic                 res_pop,
  output logic                 datapath_busy,
  output logic                 results_pending
);

  // probe fields that travel beside the texels: {first, last, tag, weight, frac_x, frac_y}
  localparam int PROBE_BITS = 43;

  // lane stages, one more where the quad takes two lane cycles
  localparam int LANE_STAGES = (LANES == 4) ? 3 : 4;

  logic                          read_valid;
  logic                          read_busy;
  logic [PROBE_BITS-1:0]         read_probe;
  logic                          read_x0;
  logic [2:0]                    read_y0;
  logic                          read_clock;

  logic [7:0][31:0]              luma_gather;
  logic [3:0][31:0]              chroma_gather;
  logic [1:0][31:0]              side_gather;
  logic [1:0][31:0]              luma_side;
  logic [3:0][31:0]              chroma_pair;
  logic                          gather_valid;
  logic [PROBE_BITS-1:0]         gather_probe;
  logic                          gather_x0;
  logic [2:0]                    gather_y0;
  logic                          gather_clock;

  logic                          quad_valid;
  logic [3:0][7:0]               quad_luma;
  logic [3:0][3:0][15:0]         quad_chroma;
  logic [PROBE_BITS-1:0]         quad_probe;
  logic                          quad_clock;

  logic [LANES-1:0]              feed_valid;
  logic [LANES-1:0][1:0]         feed_position;
  logic [LANES-1:0][7:0]         feed_luma;
  logic [LANES-1:0][3:0][15:0]   feed_chroma;

  logic [LANES-1:0]              lane_valid;
  logic [LANES-1:0][1:0]         lane_position;
  logic [LANES-1:0][2:0][11:0]   lane_rgb;

  logic [LANE_STAGES-1:0]                  stage_valid;
  logic [LANE_STAGES-1:0][PROBE_BITS-1:0]  stage_probe;
  logic [LANE_STAGES-1:0]                  stage_clock;
  logic [PROBE_BITS-1:0]                   lane_probe;

  logic                          filter_valid;
  logic [2:0][11:0]              filter_rgb;
  logic [2:0][8:0]               filter_weight;
  logic                          filter_first;
  logic                          filter_last;
  logic [15:0]                   filter_tag;
  logic                          filter_busy;

  logic                          result_valid;
  logic [2:0][11:0]              result_rgb;
  logic [15:0]                   result_tag;
  logic                          accumulate_busy;

  // read stage
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_busy <= 1'b0;
    end else begin
      read_valid <= slot_valid;
      read_busy <= slot_valid | (bank_read != 12'd0);
    end
  end

  tsu_clock_gate u_read_gate (
    .clk(clk),
    .enable(slot_valid),
    .test_enable(scan_en),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_probe <= {slot_first, slot_last, slot_tag, slot_weight, slot_frac_x, slot_frac_y};
    read_x0 <= slot_x0[0];
    read_y0 <= slot_y0[2:0];
  end

  // luma banks, west side 0 to 3 and east side 4 to 7
  for (genvar bank = 0; bank < 8; bank++) begin : g_luma

    logic [1:0] column_hit;

    // mark the quad columns x0 and x0+1 that fall in this bank
    assign column_hit[0] = slot_x0[3:2] == 2'(bank % 4);
    assign column_hit[1] = 2'((slot_x0 + 4'd1) >> 2) == 2'(bank % 4);

    tsu_bank #(
      .CHROMA(1'b0)
    ) u_bank (
      .clk(clk),
      .scan_en(scan_en),
      .read(bank_read[bank]),
      .read_address(bank_addr[bank]),
      .fill_write(fill_write[bank]),
      .fill_address(fill_addr),
      .fill_data(fill_wdata[64 * (bank % 4) +: 64]),
      .select({column_hit, slot_x0[1:0]}),
      .gather(luma_gather[bank])
    );

  end

  // chroma banks 8 to 11, one per chroma row mod 4
  for (genvar bank = 0; bank < 4; bank++) begin : g_chroma

    tsu_bank #(
      .CHROMA(1'b1)
    ) u_bank (
      .clk(clk),
      .scan_en(scan_en),
      .read(bank_read[8 + bank]),
      .read_address(bank_addr[8 + bank]),
      .fill_write(fill_write[8 + bank]),
      .fill_address(fill_addr),
      .fill_data(fill_wdata[64 * bank +: 64]),
      .select({chroma_load[bank], chroma_src_hi[bank], chroma_src_lo[bank], slot_x0[2:1]}),
      .gather(chroma_gather[bank])
    );

  end

  // merge each luma side, only the banks that hold a quad column give bytes
  for (genvar side = 0; side < 2; side++) begin : g_side
    assign side_gather[side] = luma_gather[4 * side] | luma_gather[4 * side + 1] | luma_gather[4 * side + 2]
        | luma_gather[4 * side + 3];
  end

  // gather registers
  tsu_clock_gate u_gather_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(scan_en),
    .gated_clk(gather_clock)
  );

  always_ff @(posedge gather_clock) begin
    luma_side <= side_gather;
    chroma_pair <= chroma_gather;
    gather_probe <= read_probe;
    gather_x0 <= read_x0;
    gather_y0 <= read_y0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= read_valid;
    end
  end

  // crossbar to the lanes
  tsu_crossbar u_crossbar (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .gather_valid(gather_valid),
    .luma_side(luma_side),
    .chroma_pair(chroma_pair),
    .quad_x0(gather_x0),
    .quad_y0(gather_y0),
    .quad_valid(quad_valid),
    .quad_luma(quad_luma),
    .quad_chroma(quad_chroma)
  );

  tsu_clock_gate u_quad_gate (
    .clk(clk),
    .enable(gather_valid),
    .test_enable(scan_en),
    .gated_clk(quad_clock)
  );

  always_ff @(posedge quad_clock) begin
    quad_probe <= gather_probe;
  end

  // lanes
  tsu_lane_feed u_lane_feed (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .quad_valid(quad_valid),
    .quad_luma(quad_luma),
    .quad_chroma(quad_chroma),
    .lane_valid(feed_valid),
    .lane_position(feed_position),
    .lane_luma(feed_luma),
    .lane_chroma(feed_chroma)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tsu_lane u_lane (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .in_valid(feed_valid[lane]),
      .in_position(feed_position[lane]),
      .in_luma(feed_luma[lane]),
      .in_chroma(feed_chroma[lane]),
      .settings_load(~datapath_busy),
      .coef(coef),
      .luma_offset(luma_offset),
      .chroma_offset(chroma_offset),
      .out_offset(out_offset),
      .out_valid(lane_valid[lane]),
      .out_position(lane_position[lane]),
      .out_rgb(lane_rgb[lane])
    );
  end

  // carry the probe fields until its quad leaves the lanes
  for (genvar stage = 0; stage < LANE_STAGES; stage++) begin : g_stage

    logic                  valid_in;
    logic [PROBE_BITS-1:0] probe_in;

    if (stage == 0) begin : g_head
      assign valid_in = quad_valid;
      assign probe_in = quad_probe;
    end else begin : g_next
      assign valid_in = stage_valid[stage - 1];
      assign probe_in = stage_probe[stage - 1];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        stage_valid[stage] <= 1'b0;
      end else begin
        stage_valid[stage] <= valid_in;
      end
    end

    tsu_clock_gate u_stage_gate (
      .clk(clk),
      .enable(valid_in),
      .test_enable(scan_en),
      .gated_clk(stage_clock[stage])
    );

    always_ff @(posedge stage_clock[stage]) begin
      stage_probe[stage] <= probe_in;
    end

  end

  assign lane_probe = stage_probe[LANE_STAGES - 1];

  // bilinear filter
  tsu_bilinear u_bilinear (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .lane_valid(lane_valid),
    .lane_position(lane_position),
    .lane_rgb(lane_rgb),
    .quad_valid(stage_valid[LANE_STAGES - 1]),
    .frac_x(lane_probe[15:8]),
    .frac_y(lane_probe[7:0]),
    .weight(lane_probe[24:16]),
    .first(lane_probe[42]),
    .last(lane_probe[41]),
    .tag(lane_probe[40:25]),
    .filter_valid(filter_valid),
    .filter_rgb(filter_rgb),
    .filter_weight(filter_weight),
    .filter_first(filter_first),
    .filter_last(filter_last),
    .filter_tag(filter_tag),
    .busy(filter_busy)
  );

  // accumulate and normalize
  tsu_accumulate u_accumulate (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .filter_valid(filter_valid),
    .filter_rgb(filter_rgb),
    .filter_weight(filter_weight),
    .filter_first(filter_first),
    .filter_last(filter_last),
    .filter_tag(filter_tag),
    .result_valid(result_valid),
    .result_rgb(result_rgb),
    .result_tag(result_tag),
    .busy(accumulate_busy)
  );

  // result FIFO and output register
  tsu_result_fifo u_result_fifo (
    .clk(clk),
    .reset(reset),
    .close(close),
    .scan_en(scan_en),
    .in_valid(result_valid),
    .in_rgb({result_rgb[0], result_rgb[1], result_rgb[2]}),
    .in_tag(result_tag),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_rgb(res_rgb),
    .res_tag(res_tag),
    .res_pop(res_pop),
    .pending(results_pending)
  );

  // A texel waiting in the lane feed belongs to a probe that the stage chain holds.
  assign datapath_busy = read_busy | gather_valid | quad_valid | (stage_valid != '0) | filter_busy
      | accumulate_busy;

endmodule
