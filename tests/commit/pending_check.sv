// Pending commit check

// Fail the run wherever a commit is pending with no shadow load armed. The mutants pending_kept_at_load and
// set_on_any_start could differ from the RTL at the ports only there.
module pending_check (
  input logic clk,
  input logic reset_n,
  input logic commit_pending,
  input logic load_armed
);

  int unsigned checked;

  always @(posedge clk) begin
    if (reset_n) begin
      checked <= checked + 1;
      if (commit_pending && !load_armed) begin
        $error("PENDING FAIL at %0t: a commit is pending with no shadow load armed", $time);
      end
    end
  end

  final begin
    $display("PENDING %0d clk edges checked", checked);
  end

endmodule

bind dmr_ctrl pending_check u_pending_check (
  .clk            (clk),
  .reset_n        (reset_n),
  .commit_pending (commit_pending),
  .load_armed     (load_armed)
);
