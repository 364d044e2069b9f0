// Result FIFO

module tsu_result_fifo
  import tsu_pkg::RESULT_DEPTH;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        close,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [35:0] in_rgb,
  input  logic [15:0] in_tag,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [35:0] res_rgb,
  output logic [15:0] res_tag,
  output logic        res_pop,
  output logic        pending
);

  localparam int ENTRIES = RESULT_DEPTH - 1;
  localparam int INDEX_BITS = 5;
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(ENTRIES - 1);

  logic [ENTRIES-1:0][51:0] entry;
  logic [ENTRIES-1:0]       entry_clock;
  logic [INDEX_BITS-1:0]    write_index;
  logic [INDEX_BITS-1:0]    read_index;
  logic [INDEX_BITS-1:0]    count;
  logic                     stored;
  logic                     next_valid;
  logic                     output_free;
  logic                     take;
  logic [51:0]              head;

  // Write every result into the entry at the write index. A result that bypasses an empty FIFO is
  // written too and skipped by the read index, so the entry clocks never wait for res_ready.
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry

    logic [51:0] data;

    tsu_clock_gate u_entry_gate (
      .clk(clk),
      .enable(in_valid && write_index == INDEX_BITS'(index)),
      .test_enable(scan_en),
      .gated_clk(entry_clock[index])
    );

    always_ff @(posedge entry_clock[index]) begin
      data <= {in_rgb, in_tag};
    end

    assign entry[index] = data;

  end

  // prepare the next output from the FIFO head, or straight from the input when empty
  assign stored = count != '0;
  assign next_valid = stored | in_valid;

  always_comb begin
    head = '0;
    if (!stored && in_valid) begin
      head = {in_rgb, in_tag};
    end
    for (int index = 0; index < ENTRIES; index++) begin
      if (stored && read_index == INDEX_BITS'(index)) begin
        head = entry[index];
      end
    end
  end

  // res_ready only selects between holding and loading the prepared output
  assign output_free = ~res_valid | res_ready;
  assign take = output_free & next_valid;

  always_ff @(posedge clk) begin
    if (reset | close) begin
      res_valid <= 1'b0;
      res_rgb <= '0;
      res_tag <= '0;
    end else if (output_free) begin
      res_valid <= next_valid;
      res_rgb <= head[51:16];
      res_tag <= head[15:0];
    end
  end

  // advance the indices and count the waiting results
  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (in_valid) begin
        write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
      end
      if (take) begin
        read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
      end
      count <= count + INDEX_BITS'(in_valid) - INDEX_BITS'(take);
    end
  end

  assign res_pop = res_valid & res_ready;
  assign pending = res_valid | stored;

endmodule
