// Lane products of query and key elements and their adder tree.
module tile_dot
  import attn_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     operand_valid,   // query and key hold a step's lanes
  input  logic                     product_valid,   // one cycle after operand_valid
  input  logic [LANES*8-1:0]       query,
  input  logic [LANES*8-1:0]       key,
  output logic signed [19:0]       partial     // two cycles after the operands
);

  localparam int LEVELS = $clog2(LANES);

  logic signed [15:0] products [LANES];
  logic signed [19:0] tree [LEVELS+1][LANES];

  // PRODUCTS
  logic product_clk;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      products[lane] <= $signed(query[8*lane +: 8]) * $signed(key[8*lane +: 8]);
    end
  end

  // ADDER TREE
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      tree[0][lane] = 20'(products[lane]);
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int node = 0; node < LANES; node++) begin
        if (node < (LANES >> level)) begin
          tree[level][node] = tree[level-1][2*node] + tree[level-1][2*node+1];
        end else begin
          tree[level][node] = '0;
        end
      end
    end
  end

  // PARTIAL SUM
  logic partial_clk;

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= tree[LEVELS][0];
  end

endmodule
