// Two-flop reset synchronizer with a test-mode bypass.
module reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,     // reset pin, asynchronous to clk
  output logic rst_out_n     // reset for synchronous use in the clk domain
);

  logic stage1;
  logic stage2;

  // Assertion is synchronized too, so no register sees the reset change inside its setup window.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // TEST BYPASS
  // The two terms are kept apart so that synthesis builds no consensus term,
  // which would let the raw pin reach the logic with test_mode at 0.
  (* keep *) logic bypass_term;
  (* keep *) logic synchronized_term;

  assign bypass_term = test_mode & rst_in_n;
  assign synchronized_term = ~test_mode & stage2;
  assign rst_out_n = bypass_term | synchronized_term;

endmodule
