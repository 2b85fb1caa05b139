// Top level of the attention engine: crossings, sequencer and stations around four tiles and NORM.
module sosnar_attn
  import attn_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [255:0] rx_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   rx_sb,         // bits [7:6] reserved
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [255:0] tx_data,

  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         irq,

  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  scan_in,       // bits [23:20] reach the top's own chains in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]  scan_out
);

  // RESETS
  logic core_reset_n;
  logic fab_reset_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .test_mode (test_mode),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_fab_reset (
    .clk       (fab_clk),
    .test_mode (test_mode),
    .rst_in_n  (fab_rst_n),
    .rst_out_n (fab_reset_n)
  );

  // REGISTER ACCESS
  logic        req;
  logic [3:0]  req_index;
  logic        req_write;
  logic [2:0]  req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic [2:0]  status;
  logic [2:0]  status_event;
  logic [2:0]  error_kind;
  logic [1:0]  error_tile;
  logic [2:0]  error_beats;
  logic        busy;
  logic        row_sent;
  logic [23:0] key_pointers;
  logic [23:0] value_pointers;
  logic        rx_enable_next;

  top_ahb_slave u_ahb (
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_reset_n),
    .core_rst_pin_n (core_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq),
    .core_status    (status),
    .req            (req),
    .req_index      (req_index),
    .req_write      (req_write),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .ack_rdata      (ack_rdata)
  );

  top_core_regs u_regs (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .req            (req),
    .req_index      (req_index),
    .req_write      (req_write),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .ack_rdata      (ack_rdata),
    .status_event   (status_event),
    .error_kind     (error_kind),
    .error_tile     (error_tile),
    .error_beats    (error_beats),
    .busy           (busy),
    .row_sent       (row_sent),
    .key_pointers   (key_pointers),
    .value_pointers (value_pointers),
    .rx_enable_next (rx_enable_next),
    .status         (status)
  );

  // INBOUND
  logic         head_valid;
  logic [255:0] head_data;
  logic [5:0]   head_sb;
  logic         pop;

  top_rx_skid u_rx (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .rx_valid       (rx_valid),
    .rx_ready       (rx_ready),
    .rx_data        (rx_data),
    .rx_sb          (rx_sb[5:0]),
    .rx_enable_next (rx_enable_next),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_sb        (head_sb),
    .pop            (pop)
  );

  // SEQUENCER
  logic         cv_in_valid;
  logic         cv_in_second;
  logic [255:0] cv_in_data;
  logic         cv_out_valid;
  logic [127:0] cv_out_data;
  logic [7:0]   cv_out_scale;
  logic         cv_out_nan;
  logic [3:0]   stage_valid;
  logic [1:0]   stage_kind;
  logic [1:0]   stage_chunk;
  logic [5:0]   stage_slot;
  logic [127:0] stage_data;
  logic [7:0]   stage_scale;
  logic         set_taken;
  logic         sequencer_busy;

  top_sequencer u_sequencer (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_sb        (head_sb),
    .pop            (pop),
    .cv_in_valid    (cv_in_valid),
    .cv_in_second   (cv_in_second),
    .cv_in_data     (cv_in_data),
    .cv_out_valid   (cv_out_valid),
    .cv_out_data    (cv_out_data),
    .cv_out_scale   (cv_out_scale),
    .cv_out_nan     (cv_out_nan),
    .stage_valid    (stage_valid),
    .stage_kind     (stage_kind),
    .stage_chunk    (stage_chunk),
    .stage_slot     (stage_slot),
    .stage_data     (stage_data),
    .stage_scale    (stage_scale),
    .set_taken      (set_taken),
    .key_pointers   (key_pointers),
    .value_pointers (value_pointers),
    .status_event   (status_event),
    .error_kind     (error_kind),
    .error_tile     (error_tile),
    .error_beats    (error_beats),
    .busy           (sequencer_busy)
  );

  // BRANCH STATIONS
  logic         bc_valid [4];
  logic [1:0]   bc_kind [4];
  logic [1:0]   bc_chunk [4];
  logic [5:0]   bc_slot [4];
  logic [127:0] bc_data [4];
  logic [7:0]   bc_scale [4];
  logic [3:0]   branch_valid;

  for (genvar tile = 0; tile < 4; tile++) begin : g_branch
    top_bc_station u_station (
      .core_clk   (core_clk),
      .core_rst_n (core_reset_n),
      .scan_en    (scan_en),
      .in_valid   (stage_valid[tile]),
      .in_kind    (stage_kind),
      .in_chunk   (stage_chunk),
      .in_slot    (stage_slot),
      .in_data    (stage_data),
      .in_scale   (stage_scale),
      .bc_valid   (bc_valid[tile]),
      .bc_kind    (bc_kind[tile]),
      .bc_chunk   (bc_chunk[tile]),
      .bc_slot    (bc_slot[tile]),
      .bc_data    (bc_data[tile]),
      .bc_scale   (bc_scale[tile])
    );

    assign branch_valid[tile] = bc_valid[tile];
  end

  // TILES
  logic [3:0]                  pt_ready;
  logic [4 * MAX_BITS - 1:0]   pt_max;
  logic [4 * SUM_BITS - 1:0]   pt_sum;
  logic [4 * SCALE_BITS - 1:0] pt_ref;
  logic [3:0]                  pt_take;
  logic [3:0]                  pt_pull;
  logic [7:0]                  pt_beat;
  logic [3:0]                  pt_valid;
  logic [PT_DATA_BITS - 1:0]   pt_data [4];

  attn_tile u_tile0 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .bc_valid   (bc_valid[0]),
    .bc_kind    (bc_kind[0]),
    .bc_chunk   (bc_chunk[0]),
    .bc_slot    (bc_slot[0]),
    .bc_data    (bc_data[0]),
    .bc_scale   (bc_scale[0]),
    .pt_ready   (pt_ready[0]),
    .pt_max     (pt_max[0 +: MAX_BITS]),
    .pt_sum     (pt_sum[0 +: SUM_BITS]),
    .pt_ref     (pt_ref[0 +: SCALE_BITS]),
    .pt_take    (pt_take[0]),
    .pt_pull    (pt_pull[0]),
    .pt_beat    (pt_beat[1:0]),
    .pt_valid   (pt_valid[0]),
    .pt_data    (pt_data[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  attn_tile u_tile1 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .bc_valid   (bc_valid[1]),
    .bc_kind    (bc_kind[1]),
    .bc_chunk   (bc_chunk[1]),
    .bc_slot    (bc_slot[1]),
    .bc_data    (bc_data[1]),
    .bc_scale   (bc_scale[1]),
    .pt_ready   (pt_ready[1]),
    .pt_max     (pt_max[MAX_BITS +: MAX_BITS]),
    .pt_sum     (pt_sum[SUM_BITS +: SUM_BITS]),
    .pt_ref     (pt_ref[SCALE_BITS +: SCALE_BITS]),
    .pt_take    (pt_take[1]),
    .pt_pull    (pt_pull[1]),
    .pt_beat    (pt_beat[3:2]),
    .pt_valid   (pt_valid[1]),
    .pt_data    (pt_data[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  attn_tile u_tile2 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .bc_valid   (bc_valid[2]),
    .bc_kind    (bc_kind[2]),
    .bc_chunk   (bc_chunk[2]),
    .bc_slot    (bc_slot[2]),
    .bc_data    (bc_data[2]),
    .bc_scale   (bc_scale[2]),
    .pt_ready   (pt_ready[2]),
    .pt_max     (pt_max[2 * MAX_BITS +: MAX_BITS]),
    .pt_sum     (pt_sum[2 * SUM_BITS +: SUM_BITS]),
    .pt_ref     (pt_ref[2 * SCALE_BITS +: SCALE_BITS]),
    .pt_take    (pt_take[2]),
    .pt_pull    (pt_pull[2]),
    .pt_beat    (pt_beat[5:4]),
    .pt_valid   (pt_valid[2]),
    .pt_data    (pt_data[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  attn_tile u_tile3 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .bc_valid   (bc_valid[3]),
    .bc_kind    (bc_kind[3]),
    .bc_chunk   (bc_chunk[3]),
    .bc_slot    (bc_slot[3]),
    .bc_data    (bc_data[3]),
    .bc_scale   (bc_scale[3]),
    .pt_ready   (pt_ready[3]),
    .pt_max     (pt_max[3 * MAX_BITS +: MAX_BITS]),
    .pt_sum     (pt_sum[3 * SUM_BITS +: SUM_BITS]),
    .pt_ref     (pt_ref[3 * SCALE_BITS +: SCALE_BITS]),
    .pt_take    (pt_take[3]),
    .pt_pull    (pt_pull[3]),
    .pt_beat    (pt_beat[7:6]),
    .pt_valid   (pt_valid[3]),
    .pt_data    (pt_data[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // PARTIAL STATION
  logic                        norm_pt_ready;
  logic                        pt_set_valid;
  logic [4 * MAX_BITS - 1:0]   pt_set_max;
  logic [4 * SUM_BITS - 1:0]   pt_set_sum;
  logic [4 * SCALE_BITS - 1:0] pt_set_ref;
  logic                        pt_acc_valid;
  logic [1:0]                  pt_acc_tile;
  logic [1:0]                  pt_acc_beat;
  logic [PT_DATA_BITS - 1:0]   pt_acc_data;
  logic                        partial_busy;

  top_partial_station u_partial (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .scan_en    (scan_en),
    .tile_ready (pt_ready),
    .tile_max   (pt_max),
    .tile_sum   (pt_sum),
    .tile_ref   (pt_ref),
    .tile_take  (pt_take),
    .tile_pull  (pt_pull),
    .tile_beat  (pt_beat),
    .tile_valid (pt_valid),
    .tile_data  (pt_data),
    .norm_ready (norm_pt_ready),
    .set_valid  (pt_set_valid),
    .set_max    (pt_set_max),
    .set_sum    (pt_set_sum),
    .set_ref    (pt_set_ref),
    .acc_valid  (pt_acc_valid),
    .acc_tile   (pt_acc_tile),
    .acc_beat   (pt_acc_beat),
    .acc_data   (pt_acc_data),
    .set_taken  (set_taken),
    .busy       (partial_busy)
  );

  // NORMALIZER
  logic         nm_valid;
  logic [255:0] nm_data;
  logic         nm_credit;

  attn_norm u_norm (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .cv_in_valid  (cv_in_valid),
    .cv_in_second (cv_in_second),
    .cv_in_data   (cv_in_data),
    .cv_out_valid (cv_out_valid),
    .cv_out_data  (cv_out_data),
    .cv_out_scale (cv_out_scale),
    .cv_out_nan   (cv_out_nan),
    .pt_ready     (norm_pt_ready),
    .pt_set_valid (pt_set_valid),
    .pt_set_max   (pt_set_max),
    .pt_set_sum   (pt_set_sum),
    .pt_set_ref   (pt_set_ref),
    .pt_acc_valid (pt_acc_valid),
    .pt_acc_tile  (pt_acc_tile),
    .pt_acc_beat  (pt_acc_beat),
    .pt_acc_data  (pt_acc_data),
    .nm_valid     (nm_valid),
    .nm_data      (nm_data),
    .nm_credit    (nm_credit),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16])
  );

  // OUTBOUND
  logic tx_busy;

  top_tx_station u_tx (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .scan_en    (scan_en),
    .nm_valid   (nm_valid),
    .nm_data    (nm_data),
    .nm_credit  (nm_credit),
    .tx_valid   (tx_valid),
    .tx_ready   (tx_ready),
    .tx_data    (tx_data),
    .set_taken  (set_taken),
    .row_sent   (row_sent),
    .busy       (tx_busy)
  );

  assign busy = sequencer_busy || (branch_valid != 4'b0000) || partial_busy || tx_busy;

  // The top's own chains are stitched in the layout.
  assign scan_out[23:20] = 4'b0000;

endmodule
