// Running maximum of one row, updated in a single cycle.
module tile_max
  import attn_pkg::*;
(
  input  logic                        clk,
  input  logic                        valid,
  input  logic                        first,      // first slot of the row
  input  logic signed [MAX_BITS-1:0]  ceiling,    // ceil(s / 256), registered
  output logic signed [MAX_BITS-1:0]  maximum,
  output logic [4:0]                  rise        // min(r, 31), captured by the queue
);

  // LOOP
  // d = s - 256 * m is positive exactly when ceil(s / 256) > m, and then
  // ceil(d / 256) = ceil(s / 256) - m, so the loop holds one 10-bit subtract
  // and a multiplexer instead of the 17-bit difference and a divide.
  logic signed [MAX_BITS:0] gap;

  assign gap = ceiling - maximum;

  always_ff @(posedge clk) begin
    if (valid && (first || gap > 0)) begin
      maximum <= ceiling;
    end
  end

  // RISE
  always_comb begin
    if (first || gap <= 0) begin
      rise = 5'd0;
    end else if (gap > 10'(SHIFT_CLAMP)) begin
      rise = 5'(SHIFT_CLAMP);
    end else begin
      rise = gap[4:0];
    end
  end

endmodule
