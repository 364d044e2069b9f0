// Reuse clear premise of the tsu_l4p issue stage

module reuse_clear_premise (
  input logic            clk,
  input logic            reset,
  input logic            reuse_clear,
  input logic [5:0]      reuse_clear_slot,
  input logic            issue_valid,
  input logic            issue_second,
  input logic            stall,
  input logic            issue_free,
  input logic [3:0][5:0] issue_slot,
  input logic [3:0]      issue_needed
);

  int checked = 0;
  int holding = 0;

  // compare each clear with the needed slots of the probe in issue
  always @(posedge clk) begin
    if (!reset && reuse_clear && issue_valid) begin
      checked++;
      if (stall || (issue_second && !issue_free)) holding++;
      for (int tile = 0; tile < 4; tile++) begin
        if (issue_needed[tile] && issue_slot[tile] == reuse_clear_slot) begin
          $error("reuse clear of slot %0d names needed tile %0d of the probe in issue (second %0b, stall %0b)",
                 reuse_clear_slot, tile, issue_second, stall);
        end
      end
    end
  end

  // Start the summary with "- " so that the bench's verdict stays the last line that the run loop reads.
  final begin
    $display("- reuse clear premise: %0d clears checked, %0d while the probe stalls or holds in its second cycle",
             checked, holding);
  end

endmodule

bind tsu_issue reuse_clear_premise u_reuse_clear_premise (.*);
