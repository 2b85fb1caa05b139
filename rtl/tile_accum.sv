// Accumulator groups of a tile with their rescale, and the pull port that reads them.
module tile_accum
  import attn_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,
  input  logic                          update,
  input  logic [$clog2(GROUPS)-1:0]     group,
  input  logic                          first,       // first slot of the row
  input  logic [4:0]                    rescale,     // min(r + c, 31)
  input  logic [LANES*22-1:0]           terms,       // aligned weighted values
  input  logic                          pull,
  input  logic [1:0]                    beat,
  output logic                          pt_valid,
  output logic [PT_DATA_BITS-1:0]       pt_data
);

  logic signed [ACC_BITS-1:0] entries [64];
  logic signed [ACC_BITS-1:0] updated [LANES];

  // RESCALE AND ADD
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [ACC_BITS-1:0] current;
      logic signed [ACC_BITS-1:0] term;
      current = entries[LANES * group + lane];
      term = ACC_BITS'($signed(terms[22*lane +: 22]));
      updated[lane] = first ? term : (current >>> rescale) + term;
    end
  end

  // GROUP REGISTERS
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic group_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((update && group == g) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    logic signed [ACC_BITS-1:0] group_entries [LANES];

    always_ff @(posedge group_clk) begin
      group_entries <= updated;
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign entries[LANES * g + lane] = group_entries[lane];
    end
  end

  // PULL PORT
  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (pull || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    for (int entry = 0; entry < PT_ACC_PER_BEAT; entry++) begin
      pt_data[ACC_BITS*entry +: ACC_BITS] <= entries[PT_ACC_PER_BEAT * beat + entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pt_valid <= 1'b0;
    end else begin
      pt_valid <= pull;
    end
  end

endmodule
