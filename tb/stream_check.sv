// Valid and ready rules of one stream port, including its reset window.
`timescale 1ns / 1ps
module stream_check (
  input logic         clk,
  input logic         rst_n,          // reset pin of the stream's clock domain
  input logic         dut_is_source,  // 1 for tx, 0 for rx
  input logic         valid,
  input logic         ready,
  input logic [263:0] payload
);

  // SAMPLES
  // Values are taken at the falling edge, half a cycle before the rising edge that acts on them.
  logic         sample_valid = 1'b0;
  logic         sample_ready = 1'b0;
  logic [263:0] sample_payload = '0;

  always @(negedge clk) begin
    sample_valid = valid;
    sample_ready = ready;
    sample_payload = payload;
  end

  // RESET WINDOW
  int   low_edges = 0;
  int   high_edges = 0;
  bit   armed = 1'b0;
  bit   waiting = 1'b0;
  logic [263:0] held_payload = '0;
  bit   normal;
  bit   quiet;

  bit failed = 1'b0;

  function automatic void fail(string message);
    if (failed) return;
    failed = 1'b1;
    $display("%m: %s at %0t", message, $time);
    $display("BENCH FAIL stream protocol");
    $finish;
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      low_edges++;
      high_edges = 0;
    end else begin
      high_edges++;
      low_edges = 0;
    end
    if (high_edges == 4) armed = 1'b1;

    // Logic enters reset on the second edge after the pin falls and the port stays
    // closed until the edge after the one on which it leaves.
    quiet = (low_edges >= 3) || (low_edges == 0 && high_edges <= 3);
    normal = armed && ((low_edges >= 1 && low_edges <= 2) || high_edges >= 4);

    if (quiet) begin
      if (dut_is_source && sample_valid !== 1'b0) fail("valid not low during reset");
      if (!dut_is_source && sample_ready !== 1'b0) fail("ready not low during reset");
      waiting = 1'b0;
    end else if (normal) begin
      if (dut_is_source && $isunknown(sample_valid)) fail("valid unknown");
      if (!dut_is_source && $isunknown(sample_ready)) fail("ready unknown");
      if (waiting) begin
        if (sample_valid !== 1'b1) fail("valid dropped before the beat was taken");
        if (sample_payload !== held_payload) fail("payload changed before the beat was taken");
      end
      waiting = (sample_valid === 1'b1) && (sample_ready !== 1'b1);
      held_payload = sample_payload;
    end else begin
      waiting = 1'b0;
    end
  end

endmodule
