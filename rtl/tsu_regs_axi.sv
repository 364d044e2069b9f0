// Register block, AXI side

module tsu_regs_axi (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 close,
  input  logic                 core_close,
  input  logic                 scan_en,

  input  logic                 axi_awvalid,
  output logic                 axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]          axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                 axi_wvalid,
  output logic                 axi_wready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]          axi_wdata,
  input  logic [3:0]           axi_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  output logic                 axi_bvalid,
  input  logic                 axi_bready,
  output logic [1:0]           axi_bresp,
  input  logic                 axi_arvalid,
  output logic                 axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]          axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic                 axi_rvalid,
  input  logic                 axi_rready,
  output logic [31:0]          axi_rdata,
  output logic [1:0]           axi_rresp,

  output logic [8:0][13:0]     shadow_coef,
  output logic [7:0]           shadow_luma_offset,
  output logic [7:0]           shadow_chroma_offset,
  output logic [2:0][12:0]     shadow_out_offset,
  output logic [7:0][7:0][8:0] shadow_weight,

  output logic                 commit_request,
  output logic                 invalidate_request,
  output logic                 clear_request,
  input  logic                 commit_ack,

  input  logic [31:0]          count_samples,
  input  logic [31:0]          count_probes,
  input  logic [31:0]          count_misses,
  input  logic [31:0]          count_stalls,
  input  logic                 front_idle,
  input  logic                 fill_busy,
  input  logic                 datapath_busy,
  input  logic                 results_pending
);

  localparam logic [9:0] CTRL_WORD = tsu_pkg::REG_CTRL[11:2];
  localparam logic [9:0] STATUS_WORD = tsu_pkg::REG_STATUS[11:2];
  localparam logic [9:0] COUNT_WORD = tsu_pkg::REG_COUNT_SAMPLES[11:2];
  localparam logic [9:0] COEF_WORD = tsu_pkg::REG_COEF_BASE[11:2];
  localparam logic [9:0] LUMA_OFFSET_WORD = tsu_pkg::REG_LUMA_OFFSET[11:2];
  localparam logic [9:0] CHROMA_OFFSET_WORD = tsu_pkg::REG_CHROMA_OFFSET[11:2];
  localparam logic [9:0] OUT_OFFSET_WORD = tsu_pkg::REG_OUT_OFFSET_BASE[11:2];
  localparam logic [9:0] WEIGHT_WORD = tsu_pkg::REG_WEIGHT_BASE[11:2];

  logic        address_take;
  logic        data_take;
  logic        write_address_full;
  logic        write_data_full;
  logic        write_address_full_next;
  logic        write_data_full_next;
  logic        response_valid_next;
  logic        write_fire;
  logic        write_block;
  logic [9:0]  write_word;
  logic [13:0] write_data;
  logic [1:0]  write_strobe;

  logic        ctrl_write;
  logic        commit_issue;
  logic        invalidate_issue;
  logic        clear_issue;
  logic        commit_waiting;
  logic        commit_hold;

  logic        read_take;
  logic        read_address_full;
  logic        read_address_full_next;
  logic        read_valid_next;
  logic        read_fire;
  logic [9:0]  read_word;
  logic [31:0] read_value;

  (* keep *) logic status_read_sel;

  // tie responses to OKAY
  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;

  // take address and data in either order
  assign address_take = axi_awvalid & axi_awready;
  assign data_take = axi_wvalid & axi_wready;
  assign write_fire = write_address_full & write_data_full;
  assign write_address_full_next = ~write_fire & (write_address_full | address_take);
  assign write_data_full_next = ~write_fire & (write_data_full | data_take);
  assign response_valid_next = write_fire | (axi_bvalid & ~axi_bready);

  always_ff @(posedge clk) begin
    if (address_take) begin
      write_word <= axi_awaddr[11:2];
    end
  end

  always_ff @(posedge clk) begin
    if (data_take) begin
      write_data <= axi_wdata[13:0];
      write_strobe <= axi_wstrb[1:0];
    end
  end

  // A write that completes while the core reset is seen still toggles its request. Its readies were
  // high one clk_axi cycle earlier, before core_close rose, and the core reset follows core_close by
  // two clk_core edges. That reset is then at most two clk_core edges old and is still seen at the next
  // edge, where the core side drops the request. A write that completes while close is high toggles
  // nothing, because the AXI reset that follows drops it.
  assign ctrl_write = write_fire & (write_word == CTRL_WORD) & write_strobe[0];
  assign commit_issue = ctrl_write & write_data[0];
  assign invalidate_issue = ctrl_write & write_data[1];
  assign clear_issue = write_fire & (write_word == STATUS_WORD) & write_strobe[0];

  // hold off writes until the copy
  assign commit_waiting = commit_request ^ commit_ack;
  assign commit_hold = commit_issue | commit_waiting;
  assign write_block = close | core_close | commit_hold | response_valid_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_address_full <= 1'b0;
      write_data_full <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      commit_request <= 1'b0;
      invalidate_request <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      write_address_full <= write_address_full_next;
      write_data_full <= write_data_full_next;
      axi_awready <= ~write_block & ~write_address_full_next;
      axi_wready <= ~write_block & ~write_data_full_next;
      axi_bvalid <= response_valid_next & ~close;
      commit_request <= commit_request ^ (commit_issue & ~close);
      invalidate_request <= invalidate_request ^ (invalidate_issue & ~close);
      clear_request <= clear_request ^ (clear_issue & ~close);
    end
  end

  // load coefficients
  logic [8:0] coef_select;
  logic       coef_enable;
  logic       coef_clock;

  always_comb begin
    for (int index = 0; index < 9; index++) begin
      coef_select[index] = write_fire & (write_word == COEF_WORD + 10'(index));
    end
  end

  assign coef_enable = reset | (|coef_select);

  tsu_clock_gate u_coef_gate (
    .clk(clk),
    .enable(coef_enable),
    .test_enable(scan_en),
    .gated_clk(coef_clock)
  );

  always_ff @(posedge coef_clock) begin
    if (reset) begin
      for (int index = 0; index < 9; index++) begin
        shadow_coef[index] <= tsu_pkg::COEF_DEFAULT[index];
      end
    end else begin
      for (int index = 0; index < 9; index++) begin
        if (coef_select[index] & write_strobe[0]) begin
          shadow_coef[index][7:0] <= write_data[7:0];
        end
        if (coef_select[index] & write_strobe[1]) begin
          shadow_coef[index][13:8] <= write_data[13:8];
        end
      end
    end
  end

  // load offsets
  logic       luma_offset_select;
  logic       chroma_offset_select;
  logic [2:0] out_offset_select;
  logic       offset_enable;
  logic       offset_clock;

  assign luma_offset_select = write_fire & (write_word == LUMA_OFFSET_WORD);
  assign chroma_offset_select = write_fire & (write_word == CHROMA_OFFSET_WORD);

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      out_offset_select[channel] = write_fire & (write_word == OUT_OFFSET_WORD + 10'(channel));
    end
  end

  assign offset_enable = reset | luma_offset_select | chroma_offset_select | (|out_offset_select);

  tsu_clock_gate u_offset_gate (
    .clk(clk),
    .enable(offset_enable),
    .test_enable(scan_en),
    .gated_clk(offset_clock)
  );

  always_ff @(posedge offset_clock) begin
    if (reset) begin
      shadow_luma_offset <= tsu_pkg::LUMA_OFFSET_DEFAULT;
      shadow_chroma_offset <= tsu_pkg::CHROMA_OFFSET_DEFAULT;
      shadow_out_offset <= '0;
    end else begin
      if (luma_offset_select & write_strobe[0]) begin
        shadow_luma_offset <= write_data[7:0];
      end
      if (chroma_offset_select & write_strobe[0]) begin
        shadow_chroma_offset <= write_data[7:0];
      end
      for (int channel = 0; channel < 3; channel++) begin
        if (out_offset_select[channel] & write_strobe[0]) begin
          shadow_out_offset[channel][7:0] <= write_data[7:0];
        end
        if (out_offset_select[channel] & write_strobe[1]) begin
          shadow_out_offset[channel][12:8] <= write_data[12:8];
        end
      end
    end
  end

  // load weights, one gate per probe count
  for (genvar row = 0; row < 8; row++) begin : g_weight_row
    logic [row:0] weight_select;
    logic         row_enable;
    logic         row_clock;
    logic [8:0]   row_weight [row+1];

    always_comb begin
      for (int column = 0; column <= row; column++) begin
        weight_select[column] = write_fire & (write_word == WEIGHT_WORD + 10'(8 * row + column));
      end
    end

    assign row_enable = reset | (|weight_select);

    tsu_clock_gate u_row_gate (
      .clk(clk),
      .enable(row_enable),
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
          if (weight_select[column] & write_strobe[0]) begin
            row_weight[column][7:0] <= write_data[7:0];
          end
          if (weight_select[column] & write_strobe[1]) begin
            row_weight[column][8] <= write_data[8];
          end
        end
      end
    end

    for (genvar column = 0; column < 8; column++) begin : g_column
      if (column <= row) begin : g_stored
        assign shadow_weight[row][column] = row_weight[column];
      end else begin : g_absent
        assign shadow_weight[row][column] = '0;
      end
    end
  end

  // take read address
  assign read_take = axi_arvalid & axi_arready;
  assign read_fire = read_address_full;
  assign read_address_full_next = ~read_fire & (read_address_full | read_take);
  assign read_valid_next = read_fire | (axi_rvalid & ~axi_rready);

  always_ff @(posedge clk) begin
    if (read_take) begin
      read_word <= axi_araddr[11:2];
    end
  end

  // The STATUS select includes the read strobe, so a later revision can OR a status bit
  // straight into the read data register.
  assign status_read_sel = read_fire & (read_word == STATUS_WORD);

  // select the read value
  always_comb begin
    read_value = '0;
    if (status_read_sel) begin
      read_value[0] = front_idle & ~datapath_busy & ~results_pending;
      read_value[1] = fill_busy;
      read_value[3] = commit_waiting;
    end
    read_value |= {32{read_word == COUNT_WORD}} & count_samples;
    read_value |= {32{read_word == COUNT_WORD + 10'd1}} & count_probes;
    read_value |= {32{read_word == COUNT_WORD + 10'd2}} & count_misses;
    read_value |= {32{read_word == COUNT_WORD + 10'd3}} & count_stalls;
    for (int index = 0; index < 9; index++) begin
      read_value |= {32{read_word == COEF_WORD + 10'(index)}} & 32'(signed'(shadow_coef[index]));
    end
    read_value |= {32{read_word == LUMA_OFFSET_WORD}} & 32'(shadow_luma_offset);
    read_value |= {32{read_word == CHROMA_OFFSET_WORD}} & 32'(shadow_chroma_offset);
    for (int channel = 0; channel < 3; channel++) begin
      read_value |= {32{read_word == OUT_OFFSET_WORD + 10'(channel)}} & 32'(signed'(shadow_out_offset[channel]));
    end
    for (int row = 0; row < 8; row++) begin
      for (int column = 0; column <= row; column++) begin
        read_value |= {32{read_word == WEIGHT_WORD + 10'(8 * row + column)}} & 32'(shadow_weight[row][column]);
      end
    end
  end

  // return read data, zero while not valid
  always_ff @(posedge clk) begin
    if (reset) begin
      read_address_full <= 1'b0;
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rdata <= '0;
    end else begin
      read_address_full <= read_address_full_next;
      axi_arready <= ~close & ~core_close & ~read_address_full_next & ~read_valid_next;
      axi_rvalid <= read_valid_next & ~close;
      if (close) begin
        axi_rdata <= '0;
      end else if (read_fire) begin
        axi_rdata <= read_value;
      end else if (axi_rready) begin
        axi_rdata <= '0;
      end
    end
  end

endmodule
