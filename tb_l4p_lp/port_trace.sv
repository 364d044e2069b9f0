// Output port trace of tsu

module port_trace (
  input logic        clk_core,
  input logic        req_ready,
  input logic        fill_req_valid,
  input logic [25:0] fill_req_line,
  input logic        fill_ready,
  input logic        res_valid,
  input logic [35:0] res_rgb,
  input logic [15:0] res_tag,
  input logic        axi_awready,
  input logic        axi_wready,
  input logic        axi_bvalid,
  input logic [1:0]  axi_bresp,
  input logic        axi_arready,
  input logic        axi_rvalid,
  input logic [31:0] axi_rdata,
  input logic [1:0]  axi_rresp,
  input logic [15:0] scan_out
);

  string path;
  int file;
  longint edges;

  // Sample in the preponed region of each rising edge (input skew #1step). The values are those that a receiver
  // clocked by clk_core takes at the edge, and no update of the same time step can reach them.
  clocking port_edge @(posedge clk_core);
    default input #1step;
    input req_ready, fill_req_valid, fill_req_line, fill_ready, res_valid, res_rgb, res_tag, axi_awready,
          axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp, scan_out;
  endclocking

  // open the trace and name the columns
  initial begin
    edges = 0;
    if (!$value$plusargs("port_trace=%s", path)) begin
      $fatal(1, "port trace: no +port_trace=FILE given");
    end
    file = $fopen(path, "w");
    if (file == 0) $fatal(1, "port trace: cannot open %s", path);
    $fdisplay(file, "ports req_ready:1 fill_req_valid:1 fill_req_line:26 fill_ready:1 res_valid:1 res_rgb:36",
              " res_tag:16 axi_awready:1 axi_wready:1 axi_bvalid:1 axi_bresp:2 axi_arready:1 axi_rvalid:1",
              " axi_rdata:32 axi_rresp:2 scan_out:16");
  end

  // write one line per edge, four-state values as they are
  always @(port_edge) begin
    edges++;
    $fdisplay(file, "%0d %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b", edges,
              port_edge.req_ready, port_edge.fill_req_valid, port_edge.fill_req_line, port_edge.fill_ready,
              port_edge.res_valid, port_edge.res_rgb, port_edge.res_tag, port_edge.axi_awready,
              port_edge.axi_wready, port_edge.axi_bvalid, port_edge.axi_bresp, port_edge.axi_arready,
              port_edge.axi_rvalid, port_edge.axi_rdata, port_edge.axi_rresp, port_edge.scan_out);
  end

  // close with the edge count, which tells a complete trace from a cut one
  final begin
    if (file != 0) begin
      $fdisplay(file, "end %0d", edges);
      $fclose(file);
    end
    $display("- port trace: %0d edges written to %s", edges, path);
  end

endmodule

bind tsu port_trace u_port_trace (.*);
