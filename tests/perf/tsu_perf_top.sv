// Performance run top

module tsu_perf_top (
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
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  output logic [3:0]   lanes,
  output logic         lookahead
);

  // The harness reads the lane count of the build from here.
  assign lanes = 4'(tsu_pkg::LANES);

  // The file list of the lookahead front end defines TSU_PERF_LOOKAHEAD.
`ifdef TSU_PERF_LOOKAHEAD
  assign lookahead = 1'b1;
`else
  assign lookahead = 1'b0;
`endif

  tsu u_tsu (.*);

  // Reference model calls for the harness
  export "DPI-C" function perf_fill_beat;
  export "DPI-C" function perf_expected_rgb;

  function automatic void perf_fill_beat(input bit [25:0] line, input int beat, output bit [255:0] data);
    data = tsu_ref_pkg::fill_beat(tsu_ref_pkg::line_t'(line), beat);
  endfunction

  // Results use the reset coefficients, since the harness writes no register.
  function automatic void perf_expected_rgb(input bit [127:0] word, output bit [35:0] rgb);
    rgb = tsu_ref_pkg::sample_rgb(tsu_ref_pkg::default_config(), tsu_ref_pkg::request_t'(word[96:0]));
  endfunction

endmodule
