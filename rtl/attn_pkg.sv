// Shared sizes, formats and constants of the attention engine.
package attn_pkg;

  // SIZING
  localparam int LANES = 16;                  // multiply lanes per tile, 16 or 8
  localparam int GROUPS = 64 / LANES;         // accumulator groups, one per lane-sized slice
  localparam int KEY_CYCLES = 64 / LANES;     // cycles per key in one tile

  // LANES must divide a 16-value word and a 32-value block
  localparam bit LANES_OK = (LANES == 16) || (LANES == 8);

  // STORAGE
  localparam int SLOTS = 64;                  // keys and values per tile
  localparam int WORD_BITS = 128;             // 16 INT8 values
  localparam int SCALE_BITS = 8;              // E8M0 block scale

  // NUMBER FORMATS
  localparam int SCORE_BITS = 16;             // signed Q8.8
  localparam int DIFF_BITS = 17;              // score minus maximum, one bit wider
  localparam int MAX_BITS = 9;                // signed integer running maximum
  localparam int WEIGHT_BITS = 15;            // unsigned Q1.14, at most 1.0
  localparam int SUM_BITS = 21;               // unsigned Q7.14 tile sum
  localparam int ACC_BITS = 28;               // signed tile accumulator entry
  localparam int SHIFT_CLAMP = 31;            // largest rescale shift applied

  localparam int MERGE_SUM_BITS = 23;         // four tile sums
  localparam int MERGE_ACC_BITS = 30;         // four tile accumulators

  // PARTITION BUSES
  localparam int PT_ACC_PER_BEAT = 16;
  localparam int PT_DATA_BITS = PT_ACC_PER_BEAT * ACC_BITS;
  localparam int CV_LATENCY = 4;              // second beat in to first word out

  // MESSAGE KINDS ON rx_sb[2:0]
  localparam logic [2:0] KIND_KEY = 3'd1;
  localparam logic [2:0] KIND_VALUE = 3'd2;
  localparam logic [2:0] KIND_QUERY = 3'd3;

  // BROADCAST KINDS ON bc_kind
  localparam logic [1:0] BC_KEY = 2'd1;
  localparam logic [1:0] BC_VALUE = 2'd2;
  localparam logic [1:0] BC_QUERY = 2'd3;

  // 2^(i/16) in Q1.14, i = 0..16
  localparam logic [15:0] EXP2_TABLE [0:16] = '{
    16'd16384, 16'd17109, 16'd17867, 16'd18658, 16'd19484, 16'd20347,
    16'd21247, 16'd22188, 16'd23170, 16'd24196, 16'd25268, 16'd26386,
    16'd27554, 16'd28774, 16'd30048, 16'd31379, 16'd32768
  };

endpackage
