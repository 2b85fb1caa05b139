// AHB-Lite response rules of the slave port, including its reset window.
`timescale 1ns / 1ps
module ahb_check (
  input logic        clk,
  input logic        rst_n,          // fabric reset pin
  input logic        hsel,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic        hready,
  input logic        hreadyout,
  input logic        hresp,
  input logic [31:0] hrdata
);

  localparam int WAIT_LIMIT = 200;

  // SAMPLES
  logic        sample_hsel = 1'b0;
  logic [1:0]  sample_htrans = 2'b00;
  logic        sample_hwrite = 1'b0;
  logic        sample_hready = 1'b1;
  logic        sample_hreadyout = 1'b1;
  logic        sample_hresp = 1'b0;
  logic [31:0] sample_hrdata = '0;

  always @(negedge clk) begin
    sample_hsel = hsel;
    sample_htrans = htrans;
    sample_hwrite = hwrite;
    sample_hready = hready;
    sample_hreadyout = hreadyout;
    sample_hresp = hresp;
    sample_hrdata = hrdata;
  end

  // DATA PHASE TRACKING
  int low_edges = 0;
  int high_edges = 0;
  bit armed = 1'b0;
  bit data_phase = 1'b0;
  bit data_write = 1'b0;
  bit error_second = 1'b0;
  int waits = 0;
  bit quiet;

  bit failed = 1'b0;

  function automatic void fail(string message);
    if (failed) return;
    failed = 1'b1;
    $display("%m: %s at %0t", message, $time);
    $display("BENCH FAIL AHB response");
    $finish;
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      low_edges++;
      high_edges = 0;
    end else begin
      high_edges++;
      low_edges = 0;
    end
    if (high_edges == 4) armed = 1'b1;

    // Registers take their reset values on the edge after the synchronizer asserts, so
    // the bus is idle from the fourth edge after the pin falls until the logic works again.
    quiet = (low_edges >= 4) || (low_edges == 0 && high_edges <= 3);

    if (quiet) begin
      if (sample_hreadyout !== 1'b1 || sample_hresp !== 1'b0) begin
        fail($sformatf("hreadyout %b hresp %b on edge %0d of the fabric reset window",
                       sample_hreadyout, sample_hresp, (low_edges > 0) ? low_edges : -high_edges));
      end
      data_phase = 1'b0;
      error_second = 1'b0;
      if (low_edges == 0 && high_edges == 3) begin
        data_phase = sample_hsel === 1'b1 && sample_hready === 1'b1 && sample_htrans[1] === 1'b1;
        data_write = sample_hwrite;
        waits = 0;
      end
    end else if (armed) begin
      if ($isunknown({sample_hreadyout, sample_hresp})) fail("hreadyout or hresp unknown");

      // RESPONSE
      if (error_second) begin
        if (sample_hreadyout !== 1'b1 || sample_hresp !== 1'b1) fail("ERROR response not held for its second cycle");
        error_second = 1'b0;
        data_phase = 1'b0;
      end else if (data_phase) begin
        if (sample_hreadyout === 1'b0) begin
          error_second = sample_hresp === 1'b1;
          waits++;
          if (waits > WAIT_LIMIT) fail("data phase never ends");
        end else begin
          if (sample_hresp === 1'b1) fail("ERROR response without its first cycle");
          if (!data_write && $isunknown(sample_hrdata)) fail("read data unknown");
          data_phase = 1'b0;
        end
      end else begin
        if (sample_hreadyout !== 1'b1 || sample_hresp !== 1'b0) fail("response outside a data phase");
      end

      // ADDRESS PHASE
      if (!data_phase && sample_hsel === 1'b1 && sample_hready === 1'b1 && sample_htrans[1] === 1'b1) begin
        data_phase = 1'b1;
        data_write = sample_hwrite;
        waits = 0;
      end
    end
  end

endmodule
