// Reciprocal of the merged sum by restoring division, one quotient bit a cycle.
module norm_reciprocal
  import attn_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      start,
  input  logic [MERGE_SUM_BITS-1:0] sum,
  input  logic                      take,
  output logic                      done,
  output logic [15:0]               quotient,
  output logic [4:0]                sum_position
);

  localparam int SUM_TOP = MERGE_SUM_BITS - 1;

  function automatic logic [4:0] leading_one(input logic [MERGE_SUM_BITS-1:0] value);
    logic [4:0] position;
    position = 5'd0;
    for (int i = 0; i < MERGE_SUM_BITS; i++) begin
      if (value[i]) begin
        position = 5'(i);
      end
    end
    return position;
  endfunction

  // CONTROL
  logic       dividing;
  logic [3:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dividing <= 1'b0;
      done <= 1'b0;
      step <= 4'd0;
    end else begin
      if (start) begin
        dividing <= 1'b1;
        step <= 4'd0;
      end else if (dividing) begin
        step <= step + 4'd1;
        if (step == 4'd15) begin
          dividing <= 1'b0;
        end
      end
      if (start || take) begin
        done <= 1'b0;
      end else if (dividing && step == 4'd15) begin
        done <= 1'b1;
      end
    end
  end

  // NORMALIZED DIVISOR
  logic [MERGE_SUM_BITS-1:0] divisor;
  logic [4:0]                position;
  logic                      divisor_clk;

  assign position = leading_one(sum);

  // The datapath has no reset and is read only after a start, so its gates stay closed in reset.
  clock_gate u_divisor_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (divisor_clk)
  );

  always_ff @(posedge divisor_clk) begin
    divisor <= sum << (5'(SUM_TOP) - position);
    sum_position <= position;
  end

  // DIVISION STEP
  // The dividend is 2^38 - 1, so every step shifts in a one and the remainder starts at 2^22 - 1.
  logic [MERGE_SUM_BITS-1:0] remainder;
  logic [MERGE_SUM_BITS:0]   trial;
  logic [MERGE_SUM_BITS+1:0] difference;
  logic                      remainder_clk;
  logic                      quotient_clk;

  assign trial = {remainder, 1'b1};
  assign difference = {1'b0, trial} - {2'b00, divisor};

  clock_gate u_remainder_gate (
    .clk         (clk),
    .enable      (start || dividing),
    .test_enable (scan_en),
    .gated_clk   (remainder_clk)
  );

  always_ff @(posedge remainder_clk) begin
    if (start) begin
      remainder <= {1'b0, {SUM_TOP{1'b1}}};
    end else if (difference[MERGE_SUM_BITS+1]) begin
      remainder <= trial[MERGE_SUM_BITS-1:0];
    end else begin
      remainder <= difference[MERGE_SUM_BITS-1:0];
    end
  end

  clock_gate u_quotient_gate (
    .clk         (clk),
    .enable      (dividing),
    .test_enable (scan_en),
    .gated_clk   (quotient_clk)
  );

  always_ff @(posedge quotient_clk) begin
    quotient <= {quotient[14:0], !difference[MERGE_SUM_BITS+1]};
  end

endmodule
