// Partial station: takes the four tiles' sets and pulls their accumulators into NORM.
module top_partial_station
  import attn_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           core_rst_n,
  input  logic                           scan_en,

  input  logic [3:0]                     tile_ready,
  input  logic [4 * MAX_BITS - 1:0]      tile_max,     // tile t in [9t+8:9t]
  input  logic [4 * SUM_BITS - 1:0]      tile_sum,     // tile t in [21t+20:21t]
  input  logic [4 * SCALE_BITS - 1:0]    tile_ref,     // tile t in [8t+7:8t]
  output logic [3:0]                     tile_take,
  output logic [3:0]                     tile_pull,
  output logic [7:0]                     tile_beat,    // tile t in [2t+1:2t]
  input  logic [3:0]                     tile_valid,
  input  logic [PT_DATA_BITS - 1:0]      tile_data [4],

  input  logic                           norm_ready,
  output logic                           set_valid,
  output logic [4 * MAX_BITS - 1:0]      set_max,
  output logic [4 * SUM_BITS - 1:0]      set_sum,
  output logic [4 * SCALE_BITS - 1:0]    set_ref,
  output logic                           acc_valid,
  output logic [1:0]                     acc_tile,
  output logic [1:0]                     acc_beat,
  output logic [PT_DATA_BITS - 1:0]      acc_data,

  output logic                           set_taken,
  output logic                           busy
);

  // READY INPUT REGISTERS
  logic [3:0] tile_ready_seen;
  logic       norm_ready_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tile_ready_seen <= 4'b0000;
      norm_ready_seen <= 1'b0;
    end else begin
      tile_ready_seen <= tile_ready;
      norm_ready_seen <= norm_ready;
    end
  end

  // TAKE AND PULL SEQUENCE
  // The sixteen pulls outlast the three cycles in which a taken set still shows ready, so no set is taken twice.
  logic       pulling;
  logic [3:0] pull_count;     // group-major: beat in [3:2], tile in [1:0]
  logic       take;
  logic       issue;
  logic [3:0] issue_index;

  assign take = !pulling && (tile_ready_seen == 4'b1111) && norm_ready_seen;
  assign issue = take || pulling;
  assign issue_index = pulling ? pull_count : 4'd0;
  assign set_taken = take;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pulling <= 1'b0;
      pull_count <= 4'd0;
      tile_take <= 4'b0000;
      tile_pull <= 4'b0000;
      set_valid <= 1'b0;
    end else begin
      if (issue) begin
        pull_count <= issue_index + 4'd1;
        pulling <= (issue_index != 4'd15);
      end
      tile_take <= {4{take}};
      set_valid <= take;
      for (int tile = 0; tile < 4; tile++) begin
        tile_pull[tile] <= issue && (issue_index[1:0] == tile[1:0]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int tile = 0; tile < 4; tile++) begin
      tile_beat[2 * tile +: 2] <= issue_index[3:2];
    end
  end

  // SET REGISTERS
  logic set_clk;

  clock_gate u_gate_set (
    .clk         (core_clk),
    .enable      (take || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (set_clk)
  );

  always_ff @(posedge set_clk) begin
    set_max <= tile_max;
    set_sum <= tile_sum;
    set_ref <= tile_ref;
  end

  // PULL TRACKING
  // A tile answers two cycles after the pull reaches its pin, so the station waits three stages.
  logic [2:0] line_valid;
  logic [3:0] line_index [3];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      line_valid <= 3'b000;
    end else begin
      line_valid <= {line_valid[1:0], issue};
    end
  end

  always_ff @(posedge core_clk) begin
    line_index[0] <= issue_index;
    line_index[1] <= line_index[0];
    line_index[2] <= line_index[1];
  end

  // ACCUMULATOR STATION
  logic acc_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= (tile_valid != 4'b0000);
    end
  end

  clock_gate u_gate_acc (
    .clk         (core_clk),
    .enable      (line_valid[2] || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_tile <= line_index[2][1:0];
    acc_beat <= line_index[2][3:2];
    acc_data <= tile_data[line_index[2][1:0]];
  end

  assign busy = pulling || (line_valid != 3'b000) || acc_valid || set_valid;

endmodule
