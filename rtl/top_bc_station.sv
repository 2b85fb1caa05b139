// Broadcast branch station between the staging register and one tile.
module top_bc_station (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic [1:0]   in_chunk,
  input  logic [5:0]   in_slot,
  input  logic [127:0] in_data,
  input  logic [7:0]   in_scale,

  output logic         bc_valid,
  output logic [1:0]   bc_kind,
  output logic [1:0]   bc_chunk,
  output logic [5:0]   bc_slot,
  output logic [127:0] bc_data,
  output logic [7:0]   bc_scale
);

  logic station_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= in_valid;
    end
  end

  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (in_valid || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (station_clk)
  );

  always_ff @(posedge station_clk) begin
    bc_kind <= in_kind;
    bc_chunk <= in_chunk;
    bc_slot <= in_slot;
    bc_data <= in_data;
    bc_scale <= in_scale;
  end

endmodule
