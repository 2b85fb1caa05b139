// One merged entry times the reciprocal, rounded to BF16 over five stages.
module norm_bf16_lane
  import attn_pkg::*;
(
  input  logic [3:0]                stage_clk,   // one gated clock per stage
  input  logic [MERGE_ACC_BITS-1:0] entry,
  input  logic [15:0]               quotient,
  input  logic signed [9:0]         exponent_base,   // Rm - kL - 7
  output logic [15:0]               value
);

  localparam int TOP = MERGE_ACC_BITS - 1;

  // MAGNITUDE
  logic                      sign_1;
  logic [MERGE_ACC_BITS-1:0] magnitude_1;

  always_ff @(posedge stage_clk[0]) begin
    sign_1 <= entry[TOP];
    magnitude_1 <= entry[TOP] ? -entry : entry;
  end

  // LEADING ONE AND SIGNIFICAND
  logic [MERGE_ACC_BITS-1:0] normalized;
  logic [4:0]                zeros;

  always_comb begin
    normalized = magnitude_1;
    zeros = 5'd0;
    if (normalized[TOP -: 16] == 16'd0) begin
      normalized = normalized << 16;
      zeros = zeros + 5'd16;
    end
    if (normalized[TOP -: 8] == 8'd0) begin
      normalized = normalized << 8;
      zeros = zeros + 5'd8;
    end
    if (normalized[TOP -: 4] == 4'd0) begin
      normalized = normalized << 4;
      zeros = zeros + 5'd4;
    end
    if (normalized[TOP -: 2] == 2'd0) begin
      normalized = normalized << 2;
      zeros = zeros + 5'd2;
    end
    if (!normalized[TOP]) begin
      normalized = normalized << 1;
      zeros = zeros + 5'd1;
    end
  end

  logic        sign_2;
  logic        zero_2;
  logic [15:0] significand_2;
  logic [4:0]  zeros_2;

  always_ff @(posedge stage_clk[1]) begin
    sign_2 <= sign_1;
    zero_2 <= !normalized[TOP];
    significand_2 <= normalized[TOP -: 16];
    zeros_2 <= zeros;
  end

  // PRODUCT WITH THE RECIPROCAL
  // The 16 by 16 product is split into two halves over two stages to meet the clock.
  logic              sign_3;
  logic              zero_3;
  logic [23:0]       upper_3;
  logic [23:0]       lower_3;
  logic signed [9:0] exponent_3;

  always_ff @(posedge stage_clk[2]) begin
    sign_3 <= sign_2;
    zero_3 <= zero_2;
    upper_3 <= significand_2 * quotient[15:8];
    lower_3 <= significand_2 * quotient[7:0];
    exponent_3 <= exponent_base + 10'(TOP) - 10'(zeros_2);
  end

  logic              sign_4;
  logic              zero_4;
  logic [31:0]       product_4;
  logic signed [9:0] exponent_4;

  always_ff @(posedge stage_clk[3]) begin
    sign_4 <= sign_3;
    zero_4 <= zero_3;
    product_4 <= {upper_3, 8'd0} + {8'd0, lower_3};
    exponent_4 <= exponent_3;
  end

  // ROUNDING TO NEAREST EVEN
  logic              high;
  logic [6:0]        kept;
  logic              round_bit;
  logic              sticky;
  logic              carry;
  logic [6:0]        fraction;
  logic signed [9:0] exponent;

  always_comb begin
    high = product_4[31];
    kept = high ? product_4[30:24] : product_4[29:23];
    round_bit = high ? product_4[23] : product_4[22];
    sticky = high ? (product_4[22:0] != 23'd0) : (product_4[21:0] != 22'd0);
    {carry, fraction} = kept + 8'(round_bit && (sticky || kept[0]));
    exponent = exponent_4 + 10'(high) + 10'(carry);
    if (zero_4) begin
      value = 16'h0000;
    end else if (exponent >= 10'sd255) begin
      value = {sign_4, 15'h7F7F};
    end else if (exponent <= 10'sd0) begin
      value = {sign_4, 15'h0000};
    end else begin
      value = {sign_4, exponent[7:0], fraction};
    end
  end

endmodule
