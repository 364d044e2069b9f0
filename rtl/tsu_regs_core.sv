// Register block, core side

module tsu_regs_core (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 axi_reset,
  input  logic                 axi_close,
  input  logic                 scan_en,

  input  logic                 commit_request,
  input  logic                 invalidate_request,
  input  logic                 clear_request,
  output logic                 commit_ack,

  output logic                 commit_pending,
  input  logic                 commit_take,
  output logic                 invalidate,

  input  logic [8:0][13:0]     shadow_coef,
  input  logic [7:0]           shadow_luma_offset,
  input  logic [7:0]           shadow_chroma_offset,
  input  logic [2:0][12:0]     shadow_out_offset,
  input  logic [7:0][7:0][8:0] shadow_weight,

  output logic [8:0][13:0]     coef,
  output logic [7:0]           luma_offset,
  output logic [7:0]           chroma_offset,
  output logic [2:0][12:0]     out_offset,
  output logic [7:0][7:0][8:0] weight,

  input  logic                 count_sample,
  input  logic                 count_probe,
  input  logic                 count_miss,
  input  logic                 count_stall,
  output logic [31:0]          count_samples,
  output logic [31:0]          count_probes,
  output logic [31:0]          count_misses,
  output logic [31:0]          count_stalls
);

  logic invalidate_seen;
  logic clear_seen;
  logic commit_copy;
  logic active_enable;

  (* keep *) logic status_clear;

  // cancel the copy once the AXI side closes for its reset
  assign commit_copy = commit_take & commit_pending & ~axi_close;

  // Each request toggle is compared with its own last value. An AXI reset clears both halves.
  // A core reset copies the toggles instead, so a request caught by it is dropped and not
  // replayed after the reset.
  always_ff @(posedge clk) begin
    if (axi_reset) begin
      invalidate_seen <= 1'b0;
      clear_seen <= 1'b0;
      commit_ack <= 1'b0;
      invalidate <= 1'b0;
      status_clear <= 1'b0;
      commit_pending <= 1'b0;
    end else if (reset) begin
      invalidate_seen <= invalidate_request;
      clear_seen <= clear_request;
      commit_ack <= commit_request;
      invalidate <= 1'b0;
      status_clear <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      invalidate_seen <= invalidate_request;
      clear_seen <= clear_request;
      invalidate <= invalidate_request ^ invalidate_seen;
      status_clear <= clear_request ^ clear_seen;
      if (commit_copy) begin
        commit_ack <= commit_request;
      end
      commit_pending <= ~commit_copy & (commit_request ^ commit_ack);
    end
  end

  // Register the event pulses first, so the counters' carry chains do not sit behind the walker's
  // stall and advance logic. An event in the cycle of a STATUS write is dropped here, and so is
  // the one registered the cycle before, which keeps the clear winning over every increment
  // up to and including its own cycle.
  logic [3:0] count_event;

  always_ff @(posedge clk) begin
    if (reset | status_clear) begin
      count_event <= '0;
    end else begin
      count_event <= {count_stall, count_miss, count_probe, count_sample};
    end
  end

  // count events
  always_ff @(posedge clk) begin
    if (reset | status_clear) begin
      count_samples <= '0;
      count_probes <= '0;
      count_misses <= '0;
      count_stalls <= '0;
    end else begin
      if (count_event[0]) begin
        count_samples <= count_samples + 32'd1;
      end
      if (count_event[1]) begin
        count_probes <= count_probes + 32'd1;
      end
      if (count_event[2]) begin
        count_misses <= count_misses + 32'd1;
      end
      if (count_event[3]) begin
        count_stalls <= count_stalls + 32'd1;
      end
    end
  end

  // Load the active set on a commit or a core reset. The gates open only for those, so the
  // registers behind them need no hold path.
  assign active_enable = reset | commit_copy;

  logic coef_clock;
  logic offset_clock;

  tsu_clock_gate u_coef_gate (
    .clk(clk),
    .enable(active_enable),
    .test_enable(scan_en),
    .gated_clk(coef_clock)
  );

  always_ff @(posedge coef_clock) begin
    if (reset) begin
      for (int index = 0; index < 9; index++) begin
        coef[index] <= tsu_pkg::COEF_DEFAULT[index];
      end
    end else begin
      coef <= shadow_coef;
    end
  end

  tsu_clock_gate u_offset_gate (
    .clk(clk),
    .enable(active_enable),
    .test_enable(scan_en),
    .gated_clk(offset_clock)
  );

  always_ff @(posedge offset_clock) begin
    if (reset) begin
      luma_offset <= tsu_pkg::LUMA_OFFSET_DEFAULT;
      chroma_offset <= tsu_pkg::CHROMA_OFFSET_DEFAULT;
      out_offset <= '0;
    end else begin
      luma_offset <= shadow_luma_offset;
      chroma_offset <= shadow_chroma_offset;
      out_offset <= shadow_out_offset;
    end
  end

  for (genvar row = 0; row < 8; row++) begin : g_weight_row
    logic       row_clock;
    logic [8:0] row_weight [row+1];

    tsu_clock_gate u_row_gate (
      .clk(clk),
      .enable(active_enable),
      .test_enable(scan_en),
      .gated_clk(row_clock)
    );

    always_ff @(posedge row_clock) begin
      if (reset) begin
        for (int column = 0; column <= row; column++) begin
          row_weight[column] <= tsu_pkg::weight_default(row + 1, column);
        end
      end else begin
        for (int column = 0; column <= row; column++) begin
          row_weight[column] <= shadow_weight[row][column];
        end
      end
    end

    for (genvar column = 0; column < 8; column++) begin : g_column
      if (column <= row) begin : g_stored
        assign weight[row][column] = row_weight[column];
      end else begin : g_absent
        assign weight[row][column] = '0;
      end
    end
  end

endmodule
