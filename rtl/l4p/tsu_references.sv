// Slot reference counts

module tsu_references (
  input  logic            clk,
  input  logic            reset,
  input  logic            take,
  input  logic [3:0][5:0] take_slot,
  input  logic [3:0]      take_needed,
  input  logic            release_valid,
  input  logic [3:0][5:0] release_slot,
  input  logic [3:0]      release_needed,
  output logic [63:0]     referenced
);

  logic [63:0][9:0] count;
  logic [63:0]      raise;
  logic [63:0]      lower;

  // The four tiles of a probe lie in four sets, so a slot rises and falls by
  // at most one in a cycle.
  always_comb begin
    for (int slot = 0; slot < 64; slot++) begin
      raise[slot] = 1'b0;
      lower[slot] = 1'b0;
      for (int tile = 0; tile < 4; tile++) begin
        raise[slot] = raise[slot] | (take & take_needed[tile] & (take_slot[tile] == 6'(slot)));
        lower[slot] = lower[slot] | (release_valid & release_needed[tile] & (release_slot[tile] == 6'(slot)));
      end
    end
  end

  // Take and release both come from registers. The flag is the count's
  // nonzero test, registered.
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      referenced <= '0;
    end else begin
      for (int slot = 0; slot < 64; slot++) begin
        if (raise[slot] & ~lower[slot]) begin
          count[slot] <= count[slot] + 10'd1;
        end else if (lower[slot] & ~raise[slot]) begin
          count[slot] <= count[slot] - 10'd1;
        end
        referenced[slot] <= raise[slot] | (referenced[slot] & ~(lower[slot] & (count[slot] == 10'd1)));
      end
    end
  end

  for (genvar slot = 0; slot < 64; slot++) begin : g_check
    a_flag_set: assert property (@(posedge clk) disable iff (reset) referenced[slot] |-> count[slot] != 10'd0);
    a_flag_clear: assert property (@(posedge clk) disable iff (reset) count[slot] != 10'd0 |-> referenced[slot]);
    a_underflow: assert property (@(posedge clk) disable iff (reset)
      lower[slot] && !raise[slot] |-> count[slot] != 10'd0);
    a_overflow: assert property (@(posedge clk) disable iff (reset)
      raise[slot] && !lower[slot] |-> count[slot] != 10'd1023);
  end

endmodule
