// Random source and BF16 stimulus functions for the top-level testbench.
package bench_pkg;

  // Own generator, so that every simulator draws the same stimulus from one seed.
  class bench_random;
    logic [31:0] state;

    function new(int unsigned seed);
      state = 32'h9E3779B9 ^ seed;
      if (state == 0) state = 32'h1;
      repeat (8) void'(next());
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    // BF16 with a random sign and fraction and an exponent field in [low, high]
    function logic [15:0] bf16(int low, int high);
      logic [31:0] bits;
      logic [7:0] exponent;
      exponent = 8'(range(low, high));
      bits = next();
      return {bits[7], exponent, bits[6:0]};
    endfunction

    function logic [15:0] bf16_positive(int low, int high);
      logic [15:0] value;
      value = bf16(low, high);
      value[15] = 1'b0;
      return value;
    endfunction

    function logic [1023:0] vector(int low, int high);
      logic [1023:0] values;
      for (int i = 0; i < 64; i++) values[16*i +: 16] = bf16(low, high);
      return values;
    endfunction
  endclass

  // BF16 of a whole number of at most eight significant bits, so exact
  function automatic logic [15:0] bf16_integer(int value);
    int magnitude;
    int msb;
    logic [15:0] result;
    if (value == 0) return 16'h0000;
    magnitude = (value < 0) ? -value : value;
    msb = 0;
    for (int i = 0; i < 31; i++) begin
      if (magnitude[i]) msb = i;
    end
    result[15] = value < 0;
    result[14:7] = 8'(127 + msb);
    result[6:0] = (msb >= 7) ? 7'(magnitude >> (msb - 7)) : 7'(magnitude << (7 - msb));
    return result;
  endfunction

  // BF16 of +/- 2^power
  function automatic logic [15:0] bf16_power(bit sign, int power);
    return {sign, 8'(127 + power), 7'd0};
  endfunction

  // BF16 of value * 2^(scale - 133), which converts back to value in a block of that scale
  function automatic logic [15:0] bf16_scaled(int value, int scale);
    logic [15:0] result;
    result = bf16_integer(value);
    if (value != 0) result[14:7] = 8'(int'(result[14:7]) + scale - 133);
    return result;
  endfunction

  // Every exponent field moved by the same amount; zeros stay zero
  function automatic logic [1023:0] rescale(logic [1023:0] values, int power);
    logic [1023:0] result;
    result = values;
    for (int i = 0; i < 64; i++) begin
      if (values[16*i+7 +: 8] != 0) result[16*i+7 +: 8] = 8'(int'(values[16*i+7 +: 8]) + power);
    end
    return result;
  endfunction

endpackage
