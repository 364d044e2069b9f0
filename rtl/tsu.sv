// Kemnay texture sampler unit

module tsu (
  input  logic         clk_core,
  input  logic         clk_axi,
  input  logic         rst_core_n,
  input  logic         rst_axi_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_data,

  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [25:0]  fill_req_line,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [255:0] fill_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [35:0]  res_rgb,
  output logic [15:0]  res_tag,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         scan_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  (* keep *) logic core_reset;
  logic core_close;
  logic axi_reset;
  logic axi_close;

  // connect issue to data path
  logic [11:0]                bank_read;
  logic [11:0][7:0]           bank_addr;
  logic                       slot_valid;
  logic                       slot_first;
  logic                       slot_last;
  logic [15:0]                slot_tag;
  logic [8:0]                 slot_weight;
  logic [7:0]                 slot_frac_x;
  logic [7:0]                 slot_frac_y;
  logic [3:0]                 slot_x0;
  logic [3:0]                 slot_y0;
  logic [3:0][1:0]            chroma_src_lo;
  logic [3:0][1:0]            chroma_src_hi;
  logic [3:0]                 chroma_load;
  logic [11:0]                fill_write;
  logic [7:0]                 fill_addr;
  logic [255:0]               fill_wdata;

  // connect data path status
  logic                       res_pop;
  logic                       datapath_busy;
  logic                       results_pending;

  // connect registers to front
  logic                       commit_pending;
  logic                       invalidate;
  logic                       commit_take;
  logic                       count_sample;
  logic                       count_probe;
  logic                       count_miss;
  logic                       count_stall;
  logic                       front_idle;
  logic                       fill_busy;

  // distribute active set
  logic [8:0][13:0]           coef;
  logic [7:0]                 luma_offset;
  logic [7:0]                 chroma_offset;
  logic [2:0][12:0]           out_offset;
  logic [7:0][7:0][8:0]       weight;

  // cross between the clocks
  logic [8:0][13:0]           shadow_coef;
  logic [7:0]                 shadow_luma_offset;
  logic [7:0]                 shadow_chroma_offset;
  logic [2:0][12:0]           shadow_out_offset;
  logic [7:0][7:0][8:0]       shadow_weight;
  logic                       commit_request;
  logic                       invalidate_request;
  logic                       clear_request;
  logic                       commit_ack;
  logic [31:0]                count_samples;
  logic [31:0]                count_probes;
  logic [31:0]                count_misses;
  logic [31:0]                count_stalls;

  // Scan chains are stitched after placement and drive these outputs there.
  assign scan_out = '0;

  // synchronize resets
  tsu_reset_sync #(
    .TRAIL(2)
  ) u_core_reset_sync (
    .clk(clk_core),
    .reset_n(rst_core_n),
    .scan_mode(scan_mode),
    .reset(core_reset),
    .close(core_close)
  );

  tsu_reset_sync #(
    .TRAIL(1)
  ) u_axi_reset_sync (
    .clk(clk_axi),
    .reset_n(rst_axi_n),
    .scan_mode(scan_mode),
    .reset(axi_reset),
    .close(axi_close)
  );

  tsu_front u_front (
    .clk(clk_core),
    .reset(core_reset),
    .close(core_close),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .fill_req_valid(fill_req_valid),
    .fill_req_ready(fill_req_ready),
    .fill_req_line(fill_req_line),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .bank_read(bank_read),
    .bank_addr(bank_addr),
    .slot_valid(slot_valid),
    .slot_first(slot_first),
    .slot_last(slot_last),
    .slot_tag(slot_tag),
    .slot_weight(slot_weight),
    .slot_frac_x(slot_frac_x),
    .slot_frac_y(slot_frac_y),
    .slot_x0(slot_x0),
    .slot_y0(slot_y0),
    .chroma_src_lo(chroma_src_lo),
    .chroma_src_hi(chroma_src_hi),
    .chroma_load(chroma_load),
    .fill_write(fill_write),
    .fill_addr(fill_addr),
    .fill_wdata(fill_wdata),
    .res_pop(res_pop),
    .datapath_busy(datapath_busy),
    .commit_pending(commit_pending),
    .invalidate(invalidate),
    .weight(weight),
    .commit_take(commit_take),
    .count_sample(count_sample),
    .count_probe(count_probe),
    .count_miss(count_miss),
    .count_stall(count_stall),
    .front_idle(front_idle),
    .fill_busy(fill_busy)
  );

  tsu_datapath u_datapath (
    .clk(clk_core),
    .reset(core_reset),
    .close(core_close),
    .scan_en(scan_en),
    .bank_read(bank_read),
    .bank_addr(bank_addr),
    .slot_valid(slot_valid),
    .slot_first(slot_first),
    .slot_last(slot_last),
    .slot_tag(slot_tag),
    .slot_weight(slot_weight),
    .slot_frac_x(slot_frac_x),
    .slot_frac_y(slot_frac_y),
    .slot_x0(slot_x0),
    .slot_y0(slot_y0),
    .chroma_src_lo(chroma_src_lo),
    .chroma_src_hi(chroma_src_hi),
    .chroma_load(chroma_load),
    .fill_write(fill_write),
    .fill_addr(fill_addr),
    .fill_wdata(fill_wdata),
    .coef(coef),
    .luma_offset(luma_offset),
    .chroma_offset(chroma_offset),
    .out_offset(out_offset),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_rgb(res_rgb),
    .res_tag(res_tag),
    .res_pop(res_pop),
    .datapath_busy(datapath_busy),
    .results_pending(results_pending)
  );

  tsu_regs_axi u_regs_axi (
    .clk(clk_axi),
    .reset(axi_reset),
    .close(axi_close),
    .core_close(core_close),
    .scan_en(scan_en),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .shadow_coef(shadow_coef),
    .shadow_luma_offset(shadow_luma_offset),
    .shadow_chroma_offset(shadow_chroma_offset),
    .shadow_out_offset(shadow_out_offset),
    .shadow_weight(shadow_weight),
    .commit_request(commit_request),
    .invalidate_request(invalidate_request),
    .clear_request(clear_request),
    .commit_ack(commit_ack),
    .count_samples(count_samples),
    .count_probes(count_probes),
    .count_misses(count_misses),
    .count_stalls(count_stalls),
    .front_idle(front_idle),
    .fill_busy(fill_busy),
    .datapath_busy(datapath_busy),
    .results_pending(results_pending)
  );

  tsu_regs_core u_regs_core (
    .clk(clk_core),
    .reset(core_reset),
    .axi_reset(axi_reset),
    .axi_close(axi_close),
    .scan_en(scan_en),
    .commit_request(commit_request),
    .invalidate_request(invalidate_request),
    .clear_request(clear_request),
    .commit_ack(commit_ack),
    .commit_pending(commit_pending),
    .commit_take(commit_take),
    .invalidate(invalidate),
    .shadow_coef(shadow_coef),
    .shadow_luma_offset(shadow_luma_offset),
    .shadow_chroma_offset(shadow_chroma_offset),
    .shadow_out_offset(shadow_out_offset),
    .shadow_weight(shadow_weight),
    .coef(coef),
    .luma_offset(luma_offset),
    .chroma_offset(chroma_offset),
    .out_offset(out_offset),
    .weight(weight),
    .count_sample(count_sample),
    .count_probe(count_probe),
    .count_miss(count_miss),
    .count_stall(count_stall),
    .count_samples(count_samples),
    .count_probes(count_probes),
    .count_misses(count_misses),
    .count_stalls(count_stalls)
  );

endmodule
