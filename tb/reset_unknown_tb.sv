// Four-state check that no control output is unknown once both resets have acted.
`timescale 1ns / 1ps
module reset_unknown_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int FAB_RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 200;
  localparam int WAIT_LIMIT = 40;

  // PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fab_clk = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         rx_ready;
  logic         tx_valid;
  logic [255:0] tx_data;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         irq;
  logic [23:0]  scan_out;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = 12'd0;
  logic [1:0]   ahb_htrans = 2'b00;

  always #0.588 core_clk = ~core_clk;
  always #1.0 fab_clk = ~fab_clk;

  // Every input is held idle until the register reads, so only the resets bring the design out of X.
  sosnar_attn dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rx_valid      (1'b0),
    .rx_ready      (rx_ready),
    .rx_data       (256'd0),
    .rx_sb         (8'd0),
    .tx_valid      (tx_valid),
    .tx_ready      (1'b1),
    .tx_data       (tx_data),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (24'd0),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUTS
  // Data buses (tx_data, ahb_hrdata, the partial and converter data) may stay
  // unknown until first written, so they are left out.
  function automatic logic [31:0] control_word();
    control_word = {
      rx_ready, tx_valid, ahb_hreadyout, ahb_hresp, irq,
      dut.u_tile0.pt_ready, dut.u_tile0.pt_valid,
      dut.u_tile1.pt_ready, dut.u_tile1.pt_valid,
      dut.u_tile2.pt_ready, dut.u_tile2.pt_valid,
      dut.u_tile3.pt_ready, dut.u_tile3.pt_valid,
      dut.u_norm.pt_ready, dut.u_norm.cv_out_valid, dut.u_norm.nm_valid,
      16'd0
    };
  endfunction

  int unknown_cycles = 0;
  int failures = 0;

  // CORE REGISTER READ
  // One NONSEQ read, taken on the next fabric edge. The data phase ends at the first
  // falling edge that finds hreadyout high.
  task automatic expect_zero(input logic [11:0] address, input string name);
    int waits;
    @(posedge fab_clk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    @(posedge fab_clk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    waits = 0;
    do begin
      @(negedge fab_clk);
      waits++;
    end while (ahb_hreadyout === 1'b0 && waits < WAIT_LIMIT);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'd0) begin
      failures++;
      $display("%s read: hreadyout %b hresp %b hrdata %h after %0d fabric cycles, expected OKAY and 0",
               name, ahb_hreadyout, ahb_hresp, ahb_hrdata, waits);
    end
  endtask

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    repeat (FAB_RESET_CYCLES) @(posedge fab_clk);
    #0.1;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;

    // Both synchronizers release within three edges of their own clock.
    repeat (4) @(posedge fab_clk);

    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      if ($isunknown(control_word())) begin
        unknown_cycles++;
        if (unknown_cycles == 1) begin
          $display("unknown control output at %0t: %b", $time, control_word());
        end
      end
    end

    // REGISTERS AFTER RESET
    expect_zero(12'h014, "STATUS");
    expect_zero(12'h024, "ERR_INFO");

    if (unknown_cycles != 0 || failures != 0) begin
      $error("%0d core cycles with an unknown control output and %0d register reads wrong after reset",
             unknown_cycles, failures);
      $display("RESET CHECK FAIL");
    end else begin
      $display("RESET CHECK PASS: %0d core cycles, every control output known, STATUS and ERR_INFO read 0",
               CHECK_CYCLES);
    end
    $finish;
  end

endmodule
