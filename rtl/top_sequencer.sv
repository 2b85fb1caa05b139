// Job sequencer: message framing, the converter round trip, slot pointers and broadcast staging.
module top_sequencer
  import attn_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         head_valid,
  input  logic [255:0] head_data,
  input  logic [5:0]   head_sb,
  output logic         pop,

  output logic         cv_in_valid,
  output logic         cv_in_second,
  output logic [255:0] cv_in_data,
  input  logic         cv_out_valid,
  input  logic [127:0] cv_out_data,
  input  logic [7:0]   cv_out_scale,
  input  logic         cv_out_nan,

  output logic [3:0]   stage_valid,    // one bit per target tile
  output logic [1:0]   stage_kind,
  output logic [1:0]   stage_chunk,
  output logic [5:0]   stage_slot,
  output logic [127:0] stage_data,
  output logic [7:0]   stage_scale,

  input  logic         set_taken,      // a row's sets have left all four tiles
  output logic [23:0]  key_pointers,
  output logic [23:0]  value_pointers,
  output logic [2:0]   status_event,   // NAN, FRAME, KIND
  output logic [2:0]   error_kind,     // first beat's kind of the message at the head
  output logic [1:0]   error_tile,
  output logic [2:0]   error_beats,    // beats of that message up to the head, 1 to 4
  output logic         busy
);

  localparam int WORD_DELAY = CV_LATENCY + 1;  // second beat at cv_in to first word in our input register

  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] tile;
    logic       block;
    logic       bad;     // fourth beat arrived without last
  } block_info_t;

  // FRAMING
  logic       in_message;
  logic [1:0] beat_index;
  logic [1:0] message_kind;    // 0 for a reserved kind
  logic [1:0] message_tile;
  logic [2:0] message_sb_kind; // reserved codes included
  logic [1:0] queries_out;     // queries framed but whose sets are not yet taken

  logic [1:0] index_now;
  logic [2:0] sb_kind;
  logic [1:0] kind_now;
  logic [1:0] tile_now;
  logic       last;
  logic       start_allowed;
  logic       message_end;
  logic       frame_good;
  logic       query_framed;

  assign sb_kind = head_sb[2:0];
  assign index_now = in_message ? beat_index : 2'd0;
  assign kind_now = in_message ? message_kind : ((sb_kind >= KIND_KEY && sb_kind <= KIND_QUERY) ? sb_kind[1:0] : 2'd0);
  assign tile_now = in_message ? message_tile : head_sb[4:3];
  assign last = head_sb[5];

  // A load waits for every earlier row to leave the tiles, and a query for a free query buffer.
  always_comb begin
    case (kind_now)
      BC_KEY, BC_VALUE: start_allowed = (queries_out == 2'd0);
      BC_QUERY: start_allowed = (queries_out != 2'd2);
      default: start_allowed = 1'b1;
    endcase
  end

  assign pop = head_valid && (in_message || start_allowed);
  assign message_end = last || (index_now == 2'd3);
  assign frame_good = last && (index_now == 2'd3);
  assign query_framed = pop && frame_good && (kind_now == BC_QUERY);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_message <= 1'b0;
      beat_index <= 2'd0;
      queries_out <= 2'd0;
    end else begin
      if (pop) begin
        in_message <= !message_end;
        beat_index <= index_now + 2'd1;
      end
      queries_out <= queries_out + {1'b0, query_framed} - {1'b0, set_taken};
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop && !in_message) begin
      message_kind <= kind_now;
      message_tile <= tile_now;
      message_sb_kind <= sb_kind;
    end
  end

  // CONVERTER INPUT
  // The data flops follow the buffer head on every edge, so the pop decision reaches only the valid flop.
  logic convert;

  assign convert = pop && (kind_now != 2'd0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cv_in_valid <= 1'b0;
    end else begin
      cv_in_valid <= convert;
    end
  end

  always_ff @(posedge core_clk) begin
    cv_in_second <= index_now[0];
    cv_in_data <= head_data;
  end

  // BLOCK DELAY LINE
  // Each second beat carries its message's details until the block's two words return.
  logic [WORD_DELAY + 1:0] line_valid;
  block_info_t             line_info [WORD_DELAY + 2];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[WORD_DELAY:0], convert && index_now[0]};
    end
  end

  always_ff @(posedge core_clk) begin
    line_info[0] <= '{
      kind:  kind_now,
      tile:  tile_now,
      block: index_now[1],
      bad:   (index_now == 2'd3) && !last
    };
    for (int stage = 1; stage < WORD_DELAY + 2; stage++) begin
      line_info[stage] <= line_info[stage - 1];
    end
  end

  // CONVERTER OUTPUT REGISTER
  logic         word_valid;
  logic [127:0] word_data;
  logic [7:0]   word_scale;
  logic         word_nan;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= cv_out_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    word_data <= cv_out_data;
    word_scale <= cv_out_scale;
    word_nan <= cv_out_nan;
  end

  // WORD ROUTING
  // Blocks are at least two cycles apart, so the first and second word never meet here.
  block_info_t word_info;
  logic        second_word;
  logic [1:0]  word_chunk;
  logic        word_expected;
  logic        word_send;
  logic        word_load;
  logic [3:0]  word_targets;
  logic [5:0]  key_pointer [4];
  logic [5:0]  value_pointer [4];
  logic [5:0]  word_slot;

  assign second_word = line_valid[WORD_DELAY + 1];
  assign word_info = second_word ? line_info[WORD_DELAY + 1] : line_info[WORD_DELAY];
  assign word_chunk = {word_info.block, second_word};
  assign word_expected = line_valid[WORD_DELAY] || second_word;

  // A fourth word of a badly framed message is dropped, so no tile commits it.
  assign word_send = word_valid && word_expected && !(word_chunk == 2'd3 && word_info.bad);
  assign word_load = (word_info.kind != BC_QUERY);
  assign word_targets = word_load ? (4'b0001 << word_info.tile) : 4'b1111;
  assign word_slot = (word_info.kind == BC_KEY) ? key_pointer[word_info.tile] : value_pointer[word_info.tile];

  // SLOT POINTERS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int tile = 0; tile < 4; tile++) begin
        key_pointer[tile] <= 6'd0;
        value_pointer[tile] <= 6'd0;
      end
    end else if (word_send && word_load && word_chunk == 2'd3) begin
      if (word_info.kind == BC_KEY) begin
        key_pointer[word_info.tile] <= key_pointer[word_info.tile] + 6'd1;
      end else begin
        value_pointer[word_info.tile] <= value_pointer[word_info.tile] + 6'd1;
      end
    end
  end

  for (genvar tile = 0; tile < 4; tile++) begin : g_pointers
    assign key_pointers[6 * tile +: 6] = key_pointer[tile];
    assign value_pointers[6 * tile +: 6] = value_pointer[tile];
  end

  // BROADCAST STAGING
  logic stage_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage_valid <= 4'b0000;
    end else begin
      stage_valid <= word_send ? word_targets : 4'b0000;
    end
  end

  clock_gate u_gate_stage (
    .clk         (core_clk),
    .enable      (word_send || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_kind <= word_info.kind;
    stage_chunk <= word_chunk;
    stage_slot <= word_slot;
    stage_data <= word_data;
    stage_scale <= word_scale;
  end

  // STATUS AND ACTIVITY
  // Both words of a block carry its NaN flag; the block is one event, raised
  // with its first word.
  assign status_event = {
    pop && !in_message && (kind_now == 2'd0),
    pop && message_end && !frame_good,
    word_valid && word_nan && !second_word
  };

  assign error_kind = in_message ? message_sb_kind : sb_kind;
  assign error_tile = tile_now;
  assign error_beats = {1'b0, index_now} + 3'd1;

  assign busy = head_valid || in_message || cv_in_valid || (line_valid != '0) || word_valid ||
                (stage_valid != 4'b0000) || (queries_out != 2'd0);

endmodule
