// Two query buffers of a tile and the lane operand taken from them.
module tile_query
  import attn_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    load,          // query word at the input register
  input  logic [1:0]              load_chunk,
  input  logic [WORD_BITS-1:0]    load_data,
  input  logic [SCALE_BITS-1:0]   load_scale,
  input  logic                    row_done,      // last key word of the row issued
  output logic                    row_ready,
  output logic                    row_buffer,
  input  logic                    operand_buffer,
  input  logic [$clog2(KEY_CYCLES)-1:0] operand_step,   // lane slice of the query
  input  logic                    operand_load,  // a key step is one cycle past issue
  output logic [LANES*8-1:0]      operand,
  input  logic                    scale_buffer,
  output logic [SCALE_BITS-1:0]   query_scale0,
  output logic [SCALE_BITS-1:0]   query_scale1
);

  logic [1:0]                  filled;
  logic                        write_buffer;
  logic [WORD_BITS-1:0]        words [2][4];
  logic [SCALE_BITS-1:0]       scales [2][2];
  logic [WORD_BITS-1:0]        selected_word;

  // BUFFER STATE
  wire commit = load && load_chunk == 2'd3;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      filled <= 2'b00;
      write_buffer <= 1'b0;
      row_buffer <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (commit && write_buffer == b[0]) begin
          filled[b] <= 1'b1;
        end else if (row_done && row_buffer == b[0]) begin
          filled[b] <= 1'b0;
        end
      end
      if (commit) begin
        write_buffer <= ~write_buffer;
      end
      if (row_done) begin
        row_buffer <= ~row_buffer;
      end
    end
  end

  assign row_ready = filled[row_buffer];

  // WORD STORAGE
  // One gate per buffer word, so a word load needs no hold multiplexer.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar c = 0; c < 4; c++) begin : g_word
      logic word_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      ((load && load_chunk == c && write_buffer == b) || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      logic [WORD_BITS-1:0] word;

      always_ff @(posedge word_clk) begin
        word <= load_data;
      end

      assign words[b][c] = word;

      // block scale travels with the first word of its block
      if (c % 2 == 0) begin : g_scale
        logic [SCALE_BITS-1:0] scale;

        always_ff @(posedge word_clk) begin
          scale <= load_scale;
        end

        assign scales[b][c / 2] = scale;
      end
    end
  end

  // LANE OPERAND
  logic operand_clk;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  if (LANES == 16) begin : g_full_word
    assign selected_word = words[operand_buffer][operand_step];

    always_ff @(posedge operand_clk) begin
      operand <= selected_word;
    end
  end else begin : g_half_word
    assign selected_word = words[operand_buffer][operand_step[2:1]];

    always_ff @(posedge operand_clk) begin
      operand <= operand_step[0] ? selected_word[WORD_BITS-1:WORD_BITS/2] : selected_word[WORD_BITS/2-1:0];
    end
  end

  assign query_scale0 = scales[scale_buffer][0];
  assign query_scale1 = scales[scale_buffer][1];

endmodule
