// Bit-exact reference of the attention datapath and the inbound message rules.
package attn_ref_pkg;

  // EXPONENT TABLE
  localparam int EXP2_POINTS [0:16] = '{
    16384, 17109, 17867, 18658, 19484, 20347, 21247, 22188, 23170,
    24196, 25268, 26386, 27554, 28774, 30048, 31379, 32768
  };

  localparam logic [2:0] KIND_KEY = 3'd1;
  localparam logic [2:0] KIND_VALUE = 3'd2;
  localparam logic [2:0] KIND_QUERY = 3'd3;

  // ARITHMETIC
  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int leading_one(longint value);
    for (int i = 62; i >= 0; i--) begin
      if (value[i]) return i;
    end
    return -1;
  endfunction

  function automatic int ceil_256(int value);
    return (value + 255) >>> 8;
  endfunction

  function automatic int int8_at(logic [511:0] elements, int index);
    logic signed [7:0] element;
    element = elements[8*index +: 8];
    return int'(element);
  endfunction

  function automatic bit has_nan(logic [1023:0] vector, int count);
    for (int i = 0; i < count; i++) begin
      if (vector[16*i+7 +: 8] == 8'hFF) return 1'b1;
    end
    return 1'b0;
  endfunction

  // CONVERSION TO MXINT8
  function automatic void convert_block(input logic [511:0] values, output logic [255:0] elements,
                                        output logic [7:0] scale, output bit nan);
    int exponent [32];
    int fraction [32];
    bit sign [32];
    int block_max;
    int magnitude;
    int distance;
    logic [7:0] element;

    block_max = 0;
    nan = 1'b0;
    for (int i = 0; i < 32; i++) begin
      sign[i] = values[16*i+15];
      exponent[i] = int'(values[16*i+7 +: 8]);
      fraction[i] = int'(values[16*i +: 7]);
      if (exponent[i] == 255) begin
        exponent[i] = 254;
        fraction[i] = 127;
        nan = 1'b1;
      end
      block_max = max_int(block_max, exponent[i]);
    end
    scale = block_max[7:0];

    for (int i = 0; i < 32; i++) begin
      magnitude = 0;
      if (exponent[i] > 0) begin
        distance = block_max - exponent[i];
        if (distance <= 8) begin
          magnitude = min_int(127, ((128 + fraction[i]) + (1 << distance)) >> (distance + 1));
        end
      end
      element = sign[i] ? 8'(-magnitude) : 8'(magnitude);
      elements[8*i +: 8] = element;
    end
  endfunction

  // 64 BF16 values to 64 INT8 elements and two block scales {block 1, block 0}
  function automatic void convert_vector(input logic [1023:0] values, output logic [511:0] elements,
                                         output logic [15:0] scales, output bit nan);
    bit nan_block [2];
    for (int b = 0; b < 2; b++) begin
      convert_block(values[512*b +: 512], elements[256*b +: 256], scales[8*b +: 8], nan_block[b]);
    end
    nan = nan_block[0] | nan_block[1];
  endfunction

  // SCORE
  // Block terms are formed at full width, so only their sum saturates. Two 8-bit scales
  // give an exponent of at most 252, and the sum of two terms needs one bit more.
  localparam int TERM_BITS = 21 + 252 + 1;

  function automatic int score(logic [511:0] query, logic [15:0] query_scales,
                               logic [511:0] key, logic [15:0] key_scales);
    int product;
    int exponent;
    logic signed [TERM_BITS-1:0] term;
    logic signed [TERM_BITS-1:0] total;
    total = '0;
    for (int b = 0; b < 2; b++) begin
      product = 0;
      for (int i = 32*b; i < 32*b + 32; i++) product += int8_at(query, i) * int8_at(key, i);
      exponent = int'(query_scales[8*b +: 8]) + int'(key_scales[8*b +: 8]) - 258;
      term = TERM_BITS'(product);
      if (exponent >= 0) term = term <<< exponent;
      else term = term >>> (-exponent);
      total += term;
    end
    if (total > TERM_BITS'(32767)) return 32767;
    if (total < TERM_BITS'(-32768)) return -32768;
    return int'(total);
  endfunction

  // BASE-2 WEIGHT
  function automatic int weight(int argument);
    int whole;
    int part;
    int index;
    int step;
    int mantissa;
    whole = argument >>> 8;
    part = argument & 255;
    index = part >> 4;
    step = part & 15;
    mantissa = EXP2_POINTS[index] + (((EXP2_POINTS[index+1] - EXP2_POINTS[index]) * step) >> 4);
    if (-whole >= 16) return 0;
    return mantissa >> (-whole);
  endfunction

  // BF16 RESULT
  function automatic logic [15:0] to_bf16(int merged, longint merged_sum, int reference);
    int sum_msb;
    longint sum_normal;
    longint reciprocal;
    longint magnitude;
    int value_msb;
    longint value_normal;
    longint product;
    int high;
    int significand;
    bit round_bit;
    bit sticky;
    int exponent;
    bit sign;

    if (merged == 0) return 16'h0000;
    sign = merged < 0;
    magnitude = sign ? -longint'(merged) : longint'(merged);

    sum_msb = leading_one(merged_sum);
    sum_normal = merged_sum << (22 - sum_msb);
    reciprocal = ((longint'(1) << 38) - 1) / sum_normal;

    value_msb = leading_one(magnitude);
    if (value_msb >= 15) value_normal = magnitude >> (value_msb - 15);
    else value_normal = magnitude << (15 - value_msb);

    product = value_normal * reciprocal;
    high = product[31] ? 31 : 30;
    significand = int'((product >> (high - 7)) & 255);
    round_bit = product[high-8];
    sticky = (product & ((longint'(1) << (high - 8)) - 1)) != 0;
    if (round_bit && (sticky || significand[0])) significand++;
    if (significand == 256) begin
      significand = 128;
      high++;
    end

    exponent = high + value_msb - sum_msb + reference - 37;
    if (exponent >= 255) return sign ? 16'hFF7F : 16'h7F7F;
    if (exponent <= 0) return sign ? 16'h8000 : 16'h0000;
    return {sign, exponent[7:0], significand[6:0]};
  endfunction

  // ENGINE MODEL
  typedef struct packed {
    logic [1023:0] data;
    logic          defined;
  } row_t;

  // What a row did, kept so that a run can show it reached the case it was written for
  typedef struct packed {
    logic [3:0][8:0]  maximum;
    logic [3:0][8:0]  first_max;
    logic [3:0][7:0]  reference;
    logic [3:0][6:0]  rises;
    logic [15:0]      saturated_high;
    logic [15:0]      saturated_low;
    logic [4:0]       sum_msb;        // leading one of the merged sum
  } row_stats_t;

  class attn_model;
    logic [511:0] key_elements [4][64];
    logic [15:0]  key_scales [4][64];
    logic [511:0] value_elements [4][64];
    logic [15:0]  value_scales [4][64];
    bit           key_loaded [4][64];
    bit           value_loaded [4][64];
    int           key_pointer [4];
    int           value_pointer [4];

    logic [2:0]   status;
    logic [2:0]   status_unknown;     // bits that the specification leaves open
    logic [31:0]  error_info;         // ERR_INFO as read
    int           rows_sent;
    int           rows_queued;

    logic [255:0] beats [4];
    logic [7:0]   first_sideband;
    int           beat_count;

    row_t         expected [$];
    row_stats_t   stats [$];

    function new();
      for (int t = 0; t < 4; t++) begin
        for (int n = 0; n < 64; n++) begin
          key_elements[t][n] = '0;
          key_scales[t][n] = '0;
          value_elements[t][n] = '0;
          value_scales[t][n] = '0;
        end
      end
      core_reset();
    endfunction

    // Memory contents stay, but nothing counts as loaded.
    function void core_reset();
      for (int t = 0; t < 4; t++) begin
        key_pointer[t] = 0;
        value_pointer[t] = 0;
        for (int n = 0; n < 64; n++) begin
          key_loaded[t][n] = 1'b0;
          value_loaded[t][n] = 1'b0;
        end
      end
      status = '0;
      status_unknown = '0;
      error_info = '0;
      rows_sent = 0;
      rows_queued = 0;
      beat_count = 0;
      first_sideband = '0;
      expected.delete();
    endfunction

    // A write that leaves FRAME and KIND clear empties ERR_INFO.
    function void clear_status(logic [2:0] mask);
      status &= ~mask;
      status_unknown &= ~mask;
      if (status[2:1] == 2'b00) error_info = '0;
    endfunction

    function logic [31:0] key_pointer_word();
      logic [31:0] word;
      word = '0;
      for (int t = 0; t < 4; t++) word[6*t +: 6] = 6'(key_pointer[t]);
      return word;
    endfunction

    function logic [31:0] value_pointer_word();
      logic [31:0] word;
      word = '0;
      for (int t = 0; t < 4; t++) word[6*t +: 6] = 6'(value_pointer[t]);
      return word;
    endfunction

    function bit window_loaded();
      for (int t = 0; t < 4; t++) begin
        for (int n = 0; n < 64; n++) begin
          if (!key_loaded[t][n] || !value_loaded[t][n]) return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // INBOUND BEATS
    // A reserved kind is found on the first beat of its message and a framing error on
    // the beat that ends it, so both set their STATUS bit and ERR_INFO on that beat.
    function void add_beat(logic [255:0] data, logic [7:0] sideband);
      bit ends;
      bit framed;
      bit reserved;
      if (beat_count == 0) first_sideband = sideband;
      beats[beat_count] = data;
      beat_count++;
      ends = sideband[5] || beat_count == 4;
      framed = sideband[5] && beat_count == 4;
      reserved = first_sideband[2:0] != KIND_KEY && first_sideband[2:0] != KIND_VALUE &&
                 first_sideband[2:0] != KIND_QUERY;
      if (reserved && beat_count == 1) begin
        status[2] = 1'b1;
        record_error(ends, 1'b1);
      end else if (ends && !framed) begin
        record_error(1'b1, 1'b0);
      end
      if (ends) begin
        end_message(framed);
        beat_count = 0;
      end
    endfunction

    // The first error is kept until a write empties the record.
    function void record_error(bit frame, bit reserved);
      if (error_info[31]) return;
      error_info = {1'b1, 13'd0, reserved, frame, 5'd0, 3'(beat_count), 2'd0, first_sideband[4:3], 1'b0,
                    first_sideband[2:0]};
    endfunction

    function void end_message(bit framed);
      logic [2:0] kind;
      int tile;
      logic [1023:0] values;
      logic [511:0] elements;
      logic [15:0] scales;
      bit nan;
      bit any_nan;
      bit block_nan;

      kind = first_sideband[2:0];
      tile = int'(first_sideband[4:3]);
      values = '0;
      for (int c = 0; c < beat_count; c++) values[256*c +: 256] = beats[c];
      any_nan = has_nan(values, 16 * beat_count);
      block_nan = has_nan(values, 32 * (beat_count / 2));

      // Reserved kinds are never converted, so they never set NAN.
      if (kind != KIND_KEY && kind != KIND_VALUE && kind != KIND_QUERY) begin
        if (!framed) status[1] = 1'b1;
        return;
      end

      // A complete block sets NAN even in a discarded message. A lone first beat is left open.
      if (!framed) begin
        status[1] = 1'b1;
        if (block_nan) status[0] = 1'b1;
        else if (any_nan) status_unknown[0] = 1'b1;
        if (kind != KIND_QUERY) partial_load(kind, tile, values);
        return;
      end

      convert_vector(values, elements, scales, nan);
      if (nan) status[0] = 1'b1;
      case (kind)
        KIND_KEY: begin
          key_elements[tile][key_pointer[tile]] = elements;
          key_scales[tile][key_pointer[tile]] = scales;
          key_loaded[tile][key_pointer[tile]] = 1'b1;
          key_pointer[tile] = (key_pointer[tile] + 1) % 64;
        end
        KIND_VALUE: begin
          value_elements[tile][value_pointer[tile]] = elements;
          value_scales[tile][value_pointer[tile]] = scales;
          value_loaded[tile][value_pointer[tile]] = 1'b1;
          value_pointer[tile] = (value_pointer[tile] + 1) % 64;
        end
        default: begin
          expected.push_back(compute_row(elements, scales));
          rows_queued++;
        end
      endcase
    endfunction

    // A load cut short keeps its pointer and the scale word, but may have written some
    // mantissa words. The slot stays defined only if every word it may have written
    // equals the stored one; a block seen only by its first beat is taken as converted alone.
    function void partial_load(logic [2:0] kind, int tile, logic [1023:0] values);
      logic [511:0] block;
      logic [255:0] elements;
      logic [7:0] scale;
      bit nan;
      int slot;
      bit same;
      logic [511:0] stored;

      slot = (kind == KIND_KEY) ? key_pointer[tile] : value_pointer[tile];
      stored = (kind == KIND_KEY) ? key_elements[tile][slot] : value_elements[tile][slot];
      same = 1'b1;
      for (int b = 0; b < 2; b++) begin
        if (beat_count > 2 * b) begin
          block = '0;
          block[255:0] = beats[2*b];
          if (beat_count > 2 * b + 1) block[511:256] = beats[2*b+1];
          convert_block(block, elements, scale, nan);
          if (beat_count > 2 * b + 1) begin
            if (elements != stored[256*b +: 256]) same = 1'b0;
          end else begin
            if (elements[127:0] != stored[256*b +: 128]) same = 1'b0;
          end
        end
      end
      if (!same) begin
        if (kind == KIND_KEY) key_loaded[tile][slot] = 1'b0;
        else value_loaded[tile][slot] = 1'b0;
      end
    endfunction

    // QUERY ROW
    function row_t compute_row(logic [511:0] query, logic [15:0] query_scales);
      row_t row;
      row_stats_t row_stats;
      int tile_max [4];
      int tile_sum [4];
      int tile_reference [4];
      int accumulator [4][64];
      int s;
      int d;
      int rise;
      int argument;
      int p;
      int value_max;
      int next_reference;
      int growth;
      int block_shift;
      int u;
      int top_max;
      int top_reference;
      longint merged_sum;
      int merged;
      int shift;

      row_stats = '0;
      for (int t = 0; t < 4; t++) begin
        for (int n = 0; n < 64; n++) begin
          s = score(query, query_scales, key_elements[t][n], key_scales[t][n]);
          if (s == 32767) row_stats.saturated_high++;
          if (s == -32768) row_stats.saturated_low++;

          if (n == 0) begin
            tile_max[t] = ceil_256(s);
            rise = 0;
            row_stats.first_max[t] = 9'(tile_max[t]);
          end else begin
            d = s - 256 * tile_max[t];
            rise = (d > 0) ? ceil_256(d) : 0;
            tile_max[t] += rise;
            if (rise > 0) row_stats.rises[t]++;
          end
          argument = s - 256 * tile_max[t];
          p = weight(argument);
          tile_sum[t] = (n == 0) ? p : ((tile_sum[t] >> min_int(rise, 31)) + p);

          value_max = max_int(int'(value_scales[t][n][7:0]), int'(value_scales[t][n][15:8]));
          if (n == 0) begin
            tile_reference[t] = value_max;
            growth = 0;
          end else begin
            next_reference = max_int(tile_reference[t], value_max);
            growth = next_reference - tile_reference[t];
            tile_reference[t] = next_reference;
          end

          for (int j = 0; j < 64; j++) begin
            block_shift = tile_reference[t] - int'(value_scales[t][n][8*(j/32) +: 8]);
            u = (p * int8_at(value_elements[t][n], j)) >>> min_int(block_shift, 31);
            if (n == 0) accumulator[t][j] = u;
            else accumulator[t][j] = (accumulator[t][j] >>> min_int(rise + growth, 31)) + u;
          end
        end
        row_stats.maximum[t] = 9'(tile_max[t]);
        row_stats.reference[t] = 8'(tile_reference[t]);
      end

      // NORMALIZER
      top_max = tile_max[0];
      top_reference = tile_reference[0];
      for (int t = 1; t < 4; t++) begin
        top_max = max_int(top_max, tile_max[t]);
        top_reference = max_int(top_reference, tile_reference[t]);
      end
      merged_sum = 0;
      for (int t = 0; t < 4; t++) begin
        merged_sum += longint'(tile_sum[t] >> min_int(top_max - tile_max[t], 31));
      end
      row_stats.sum_msb = 5'(leading_one(merged_sum));
      for (int j = 0; j < 64; j++) begin
        merged = 0;
        for (int t = 0; t < 4; t++) begin
          shift = min_int(top_max - tile_max[t] + top_reference - tile_reference[t], 31);
          merged += accumulator[t][j] >>> shift;
        end
        row.data[16*j +: 16] = to_bf16(merged, merged_sum, top_reference);
      end

      row.defined = window_loaded();
      stats.push_back(row_stats);
      return row;
    endfunction

  endclass

endpackage
