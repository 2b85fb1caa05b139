// Value side of a tile: weighted values aligned to the row's reference and accumulated.
module tile_value
  import attn_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,
  input  logic                        head_valid,
  input  logic [SCALE_BITS-1:0]       head_scale0,
  input  logic [SCALE_BITS-1:0]       head_scale1,
  input  logic [4:0]                  head_rise,
  input  logic [WEIGHT_BITS-1:0]      head_weight,
  output logic                        pop,
  output logic                        value_read,
  output logic [7:0]                  value_address,
  input  logic [WORD_BITS-1:0]        value_data,
  input  logic                        take,
  input  logic                        pull,
  input  logic [1:0]                  beat,
  input  logic signed [MAX_BITS-1:0]  row_max,
  output logic                        pt_ready,
  output logic signed [MAX_BITS-1:0]  pt_max,
  output logic [SUM_BITS-1:0]         pt_sum,
  output logic [SCALE_BITS-1:0]       pt_ref,
  output logic                        pt_valid,
  output logic [PT_DATA_BITS-1:0]     pt_data
);

  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int BEAT_SHIFT = GROUP_BITS - 2;
  localparam int BLOCK_SHIFT = GROUP_BITS - 1;
  localparam logic [GROUP_BITS-1:0] LAST_GROUP = GROUP_BITS'(GROUPS - 1);

  // ISSUE AND HOLD-OFF
  // A group of the row's first slot overwrites entries that may still wait
  // to be pulled, so it issues only once their beat is pulled. A pull seen in
  // the issue cycle is enough, because the update comes four cycles later.
  logic [5:0]            slot;
  logic [GROUP_BITS-1:0] group;
  logic [3:0]            pending;
  logic [1:0]            group_beat;
  logic                  first_slot;
  logic                  row_end;
  logic                  hold;
  logic                  issue;

  assign group_beat = 2'(group >> BEAT_SHIFT);
  assign first_slot = slot == 6'd0;
  assign row_end = slot == 6'(SLOTS - 1) && group == LAST_GROUP;
  assign hold = first_slot && pending[group_beat] && !(pull && beat == group_beat);

  // the row's set register must be free before the row can end
  assign issue = head_valid && !hold && !(row_end && pt_ready);
  assign pop = issue && group == LAST_GROUP;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot <= '0;
      group <= '0;
    end else if (issue) begin
      group <= group + 1'b1;
      if (group == LAST_GROUP) begin
        slot <= slot + 1'b1;
      end
    end
  end

  // Pending bits are set when the row's last group issues, so that the next
  // row cannot slip in before the row end.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 4'b0000;
    end else if (issue && row_end) begin
      pending <= 4'b1111;
    end else if (pull) begin
      pending[beat] <= 1'b0;
    end
  end

  assign value_read = issue && (LANES == 16 || !group[0]);
  assign value_address = {slot, group_beat};

  // SLOT VALUES
  logic                    v1_valid;
  logic [GROUP_BITS-1:0]   v1_group;
  logic                    v1_first;
  logic                    v1_row_end;
  logic [WEIGHT_BITS-1:0]  v1_weight;
  logic [4:0]              v1_rise;
  logic [SCALE_BITS-1:0]   v1_scale0;
  logic [SCALE_BITS-1:0]   v1_scale1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      v1_valid <= 1'b0;
    end else begin
      v1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      v1_group <= group;
      v1_first <= first_slot;
      v1_row_end <= row_end;
      v1_weight <= head_weight;
      v1_rise <= head_rise;
      v1_scale0 <= head_scale0;
      v1_scale1 <= head_scale1;
    end
  end

  // REFERENCE AND SUM
  // Slot values are written by the slot's first group at one stage and read
  // by all its groups one stage later, before the next slot can reach them.
  logic [SCALE_BITS-1:0] reference;
  logic [SCALE_BITS-1:0] reference_rise;
  logic [SUM_BITS-1:0]   sum;
  logic [SUM_BITS-1:0]   sum_shifted;
  logic [SCALE_BITS-1:0] slot_scale;
  logic [SCALE_BITS-1:0] reference_next;

  assign slot_scale = (v1_scale0 > v1_scale1) ? v1_scale0 : v1_scale1;
  assign reference_next = (v1_first || slot_scale > reference) ? slot_scale : reference;

  logic reference_clk;

  clock_gate u_reference_gate (
    .clk         (clk),
    .enable      (v1_valid && v1_group == '0),
    .test_enable (scan_en),
    .gated_clk   (reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    reference <= reference_next;
    reference_rise <= reference_next - reference;
    sum_shifted <= v1_first ? '0 : sum >> v1_rise;
  end

  // WEIGHTED VALUES
  logic                    v2_valid;
  logic [GROUP_BITS-1:0]   v2_group;
  logic                    v2_first;
  logic                    v2_row_end;
  logic [WEIGHT_BITS-1:0]  v2_weight;
  logic [4:0]              v2_rise;
  logic [SCALE_BITS-1:0]   v2_scale;
  logic [LANES*8-1:0]      value_lanes;
  logic                    v2_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      v2_valid <= 1'b0;
    end else begin
      v2_valid <= v1_valid;
    end
  end

  clock_gate u_v2_gate (
    .clk         (clk),
    .enable      (v1_valid),
    .test_enable (scan_en),
    .gated_clk   (v2_clk)
  );

  always_ff @(posedge v2_clk) begin
    v2_group <= v1_group;
    v2_first <= v1_first;
    v2_row_end <= v1_row_end;
    v2_weight <= v1_weight;
    v2_rise <= v1_rise;
    v2_scale <= v1_group[BLOCK_SHIFT] ? v1_scale1 : v1_scale0;
  end

  logic [4:0] rescale;
  logic [8:0] rescale_wide;

  assign rescale_wide = 9'(v2_rise) + 9'(reference_rise);

  logic sum_clk;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (v2_valid && v2_group == '0),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= sum_shifted + SUM_BITS'(v2_weight);
    if (v2_first) begin
      rescale <= 5'd0;
    end else begin
      rescale <= (rescale_wide > 9'(SHIFT_CLAMP)) ? 5'(SHIFT_CLAMP) : rescale_wide[4:0];
    end
  end

  if (LANES == 16) begin : g_word_value
    assign value_lanes = value_data;
  end else begin : g_half_value
    assign value_lanes = v2_group[0] ? value_data[WORD_BITS-1:WORD_BITS/2] : value_data[WORD_BITS/2-1:0];
  end

  // The 15 x 8 product is split by value nibble over two stages, because as
  // one multiplier it is the longest path of the tile.
  logic [17:0]             low_products [LANES];
  logic signed [17:0]      high_products [LANES];
  logic [4:0]              align;
  logic                    v3_valid;
  logic [GROUP_BITS-1:0]   v3_group;
  logic                    v3_first;
  logic                    v3_row_end;
  logic [SCALE_BITS-1:0]   scale_gap;
  logic                    v3_clk;

  assign scale_gap = reference - v2_scale;

  clock_gate u_v3_gate (
    .clk         (clk),
    .enable      (v2_valid),
    .test_enable (scan_en),
    .gated_clk   (v3_clk)
  );

  always_ff @(posedge v3_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      low_products[lane] <= 18'(v2_weight * value_lanes[8*lane +: 4]);
      high_products[lane] <= 18'($signed({1'b0, v2_weight}) * $signed(value_lanes[8*lane+4 +: 4]));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      v3_valid <= 1'b0;
    end else begin
      v3_valid <= v2_valid;
    end
  end

  always_ff @(posedge v3_clk) begin
    align <= (scale_gap > 8'(SHIFT_CLAMP)) ? 5'(SHIFT_CLAMP) : scale_gap[4:0];
    v3_group <= v2_group;
    v3_first <= v2_first;
    v3_row_end <= v2_row_end;
  end

  // ALIGNMENT
  logic [LANES*22-1:0]     terms;
  logic                    v4_valid;
  logic [GROUP_BITS-1:0]   v4_group;
  logic                    v4_first;
  logic                    v4_row_end;
  logic [4:0]              v4_rescale;
  logic                    v4_clk;

  clock_gate u_v4_gate (
    .clk         (clk),
    .enable      (v3_valid),
    .test_enable (scan_en),
    .gated_clk   (v4_clk)
  );

  always_ff @(posedge v4_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [21:0] product;
      product = (22'(high_products[lane]) <<< 4) + $signed({4'd0, low_products[lane]});
      terms[22*lane +: 22] <= product >>> align;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      v4_valid <= 1'b0;
    end else begin
      v4_valid <= v3_valid;
    end
  end

  always_ff @(posedge v4_clk) begin
    v4_group <= v3_group;
    v4_first <= v3_first;
    v4_row_end <= v3_row_end;
    v4_rescale <= rescale;
  end

  // ACCUMULATORS
  tile_accum u_accum (
    .clk      (clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .update   (v4_valid),
    .group    (v4_group),
    .first    (v4_first),
    .rescale  (v4_rescale),
    .terms    (terms),
    .pull     (pull),
    .beat     (beat),
    .pt_valid (pt_valid),
    .pt_data  (pt_data)
  );

  // PARTIAL SET
  logic set_clk;
  logic set_load;

  assign set_load = v4_valid && v4_row_end;

  clock_gate u_set_gate (
    .clk         (clk),
    .enable      (set_load || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (set_clk)
  );

  always_ff @(posedge set_clk) begin
    pt_max <= row_max;
    pt_sum <= sum;
    pt_ref <= reference;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pt_ready <= 1'b0;
    end else if (set_load) begin
      pt_ready <= 1'b1;
    end else if (take) begin
      pt_ready <= 1'b0;
    end
  end

endmodule
