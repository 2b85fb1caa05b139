// Attention tile: holds 64 keys and values and scores each query row against them.
module attn_tile
  import attn_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        bc_valid,
  input  logic [1:0]                  bc_kind,
  input  logic [1:0]                  bc_chunk,
  input  logic [5:0]                  bc_slot,
  input  logic [WORD_BITS-1:0]        bc_data,
  input  logic [SCALE_BITS-1:0]       bc_scale,
  output logic                        pt_ready,
  output logic [MAX_BITS-1:0]         pt_max,
  output logic [SUM_BITS-1:0]         pt_sum,
  output logic [SCALE_BITS-1:0]       pt_ref,
  input  logic                        pt_take,
  input  logic                        pt_pull,
  input  logic [1:0]                  pt_beat,
  output logic                        pt_valid,
  output logic [PT_DATA_BITS-1:0]     pt_data,
  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        test_mode,    // no function inside the tile
  input  logic [3:0]                  scan_in,      // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                  scan_out
);

  // LANE COUNT CHECK
  if (!LANES_OK) begin : g_lanes_check
    $error("attn_pkg::LANES must be 16 or 8");
  end

  // INPUT REGISTERS
  logic                   reset_n;
  logic                   in_valid;
  logic [1:0]             in_kind;
  logic [1:0]             in_chunk;
  logic [5:0]             in_slot;
  logic [WORD_BITS-1:0]   in_data;
  logic [SCALE_BITS-1:0]  in_scale;
  logic                   in_take;
  logic                   in_pull;
  logic [1:0]             in_beat;
  logic                   input_clk;
  logic                   beat_clk;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      in_take <= 1'b0;
      in_pull <= 1'b0;
    end else begin
      in_valid <= bc_valid;
      in_take <= pt_take;
      in_pull <= pt_pull;
    end
  end

  // Every use of the word and its fields is qualified by in_valid, and every
  // use of the beat by in_pull, so both load only with their valid.
  clock_gate u_input_gate (
    .clk         (core_clk),
    .enable      (bc_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_kind <= bc_kind;
    in_chunk <= bc_chunk;
    in_slot <= bc_slot;
    in_data <= bc_data;
    in_scale <= bc_scale;
  end

  clock_gate u_beat_gate (
    .clk         (core_clk),
    .enable      (pt_pull),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    in_beat <= pt_beat;
  end

  // LOADS
  logic                   load_key;
  logic                   load_value;
  logic                   load_query;
  logic                   load_scale;
  logic [SCALE_BITS-1:0]  first_block_scale;

  assign load_key = in_valid && in_kind == BC_KEY;
  assign load_value = in_valid && in_kind == BC_VALUE;
  assign load_query = in_valid && in_kind == BC_QUERY;
  assign load_scale = (load_key || load_value) && in_chunk == 2'd3;

  always_ff @(posedge core_clk) begin
    if ((load_key || load_value) && !in_chunk[1]) begin
      first_block_scale <= in_scale;
    end
  end

  // MEMORIES
  // Loads arrive only while no query is buffered or running, so a write never
  // meets a read and the write simply takes the port.
  logic                   key_read;
  logic [7:0]             key_address;
  logic [WORD_BITS-1:0]   key_data;
  logic                   value_read;
  logic [7:0]             value_address;
  logic [WORD_BITS-1:0]   value_data;
  logic                   scale_read;
  logic [7:0]             scale_address;
  logic [15:0]            scale_data;

  sram_256x128 u_key_ram (
    .clk         (core_clk),
    .rst_n       (reset_n),
    .test_enable (scan_en),
    .ce          (load_key || key_read),
    .we          (load_key),
    .addr        (load_key ? {in_slot, in_chunk} : key_address),
    .wdata       (in_data),
    .rdata       (key_data)
  );

  sram_256x128 u_value_ram (
    .clk         (core_clk),
    .rst_n       (reset_n),
    .test_enable (scan_en),
    .ce          (load_value || value_read),
    .we          (load_value),
    .addr        (load_value ? {in_slot, in_chunk} : value_address),
    .wdata       (in_data),
    .rdata       (value_data)
  );

  sram_256x32 #(
    .READ_BITS (16)                         // upper half is written as zero
  ) u_scale_ram (
    .clk         (core_clk),
    .rst_n       (reset_n),
    .test_enable (scan_en),
    .ce          (load_scale || scale_read),
    .we          (load_scale),
    .addr        (load_scale ? {1'b0, load_value, in_slot} : scale_address),
    .wdata       ({16'd0, in_scale, first_block_scale}),
    .rdata       (scale_data)
  );

  // QUERY BUFFERS
  logic                   row_ready;
  logic                   row_buffer;
  logic                   row_done;
  logic                   operand_buffer;
  logic [$clog2(KEY_CYCLES)-1:0] operand_step;
  logic                   operand_load;
  logic [LANES*8-1:0]     operand;
  logic                   scale_buffer;
  logic [SCALE_BITS-1:0]  query_scale0;
  logic [SCALE_BITS-1:0]  query_scale1;

  tile_query u_query (
    .clk            (core_clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .load           (load_query),
    .load_chunk     (in_chunk),
    .load_data      (in_data),
    .load_scale     (in_scale),
    .row_done       (row_done),
    .row_ready      (row_ready),
    .row_buffer     (row_buffer),
    .operand_buffer (operand_buffer),
    .operand_step   (operand_step),
    .operand_load   (operand_load),
    .operand        (operand),
    .scale_buffer   (scale_buffer),
    .query_scale0   (query_scale0),
    .query_scale1   (query_scale1)
  );

  // SCORE SIDE
  logic                         credit;
  logic                         slot_issue;
  logic                         scale_write;
  logic [SCALE_BITS-1:0]        value_scale0;
  logic [SCALE_BITS-1:0]        value_scale1;
  logic                         rise_write;
  logic [4:0]                   rise;
  logic                         weight_write;
  logic [WEIGHT_BITS-1:0]       weight;
  logic signed [MAX_BITS-1:0]   row_max;

  tile_score u_score (
    .clk            (core_clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .row_ready      (row_ready),
    .row_buffer     (row_buffer),
    .row_done       (row_done),
    .operand_buffer (operand_buffer),
    .operand_step   (operand_step),
    .operand_load   (operand_load),
    .operand        (operand),
    .scale_buffer   (scale_buffer),
    .query_scale0   (query_scale0),
    .query_scale1   (query_scale1),
    .key_read       (key_read),
    .key_address    (key_address),
    .key_data       (key_data),
    .scale_read     (scale_read),
    .scale_address  (scale_address),
    .scale_data     (scale_data),
    .credit         (credit),
    .slot_issue     (slot_issue),
    .scale_write    (scale_write),
    .value_scale0   (value_scale0),
    .value_scale1   (value_scale1),
    .rise_write     (rise_write),
    .rise           (rise),
    .weight_write   (weight_write),
    .weight         (weight),
    .row_max        (row_max)
  );

  // SLOT QUEUE
  logic                    head_valid;
  logic [SCALE_BITS-1:0]   head_scale0;
  logic [SCALE_BITS-1:0]   head_scale1;
  logic [4:0]              head_rise;
  logic [WEIGHT_BITS-1:0]  head_weight;
  logic                    pop;

  tile_queue u_queue (
    .clk          (core_clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .credit       (credit),
    .slot_issue   (slot_issue),
    .scale_write  (scale_write),
    .value_scale0 (value_scale0),
    .value_scale1 (value_scale1),
    .rise_write   (rise_write),
    .rise         (rise),
    .weight_write (weight_write),
    .weight       (weight),
    .head_valid   (head_valid),
    .head_scale0  (head_scale0),
    .head_scale1  (head_scale1),
    .head_rise    (head_rise),
    .head_weight  (head_weight),
    .pop          (pop)
  );

  // VALUE SIDE
  tile_value u_value (
    .clk           (core_clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_scale0   (head_scale0),
    .head_scale1   (head_scale1),
    .head_rise     (head_rise),
    .head_weight   (head_weight),
    .pop           (pop),
    .value_read    (value_read),
    .value_address (value_address),
    .value_data    (value_data),
    .take          (in_take),
    .pull          (in_pull),
    .beat          (in_beat),
    .row_max       (row_max),
    .pt_ready      (pt_ready),
    .pt_max        (pt_max),
    .pt_sum        (pt_sum),
    .pt_ref        (pt_ref),
    .pt_valid      (pt_valid),
    .pt_data       (pt_data)
  );

  // SCAN
  assign scan_out = 4'b0000;

endmodule
