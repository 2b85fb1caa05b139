// Merge of the four tiles' partial sets into one row of accumulators and one sum.
module norm_merge
  import attn_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          set_valid,
  input  logic [4*MAX_BITS-1:0]         set_max,
  input  logic [4*SUM_BITS-1:0]         set_sum,
  input  logic [4*SCALE_BITS-1:0]       set_ref,
  input  logic                          acc_valid,
  input  logic [1:0]                    acc_tile,
  input  logic [1:0]                    acc_beat,
  input  logic [PT_DATA_BITS-1:0]       acc_data,
  input  logic                          row_release,   // last entries read by the output stage
  output logic                          ready,
  output logic                          merged,
  output logic [63:0][MERGE_ACC_BITS-1:0] entries,
  output logic [SCALE_BITS-1:0]         top_reference,
  output logic                          sum_valid,
  output logic [MERGE_SUM_BITS-1:0]     merged_sum
);

  localparam int SHIFT_BITS = 5;

  // INPUT REGISTERS
  logic                    set_valid_q;
  logic [4*MAX_BITS-1:0]   set_max_q;
  logic [4*SUM_BITS-1:0]   set_sum_q;
  logic [4*SCALE_BITS-1:0] set_ref_q;
  logic                    acc_valid_q;
  logic [1:0]              acc_tile_q;
  logic [1:0]              acc_beat_q;
  logic [PT_DATA_BITS-1:0] acc_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_valid_q <= 1'b0;
      acc_valid_q <= 1'b0;
    end else begin
      set_valid_q <= set_valid;
      acc_valid_q <= acc_valid;
    end
  end

  // Both gates take their valid straight from the port, because the registered valids
  // come a cycle late. The registers have no reset, so the gates are not forced open in reset.
  logic set_clk;
  logic acc_clk;

  clock_gate u_set_gate (
    .clk         (clk),
    .enable      (set_valid),
    .test_enable (scan_en),
    .gated_clk   (set_clk)
  );

  always_ff @(posedge set_clk) begin
    set_max_q <= set_max;
    set_sum_q <= set_sum;
    set_ref_q <= set_ref;
  end

  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (acc_valid),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_tile_q <= acc_tile;
    acc_beat_q <= acc_beat;
    acc_data_q <= acc_data;
  end

  // ROW CONTROL
  // ready falls on the third edge after a set beat at the pins. The top sends no set beat
  // in the 16 cycles after one, so ready needs no term for a set beat in flight.
  // The register is released once the output stage has read it.
  logic       accept;
  logic       busy;
  logic       merging;
  logic       write;
  logic [3:0] beat_count;
  logic [3:0] group_loaded;

  assign accept = set_valid_q && ready;
  assign write = acc_valid_q && merging;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      ready <= 1'b0;
      merging <= 1'b0;
      merged <= 1'b0;
      beat_count <= 4'd0;
      group_loaded <= 4'd0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
      end else if (row_release) begin
        busy <= 1'b0;
      end
      ready <= !busy || row_release;

      if (accept) begin
        merging <= 1'b1;
        beat_count <= 4'd0;
        group_loaded <= 4'd0;
      end else if (write) begin
        beat_count <= beat_count + 4'd1;
        group_loaded[acc_beat_q] <= 1'b1;
        if (beat_count == 4'd15) begin
          merging <= 1'b0;
        end
      end

      if (write && beat_count == 4'd15) begin
        merged <= 1'b1;
      end else if (row_release) begin
        merged <= 1'b0;
      end
    end
  end

  // LARGEST MAXIMUM AND REFERENCE
  logic signed [MAX_BITS-1:0] tile_max [4];
  logic [SCALE_BITS-1:0]      tile_ref [4];
  logic signed [MAX_BITS-1:0] top_max;
  logic [SCALE_BITS-1:0]      top_ref;
  logic signed [MAX_BITS-1:0] max_pair [2];
  logic [SCALE_BITS-1:0]      ref_pair [2];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      tile_max[t] = set_max_q[MAX_BITS*t +: MAX_BITS];
      tile_ref[t] = set_ref_q[SCALE_BITS*t +: SCALE_BITS];
    end
    for (int i = 0; i < 2; i++) begin
      max_pair[i] = (tile_max[2*i] > tile_max[2*i+1]) ? tile_max[2*i] : tile_max[2*i+1];
      ref_pair[i] = (tile_ref[2*i] > tile_ref[2*i+1]) ? tile_ref[2*i] : tile_ref[2*i+1];
    end
    top_max = (max_pair[0] > max_pair[1]) ? max_pair[0] : max_pair[1];
    top_ref = (ref_pair[0] > ref_pair[1]) ? ref_pair[0] : ref_pair[1];
  end

  // SHIFT AMOUNTS PER TILE
  logic [MAX_BITS-1:0]       max_gap [4];
  logic [MAX_BITS:0]         total_gap [4];
  logic [SHIFT_BITS-1:0]     sum_shift_next [4];
  logic [SHIFT_BITS-1:0]     acc_shift_next [4];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      max_gap[t] = MAX_BITS'(top_max - tile_max[t]);
      total_gap[t] = {1'b0, max_gap[t]} + (MAX_BITS+1)'(top_ref - tile_ref[t]);
      sum_shift_next[t] = (max_gap[t] >= MAX_BITS'(SHIFT_CLAMP)) ? SHIFT_BITS'(SHIFT_CLAMP) : max_gap[t][SHIFT_BITS-1:0];
      acc_shift_next[t] = (total_gap[t] >= (MAX_BITS+1)'(SHIFT_CLAMP)) ? SHIFT_BITS'(SHIFT_CLAMP) : total_gap[t][SHIFT_BITS-1:0];
    end
  end

  // ROW SET REGISTER
  logic                  row_clk;
  logic [SHIFT_BITS-1:0] sum_shift [4];
  logic [SHIFT_BITS-1:0] acc_shift [4];
  logic [SUM_BITS-1:0]   tile_sum [4];

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (accept || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    for (int t = 0; t < 4; t++) begin
      sum_shift[t] <= sum_shift_next[t];
      acc_shift[t] <= acc_shift_next[t];
      tile_sum[t] <= set_sum_q[SUM_BITS*t +: SUM_BITS];
    end
    top_reference <= top_ref;
  end

  // MERGED SUM
  logic                      sum_pending;
  logic [MERGE_SUM_BITS-1:0] sum_total;

  always_comb begin
    sum_total = '0;
    for (int t = 0; t < 4; t++) begin
      sum_total = sum_total + MERGE_SUM_BITS'(tile_sum[t] >> sum_shift[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_pending <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      sum_pending <= accept;
      sum_valid <= sum_pending;
    end
  end

  logic sum_clk;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_pending),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    merged_sum <= sum_total;
  end

  // ALIGN ONE ACCUMULATOR BEAT
  logic [SHIFT_BITS-1:0]                     beat_shift;
  logic [PT_ACC_PER_BEAT-1:0][MERGE_ACC_BITS-1:0] aligned;
  logic [PT_ACC_PER_BEAT-1:0][MERGE_ACC_BITS-1:0] current;
  logic [PT_ACC_PER_BEAT-1:0][MERGE_ACC_BITS-1:0] updated;

  assign beat_shift = acc_shift[acc_tile_q];

  always_comb begin
    for (int i = 0; i < PT_ACC_PER_BEAT; i++) begin
      aligned[i] = MERGE_ACC_BITS'($signed(acc_data_q[ACC_BITS*i +: ACC_BITS]) >>> beat_shift);
      current[i] = entries[PT_ACC_PER_BEAT*acc_beat_q + i];
      updated[i] = group_loaded[acc_beat_q] ? current[i] + aligned[i] : aligned[i];
    end
  end

  // MERGE REGISTER
  for (genvar g = 0; g < 4; g++) begin : g_group
    logic                                           group_clk;
    logic [PT_ACC_PER_BEAT-1:0][MERGE_ACC_BITS-1:0] group_entries;

    clock_gate u_group_gate (
      .clk         (clk),
      .enable      ((write && acc_beat_q == 2'(g)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_entries <= updated;
    end

    assign entries[PT_ACC_PER_BEAT*g +: PT_ACC_PER_BEAT] = group_entries;
  end

endmodule
