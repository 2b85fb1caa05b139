// Block scale memory: one 256x32 macro with a registered read port.
module sram_256x32 #(
  parameter int READ_BITS = 32              // low bits that are read back
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [31:0]  wdata,
  output logic [READ_BITS-1:0] rdata
);

  logic [31:0] macro_rdata;
  logic         read_done;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // CAPTURE AFTER A READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= ce & ~we;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      rdata <= macro_rdata[READ_BITS-1:0];
    end
  end

endmodule
