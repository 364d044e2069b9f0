// Miss queue

module tsu_miss_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        push,
  input  logic [25:0] push_line,
  input  logic [1:0]  push_way,
  output logic        full,
  input  logic        pop,
  output logic        head_valid,
  output logic [25:0] head_line,
  output logic [1:0]  head_way
);

  logic [7:0][27:0] entry;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       count;

  // Push comes from a register, so full counts the line on its way in.
  assign full = count[3] | ((count == 4'd7) & push);
  assign head_valid = count != 4'd0;
  assign {head_line, head_way} = entry[read_pointer];

  // write each entry through its own clock gate
  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic entry_clock;

    tsu_clock_gate u_gate (
      .clk(clk),
      .enable(push & (write_pointer == 3'(index))),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry[index] <= {push_line, push_way};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  // Clock gates stay open while scan_en is 1, so the checks are off in shift.
  a_no_overflow: assert property (@(posedge clk) disable iff (reset || scan_en) push |-> !count[3]);
  a_no_underflow: assert property (@(posedge clk) disable iff (reset || scan_en) pop |-> head_valid);

endmodule
