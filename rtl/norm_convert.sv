// BF16 to MXINT8 block converter, one word out per beat in.
module norm_convert (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_second,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [7:0]   out_scale,
  output logic         out_nan
);

  // EXPONENT OF ONE VALUE
  // Inf and NaN count as the largest finite exponent.
  function automatic logic [7:0] clean_exponent(input logic [7:0] exponent);
    if (exponent == 8'hFF) begin
      return 8'hFE;
    end
    return exponent;
  endfunction

  function automatic logic [7:0] larger(input logic [7:0] a, input logic [7:0] b);
    return (a > b) ? a : b;
  endfunction

  // LARGEST EXPONENT OF A BEAT
  function automatic logic [7:0] beat_largest(input logic [255:0] data);
    logic [7:0][7:0] level8;
    logic [3:0][7:0] level4;
    logic [1:0][7:0] level2;
    for (int i = 0; i < 8; i++) begin
      level8[i] = larger(clean_exponent(data[32*i+7 +: 8]), clean_exponent(data[32*i+23 +: 8]));
    end
    for (int i = 0; i < 4; i++) begin
      level4[i] = larger(level8[2*i], level8[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      level2[i] = larger(level4[2*i], level4[2*i+1]);
    end
    return larger(level2[0], level2[1]);
  endfunction

  function automatic logic beat_special(input logic [255:0] data);
    logic special;
    special = 1'b0;
    for (int i = 0; i < 16; i++) begin
      special = special | (data[16*i+14 -: 8] == 8'hFF);
    end
    return special;
  endfunction

  // ONE VALUE, SHIFTED TO THE BLOCK SCALE
  // Rounding and sign wait for the output stage to keep this path short.
  function automatic logic [7:0] align(input logic [14:0] value, input logic [7:0] scale);
    logic [7:0] exponent;
    logic [7:0] significand;
    logic [7:0] distance;
    exponent = value[14:7];
    significand = {1'b1, value[6:0]};
    if (exponent == 8'hFF) begin
      exponent = 8'hFE;
      significand = 8'hFF;
    end
    distance = scale - exponent;
    if (exponent == 8'd0 || distance > 8'd7) begin
      return 8'd0;
    end
    return significand >> distance[2:0];
  endfunction

  // ROUNDING AND SIGN
  // Adding one and halving rounds to nearest with ties away from zero.
  function automatic logic [7:0] to_int8(input logic sign, input logic [7:0] shifted);
    logic [7:0] magnitude;
    magnitude = {1'b0, shifted[7:1]} + {7'd0, shifted[0]};
    if (magnitude[7]) begin
      magnitude = 8'd127;
    end
    return sign ? -magnitude : magnitude;
  endfunction

  // INPUT REGISTER
  logic         beat_valid;
  logic         beat_second;
  logic [255:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
    end
  end

  // The gate takes the valid straight from its port, because beat_valid comes a cycle
  // late. The beat registers have no reset, so the gate is not forced open in reset.
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_second <= in_second;
    beat_data <= in_data;
  end

  logic [7:0] beat_scale;
  logic       beat_nan;

  assign beat_scale = beat_largest(beat_data);
  assign beat_nan = beat_special(beat_data);

  // FIRST BEAT HOLD
  logic         first_enable;
  logic         first_clk;
  logic [255:0] first_data;
  logic [7:0]   first_scale;
  logic         first_nan;

  assign first_enable = beat_valid && !beat_second;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= beat_data;
    first_scale <= beat_scale;
    first_nan <= beat_nan;
  end

  // SECOND BEAT HOLD AND BLOCK SCALE
  logic         second_enable;
  logic         second_clk;
  logic [255:0] second_data;
  logic [7:0]   block_scale;
  logic         block_nan;

  assign second_enable = beat_valid && beat_second;

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_data <= beat_data;
    block_scale <= larger(first_scale, beat_scale);
    block_nan <= first_nan || beat_nan;
  end

  // PIPELINE CONTROL
  logic first_turn;
  logic second_turn;
  logic word_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_turn <= 1'b0;
      second_turn <= 1'b0;
      word_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      first_turn <= second_enable;
      second_turn <= first_turn;
      word_valid <= first_turn || second_turn;
      out_valid <= word_valid;
    end
  end

  // ALIGNMENT, ONE BEAT A CYCLE
  logic [255:0]      source;
  logic [15:0]       word_sign;
  logic [15:0][7:0]  word_shifted;

  assign source = first_turn ? first_data : second_data;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      word_sign[i] = source[16*i+15];
      word_shifted[i] = align(source[16*i +: 15], block_scale);
    end
  end

  // WORD REGISTER
  logic              word_clk;
  logic [15:0]       sign_data;
  logic [15:0][7:0]  shifted_data;
  logic [7:0]   word_scale;
  logic         word_nan;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (first_turn || second_turn || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    sign_data <= word_sign;
    shifted_data <= word_shifted;
    word_scale <= block_scale;
    word_nan <= block_nan;
  end

  // OUTPUT REGISTER
  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (word_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    for (int i = 0; i < 16; i++) begin
      out_data[8*i +: 8] <= to_int8(sign_data[i], shifted_data[i]);
    end
    out_scale <= word_scale;
    out_nan <= word_nan;
  end

endmodule
