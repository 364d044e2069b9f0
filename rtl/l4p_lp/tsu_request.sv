// Request skid buffer

module tsu_request (
  input  logic         clk,
  input  logic         reset,
  input  logic         close,
  input  logic         scan_en,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_data,
  output logic         head_valid,
  output logic [96:0]  head_data,
  input  logic         head_take,
  output logic         spare_valid,
  output logic         count_sample
);

  logic [96:0] spare_data;
  logic        accept;
  logic        head_from_spare;
  logic        head_from_port;
  logic        spare_from_port;
  logic        head_valid_next;
  logic        spare_valid_next;
  logic [30:0] unused_reserved;

  // The reserved bits of the request word are ignored.
  assign unused_reserved = req_data[127:97];

  assign accept = req_valid & req_ready;

  // choose where each entry loads from
  assign head_from_spare = head_take & spare_valid;
  assign head_from_port = (head_take | ~head_valid) & ~spare_valid;
  assign spare_from_port = (head_valid & ~head_take & ~spare_valid) | head_from_spare;

  assign head_valid_next = head_from_spare | (head_from_port & accept) | (head_valid & ~head_take);
  assign spare_valid_next = (spare_from_port & accept) | (spare_valid & ~head_take);

  // Entry data loads from the port whether or not req_valid is high, so that
  // req_valid only reaches the valid flops. Each entry is clocked through its
  // own gate.
  logic head_clock;
  logic spare_clock;

  tsu_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_from_spare | head_from_port),
    .test_enable(scan_en),
    .gated_clk(head_clock)
  );

  tsu_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_from_port),
    .test_enable(scan_en),
    .gated_clk(spare_clock)
  );

  always_ff @(posedge head_clock) begin
    if (head_from_spare) begin
      head_data <= spare_data;
    end else begin
      head_data <= req_data[96:0];
    end
  end

  always_ff @(posedge spare_clock) begin
    spare_data <= req_data[96:0];
  end

  // valid flags and ready
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      req_ready <= 1'b0;
      count_sample <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      req_ready <= ~(head_valid_next & spare_valid_next) & ~close;
      count_sample <= accept;
    end
  end

endmodule
