// Normalizer partition: inbound format converter and the row normalizer.
module attn_norm
  import attn_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,

  // CONVERTER
  input  logic                          cv_in_valid,
  input  logic                          cv_in_second,
  input  logic [255:0]                  cv_in_data,
  output logic                          cv_out_valid,
  output logic [WORD_BITS-1:0]          cv_out_data,
  output logic [SCALE_BITS-1:0]         cv_out_scale,
  output logic                          cv_out_nan,

  // PARTIAL SETS AND ACCUMULATORS
  output logic                          pt_ready,
  input  logic                          pt_set_valid,
  input  logic [4*MAX_BITS-1:0]         pt_set_max,
  input  logic [4*SUM_BITS-1:0]         pt_set_sum,
  input  logic [4*SCALE_BITS-1:0]       pt_set_ref,
  input  logic                          pt_acc_valid,
  input  logic [1:0]                    pt_acc_tile,
  input  logic [1:0]                    pt_acc_beat,
  input  logic [PT_DATA_BITS-1:0]       pt_acc_data,

  // OUTPUT BEATS
  output logic                          nm_valid,
  output logic [255:0]                  nm_data,
  input  logic                          nm_credit,

  // SCAN
  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          test_mode,   // no reset synchronizer in this partition
  input  logic [3:0]                    scan_in,     // joined to the chains when they are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                    scan_out
);

  assign scan_out = 4'd0;

  // CONVERTER
  norm_convert u_convert (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (cv_in_valid),
    .in_second (cv_in_second),
    .in_data   (cv_in_data),
    .out_valid (cv_out_valid),
    .out_data  (cv_out_data),
    .out_scale (cv_out_scale),
    .out_nan   (cv_out_nan)
  );

  // MERGE
  logic                              merged;
  logic [63:0][MERGE_ACC_BITS-1:0]   entries;
  logic [SCALE_BITS-1:0]             top_reference;
  logic                              sum_valid;
  logic [MERGE_SUM_BITS-1:0]         merged_sum;
  logic                              row_release;

  norm_merge u_merge (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .set_valid     (pt_set_valid),
    .set_max       (pt_set_max),
    .set_sum       (pt_set_sum),
    .set_ref       (pt_set_ref),
    .acc_valid     (pt_acc_valid),
    .acc_tile      (pt_acc_tile),
    .acc_beat      (pt_acc_beat),
    .acc_data      (pt_acc_data),
    .row_release   (row_release),
    .ready         (pt_ready),
    .merged        (merged),
    .entries       (entries),
    .top_reference (top_reference),
    .sum_valid     (sum_valid),
    .merged_sum    (merged_sum)
  );

  // RECIPROCAL OF THE SUM
  logic        reciprocal_done;
  logic [15:0] quotient;
  logic [4:0]  sum_position;
  logic        take;

  norm_reciprocal u_reciprocal (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start        (sum_valid),
    .sum          (merged_sum),
    .take         (take),
    .done         (reciprocal_done),
    .quotient     (quotient),
    .sum_position (sum_position)
  );

  // BF16 OUTPUT
  norm_output u_output (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .merged          (merged),
    .entries         (entries),
    .top_reference   (top_reference),
    .reciprocal_done (reciprocal_done),
    .quotient        (quotient),
    .sum_position    (sum_position),
    .take            (take),
    .row_release     (row_release),
    .credit          (nm_credit),
    .out_valid       (nm_valid),
    .out_data        (nm_data)
  );

endmodule
