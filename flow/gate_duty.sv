// Counts the clock cycles in which each clock gate is open, for the power estimate.
module gate_duty (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  longint unsigned cycles = 0;
  longint unsigned open_cycles = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable || test_enable) begin
      open_cycles <= open_cycles + 1;
    end
  end

  final begin
    $display("GATE DUTY %m %0d %0d", open_cycles, cycles);
  end

endmodule

bind clock_gate gate_duty u_duty (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable)
);
