// Slot reference counts

module tsu_references (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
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
  //
  // Each set's counts and flags change only on a raise or a lower in the set,
  // so they are clocked through one gate per set. A gate per slot would open
  // less often but costs more in gates than it saves.
  for (genvar set = 0; set < 16; set++) begin : g_set
    logic set_clock;

    tsu_clock_gate u_gate (
      .clk(clk),
      .enable(reset | (|raise[4 * set +: 4]) | (|lower[4 * set +: 4])),
      .test_enable(scan_en),
      .gated_clk(set_clock)
    );

    always_ff @(posedge set_clock) begin
      if (reset) begin
        count[4 * set +: 4] <= '0;
        referenced[4 * set +: 4] <= '0;
      end else begin
        for (int slot = 4 * set; slot < 4 * set + 4; slot++) begin
          if (raise[slot] & ~lower[slot]) begin
            count[slot] <= count[slot] + 10'd1;
          end else if (lower[slot] & ~raise[slot]) begin
            count[slot] <= count[slot] - 10'd1;
          end
          referenced[slot] <= raise[slot] | (referenced[slot] & ~(lower[slot] & (count[slot] == 10'd1)));
        end
      end
    end
  end

  for (genvar slot = 0; slot < 64; slot++) begin : g_check
    // Clock gates stay open while scan_en is 1, so the checks are off in shift.
    a_flag_set: assert property (@(posedge clk) disable iff (reset || scan_en) referenced[slot] |-> count[slot] != 10'd0);
    a_flag_clear: assert property (@(posedge clk) disable iff (reset || scan_en) count[slot] != 10'd0 |-> referenced[slot]);
    a_underflow: assert property (@(posedge clk) disable iff (reset || scan_en)
      lower[slot] && !raise[slot] |-> count[slot] != 10'd0);
    a_overflow: assert property (@(posedge clk) disable iff (reset || scan_en)
      raise[slot] && !lower[slot] |-> count[slot] != 10'd1023);
  end

endmodule
