// Score side of a tile: key dot products, block scaling, running maximum and weight.
module tile_score
  import attn_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,
  input  logic                        row_ready,
  input  logic                        row_buffer,
  output logic                        row_done,
  output logic                        operand_buffer,
  output logic [$clog2(KEY_CYCLES)-1:0] operand_step,
  output logic                        operand_load,
  input  logic [LANES*8-1:0]          operand,
  output logic                        scale_buffer,
  input  logic [SCALE_BITS-1:0]       query_scale0,
  input  logic [SCALE_BITS-1:0]       query_scale1,
  output logic                        key_read,
  output logic [7:0]                  key_address,
  input  logic [WORD_BITS-1:0]        key_data,
  output logic                        scale_read,
  output logic [7:0]                  scale_address,
  input  logic [15:0]                 scale_data,        // two block scales
  input  logic                        credit,        // a queue entry is free
  output logic                        slot_issue,
  output logic                        scale_write,
  output logic [SCALE_BITS-1:0]       value_scale0,
  output logic [SCALE_BITS-1:0]       value_scale1,
  output logic                        rise_write,
  output logic [4:0]                  rise,
  output logic                        weight_write,
  output logic [WEIGHT_BITS-1:0]      weight,
  output logic signed [MAX_BITS-1:0]  row_max
);

  localparam int STEP_BITS = $clog2(KEY_CYCLES);
  localparam logic [STEP_BITS-1:0] LAST_STEP = STEP_BITS'(KEY_CYCLES - 1);

  // BLOCK TERM RANGE
  // A block sum is 21 bits. With the lower block's exponent at most
  // TERM_BASE its term fits TERM_BITS - 1 bits, so a term saturated at
  // TERM_BITS carries the sign and a magnitude of at least 2^(TERM_BITS - 2)
  // into the sum, far beyond the score's range, and a term that does not
  // saturate is exact.
  localparam int TERM_BASE = 16;
  localparam int TERM_BITS = 21 + TERM_BASE + 1;
  localparam int TERM_LEFT = TERM_BITS - 1;
  localparam int SHIFTED_BITS = 21 + TERM_LEFT;

  // Exponent x = Eq + Ek - 258 of one block term.
  function automatic logic signed [9:0] block_exponent(input logic [7:0] query_scale, input logic [7:0] key_scale);
    return $signed({2'b00, query_scale}) + $signed({2'b00, key_scale}) - 10'sd258;
  endfunction

  // Left flag and amount of the shift that applies one block's exponent,
  // after both exponents are lowered by max(0, min(x0, x1) - TERM_BASE).
  // The lower block's shift then stays within TERM_BASE, so that its term is
  // exact in TERM_BITS; a left shift of TERM_LEFT saturates any nonzero sum.
  function automatic logic [6:0] block_shift(input logic signed [9:0] exponent,
                                             input logic signed [9:0] other);
    logic signed [10:0] lowest;
    logic signed [10:0] offset;
    logic signed [10:0] lowered;
    lowest = (exponent < other) ? 11'(exponent) : 11'(other);
    offset = (lowest > 11'(TERM_BASE)) ? lowest - 11'(TERM_BASE) : 11'sd0;
    lowered = 11'(exponent) - offset;
    if (lowered >= 0) begin
      return {1'b1, (lowered > 11'(TERM_LEFT)) ? 6'(TERM_LEFT) : lowered[5:0]};
    end
    return {1'b0, (lowered < -11'(SHIFT_CLAMP)) ? 6'(SHIFT_CLAMP) : 6'(-lowered)};
  endfunction

  // T[i] - 16384 and ((T[i+1] - T[i]) * j) >> 4 of the interpolated exponential
  function automatic logic [13:0] exp2_base(input logic [3:0] index);
    return 14'(EXP2_TABLE[5'(index)]);
  endfunction

  function automatic logic [10:0] exp2_slope(input logic [7:0] fraction);
    logic [15:0] low;
    logic [15:0] high;
    logic [14:0] product;
    low = EXP2_TABLE[5'(fraction[7:4])];
    high = EXP2_TABLE[5'(fraction[7:4]) + 5'd1];
    product = 11'(high - low) * fraction[3:0];
    return 11'(product >> 4);
  endfunction

  // ISSUE
  logic [5:0]           slot;
  logic [STEP_BITS-1:0] step;
  logic [1:0]           chunk;
  logic                 half;
  logic                 issue;

  assign issue = row_ready && (step != '0 || credit);
  assign slot_issue = issue && step == '0;
  assign row_done = issue && step == LAST_STEP && slot == 6'(SLOTS - 1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot <= '0;
      step <= '0;
    end else if (issue) begin
      step <= step + 1'b1;
      if (step == LAST_STEP) begin
        slot <= slot + 1'b1;
      end
    end
  end

  if (LANES == 16) begin : g_word_steps
    assign chunk = step;
    assign half = 1'b0;
  end else begin : g_half_steps
    assign chunk = step[2:1];
    assign half = step[0];
  end

  assign key_read = issue && !half;
  assign key_address = {slot, chunk};

  // key scales on step 1, value scales on the last step
  assign scale_read = issue && (step == STEP_BITS'(1) || step == LAST_STEP);
  assign scale_address = {1'b0, step == LAST_STEP, slot};

  // STAGE CONTROL
  logic                 stage_valid [1:5];
  logic [STEP_BITS-1:0] stage_step [1:5];
  logic                 stage_buffer [1:2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int stage = 1; stage <= 5; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= issue;
      for (int stage = 2; stage <= 5; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_step[1] <= step;
    stage_buffer[1] <= row_buffer;
    stage_buffer[2] <= stage_buffer[1];
    for (int stage = 2; stage <= 5; stage++) begin
      stage_step[stage] <= stage_step[stage-1];
    end
  end

  assign operand_buffer = stage_buffer[1];
  assign scale_buffer = stage_buffer[2];

  assign operand_step = stage_step[1];
  assign operand_load = stage_valid[1];

  // PRODUCTS AND TREE
  logic [LANES*8-1:0]  key_lanes;
  logic signed [19:0]  partial;

  if (LANES == 16) begin : g_word_key
    assign key_lanes = key_data;
  end else begin : g_half_key
    assign key_lanes = stage_step[2][0] ? key_data[WORD_BITS-1:WORD_BITS/2] : key_data[WORD_BITS/2-1:0];
  end

  tile_dot u_dot (
    .clk           (clk),
    .scan_en       (scan_en),
    .operand_valid (stage_valid[2]),
    .product_valid (stage_valid[3]),
    .query         (operand),
    .key           (key_lanes),
    .partial       (partial)
  );

  // BLOCK EXPONENTS
  // The exponents are captured two cycles after the step 1 read and stay
  // until the next slot's capture, which covers both block sums at either
  // LANES.
  logic signed [9:0] exponent0;
  logic signed [9:0] exponent1;

  always_ff @(posedge clk) begin
    if (stage_valid[2] && stage_step[2] == STEP_BITS'(1)) begin
      exponent0 <= block_exponent(query_scale0, scale_data[7:0]);
      exponent1 <= block_exponent(query_scale1, scale_data[15:8]);
    end
  end

  assign scale_write = stage_valid[2] && stage_step[2] == LAST_STEP;
  assign value_scale0 = scale_data[7:0];
  assign value_scale1 = scale_data[15:8];

  // BLOCK SUMS
  logic signed [20:0] block_sum;
  logic [6:0]         sum_shift;
  logic               block4;
  logic               block5;
  logic               block_start;
  logic               block_end;

  assign block4 = stage_step[4][STEP_BITS-1];
  assign block5 = stage_step[5][STEP_BITS-1];
  assign block_start = stage_step[4][STEP_BITS-2:0] == '0;
  assign block_end = stage_step[5][STEP_BITS-2:0] == '1;

  logic block_clk;

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (stage_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_sum <= block_start ? 21'(partial) : block_sum + 21'(partial);
    sum_shift <= block4 ? block_shift(exponent1, exponent0) : block_shift(exponent0, exponent1);
  end

  // BLOCK TERMS
  // Each term is the block sum times 2^x, floored; only a term beyond the
  // score's reach saturates (see BLOCK TERM RANGE).
  logic signed [SHIFTED_BITS-1:0] shifted_left;
  logic signed [20:0]             shifted_right;
  logic signed [TERM_BITS-1:0]    scaled;
  logic signed [TERM_BITS-1:0]    term0;
  logic signed [TERM_BITS-1:0]    term1;
  logic                           terms_valid;

  localparam logic signed [SHIFTED_BITS-1:0] TERM_HIGH = SHIFTED_BITS'((64'sd1 <<< (TERM_BITS - 1)) - 64'sd1);
  localparam logic signed [SHIFTED_BITS-1:0] TERM_LOW = SHIFTED_BITS'(-(64'sd1 <<< (TERM_BITS - 1)));

  always_comb begin
    shifted_left = SHIFTED_BITS'(block_sum) <<< sum_shift[5:0];
    shifted_right = block_sum >>> sum_shift[4:0];
    if (sum_shift[6]) begin
      if (shifted_left > TERM_HIGH) begin
        scaled = TERM_BITS'(TERM_HIGH);
      end else if (shifted_left < TERM_LOW) begin
        scaled = TERM_BITS'(TERM_LOW);
      end else begin
        scaled = TERM_BITS'(shifted_left);
      end
    end else begin
      scaled = TERM_BITS'(shifted_right);
    end
  end

  logic term0_clk;
  logic term1_clk;

  clock_gate u_term0_gate (
    .clk         (clk),
    .enable      (stage_valid[5] && block_end && !block5),
    .test_enable (scan_en),
    .gated_clk   (term0_clk)
  );

  clock_gate u_term1_gate (
    .clk         (clk),
    .enable      (stage_valid[5] && block_end && block5),
    .test_enable (scan_en),
    .gated_clk   (term1_clk)
  );

  always_ff @(posedge term0_clk) begin
    term0 <= scaled;
  end

  always_ff @(posedge term1_clk) begin
    term1 <= scaled;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      terms_valid <= 1'b0;
    end else begin
      terms_valid <= stage_valid[5] && block_end && block5;
    end
  end

  // SCORE
  // The ceiling is formed beside the sum, from t0 + t1 + 255, so that the
  // loop stage starts from registers alone.
  logic signed [TERM_BITS:0]    term_sum;
  logic signed [TERM_BITS:0]    term_sum_up;
  logic signed [SCORE_BITS-1:0] score;
  logic signed [MAX_BITS-1:0]  ceiling;
  logic                        loop_valid;

  assign term_sum = (TERM_BITS+1)'(term0) + (TERM_BITS+1)'(term1);
  assign term_sum_up = (TERM_BITS+1)'(term0) + (TERM_BITS+1)'(term1) + (TERM_BITS+1)'(255);

  always_ff @(posedge clk) begin
    if (terms_valid) begin
      if (term_sum > (TERM_BITS+1)'(32767)) begin
        score <= 16'sd32767;
        ceiling <= 9'sd128;
      end else if (term_sum < -(TERM_BITS+1)'(32768)) begin
        score <= -16'sd32768;
        ceiling <= -9'sd128;
      end else begin
        score <= 16'(term_sum);
        ceiling <= 9'(term_sum_up >>> 8);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loop_valid <= 1'b0;
    end else begin
      loop_valid <= terms_valid;
    end
  end

  // RUNNING MAXIMUM
  logic [5:0]                  loop_slot;
  logic signed [MAX_BITS-1:0]  maximum;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loop_slot <= '0;
    end else if (loop_valid) begin
      loop_slot <= loop_slot + 1'b1;
    end
  end

  tile_max u_max (
    .clk     (clk),
    .valid   (loop_valid),
    .first   (loop_slot == 6'd0),
    .ceiling (ceiling),
    .maximum (maximum),
    .rise    (rise)
  );

  assign rise_write = loop_valid;

  // WEIGHT
  // The score register holds for a whole slot, so the weight stage reads it
  // one cycle after the maximum without a copy.
  logic [13:0]       base;
  logic [10:0]       slope;
  logic [14:0]       mantissa;
  logic              weight_valid;
  logic              weight_last;
  logic signed [9:0] exponent_shift;

  logic weight_clk;

  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (loop_valid),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    base <= exp2_base(score[7:4]);
    slope <= exp2_slope(score[7:0]);
    weight_last <= loop_slot == 6'(SLOTS - 1);
  end

  assign mantissa = {1'b1, base} + 15'(slope);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= loop_valid;
    end
  end

  assign exponent_shift = 10'(maximum) - 10'($signed(score[15:8]));
  assign weight = (exponent_shift > 10'sd15) ? '0 : mantissa >> exponent_shift[3:0];
  assign weight_write = weight_valid;

  always_ff @(posedge clk) begin
    if (weight_valid && weight_last) begin
      row_max <= maximum;
    end
  end

endmodule
