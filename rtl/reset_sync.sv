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

  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
