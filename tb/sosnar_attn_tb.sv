// Self-checking top-level testbench of the attention engine.
`timescale 1ns / 1ps
module sosnar_attn_tb;
  import attn_ref_pkg::*;
  import bench_pkg::*;

  // TIMING
  // Inputs change 0.1 ns after the edge and tests act 0.2 ns after it. The core clock
  // starts 0.301 ns late so that no core edge or drive ever lands on a fabric edge.
  localparam real DRIVE_NS = 0.1;
  localparam real TEST_NS = 0.2;
  localparam real CORE_START_NS = 0.301;
  localparam real FAB_HALF_NS = 1.0;
  localparam real WATCHDOG_NS = 400_000.0;

  localparam int CORE_RESET_CYCLES = 16;    // minimum length of core_rst_n
  localparam int FAB_RESET_CYCLES = 8;      // minimum length of fab_rst_n
  localparam int WORKLOAD_ROWS = 10;
  localparam int ROW_FILL_CYCLES = 32;      // largest fill of a row in sustained traffic

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_IRQ_EN = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_ROWS = 12'h018;
  localparam logic [11:0] ADDR_KEY_PTR = 12'h01C;
  localparam logic [11:0] ADDR_VAL_PTR = 12'h020;
  localparam logic [11:0] ADDR_ERR_INFO = 12'h024;
  localparam logic [7:0]  ID_VERSION = 8'h02;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABANDONED = 2;

  // PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         rx_valid = 1'b0;
  logic         rx_ready;
  logic [255:0] rx_data = '0;
  logic [7:0]   rx_sb = '0;
  logic         tx_valid;
  logic         tx_ready = 1'b0;
  logic [255:0] tx_data;
  logic         fab_clk = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = HTRANS_IDLE;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = HSIZE_WORD;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         irq;
  logic [23:0]  scan_out;
  logic         hready_hold = 1'b0;   // stands for another slave's wait state

  // One slave on the bus, so its own hreadyout closes every data phase.
  assign ahb_hready = hready_hold ? 1'b0 : ahb_hreadyout;

  sosnar_attn dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rx_valid      (rx_valid),
    .rx_ready      (rx_ready),
    .rx_data       (rx_data),
    .rx_sb         (rx_sb),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .tx_data       (tx_data),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (24'd0),
    .scan_out      (scan_out)
  );

  // PROTOCOL CHECKERS
  stream_check u_rx_check (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .dut_is_source (1'b0),
    .valid         (rx_valid),
    .ready         (rx_ready),
    .payload       ({rx_sb, rx_data})
  );

  stream_check u_tx_check (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .dut_is_source (1'b1),
    .valid         (tx_valid),
    .ready         (tx_ready),
    .payload       ({8'd0, tx_data})
  );

  ahb_check u_ahb_check (
    .clk       (fab_clk),
    .rst_n     (fab_rst_n),
    .hsel      (ahb_hsel),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  // CLOCKS
  real core_period_ns = 1.176;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    #(CORE_START_NS);
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    forever #(FAB_HALF_NS) fab_clk = ~fab_clk;
  end

  // BENCH STATE
  typedef struct packed {
    logic [255:0] data;
    logic [7:0]   sideband;
  } beat_t;

  attn_model    model;
  bench_random  data_random;
  bench_random  gap_random;
  bench_random  ready_random;

  beat_t        rx_queue [$];
  int           rx_gap_percent = 0;
  int           tx_ready_percent = 100;
  int           tx_beat_limit = 32'h7FFF_FFFF;

  longint       core_cycle = 0;
  int           core_low_edges = 0;
  int           core_high_edges = 0;
  bit           core_armed = 1'b0;
  bit           core_active = 1'b0;
  bit           rx_taken = 1'b0;
  bit           tx_taken = 1'b0;
  int           rx_beats_taken = 0;
  int           tx_beats_total = 0;
  int           tx_beat = 0;
  int           rows_out = 0;
  logic [1023:0] output_row = '0;     // row on tx, whole after its fourth beat
  int           beats_compared = 0;
  longint       row_end_cycles [$];

  bit           replay_active = 1'b0;
  int           replay_tx_index = 0;
  int           replay_tx_count = 0;
  logic [255:0] replay_tx [0:4095];

  logic [1023:0] window_keys [4][64];
  logic [1023:0] window_values [4][64];

  string        test_name = "";
  int unsigned  seed = 1;

  // SAMPLES
  // Taken on the falling edge, so they hold what every register sees on the next rising edge.
  logic         s_rx_valid = 1'b0;
  logic         s_rx_ready = 1'b0;
  logic [255:0] s_rx_data = '0;
  logic [7:0]   s_rx_sb = '0;
  logic         s_tx_valid = 1'b0;
  logic         s_tx_ready = 1'b0;
  logic [255:0] s_tx_data = '0;
  logic         s_hready = 1'b1;
  logic         s_hreadyout = 1'b1;
  logic         s_hresp = 1'b0;
  logic [31:0]  s_hrdata = '0;
  logic         s_irq = 1'b0;

  always @(negedge core_clk) begin
    s_rx_valid = rx_valid;
    s_rx_ready = rx_ready;
    s_rx_data = rx_data;
    s_rx_sb = rx_sb;
    s_tx_valid = tx_valid;
    s_tx_ready = tx_ready;
    s_tx_data = tx_data;
  end

  always @(negedge fab_clk) begin
    s_hready = ahb_hready;
    s_hreadyout = ahb_hreadyout;
    s_hresp = ahb_hresp;
    s_hrdata = ahb_hrdata;
    s_irq = irq;
  end

  // FAILURE
  // $finish ends the run only after the current time step, so later code still runs.
  bit failed = 1'b0;

  function automatic void fail(string message);
    if (failed) return;
    failed = 1'b1;
    $display("%0t ns: %s", $realtime, message);
    $display("BENCH FAIL %s", test_name);
    $finish;
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
  end

  // CORE DOMAIN
  // Reset as the core logic sees it: it enters on the second edge after the pin falls
  // and works again from the third edge after the pin rises.
  always @(posedge core_clk) begin
    core_cycle++;
    if (core_rst_n !== 1'b1) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
    if (core_high_edges == 3) core_armed = 1'b1;
    core_active = core_armed && (core_low_edges == 1 || (core_low_edges == 0 && core_high_edges >= 3));

    rx_taken = core_active && s_rx_valid === 1'b1 && s_rx_ready === 1'b1;
    tx_taken = core_active && s_tx_valid === 1'b1 && s_tx_ready === 1'b1;
    if (rx_taken) begin
      model.add_beat(s_rx_data, s_rx_sb);
      rx_beats_taken++;
    end
    if (tx_taken) check_output_beat();

    if (core_low_edges == 2) begin
      model.core_reset();
      rx_queue.delete();
      tx_beat = 0;
    end

    #(DRIVE_NS);
    drive_rx();
    drive_tx_ready();
  end

  task automatic drive_rx();
    beat_t beat;
    if (rx_taken) rx_valid = 1'b0;
    if (core_low_edges >= 2) begin
      rx_valid = 1'b0;
      return;
    end
    if (!rx_valid && rx_queue.size() > 0) begin
      if (rx_gap_percent == 0 || !gap_random.chance(rx_gap_percent)) begin
        beat = rx_queue.pop_front();
        rx_data = beat.data;
        rx_sb = beat.sideband;
        rx_valid = 1'b1;
      end
    end
  endtask

  task automatic drive_tx_ready();
    if (tx_beats_total >= tx_beat_limit) tx_ready = 1'b0;
    else if (tx_ready_percent >= 100) tx_ready = 1'b1;
    else if (tx_ready_percent <= 0) tx_ready = 1'b0;
    else tx_ready = ready_random.chance(tx_ready_percent);
  endtask

  // OUTPUT CHECK
  function automatic void check_output_beat();
    row_t row;
    logic [255:0] expected;
    logic [255:0] from_file;
    int wrong;

    if (model.expected.size() == 0) begin
      fail($sformatf("output beat %0d after row %0d with no query waiting for it: %h", tx_beat, rows_out, s_tx_data));
      return;
    end
    row = model.expected[0];
    expected = row.data[256*tx_beat +: 256];
    wrong = 0;

    if (replay_active) begin
      if (replay_tx_index >= replay_tx_count) begin
        fail($sformatf("output beat %0d of row %0d beyond the %0d beats of the replay file", tx_beat, rows_out + 1, replay_tx_count - 1));
        return;
      end
      from_file = replay_tx[replay_tx_index];
      replay_tx_index++;
      for (int e = 0; e < 16; e++) begin
        if (row.defined && from_file[16*e +: 16] !== expected[16*e +: 16]) begin
          $display("references disagree: row %0d beat %0d element %0d file %h bench model %h",
                   rows_out + 1, tx_beat, 16 * tx_beat + e, from_file[16*e +: 16], expected[16*e +: 16]);
          wrong++;
        end
      end
      if (wrong > 0) fail("the replay file and the bench model disagree");
      expected = from_file;
      row.defined = 1'b1;
    end

    if (row.defined) begin
      for (int e = 0; e < 16; e++) begin
        if (s_tx_data[16*e +: 16] !== expected[16*e +: 16]) begin
          if (wrong < 16) begin
            $display("mismatch: row %0d beat %0d element %0d expected %h seen %h",
                     rows_out + 1, tx_beat, 16 * tx_beat + e, expected[16*e +: 16], s_tx_data[16*e +: 16]);
          end
          wrong++;
        end
      end
      if (wrong > 0) fail($sformatf("%0d wrong elements in row %0d beat %0d", wrong, rows_out + 1, tx_beat));
      beats_compared++;
    end

    output_row[256*tx_beat +: 256] = s_tx_data;
    tx_beat++;
    tx_beats_total++;
    if (tx_beat == 4) begin
      void'(model.expected.pop_front());
      model.rows_sent++;
      rows_out++;
      tx_beat = 0;
      row_end_cycles.push_back(core_cycle);
    end
  endfunction

  // STEPS
  task automatic core_step();
    @(posedge core_clk);
    #(TEST_NS);
  endtask

  task automatic core_cycles(int count);
    repeat (count) core_step();
  endtask

  task automatic fab_step();
    @(posedge fab_clk);
    #(TEST_NS);
  endtask

  task automatic fab_cycles(int count);
    repeat (count) fab_step();
  endtask

  // RESETS
  // Called just after an edge of the pin's own clock, so the pin is low for exactly that many cycles.
  task automatic pulse_core_reset(int cycles);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(TEST_NS);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_fab_reset(int cycles);
    fab_rst_n = 1'b0;
    repeat (cycles) @(posedge fab_clk);
    #(TEST_NS);
    fab_rst_n = 1'b1;
  endtask

  // Both pins from time zero at their minimum lengths.
  task automatic power_up();
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(TEST_NS);
        core_rst_n = 1'b1;
      end
      begin
        repeat (FAB_RESET_CYCLES) @(posedge fab_clk);
        #(TEST_NS);
        fab_rst_n = 1'b1;
      end
    join
    settle_after_core_reset();
  endtask

  // Enough for the fabric side to see the core leave reset.
  task automatic settle_after_core_reset();
    core_cycles(4);
    fab_cycles(12);
  endtask

  // AHB MASTER
  int ahb_waits = 0;    // data-phase cycles with hreadyout low in the last transfer

  function automatic bit fabric_register(logic [11:0] address);
    return address == ADDR_ID || address == ADDR_IRQ_EN;
  endfunction

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              input logic [2:0] size, output logic [31:0] read_data, output int response);
    int waits;
    read_data = '0;
    response = ABANDONED;
    fab_step();
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;

    waits = 0;
    do begin
      fab_step();
      if (fab_rst_n !== 1'b1) begin
        ahb_idle();
        return;
      end
      if (++waits > 300) fail("AHB address phase never taken");
    end while (s_hready !== 1'b1);

    ahb_idle();
    ahb_hwdata = write_data;
    waits = 0;
    forever begin
      fab_step();
      if (fab_rst_n !== 1'b1) return;
      if (s_hreadyout === 1'b1) break;
      if (++waits > 300) fail($sformatf("AHB access to %h never completed", address));
    end
    response = (s_hresp === 1'b1) ? ERROR : OKAY;
    read_data = s_hrdata;
    ahb_waits = waits;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    int response;
    ahb_transfer(1'b0, address, 32'd0, HSIZE_WORD, data, response);
    if (response != OKAY) fail($sformatf("read of %h answered %0d, not OKAY", address, response));
    if (fabric_register(address) && ahb_waits != 0) fail($sformatf("read of %h took %0d wait states", address, ahb_waits));
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int response;
    ahb_transfer(1'b1, address, data, HSIZE_WORD, unused, response);
    if (response != OKAY) fail($sformatf("write of %h to %h answered %0d, not OKAY", data, address, response));
    if (fabric_register(address) && ahb_waits != 0) fail($sformatf("write of %h took %0d wait states", address, ahb_waits));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected) fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size);
    logic [31:0] data;
    int response;
    ahb_transfer(write, address, 32'hFFFF_FFFF, size, data, response);
    if (response != ERROR) begin
      fail($sformatf("%s of %h with size %0d answered %0d, not ERROR", write ? "write" : "read", address, size, response));
    end
    if (ahb_waits != 1) fail($sformatf("ERROR response to %h took %0d cycles, not two", address, ahb_waits + 1));
  endtask

  // Two transfers with the second address phase in the first one's data phase.
  task automatic ahb_pipelined(input bit first_write, input logic [11:0] first_address, input logic [31:0] first_data,
                               input bit second_write, input logic [11:0] second_address, input logic [31:0] second_data,
                               output logic [31:0] first_read, output logic [31:0] second_read);
    int waits;
    fab_step();
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = first_address;
    ahb_hwrite = first_write;
    ahb_hsize = HSIZE_WORD;
    do fab_step(); while (s_hready !== 1'b1);

    ahb_haddr = second_address;
    ahb_hwrite = second_write;
    ahb_hwdata = first_data;
    waits = 0;
    forever begin
      fab_step();
      if (s_hreadyout === 1'b1) break;
      if (++waits > 300) fail("first pipelined access never completed");
    end
    if (s_hresp !== 1'b0) fail("first pipelined access answered ERROR");
    first_read = s_hrdata;

    ahb_idle();
    ahb_hwdata = second_data;
    waits = 0;
    forever begin
      fab_step();
      if (s_hreadyout === 1'b1) break;
      if (++waits > 300) fail("second pipelined access never completed");
    end
    if (s_hresp !== 1'b0) fail("second pipelined access answered ERROR");
    second_read = s_hrdata;
  endtask

  // INTERRUPT
  task automatic wait_irq(input logic level, input int limit, input string why);
    for (int i = 0; i <= limit; i++) begin
      if (s_irq === level) return;
      fab_step();
    end
    fail($sformatf("irq not %b within %0d fabric cycles: %s", level, limit, why));
  endtask

  task automatic hold_irq(input logic level, input int cycles, input string why);
    repeat (cycles) begin
      fab_step();
      if (s_irq !== level) fail($sformatf("irq left %b: %s", level, why));
    end
  endtask

  // MESSAGES
  // Kind and tile count only on the first beat, so later beats and reserved bits carry noise.
  task automatic send_message(input logic [2:0] kind, input int tile, input logic [1023:0] values,
                              input int beats = 4, input int last_at = 4);
    beat_t beat;
    logic [31:0] noise;
    for (int c = 0; c < beats; c++) begin
      noise = data_random.next();
      beat.data = values[256*c +: 256];
      beat.sideband[7:6] = noise[1:0];
      beat.sideband[5] = (c + 1 == last_at);
      if (c == 0) begin
        beat.sideband[4:3] = 2'(tile);
        beat.sideband[2:0] = kind;
      end else begin
        beat.sideband[4:3] = noise[3:2];
        beat.sideband[2:0] = noise[6:4];
      end
      rx_queue.push_back(beat);
    end
  endtask

  task automatic send_query(input logic [1023:0] values);
    send_message(KIND_QUERY, data_random.range(0, 3), values);
  endtask

  // Tile 0 keys long before their values, tile 1 values before keys, tiles 2 and 3
  // interleaved slot by slot in both orders.
  task automatic queue_window();
    for (int n = 0; n < 64; n++) send_message(KIND_KEY, 0, window_keys[0][n]);
    for (int n = 0; n < 64; n++) send_message(KIND_VALUE, 1, window_values[1][n]);
    for (int n = 0; n < 64; n++) begin
      send_message(KIND_KEY, 2, window_keys[2][n]);
      send_message(KIND_VALUE, 2, window_values[2][n]);
      send_message(KIND_VALUE, 3, window_values[3][n]);
      send_message(KIND_KEY, 3, window_keys[3][n]);
    end
    for (int n = 0; n < 64; n++) send_message(KIND_VALUE, 0, window_values[0][n]);
    for (int n = 0; n < 64; n++) send_message(KIND_KEY, 1, window_keys[1][n]);
  endtask

  task automatic wait_rx_drained(input int limit);
    for (int i = 0; i < limit; i++) begin
      if (rx_queue.size() == 0 && !rx_valid) return;
      core_step();
    end
    fail($sformatf("inbound stream not drained after %0d cycles, %0d beats left", limit, rx_queue.size()));
  endtask

  task automatic load_window();
    queue_window();
    wait_rx_drained(40000);
  endtask

  task automatic wait_rows(input int limit);
    wait_rx_drained(limit);
    for (int i = 0; i < limit; i++) begin
      if (model.expected.size() == 0) return;
      core_step();
    end
    fail($sformatf("%0d rows still expected after %0d cycles", model.expected.size(), limit));
  endtask

  // Queues drained and BUSY low, so the registers are settled.
  task automatic wait_idle();
    logic [31:0] status;
    wait_rows(40000);
    core_cycles(8);
    for (int i = 0; i < 40; i++) begin
      ahb_read(ADDR_STATUS, status);
      if (status[8] === 1'b0) return;
    end
    fail("STATUS.BUSY still set with nothing in the engine");
  endtask

  // REGISTER CHECKS
  task automatic check_status();
    logic [31:0] status;
    ahb_read(ADDR_STATUS, status);
    if (status[31:9] !== 0 || status[7:3] !== 0) fail($sformatf("STATUS unused bits set: %h", status));
    if (((status[2:0] ^ model.status) & ~model.status_unknown) !== 3'b000) begin
      fail($sformatf("STATUS[2:0] reads %b, expected %b", status[2:0], model.status));
    end
  endtask

  task automatic check_core_registers(input logic [31:0] ctrl);
    expect_register(ADDR_CTRL, ctrl, "CTRL");
    check_status();
    expect_register(ADDR_ROWS, 32'(model.rows_sent), "ROWS");
    expect_register(ADDR_KEY_PTR, model.key_pointer_word(), "KEY_PTR");
    expect_register(ADDR_VAL_PTR, model.value_pointer_word(), "VAL_PTR");
    expect_register(ADDR_ERR_INFO, model.error_info, "ERR_INFO");
  endtask

  task automatic check_id();
    logic [31:0] id;
    ahb_read(ADDR_ID, id);
    if (id[31:16] !== 16'h534E || id[15:8] !== ID_VERSION) fail($sformatf("ID reads %h", id));
    if (id[7:0] !== 8'(attn_pkg::LANES)) fail($sformatf("ID.LANES reads %0d, the package has %0d", id[7:0], attn_pkg::LANES));
  endtask

  task automatic clear_status();
    ahb_write(ADDR_STATUS, 32'h7);
    model.clear_status(3'b111);
  endtask

  // STIMULUS
  task automatic random_window(input int key_low, input int key_high, input int value_low, input int value_high);
    for (int t = 0; t < 4; t++) begin
      for (int n = 0; n < 64; n++) begin
        window_keys[t][n] = data_random.vector(key_low, key_high);
        window_values[t][n] = data_random.vector(value_low, value_high);
      end
    end
  endtask

  function automatic logic [1023:0] random_query();
    return data_random.vector(121, 125);
  endfunction

  // BF16 of value / 64 for |value| < 128
  function automatic logic [15:0] sixty_fourths(int value);
    logic [15:0] result;
    result = bf16_integer(value);
    if (value != 0) result[14:7] = result[14:7] - 8'd6;
    return result;
  endfunction

  // TEST: WORKLOAD
  // Slot 0 of every tile and element 63 of the query swing the first score of each
  // row by about 20 units against the last, so no row starts at the last row's maximum.
  task automatic test_workload();
    logic [1023:0] query;
    int first_row;
    int first_stats;
    longint span;
    int row_cycles;
    int lanes;
    logic [31:0] id;
    row_stats_t now;
    row_stats_t previous;

    check_id();
    ahb_read(ADDR_ID, id);
    lanes = int'(id[7:0]);
    $display("FIGURE lanes %0d", lanes);

    random_window(122, 127, 116, 132);
    for (int t = 0; t < 4; t++) window_keys[t][0][16*63 +: 16] = bf16_integer(10);
    first_row = row_end_cycles.size();
    first_stats = model.stats.size();
    queue_window();
    for (int r = 0; r < WORKLOAD_ROWS; r++) begin
      query = random_query();
      query[16*63 +: 16] = bf16_integer((r % 2 == 0) ? 1 : -1);
      send_query(query);
    end
    wait_rows(60000);

    span = row_end_cycles[first_row + WORKLOAD_ROWS - 1] - row_end_cycles[first_row];
    row_cycles = int'((span + longint'((WORKLOAD_ROWS - 1) / 2)) / longint'(WORKLOAD_ROWS - 1));
    $display("FIGURE row_cycles %0d", row_cycles);

    for (int r = 1; r < WORKLOAD_ROWS; r++) begin
      now = model.stats[first_stats + r];
      previous = model.stats[first_stats + r - 1];
      for (int t = 0; t < 4; t++) begin
        if (now.first_max[t] == previous.maximum[t]) fail($sformatf("workload row %0d tile %0d starts at the last maximum", r + 1, t));
      end
    end

    wait_idle();
    check_core_registers(32'd1);
  endtask

  // TEST: BACKPRESSURE
  task automatic test_backpressure();
    logic [31:0] status;
    logic [1023:0] data;
    int beats;
    int tile;
    logic [2:0] kind;

    rx_gap_percent = 30;
    tx_ready_percent = 50;
    random_window(120, 127, 110, 134);
    load_window();
    repeat (3) send_query(random_query());

    // Loads and queries in one stream act in stream order. Slot 63 is read last in a
    // row, so a load of it right behind a query must wait for that row to finish.
    for (int n = 0; n < 63; n++) begin
      send_message(KIND_KEY, 3, data_random.vector(120, 127));
      send_message(KIND_VALUE, 3, data_random.vector(110, 134));
    end
    send_query(random_query());
    send_message(KIND_KEY, 3, data_random.vector(120, 127));
    send_message(KIND_VALUE, 3, data_random.vector(110, 134));
    send_query(random_query());
    for (int n = 0; n < 8; n++) send_message(KIND_KEY, 2, data_random.vector(120, 127));
    send_query(random_query());
    for (int n = 0; n < 8; n++) send_message(KIND_VALUE, 0, data_random.vector(100, 140));
    send_query(random_query());
    data = data_random.vector(120, 127);
    send_message(KIND_KEY, 1, data);
    send_message(KIND_VALUE, 1, data_random.vector(118, 130));
    send_query(data);
    wait_rows(40000);

    // RANDOM MIX
    // A load cut short is followed at once by a good load of the same tile, which
    // rewrites the slot that its pointer still names.
    for (int i = 0; i < 32; i++) begin
      case (data_random.range(0, 5))
        0: send_query(random_query());
        1: begin
          beats = data_random.range(1, 4);
          send_message(KIND_QUERY, 0, random_query(), beats, (beats == 4) ? 0 : beats);
        end
        2: begin
          kind = data_random.chance(50) ? 3'd0 : 3'(data_random.range(4, 7));
          send_message(kind, 0, data_random.vector(100, 140));
        end
        3: begin
          tile = data_random.range(0, 3);
          beats = data_random.range(1, 4);
          send_message(KIND_KEY, tile, data_random.vector(118, 127), beats, (beats == 4) ? 0 : beats);
          send_message(KIND_KEY, tile, data_random.vector(118, 127));
        end
        4: begin
          tile = data_random.range(0, 3);
          beats = data_random.range(1, 4);
          send_message(KIND_VALUE, tile, data_random.vector(110, 134), beats, (beats == 4) ? 0 : beats);
          send_message(KIND_VALUE, tile, data_random.vector(110, 134));
        end
        default: begin
          tile = data_random.range(0, 3);
          send_message(KIND_KEY, tile, data_random.vector(118, 127));
          send_message(KIND_VALUE, tile, data_random.vector(110, 134));
        end
      endcase
    end
    send_query(random_query());
    wait_idle();
    check_core_registers(32'd1);
    clear_status();

    // OUTPUT HELD
    // Rows pile up behind a closed output, so each tile's next row waits for its pulls.
    tx_ready_percent = 0;
    repeat (4) send_query(random_query());
    wait_rx_drained(4000);
    core_cycles(800);
    if (s_tx_valid !== 1'b1) fail("no output beat offered");
    ahb_read(ADDR_STATUS, status);
    if (status[8] !== 1'b1) fail("STATUS.BUSY low while an output beat waits");
    tx_ready_percent = 35;
    wait_idle();
    check_core_registers(32'd1);
  endtask

  // TEST: REGISTERS
  task automatic test_registers();
    logic [31:0] first;
    logic [31:0] second;
    logic [1023:0] data;
    logic [11:0] registers [8];
    logic [11:0] misaligned [11];
    logic [11:0] unmapped [10];
    logic [2:0] sizes [5];
    logic [11:0] address;
    int taken;

    registers = '{ADDR_ID, ADDR_IRQ_EN, ADDR_CTRL, ADDR_STATUS, ADDR_ROWS, ADDR_KEY_PTR, ADDR_VAL_PTR, ADDR_ERR_INFO};
    misaligned = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h011, 12'h013, 12'h016, 12'h01E, 12'h021, 12'h026};
    unmapped = '{12'h008, 12'h00C, 12'h028, 12'h02C, 12'h03C, 12'h040, 12'h100, 12'h400, 12'h800, 12'hFFC};
    sizes = '{3'b000, 3'b001, 3'b011, 3'b100, 3'b111};

    // RESET VALUES
    check_id();
    expect_register(ADDR_IRQ_EN, 32'd0, "IRQ_EN");
    check_core_registers(32'd1);
    if (s_irq !== 1'b0) fail("irq set after reset");

    // READ-WRITE FIELDS
    ahb_write(ADDR_IRQ_EN, 32'hFFFF_FFFF);
    expect_register(ADDR_IRQ_EN, 32'h7, "IRQ_EN");
    ahb_write(ADDR_IRQ_EN, 32'h5);
    expect_register(ADDR_IRQ_EN, 32'h5, "IRQ_EN");
    ahb_write(ADDR_IRQ_EN, 32'h0);
    expect_register(ADDR_IRQ_EN, 32'h0, "IRQ_EN");
    ahb_write(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_register(ADDR_CTRL, 32'h0, "CTRL");
    ahb_write(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_register(ADDR_CTRL, 32'h1, "CTRL");

    // READ-ONLY REGISTERS IGNORE WRITES
    ahb_write(ADDR_ID, 32'h0);
    check_id();
    ahb_write(ADDR_ROWS, 32'hFFFF_FFFF);
    ahb_write(ADDR_KEY_PTR, 32'hFFFF_FFFF);
    ahb_write(ADDR_VAL_PTR, 32'hFFFF_FFFF);
    ahb_write(ADDR_ERR_INFO, 32'hFFFF_FFFF);
    ahb_write(ADDR_STATUS, 32'hFFFF_FFF8);
    check_core_registers(32'd1);

    // ERROR RESPONSES
    foreach (registers[r]) begin
      foreach (sizes[s]) begin
        expect_error(1'b0, registers[r], sizes[s]);
        expect_error(1'b1, registers[r], sizes[s]);
      end
    end
    foreach (misaligned[a]) begin
      expect_error(1'b0, misaligned[a], HSIZE_WORD);
      expect_error(1'b1, misaligned[a], HSIZE_WORD);
    end
    foreach (unmapped[a]) begin
      expect_error(1'b0, unmapped[a], HSIZE_WORD);
      expect_error(1'b1, unmapped[a], HSIZE_WORD);
    end
    expect_register(ADDR_IRQ_EN, 32'd0, "IRQ_EN after refused writes");
    check_core_registers(32'd1);

    // EVERY WORD
    for (int word = 0; word < 1024; word++) begin
      address = 12'(4 * word);
      if (address <= ADDR_IRQ_EN || (address >= ADDR_CTRL && address <= ADDR_ERR_INFO)) ahb_read(address, first);
      else expect_error(1'b0, address, HSIZE_WORD);
    end

    // IDLE AND BUSY TRANSFERS
    fab_step();
    ahb_hsel = 1'b1;
    ahb_haddr = ADDR_IRQ_EN;
    ahb_hwrite = 1'b1;
    ahb_hsize = HSIZE_WORD;
    ahb_hwdata = 32'h7;
    ahb_htrans = HTRANS_IDLE;
    fab_cycles(3);
    ahb_htrans = HTRANS_BUSY;
    fab_cycles(3);
    ahb_idle();
    fab_step();
    expect_register(ADDR_IRQ_EN, 32'd0, "IRQ_EN after IDLE and BUSY transfers");

    // NO TRANSFER WHILE HREADY IS LOW
    fab_step();
    hready_hold = 1'b1;
    ahb_hsel = 1'b1;
    ahb_haddr = ADDR_IRQ_EN;
    ahb_hwrite = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    fab_step();
    ahb_idle();
    ahb_hwdata = 32'h7;
    fab_step();
    hready_hold = 1'b0;
    fab_step();
    expect_register(ADDR_IRQ_EN, 32'd0, "IRQ_EN after a transfer offered with hready low");

    // PIPELINED TRANSFERS
    ahb_pipelined(1'b1, ADDR_IRQ_EN, 32'h3, 1'b0, ADDR_IRQ_EN, 32'h0, first, second);
    if (second !== 32'h3) fail($sformatf("read after a pipelined write of IRQ_EN gives %h", second));
    ahb_pipelined(1'b1, ADDR_CTRL, 32'h1, 1'b0, ADDR_ID, 32'h0, first, second);
    if (second[31:8] !== {16'h534E, ID_VERSION}) fail($sformatf("ID read behind a core access gives %h", second));
    ahb_pipelined(1'b0, ADDR_ROWS, 32'h0, 1'b0, ADDR_CTRL, 32'h0, first, second);
    if (first !== 32'd0 || second !== 32'd1) fail($sformatf("back-to-back core reads give %h and %h", first, second));
    ahb_write(ADDR_IRQ_EN, 32'h0);

    // STICKY STATUS BITS AND THEIR INTERRUPT
    send_message(3'd0, 0, data_random.vector(100, 130));
    wait_idle();
    check_status();
    ahb_write(ADDR_ERR_INFO, 32'h0);
    expect_register(ADDR_ERR_INFO, 32'h8002_0100, "ERR_INFO after a write to it");
    hold_irq(1'b0, 12, "KIND set but not enabled");
    ahb_write(ADDR_IRQ_EN, 32'h4);
    wait_irq(1'b1, 4, "KIND enabled");
    ahb_write(ADDR_STATUS, 32'h3);
    hold_irq(1'b1, 8, "KIND kept by a write of other bits");
    ahb_write(ADDR_STATUS, 32'h4);
    model.clear_status(3'b100);
    wait_irq(1'b0, 4, "KIND cleared");
    check_status();

    ahb_write(ADDR_IRQ_EN, 32'h1);
    send_message(KIND_QUERY, 0, random_query(), 2, 2);
    wait_idle();
    check_status();
    hold_irq(1'b0, 12, "FRAME set but not enabled");

    data = data_random.vector(110, 130);
    data[16*9 +: 16] = 16'hFF80;
    send_message(KIND_KEY, 2, data);
    wait_rx_drained(200);
    wait_irq(1'b1, 80, "NAN enabled");
    wait_idle();
    check_status();
    ahb_write(ADDR_IRQ_EN, 32'h0);
    wait_irq(1'b0, 4, "enables cleared");
    ahb_write(ADDR_IRQ_EN, 32'h2);
    wait_irq(1'b1, 4, "FRAME enabled");
    ahb_write(ADDR_STATUS, 32'h0);
    hold_irq(1'b1, 8, "FRAME kept by a write of zero");
    ahb_write(ADDR_STATUS, 32'h2);
    model.clear_status(3'b010);
    wait_irq(1'b0, 4, "FRAME cleared");
    check_status();
    ahb_write(ADDR_STATUS, 32'h1);
    model.clear_status(3'b001);
    check_status();
    ahb_write(ADDR_IRQ_EN, 32'h0);

    // RECEIVE ENABLE
    taken = rx_beats_taken;
    for (int n = 0; n < 6; n++) send_message(KIND_VALUE, 1, data_random.vector(110, 130));
    while (rx_beats_taken - taken < 6) core_step();
    ahb_write(ADDR_CTRL, 32'h0);
    taken = rx_beats_taken;
    for (int i = 0; i < 40; i++) begin
      core_step();
      if (s_rx_ready !== 1'b0) fail("rx_ready high with CTRL.RX_EN clear");
    end
    if (rx_beats_taken != taken) fail("beat taken with CTRL.RX_EN clear");
    expect_register(ADDR_CTRL, 32'h0, "CTRL");
    ahb_write(ADDR_CTRL, 32'h1);
    for (int i = 0; i < 40 && rx_beats_taken == taken; i++) core_step();
    if (rx_beats_taken == taken) fail("no beat taken after CTRL.RX_EN was set again");
    wait_idle();
    check_core_registers(32'd1);
  endtask

  // TEST: ERRORS
  // Slot 0 of each tile holds its block maxima in the first beat of each block, so a
  // message cut short converts to the same mantissas whichever words it writes.
  task automatic test_errors();
    logic [1023:0] data;
    logic [1023:0] nan_query;
    logic [2:0] reserved [5];
    int kept_rows;

    reserved = '{3'd0, 3'd4, 3'd5, 3'd6, 3'd7};
    random_window(120, 126, 112, 132);
    for (int t = 0; t < 4; t++) begin
      window_keys[t][0][16*0 +: 16] = bf16_power(1'b0, 0);
      window_keys[t][0][16*32 +: 16] = bf16_power(1'b1, 0);
      window_values[t][0][16*0 +: 16] = bf16_power(1'b1, 6);
      window_values[t][0][16*32 +: 16] = bf16_power(1'b0, 6);
    end
    window_keys[1][9][16*20 +: 16] = 16'h0035;   // subnormal counts as zero
    window_values[2][4][16*50 +: 16] = 16'h8001;
    load_window();
    send_query(random_query());
    wait_idle();
    check_core_registers(32'd1);

    // QUERY FRAMING
    kept_rows = model.rows_queued;
    send_message(KIND_QUERY, 0, random_query(), 2, 2);
    send_query(random_query());
    send_message(KIND_QUERY, 1, random_query(), 1, 1);
    send_message(KIND_QUERY, 2, random_query(), 3, 3);
    send_message(KIND_QUERY, 3, random_query(), 4, 0);
    send_query(random_query());
    wait_idle();
    if (model.rows_queued != kept_rows + 2) fail("framing errors did not discard exactly the bad queries");
    check_core_registers(32'd1);
    clear_status();

    // KEY AND VALUE FRAMING
    // Copies of slot 0 scaled by 2^5: if a scale word were written, slot 0 would score differently.
    for (int beats = 1; beats <= 4; beats++) begin
      send_message(KIND_KEY, 1, rescale(window_keys[1][0], 5), beats, (beats == 4) ? 0 : beats);
      send_message(KIND_VALUE, 2, rescale(window_values[2][0], -5), beats, (beats == 4) ? 0 : beats);
      send_query(random_query());
    end
    wait_idle();
    check_core_registers(32'd1);
    clear_status();

    // RESERVED KINDS
    foreach (reserved[k]) begin
      send_message(reserved[k], k % 4, data_random.vector(100, 140));
    end
    send_query(random_query());
    wait_idle();
    check_core_registers(32'd1);
    clear_status();

    // INFINITY AND NAN
    nan_query = random_query();
    nan_query[16*3 +: 16] = 16'h7F80;
    nan_query[16*4 +: 16] = 16'hFF80;
    nan_query[16*40 +: 16] = 16'h7FC1;
    nan_query[16*41 +: 16] = 16'hFFC0;
    send_query(nan_query);
    wait_idle();
    check_core_registers(32'd1);
    clear_status();
    data = window_keys[3][0];
    data[16*5 +: 16] = 16'hFF81;
    data[16*33 +: 16] = 16'h7F80;
    send_message(KIND_KEY, 3, data);
    data = window_values[0][0];
    data[16*12 +: 16] = 16'h7F80;
    send_message(KIND_VALUE, 0, data);
    send_query(random_query());
    wait_idle();
    check_core_registers(32'd1);
    clear_status();
    send_query(random_query());
    wait_idle();
    check_core_registers(32'd1);

    // RELOAD WITH FEWER ONE BITS
    for (int n = 0; n < 16; n++) begin
      data = '0;
      for (int i = 0; i < 64; i += 5) data[16*i +: 16] = bf16_integer(data_random.range(1, 3));
      send_message(KIND_KEY, 0, data);
      data = '0;
      for (int i = 0; i < 64; i += 7) data[16*i +: 16] = bf16_integer(data_random.range(1, 3));
      send_message(KIND_VALUE, 0, data);
      send_message(KIND_KEY, 2, (n % 4 == 0) ? 1024'd0 : data);
    end
    send_query(random_query());
    send_query(random_query());
    wait_idle();
    check_core_registers(32'd1);
  endtask

  // TEST: ERROR INFO
  // Each message is named with the record that it leaves in empty registers. Cut loads leave
  // their slots undefined, so the rows after them are not compared.
  typedef struct packed {
    logic [2:0]  kind;
    logic [1:0]  tile;
    logic [2:0]  beats;       // 0 for no message
    logic [2:0]  last_at;     // 0 for no last
    logic [5:0]  special_at;  // element that holds special
    logic [15:0] special;     // Inf or NaN, 0 for none
    logic [31:0] record;
  } message_t;

  localparam message_t NO_MESSAGE = '0;
  localparam message_t KEY_INF = '{KIND_KEY, 2'd0, 3'd4, 3'd4, 6'd5, 16'h7F80, 32'h0};
  localparam message_t KEY_WITHOUT_LAST = '{KIND_KEY, 2'd2, 3'd4, 3'd0, 6'd0, 16'h0000, 32'h8001_0421};
  localparam message_t KEY_WITHOUT_LAST_INF = '{KIND_KEY, 2'd2, 3'd4, 3'd0, 6'd5, 16'h7F80, 32'h8001_0421};
  localparam message_t KEY_LAST_FIRST = '{KIND_KEY, 2'd0, 3'd1, 3'd1, 6'd0, 16'h0000, 32'h8001_0101};
  localparam message_t KEY_LAST_SECOND = '{KIND_KEY, 2'd2, 3'd2, 3'd2, 6'd0, 16'h0000, 32'h8001_0221};
  localparam message_t VALUE_WITHOUT_LAST = '{KIND_VALUE, 2'd1, 3'd4, 3'd0, 6'd0, 16'h0000, 32'h8001_0412};
  localparam message_t VALUE_LAST_THIRD = '{KIND_VALUE, 2'd3, 3'd3, 3'd3, 6'd0, 16'h0000, 32'h8001_0332};
  localparam message_t QUERY_LAST_SECOND = '{KIND_QUERY, 2'd1, 3'd2, 3'd2, 6'd0, 16'h0000, 32'h8001_0213};
  localparam message_t QUERY_LAST_SECOND_INF = '{KIND_QUERY, 2'd1, 3'd2, 3'd2, 6'd5, 16'h7F80, 32'h8001_0213};
  localparam message_t QUERY_WITHOUT_LAST = '{KIND_QUERY, 2'd0, 3'd4, 3'd0, 6'd0, 16'h0000, 32'h8001_0403};
  localparam message_t KIND0_FRAMED = '{3'd0, 2'd1, 3'd4, 3'd4, 6'd0, 16'h0000, 32'h8002_0110};
  localparam message_t KIND0_LAST_FIRST = '{3'd0, 2'd0, 3'd1, 3'd1, 6'd0, 16'h0000, 32'h8003_0100};
  localparam message_t KIND4_LAST_FIRST = '{3'd4, 2'd3, 3'd1, 3'd1, 6'd0, 16'h0000, 32'h8003_0134};
  localparam message_t KIND4_LAST_THIRD = '{3'd4, 2'd3, 3'd3, 3'd3, 6'd0, 16'h0000, 32'h8002_0134};
  localparam message_t KIND4_OPEN = '{3'd4, 2'd3, 3'd2, 3'd0, 6'd0, 16'h0000, 32'h8002_0134};   // two beats, not ended
  localparam message_t KIND5_FRAMED = '{3'd5, 2'd1, 3'd4, 3'd4, 6'd0, 16'h0000, 32'h8002_0115};
  localparam message_t KIND5_OPEN = '{3'd5, 2'd1, 3'd2, 3'd0, 6'd0, 16'h0000, 32'h8002_0115};
  localparam message_t KIND6_FRAMED = '{3'd6, 2'd0, 3'd4, 3'd4, 6'd0, 16'h0000, 32'h8002_0106};
  localparam message_t KIND7_WITHOUT_LAST = '{3'd7, 2'd3, 3'd4, 3'd0, 6'd0, 16'h0000, 32'h8002_0137};
  localparam message_t KIND7_LAST_FIRST = '{3'd7, 2'd2, 3'd1, 3'd1, 6'd0, 16'h0000, 32'h8003_0127};
  localparam message_t LAST_BEAT = '{3'd4, 2'd3, 3'd1, 3'd1, 6'd0, 16'h0000, 32'h0};          // ends an open message
  localparam message_t QUERY_LAST_SECOND_NAN = '{KIND_QUERY, 2'd1, 3'd2, 3'd2, 6'd3, 16'h7FC0, 32'h8001_0213};
  localparam message_t KEY_MINUS_INF = '{KIND_KEY, 2'd0, 3'd4, 3'd4, 6'd50, 16'hFF80, 32'h0};

  int sweep_span = 0;     // core cycles of a STATUS write, plus three

  task automatic send_case(input message_t message);
    logic [1023:0] data;
    data = (message.kind == KIND_QUERY) ? random_query() : data_random.vector(110, 130);
    if (message.special != 0) data[16*message.special_at +: 16] = message.special;
    send_message(message.kind, int'(message.tile), data, int'(message.beats), int'(message.last_at));
  endtask

  // STATUS is read before ERR_INFO, the order that software should use.
  task automatic expect_errors(input logic [2:0] status, input logic [31:0] info, input string name);
    logic [31:0] data;
    ahb_read(ADDR_STATUS, data);
    if (data[2:0] !== status) fail($sformatf("%s: STATUS[2:0] reads %b, expected %b", name, data[2:0], status));
    ahb_read(ADDR_ERR_INFO, data);
    if (data !== info) fail($sformatf("%s: ERR_INFO reads %h, expected %h", name, data, info));
    if (data[31] !== (status[1] | status[2])) fail($sformatf("%s: ERR_INFO.VALID disagrees with STATUS", name));
  endtask

  // A message may be left open, so this waits for the stream rather than for BUSY.
  task automatic hold_record(input message_t message);
    clear_status();
    if (message.beats == 0) return;
    send_case(message);
    wait_rx_drained(200);
    core_cycles(16);
  endtask

  // Both clocks come back to the same phase after this many core cycles.
  function automatic int common_core_cycles();
    int core_ps;
    int fab_ps;
    int a;
    int b;
    int remainder;
    core_ps = 2 * int'(core_period_ns * 500.0);
    fab_ps = 2 * int'(FAB_HALF_NS * 1000.0);
    a = core_ps;
    b = fab_ps;
    while (b != 0) begin
      remainder = a % b;
      a = b;
      b = remainder;
    end
    return fab_ps / a;
  endfunction

  task automatic align_clocks();
    int cycles;
    cycles = common_core_cycles();
    do core_step(); while (core_cycle % cycles != 0);
  endtask

  // ACCESS AGAINST AN ERROR
  // Every try starts at the same phase of the two clocks, so the message moves by exactly one
  // core edge against the access per step. The outcome can then turn only at the step whose
  // error falls in the access's own core cycle, which the bench cannot see at the ports.
  // A read returns STATUS or ERR_INFO, and STATUS[2:0] is compared under status_mask.
  // With lead set, the sweep starts that many core cycles earlier, with the message ahead of
  // the access, for an event that comes long after the message's beats. The access then waits
  // whole periods of the two clocks' common phase, so the phase stays the same.
  task automatic sweep_access(input message_t held, input bit write, input logic [2:0] write_data,
                              input message_t message,
                              input logic [2:0] first_status, input logic [31:0] first_info,
                              input logic [2:0] second_status, input logic [31:0] second_info,
                              input string name, output int turn,
                              input logic [11:0] read_address = ADDR_ERR_INFO,
                              input logic [2:0] status_mask = 3'b111, input int lead = 0);
    logic [31:0] status;
    logic [31:0] info;
    logic [31:0] data;
    int delay;

    delay = 0;
    while (delay < lead) delay += common_core_cycles();
    turn = -1;
    for (int k = 0; k <= sweep_span + lead; k++) begin
      hold_record(held);
      fab_cycles(8);
      align_clocks();
      fork
        begin
          core_cycles(delay);
          if (write) ahb_write(ADDR_STATUS, 32'(write_data));
          else ahb_read(read_address, data);
        end
        begin
          core_cycles(delay - lead + k);
          send_case(message);
        end
      join
      wait_idle();
      if (!write && read_address == ADDR_STATUS) status = data;
      else ahb_read(ADDR_STATUS, status);
      if (!write && read_address == ADDR_ERR_INFO) info = data;
      else ahb_read(ADDR_ERR_INFO, info);

      if ((status[2:0] & status_mask) === second_status && info === second_info) begin
        if (turn < 0) turn = k;
      end else if (turn >= 0 || (status[2:0] & status_mask) !== first_status || info !== first_info) begin
        fail($sformatf("%s: STATUS %h and ERR_INFO %h with the message sent %0d core cycles into the access",
                       name, status, info, k - lead));
      end
    end
    if (turn < 0 || (turn == 0 && (first_status != second_status || first_info != second_info))) begin
      fail($sformatf("%s: the sweep did not cross the access", name));
    end
    $display("%s: outcome turned at step %0d of %0d", name, turn, sweep_span + lead);
    clear_status();
  endtask

  task automatic test_error_info();
    message_t cases [15];
    message_t held [3];
    message_t later [4];
    logic [2:0] held_status [3];
    logic [2:0] later_status [4];
    logic [1023:0] data;
    logic [31:0] status;
    logic [31:0] info;
    logic [2:0] kind;
    logic [2:0] mask;
    int beats;
    int last_at;
    real start;
    int turn;
    int write_turn;

    cases = '{QUERY_LAST_SECOND, KIND4_LAST_FIRST, KIND4_LAST_THIRD, KEY_WITHOUT_LAST, KEY_LAST_FIRST,
              KEY_LAST_SECOND, VALUE_WITHOUT_LAST, VALUE_LAST_THIRD, QUERY_WITHOUT_LAST, QUERY_LAST_SECOND_INF,
              KIND0_FRAMED, KIND0_LAST_FIRST, KIND5_FRAMED, KIND6_FRAMED, KIND7_WITHOUT_LAST};
    held = '{KEY_WITHOUT_LAST, KIND5_FRAMED, KIND4_LAST_FIRST};
    held_status = '{3'b010, 3'b100, 3'b110};
    later = '{KEY_LAST_FIRST, KIND5_FRAMED, KIND7_LAST_FIRST, KIND4_LAST_FIRST};
    later_status = '{3'b010, 3'b100, 3'b110, 3'b110};

    clear_status();
    expect_errors(3'b000, 32'd0, "STATUS cleared");

    // NAN RECORDS NOTHING
    data = random_query();
    data[16*17 +: 16] = 16'h7FC1;
    send_query(data);
    wait_idle();
    if (model.status[0] !== 1'b1) fail("bench model missed the NaN");
    expect_errors(3'b001, 32'd0, "NaN in a query");
    check_core_registers(32'd1);

    // ONE ERROR AT A TIME
    foreach (cases[c]) begin
      clear_status();
      send_case(cases[c]);
      wait_idle();
      expect_register(ADDR_ERR_INFO, cases[c].record, $sformatf("ERR_INFO of case %0d", c));
      check_core_registers(32'd1);
    end

    // HELD RECORD, LATER ERRORS
    foreach (held[h]) begin
      foreach (later[l]) begin
        hold_record(held[h]);
        send_case(later[l]);
        wait_idle();
        expect_errors(held_status[h] | later_status[l], held[h].record, $sformatf("held record %0d, later error %0d", h, l));
        check_core_registers(32'd1);
      end
    end

    // RESERVED KIND READ AFTER BEAT 1 AND BEAT 3
    for (int h = 0; h < 2; h++) begin
      hold_record((h == 0) ? NO_MESSAGE : KEY_WITHOUT_LAST);
      data = data_random.vector(100, 140);
      send_message(3'd4, 3, data, 1, 0);
      wait_rx_drained(200);
      core_cycles(8);
      expect_errors((h == 0) ? 3'b100 : 3'b110, (h == 0) ? 32'h8002_0134 : 32'h8001_0421, "kind 4 after beat 1");
      send_message(3'd4, 3, data, 2, 2);
      wait_idle();
      expect_errors(3'b110, (h == 0) ? 32'h8002_0134 : 32'h8001_0421, "kind 4 after beat 3");
      check_core_registers(32'd1);
    end

    // EIGHT KIND-4 BEATS WITHOUT LAST
    clear_status();
    send_message(3'd4, 3, data_random.vector(100, 140), 4, 0);
    send_message(3'd4, 3, data_random.vector(100, 140), 4, 0);
    wait_idle();
    expect_errors(3'b110, 32'h8002_0134, "eight kind-4 beats without last");
    check_core_registers(32'd1);

    // KIND AND TILE OF LATER BEATS
    clear_status();
    send_message(KIND_KEY, 2, data_random.vector(118, 127), 1, 0);
    send_message(3'd6, 0, data_random.vector(118, 127), 1, 1);
    wait_idle();
    expect_errors(3'b010, 32'h8001_0221, "key whose second beat carries kind 6 and tile 0");
    check_core_registers(32'd1);

    clear_status();
    send_message(KIND_KEY, 2, data_random.vector(118, 127));
    send_case(QUERY_LAST_SECOND);
    wait_idle();
    expect_errors(3'b010, 32'h8001_0213, "query for tile 1 after a key for tile 2");
    check_core_registers(32'd1);

    // WRITES THAT LEAVE FRAME OR KIND SET
    hold_record(KEY_WITHOUT_LAST_INF);
    send_case(KIND5_FRAMED);
    wait_idle();
    ahb_write(ADDR_STATUS, 32'h0);
    ahb_write(ADDR_STATUS, 32'h1);
    model.clear_status(3'b001);
    expect_errors(3'b110, 32'h8001_0421, "write that clears NAN");
    ahb_write(ADDR_STATUS, 32'h2);
    model.clear_status(3'b010);
    expect_errors(3'b100, 32'h8001_0421, "write that leaves KIND set");
    ahb_write(ADDR_STATUS, 32'h4);
    model.clear_status(3'b100);
    expect_errors(3'b000, 32'd0, "FRAME and KIND cleared one after the other");

    hold_record(KIND4_LAST_THIRD);
    ahb_write(ADDR_STATUS, 32'h4);
    model.clear_status(3'b100);
    expect_errors(3'b010, 32'h8002_0134, "write that leaves FRAME set");
    check_core_registers(32'd1);

    // A HANDLER THAT WRITES BACK WHAT IT READ
    // A KIND error arrives between the handler's reads and its write.
    for (int w = 0; w < 2; w++) begin
      hold_record(KEY_WITHOUT_LAST);
      expect_errors(3'b010, 32'h8001_0421, "handler reads");
      send_case(KIND5_FRAMED);
      wait_idle();
      ahb_write(ADDR_STATUS, (w == 0) ? 32'h2 : 32'h6);
      model.clear_status((w == 0) ? 3'b010 : 3'b110);
      expect_errors((w == 0) ? 3'b100 : 3'b000, (w == 0) ? 32'h8001_0421 : 32'd0, "handler write");
      check_core_registers(32'd1);
    end

    // WRITE TO ERR_INFO
    hold_record(KEY_WITHOUT_LAST);
    ahb_write(ADDR_ERR_INFO, 32'h6);
    expect_errors(3'b010, 32'h8001_0421, "write of 6 to ERR_INFO");

    // RECORD EMPTIED BEFORE THE END OF A MESSAGE
    // A reserved kind is recorded on beat 1. Once the record is emptied, the same message
    // is recorded again for its framing, with FRAME alone.
    for (int rest = 1; rest <= 2; rest++) begin
      hold_record(KIND4_OPEN);
      expect_errors(3'b100, 32'h8002_0134, "kind 4 after beat 2");
      ahb_read(ADDR_STATUS, status);
      if (status[8] !== 1'b1) fail("STATUS.BUSY low while a message is open");
      ahb_write(ADDR_STATUS, 32'h4);
      model.clear_status(3'b100);
      expect_errors(3'b000, 32'd0, "kind 4 record emptied after beat 2");
      send_message(3'd4, 3, data_random.vector(100, 140), rest, (rest == 1) ? 1 : 0);
      wait_idle();
      expect_errors(3'b010, (rest == 1) ? 32'h8001_0334 : 32'h8001_0434, "kind 4 framing after the record was emptied");
      check_core_registers(32'd1);
    end

    clear_status();
    send_message(KIND_KEY, 2, data_random.vector(118, 127));
    send_case(KIND5_OPEN);
    wait_rx_drained(200);
    core_cycles(8);
    ahb_write(ADDR_STATUS, 32'h4);
    model.clear_status(3'b100);
    send_case(LAST_BEAT);
    wait_idle();
    expect_errors(3'b010, 32'h8001_0315, "kind 5 framing after a key for tile 2");
    check_core_registers(32'd1);

    // RANDOM ERRORS AND WRITES
    for (int i = 0; i < 40; i++) begin
      case (data_random.range(0, 3))
        0: kind = KIND_KEY;
        1: kind = KIND_VALUE;
        2: kind = KIND_QUERY;
        default: kind = data_random.chance(50) ? 3'd0 : 3'(data_random.range(4, 7));
      endcase
      beats = data_random.range(1, 4);
      last_at = (beats == 4 && (kind == KIND_QUERY || data_random.chance(50))) ? 0 : beats;
      send_message(kind, data_random.range(0, 3), data_random.vector(110, 130), beats, last_at);
      wait_idle();
      if (data_random.chance(40)) begin
        mask = 3'(data_random.range(0, 7));
        ahb_write(ADDR_STATUS, 32'(mask));
        model.clear_status(mask);
      end
      ahb_read(ADDR_STATUS, status);
      ahb_read(ADDR_ERR_INFO, info);
      if (info[31] !== (status[1] | status[2])) fail($sformatf("ERR_INFO %h with STATUS %h", info, status));
      check_core_registers(32'd1);
    end

    // ACCESSES THAT MEET AN ERROR
    start = $realtime;
    ahb_write(ADDR_STATUS, 32'h0);
    sweep_span = int'(($realtime - start) / core_period_ns) + 3;
    sweep_access(KIND4_LAST_FIRST, 1'b1, 3'h6, KEY_LAST_SECOND, 3'b000, 32'd0, 3'b010, 32'h8001_0221,
                 "write of 6 meets a key framing error", turn);
    sweep_access(KIND4_LAST_FIRST, 1'b1, 3'h2, KEY_LAST_SECOND, 3'b100, 32'h8003_0134, 3'b110, 32'h8003_0134,
                 "write of 2 meets a key framing error", turn);
    sweep_access(KIND4_LAST_FIRST, 1'b1, 3'h4, KIND6_FRAMED, 3'b010, 32'h8003_0134, 3'b110, 32'h8003_0134,
                 "write of 4 meets a reserved kind", turn);
    sweep_access(KEY_WITHOUT_LAST, 1'b1, 3'h2, KIND6_FRAMED, 3'b100, 32'h8001_0421, 3'b100, 32'h8002_0106,
                 "write of 2 with FRAME alone set meets a reserved kind", write_turn);
    sweep_access(KEY_WITHOUT_LAST_INF, 1'b1, 3'h1, KIND5_FRAMED, 3'b110, 32'h8001_0421, 3'b110, 32'h8001_0421,
                 "write of 1 with a record meets a reserved kind", turn);
    sweep_access(KEY_INF, 1'b1, 3'h1, KIND5_FRAMED, 3'b100, 32'h8002_0115, 3'b100, 32'h8002_0115,
                 "write of 1 without a record meets a reserved kind", turn);
    sweep_access(KIND4_OPEN, 1'b1, 3'h4, LAST_BEAT, 3'b010, 32'h8002_0134, 3'b010, 32'h8001_0334,
                 "write of 4 meets the framing error of a kind-4 message", turn);

    // A read and a write are done in the same core cycle of their handshake, so a read must
    // turn at the same step and return the value from before that cycle.
    sweep_access(NO_MESSAGE, 1'b0, 3'h0, KIND5_FRAMED, 3'b100, 32'h8002_0115, 3'b100, 32'd0,
                 "ERR_INFO read meets a reserved kind", turn);
    if (turn != write_turn) fail($sformatf("ERR_INFO read turned at step %0d, a STATUS write at step %0d", turn, write_turn));

    // A block with Inf or NaN sets NAN on one core edge only. A STATUS read turns at the step
    // whose event falls in the read's own core cycle. One step earlier the event is on the edge
    // before, and a write of 1 there must leave NAN clear, so the write turns at the same step.
    // The event comes several core cycles after the block's second beat, hence the lead. Only
    // NAN is compared for the read, since FRAME of the cut query is set earlier.
    sweep_access(NO_MESSAGE, 1'b0, 3'h0, QUERY_LAST_SECOND_NAN, 3'b001, 32'h8001_0213, 3'b000, 32'h8001_0213,
                 "STATUS read meets the NaN of a query cut after beat 2", turn, ADDR_STATUS, 3'b001, 16);
    sweep_access(NO_MESSAGE, 1'b1, 3'h1, QUERY_LAST_SECOND_NAN, 3'b010, 32'h8001_0213, 3'b011, 32'h8001_0213,
                 "write of 1 meets the NaN of a query cut after beat 2", write_turn, ADDR_STATUS, 3'b111, 16);
    if (turn != write_turn) fail($sformatf("STATUS read turned at step %0d, a write of 1 at step %0d", turn, write_turn));

    sweep_access(NO_MESSAGE, 1'b0, 3'h0, KEY_MINUS_INF, 3'b001, 32'd0, 3'b000, 32'd0,
                 "STATUS read meets the -Inf of a key in element 50", turn, ADDR_STATUS, 3'b001, 16);
    sweep_access(NO_MESSAGE, 1'b1, 3'h1, KEY_MINUS_INF, 3'b000, 32'd0, 3'b001, 32'd0,
                 "write of 1 meets the -Inf of a key in element 50", write_turn, ADDR_STATUS, 3'b111, 16);
    if (turn != write_turn) fail($sformatf("STATUS read turned at step %0d, a write of 1 at step %0d", turn, write_turn));
    check_core_registers(32'd1);
  endtask

  // TEST: REVIEW CASES
  // Each query probes one element: element 0 rises by 3 units on every key, element 1
  // puts tile 3 six units above the rest, element 32 saturates the score either way.
  task automatic test_review_cases();
    logic [1023:0] probe_rise;
    logic [1023:0] probe_tile3;
    logic [1023:0] probe_high;
    logic [1023:0] probe_low;
    logic [1023:0] probe_zero;
    logic [1023:0] data;
    int first_stats;
    row_stats_t stats;
    bit negative;

    for (int t = 0; t < 4; t++) begin
      for (int n = 0; n < 64; n++) begin
        data = '0;
        data[16*0 +: 16] = bf16_integer(-100 + 3 * n);
        data[16*1 +: 16] = bf16_integer(data_random.range(-20, 9));
        case (t)
          0: negative = 1'b0;
          1: negative = 1'b1;
          2: negative = (n % 2 == 0);
          default: negative = (n == 0);
        endcase
        data[16*32 +: 16] = bf16_power(negative, 100);
        window_keys[t][n] = data;

        data = '0;
        for (int i = 0; i < 64; i++) data[16*i +: 16] = data_random.bf16_positive(127, 127);
        if (t == 3) data = rescale(data, 3);
        window_values[t][n] = data;
      end
    end
    for (int t = 0; t < 3; t++) window_keys[t][30][16*1 +: 16] = bf16_integer(10);
    window_keys[3][17][16*1 +: 16] = bf16_integer(16);
    window_values[1][0][16*7 +: 16] = bf16_power(1'b0, 12);

    probe_rise = '0;
    probe_rise[16*0 +: 16] = bf16_integer(1);
    probe_tile3 = '0;
    probe_tile3[16*1 +: 16] = bf16_integer(1);
    probe_high = '0;
    probe_high[16*32 +: 16] = bf16_power(1'b0, 100);
    probe_low = '0;
    probe_low[16*32 +: 16] = bf16_power(1'b1, 100);
    probe_zero = '0;

    first_stats = model.stats.size();
    load_window();
    send_query(probe_rise);
    send_query(probe_tile3);
    send_query(probe_high);
    send_query(probe_low);
    send_query(probe_zero);

    // The large value of tile 1 is overwritten before the next row.
    data = '0;
    for (int i = 0; i < 64; i++) data[16*i +: 16] = data_random.bf16_positive(127, 127);
    send_message(KIND_VALUE, 1, data);
    send_query(probe_zero);
    send_query(probe_rise);
    wait_idle();
    check_core_registers(32'd1);

    // The rows reached the cases they were written for.
    stats = model.stats[first_stats];
    for (int t = 0; t < 4; t++) begin
      if (stats.rises[t] != 63) fail($sformatf("tile %0d maximum rose on %0d keys, not 63", t, stats.rises[t]));
    end
    stats = model.stats[first_stats + 1];
    for (int t = 0; t < 3; t++) begin
      if ($signed(stats.maximum[3]) < $signed(stats.maximum[t]) + 3) fail("tile 3 maximum not several units above the rest");
    end
    for (int r = 2; r <= 3; r++) begin
      stats = model.stats[first_stats + r];
      if (stats.saturated_high == 0 || stats.saturated_low == 0) fail("saturated scores of both signs not reached");
    end
    stats = model.stats[first_stats + 4];
    if (stats.reference[1] <= stats.reference[3]) fail("tile 1 reference not raised by its large value");
    stats = model.stats[first_stats + 5];
    if (stats.reference[1] >= model.stats[first_stats + 4].reference[1]) fail("tile 1 reference did not fall");
    if (stats.reference[3] == stats.reference[0]) fail("value scales equal between tiles");
  endtask

  // TEST: CORE RESET
  task automatic test_core_reset();
    logic [31:0] data;
    int offsets [12];
    int response;
    int first_okay;
    int taken;
    int span;
    logic [31:0] expected;
    real start;
    bit saw_okay;
    bit write;

    ahb_write(ADDR_IRQ_EN, 32'h4);
    send_message(3'd6, 1, data_random.vector(100, 130));
    wait_idle();
    wait_irq(1'b1, 4, "KIND enabled");
    expect_register(ADDR_ERR_INFO, 32'h8002_0116, "ERR_INFO before a core reset");

    // DURING LOADS
    random_window(120, 127, 110, 134);
    queue_window();
    core_cycles(300);
    fork
      pulse_core_reset(40);
      begin
        fab_cycles(3);
        expect_error(1'b0, ADDR_STATUS, HSIZE_WORD);
        expect_error(1'b0, ADDR_ERR_INFO, HSIZE_WORD);
        expect_error(1'b1, ADDR_CTRL, HSIZE_WORD);
        expect_register(ADDR_IRQ_EN, 32'h4, "IRQ_EN during a core reset");
        ahb_write(ADDR_IRQ_EN, 32'h5);
        expect_register(ADDR_IRQ_EN, 32'h5, "IRQ_EN during a core reset");
      end
    join
    settle_after_core_reset();
    expect_register(ADDR_ERR_INFO, 32'd0, "ERR_INFO after a core reset");
    check_core_registers(32'd1);
    expect_register(ADDR_IRQ_EN, 32'h5, "IRQ_EN after a core reset");
    wait_irq(1'b0, 8, "STATUS cleared by the core reset");

    // DURING ROWS AND A PARTLY SENT OUTPUT ROW
    load_window();
    send_query(random_query());
    send_query(random_query());
    wait_idle();
    check_core_registers(32'd1);
    tx_beat_limit = tx_beats_total + 6;
    repeat (3) send_query(random_query());
    for (int n = 0; n < 4; n++) send_message(KIND_KEY, n, data_random.vector(120, 127));
    for (int i = 0; i < 4000 && !(tx_beats_total == tx_beat_limit && s_tx_valid === 1'b1); i++) core_step();
    if (tx_beats_total != tx_beat_limit) fail("output row did not start");
    core_cycles(5);
    pulse_core_reset(CORE_RESET_CYCLES);
    tx_beat_limit = 32'h7FFF_FFFF;
    settle_after_core_reset();
    check_core_registers(32'd1);
    core_cycles(400);

    // RELOAD
    load_window();
    send_query(random_query());
    send_query(random_query());
    wait_idle();
    check_core_registers(32'd1);

    // DURING THE NORMALIZER AND A CONVERTER BLOCK
    // Offsets count from the first beat of one row, so the second row is in the tiles or in
    // the merge, reciprocal or output stage of NORM. A key message is partly taken each time.
    offsets = '{0, 5, 11, 100, 225, 232, 239, 246, 253, 260, 267, 274};
    foreach (offsets[k]) begin
      repeat (2) send_query(random_query());
      for (int i = 0; i < 4000 && s_tx_valid !== 1'b1; i++) core_step();
      if (s_tx_valid !== 1'b1) fail("output row did not start");
      core_cycles(offsets[k]);
      send_message(KIND_KEY, k % 4, data_random.vector(120, 127));
      core_cycles(k % 4);
      pulse_core_reset(CORE_RESET_CYCLES);
      settle_after_core_reset();
      check_core_registers(32'd1);
      load_window();
    end
    send_query(random_query());
    wait_idle();
    check_core_registers(32'd1);

    // FIRST ACCESS AFTER THE FABRIC SIDE SEES THE RESET END
    for (int pass = 0; pass < 2; pass++) begin
      write = pass[0];
      saw_okay = 1'b0;
      first_okay = -1;
      for (int k = 0; k <= 10; k++) begin
        ahb_write(ADDR_CTRL, 32'h0);
        core_step();
        pulse_core_reset(CORE_RESET_CYCLES);
        fab_cycles(k);
        ahb_transfer(write, ADDR_CTRL, 32'h0, HSIZE_WORD, data, response);
        if (response == OKAY) begin
          if (!write && data !== 32'h1) fail($sformatf("CTRL read %0d fabric cycles after a core reset gives %h", k, data));
          if (!saw_okay) first_okay = k;
          saw_okay = 1'b1;
        end else if (response != ERROR) begin
          fail("access after a core reset abandoned");
        end else if (k >= 10) begin
          fail($sformatf("core register access %0d fabric cycles after a core reset answered ERROR", k));
        end
        settle_after_core_reset();
        if (write) begin
          expect_register(ADDR_CTRL, (response == OKAY) ? 32'h0 : 32'h1, "CTRL after a write at the end of a core reset");
          core_cycles(4);
          if (response == OKAY && s_rx_ready !== 1'b0) fail("write of CTRL answered OKAY did not close rx_ready");
        end
        ahb_write(ADDR_CTRL, 32'h1);
      end
      $display("core register %s first answered OKAY %0d fabric cycles after the core reset pin rose",
               write ? "write" : "read", first_okay);
    end

    // ERR_INFO ACROSS A CORE RESET
    // A record is held into every reset, and a key for tile 2 is cut after each of its beats.
    for (int beats = 1; beats <= 4; beats++) begin
      hold_record(KEY_WITHOUT_LAST);
      send_message(KIND_KEY, 2, data_random.vector(118, 127), beats, 4);
      wait_rx_drained(200);
      core_cycles(2);
      fork
        pulse_core_reset(CORE_RESET_CYCLES);
        begin
          fab_cycles(2);
          expect_error(1'b0, ADDR_STATUS, HSIZE_WORD);
          expect_error(1'b0, ADDR_ERR_INFO, HSIZE_WORD);
        end
      join
      settle_after_core_reset();
      if (s_rx_valid !== 1'b0) fail("beat offered after a core reset with nothing queued");
      expect_errors(3'b000, 32'd0, $sformatf("core reset after beat %0d of a key", beats));
    end

    // FIRST BEATS AND READS AFTER A CORE RESET
    // Beats 3 and 4 of a key cut after beat 2 wait through the reset and frame as a new
    // message. rx_ready rises on the edge after the core logic leaves reset, so beat 3 goes
    // in on the fourth edge after the pin rises.
    first_okay = -1;
    for (int k = 0; k <= 10; k++) begin
      expected = (k % 2 == 0) ? 32'h8001_0221 : 32'h8002_0100;
      hold_record(KEY_WITHOUT_LAST);
      send_message(KIND_KEY, 2, data_random.vector(118, 127), 2, 4);
      wait_rx_drained(200);
      core_cycles(2);
      taken = rx_beats_taken;
      fork
        pulse_core_reset(CORE_RESET_CYCLES);
        begin
          core_cycles(4);
          if (k % 2 == 0) send_message(KIND_KEY, 2, data_random.vector(118, 127), 2, 2);
          else send_message(3'd0, 0, data_random.vector(118, 127), 2, 2);
        end
      join
      fork
        begin
          while (core_high_edges < 4) core_step();
          if (rx_beats_taken != taken + 1) fail("first beat after a core reset not taken on the first edge allowed");
        end
        begin
          fab_cycles(k);
          ahb_transfer(1'b0, ADDR_ERR_INFO, 32'h0, HSIZE_WORD, data, response);
        end
      join
      if (response == OKAY) begin
        if (data !== 32'd0 && data !== expected) fail($sformatf("ERR_INFO read %0d fabric cycles after a core reset gives %h", k, data));
        if (first_okay < 0) first_okay = k;
      end else if (response != ERROR || k >= 10) begin
        fail($sformatf("ERR_INFO read %0d fabric cycles after a core reset answered %0d", k, response));
      end
      settle_after_core_reset();
      expect_errors((k % 2 == 0) ? 3'b010 : 3'b110, expected, "message from the beats after a core reset");
      check_core_registers(32'd1);
    end
    $display("ERR_INFO read first answered OKAY %0d fabric cycles after the core reset pin rose", first_okay);

    // CORE RESET UNDER AN ERR_INFO READ
    // A read under way when the reset asserts may still return the record.
    start = $realtime;
    ahb_read(ADDR_ERR_INFO, data);
    span = int'(($realtime - start) / core_period_ns) + 3;
    for (int k = 0; k <= span; k++) begin
      hold_record(KEY_WITHOUT_LAST);
      fork
        ahb_transfer(1'b0, ADDR_ERR_INFO, 32'h0, HSIZE_WORD, data, response);
        begin
          core_cycles(k);
          pulse_core_reset(CORE_RESET_CYCLES);
        end
      join
      if (response == OKAY && data !== 32'h8001_0421 && data !== 32'd0) begin
        fail($sformatf("ERR_INFO read cut by a core reset %0d core cycles in gives %h", k, data));
      end else if (response != OKAY && response != ERROR) begin
        fail("ERR_INFO read abandoned by a core reset");
      end
      while (core_high_edges < 3) core_step();
      settle_after_core_reset();
      expect_errors(3'b000, 32'd0, "after a core reset under an ERR_INFO read");
    end

    wait_idle();
    check_core_registers(32'd1);
  endtask

  // TEST: FABRIC RESET
  task automatic test_fab_reset();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] old_ctrl;
    int beats;
    int response;

    ahb_write(ADDR_IRQ_EN, 32'h7);
    send_message(3'd5, 2, data_random.vector(100, 130));
    wait_idle();
    wait_irq(1'b1, 4, "KIND enabled");

    // MID-TRAFFIC, WITH TRANSFERS OFFERED DURING THE RESET
    random_window(120, 127, 110, 134);
    queue_window();
    core_cycles(400);
    beats = rx_beats_taken;
    fork
      pulse_fab_reset(12);
      begin
        fab_cycles(3);
        ahb_hsel = 1'b1;
        ahb_haddr = ADDR_CTRL;
        ahb_hwrite = 1'b1;
        ahb_hsize = HSIZE_WORD;
        ahb_hwdata = 32'h0;
        ahb_htrans = HTRANS_NONSEQ;
        fab_cycles(2);
        if (s_irq !== 1'b0) fail("irq still set during a fabric reset");
        fab_cycles(5);
        ahb_idle();
      end
    join
    if (rx_beats_taken == beats) fail("inbound stream stopped during a fabric reset");
    fab_step();
    check_id();
    expect_register(ADDR_IRQ_EN, 32'h0, "IRQ_EN after a fabric reset");
    expect_register(ADDR_CTRL, 32'h1, "CTRL after transfers offered during a fabric reset");
    if (s_irq !== 1'b0) fail("irq set after a fabric reset");
    wait_rx_drained(40000);

    // DURING OUTPUT ROWS
    repeat (3) send_query(random_query());
    for (int i = 0; i < 4000 && tx_beats_total % 4 != 2; i++) core_step();
    fab_step();
    pulse_fab_reset(FAB_RESET_CYCLES);
    fab_step();
    check_id();
    wait_idle();
    check_core_registers(32'd1);

    // MID-ACCESS
    for (int k = 0; k <= 6; k++) begin
      ahb_write(ADDR_IRQ_EN, 32'h7);
      ahb_read(ADDR_CTRL, old_ctrl);
      fork
        ahb_transfer(1'b1, ADDR_CTRL, {31'd0, ~old_ctrl[0]}, HSIZE_WORD, data, response);
        begin
          fab_cycles(k + 1);
          pulse_fab_reset(FAB_RESET_CYCLES);
        end
      join
      fab_step();
      ahb_read(ADDR_CTRL, data);
      if (data !== 32'h0 && data !== 32'h1) fail($sformatf("CTRL reads %h after an abandoned write", data));
      expect_register(ADDR_IRQ_EN, 32'h0, "IRQ_EN after a fabric reset");
      if (data === 32'h0) begin
        core_cycles(2);
        if (s_rx_ready !== 1'b0) fail("CTRL reads 0 but rx_ready is high");
      end
      ahb_write(ADDR_CTRL, 32'h1);
    end

    // CLEARING WRITE CUT BY A FABRIC RESET
    // The write either reached the core side and emptied both registers, or was lost.
    for (int k = 0; k <= 9; k++) begin
      hold_record(KEY_WITHOUT_LAST);
      fab_step();
      fork
        ahb_transfer(1'b1, ADDR_STATUS, 32'h6, HSIZE_WORD, data, response);
        begin
          fab_cycles(k);
          pulse_fab_reset(FAB_RESET_CYCLES);
        end
      join
      fab_step();
      ahb_read(ADDR_STATUS, status);
      ahb_read(ADDR_ERR_INFO, data);
      if (!(status[2:0] === 3'b010 && data === 32'h8001_0421) && !(status[2:0] === 3'b000 && data === 32'd0)) begin
        fail($sformatf("STATUS %h and ERR_INFO %h after a clearing write cut %0d fabric cycles in", status, data, k));
      end
    end
    clear_status();

    wait_idle();
    check_core_registers(32'd1);
  endtask

  // TEST: RESET LENGTHS
  // Random loads keep flowing, so every reset lands on some state of the pipelines.
  bit background_on = 1'b0;

  task automatic background_traffic();
    logic [2:0] kind;
    int tile;
    while (background_on) begin
      if (rx_queue.size() < 8) begin
        if (data_random.chance(10)) begin
          send_query(random_query());
        end else begin
          kind = data_random.chance(50) ? KIND_KEY : KIND_VALUE;
          tile = data_random.range(0, 3);
          send_message(kind, tile, data_random.vector(110, 134));
        end
      end
      core_step();
    end
  endtask

  // Rows may still finish while ROWS is read, so either count is right.
  task automatic expect_rows();
    int before_read;
    logic [31:0] rows;
    before_read = model.rows_sent;
    ahb_read(ADDR_ROWS, rows);
    if (rows < 32'(before_read) || rows > 32'(model.rows_sent)) begin
      fail($sformatf("ROWS reads %0d, expected %0d to %0d", rows, before_read, model.rows_sent));
    end
  endtask

  task automatic test_reset_lengths();
    logic [31:0] data;
    int response;
    bit write;
    real start;
    real access_ns;
    int core_span;
    int fab_span;

    // Defined memory contents, so that rows after a reset carry no unknowns.
    random_window(120, 127, 110, 134);
    load_window();

    rx_gap_percent = 20;
    background_on = 1'b1;
    fork
      background_traffic();
    join_none

    // The sweeps run from before the address phase to past the end of one access.
    start = $realtime;
    ahb_write(ADDR_CTRL, 32'h1);
    access_ns = $realtime - start;
    core_span = int'(access_ns / core_period_ns) + 3;
    fab_span = int'(access_ns / (2.0 * FAB_HALF_NS)) + 3;
    $display("core-register write takes %0.1f ns, swept over %0d core and %0d fabric cycles", access_ns, core_span, fab_span);

    // CORE RESET ACROSS A CORE-REGISTER ACCESS
    for (int pass = 0; pass < 2; pass++) begin
      write = pass[0];
      for (int k = 0; k <= core_span; k++) begin
        if (write) ahb_write(ADDR_CTRL, 32'h1);
        fork
          ahb_transfer(write, write ? ADDR_CTRL : ADDR_STATUS, 32'h0, HSIZE_WORD, data, response);
          begin
            core_cycles(k);
            pulse_core_reset(CORE_RESET_CYCLES);
          end
        join
        if (response != OKAY && response != ERROR) fail("access abandoned by a core reset");
        while (core_high_edges < 3) core_step();
        settle_after_core_reset();
        expect_register(ADDR_CTRL, 32'h1, "CTRL after a core reset during an access");
        expect_rows();
      end
    end

    // FABRIC RESET ACROSS A CORE-REGISTER ACCESS
    for (int k = 0; k <= fab_span; k++) begin
      ahb_write(ADDR_IRQ_EN, 32'h7);
      fork
        ahb_transfer(1'b1, ADDR_CTRL, 32'(k % 2), HSIZE_WORD, data, response);
        begin
          fab_cycles(k);
          pulse_fab_reset(FAB_RESET_CYCLES);
        end
      join
      fab_step();
      ahb_read(ADDR_CTRL, data);
      if (data !== 32'h0 && data !== 32'h1) fail($sformatf("CTRL reads %h after a fabric reset", data));
      expect_register(ADDR_IRQ_EN, 32'h0, "IRQ_EN after a fabric reset");
      ahb_write(ADDR_CTRL, 32'h1);
    end

    // BOTH RESETS TOGETHER
    for (int k = 0; k <= fab_span; k++) begin
      ahb_write(ADDR_IRQ_EN, 32'h7);
      fork
        ahb_transfer(1'b1, ADDR_CTRL, 32'h0, HSIZE_WORD, data, response);
        begin
          fab_cycles(k);
          fork
            pulse_fab_reset(FAB_RESET_CYCLES);
            begin
              core_rst_n = 1'b0;
              repeat (CORE_RESET_CYCLES) @(posedge core_clk);
              #(TEST_NS);
              core_rst_n = 1'b1;
            end
          join
        end
      join
      fab_step();
      expect_register(ADDR_IRQ_EN, 32'h0, "IRQ_EN after both resets");
      settle_after_core_reset();
      expect_register(ADDR_CTRL, 32'h1, "CTRL after both resets");
      expect_rows();
    end

    // STILL WORKING
    background_on = 1'b0;
    rx_gap_percent = 0;
    core_cycles(2);
    wait_idle();
    check_core_registers(32'd1);
    random_window(120, 127, 110, 134);
    load_window();
    send_query(random_query());
    send_query(random_query());
    wait_idle();
    check_core_registers(32'd1);
  endtask

  // TEST: SPECIAL VALUES
  // The converter checks each lane of a beat on its own, so Inf and NaN go into every
  // element position. Values one exponent bit short of 255 must convert as numbers.
  task automatic test_special_values();
    logic [15:0] specials [4];
    logic [1023:0] query;
    logic [1023:0] data;
    logic [7:0] exponent;
    logic [31:0] status;

    specials = '{16'h7F80, 16'hFF80, 16'h7FC1, 16'hFFFF};
    random_window(120, 127, 110, 134);
    load_window();
    check_core_registers(32'd1);

    // ONE INF OR NAN PER QUERY
    for (int i = 0; i < 64; i++) begin
      query = random_query();
      query[16*i +: 16] = specials[(i + i / 16) % 4];
      send_query(query);
      wait_idle();
      if (model.status[0] !== 1'b1) fail($sformatf("bench model missed the NaN in element %0d", i));
      check_status();
      clear_status();
    end

    // ONE EXPONENT BIT SHORT OF 255
    for (int q = 0; q < 8; q++) begin
      query = '0;
      for (int i = 0; i < 64; i++) begin
        exponent = 8'hFF ^ (8'h01 << ((q + i / 16 + i) % 8));
        query[16*i +: 16] = {data_random.chance(50), exponent, 7'(data_random.next())};
      end
      send_query(query);
    end
    wait_idle();
    ahb_read(ADDR_STATUS, status);
    if (status[0] !== 1'b0) fail("STATUS.NAN set by finite values");
    check_core_registers(32'd1);

    // KEYS AND VALUES
    // Each load overwrites slot 0 of its tile, so the rows below score the special blocks.
    for (int i = 0; i < 16; i++) begin
      data = window_keys[i % 4][0];
      data[16*(4*i+1) +: 16] = specials[i % 4];
      send_message(KIND_KEY, i % 4, data);
      data = window_values[(i + 1) % 4][0];
      data[16*(4*i+2) +: 16] = specials[(i + 2) % 4];
      send_message(KIND_VALUE, (i + 1) % 4, data);
      send_query(random_query());
      wait_idle();
      check_status();
      clear_status();
    end
    check_core_registers(32'd1);
  endtask

  // TEST: SUM RANGE
  // Queries scaled by powers of two run from flat rows, where the merged sum nears 2^22,
  // to rows that one key decides. Tile 3 scores far above and tile 2 far below the rest.
  task automatic test_sum_range();
    int first_stats;
    int positions [int];
    int low_position;
    int gap;
    int widest_gap;
    row_stats_t stats;

    random_window(120, 127, 110, 134);
    for (int n = 0; n < 64; n++) begin
      window_keys[3][n] = rescale(window_keys[3][n], 3);
      window_keys[2][n] = rescale(window_keys[2][n], -5);
    end
    first_stats = model.stats.size();
    load_window();

    send_query('0);
    for (int power = -12; power <= 4; power++) begin
      repeat (3) send_query(rescale(random_query(), power));
    end
    for (int i = 0; i < 16; i++) send_query(rescale(random_query(), -12 + data_random.range(0, 6)));
    wait_idle();
    check_core_registers(32'd1);

    // The rows reached the cases they were written for.
    low_position = 22;
    widest_gap = 0;
    for (int r = first_stats; r < model.stats.size(); r++) begin
      stats = model.stats[r];
      positions[int'(stats.sum_msb)] = 1;
      if (int'(stats.sum_msb) < low_position) low_position = int'(stats.sum_msb);
      for (int t = 0; t < 4; t++) begin
        gap = int'($signed(stats.maximum[3])) - int'($signed(stats.maximum[t]));
        if (gap > widest_gap) widest_gap = gap;
      end
    end
    $display("merged sums led at %0d positions, lowest %0d; widest tile maximum gap %0d", positions.num(), low_position, widest_gap);
    if (model.stats[first_stats].sum_msb != 5'd22) fail("equal scores did not give a merged sum of 2^22");
    if (positions.num() < 8) fail($sformatf("merged sums led at only %0d positions", positions.num()));
    if (low_position > 14) fail("no row decided by one key");
    if (widest_gap < 32) fail("tile maxima never differed by more than the shift clamp");
  endtask

  // TEST: TINY VALUES
  // Value block scales of 27 and below against merged sums of 2^20 and more put the row's
  // exponent base Rm - kL - 7 below zero, while every output stays a normal number.
  function automatic int exponent_base(row_stats_t stats);
    int top_reference;
    top_reference = 0;
    for (int t = 0; t < 4; t++) top_reference = max_int(top_reference, int'(stats.reference[t]));
    return top_reference - int'(stats.sum_msb) - 7;
  endfunction

  task automatic test_tiny_values();
    logic [1023:0] key;
    logic [1023:0] value;
    logic [1023:0] queries [5];
    logic [1023:0] data;
    int magnitude;
    int first_stats;
    int base;
    int low_base;
    int high_base;

    // EQUAL KEYS AND VALUES
    // Every slot scores the same and holds the same values, so A_j = L * q_j and each
    // output element is its loaded value, q_j * 2^-106, whatever the query. The zero
    // query makes every weight 1.0 and L = 2^22.
    key = data_random.vector(120, 127);
    for (int i = 0; i < 64; i++) begin
      magnitude = (i * 37) % 127 + 1;
      value[16*i +: 16] = bf16_scaled((i % 3 == 1) ? -magnitude : magnitude, 27);
    end
    for (int t = 0; t < 4; t++) begin
      for (int n = 0; n < 64; n++) begin
        window_keys[t][n] = key;
        window_values[t][n] = value;
      end
    end
    queries = '{'0, random_query(), rescale(random_query(), -8), rescale(random_query(), 3),
                rescale(random_query(), 6)};
    first_stats = model.stats.size();
    load_window();

    foreach (queries[q]) begin
      send_query(queries[q]);
      wait_idle();
      for (int j = 0; j < 64; j++) begin
        if (output_row[16*j +: 16] !== value[16*j +: 16]) begin
          fail($sformatf("equal tiny values, query %0d: element %0d is %h, expected %h",
                         q, j, output_row[16*j +: 16], value[16*j +: 16]));
        end
      end
    end
    if (model.stats[first_stats].sum_msb != 5'd22) fail("zero query over tiny values did not give a merged sum of 2^22");

    // RANDOM TINY VALUES
    // Positive values keep every output near 2^-110, far from the flush to zero. Tile 3
    // sets the reference at 26 or below and tile 2 sits four scales under the rest.
    for (int t = 0; t < 4; t++) begin
      for (int n = 0; n < 64; n++) begin
        window_keys[t][n] = data_random.vector(120, 127);
        for (int i = 0; i < 64; i++) data[16*i +: 16] = data_random.bf16_positive(12, 20);
        if (t == 3) data = rescale(data, 6);
        if (t == 2) data = rescale(data, -4);
        window_values[t][n] = data;
      end
    end
    load_window();

    queries = '{'0, rescale(random_query(), -12), rescale(random_query(), -10), rescale(random_query(), -8),
                rescale(random_query(), -6)};
    foreach (queries[q]) begin
      send_query(queries[q]);
      wait_idle();
      for (int j = 0; j < 64; j++) begin
        if (output_row[16*j+7 +: 8] == 8'd0) fail($sformatf("random tiny values, query %0d: element %0d flushed", q, j));
      end
    end
    check_core_registers(32'd1);

    // The rows reached the case they were written for.
    low_base = 255;
    high_base = -255;
    for (int r = first_stats; r < model.stats.size(); r++) begin
      base = exponent_base(model.stats[r]);
      low_base = min_int(low_base, base);
      high_base = max_int(high_base, base);
    end
    $display("tiny values: exponent base from %0d to %0d", low_base, high_base);
    if (high_base >= 0) fail("a tiny-value row has an exponent base of zero or more");
  endtask

  // TEST: FRAMING STATUS
  // Inf or NaN in a complete block of a badly framed message sets NAN. Reserved kinds
  // never set it, whatever they carry, and set FRAME when badly framed.
  task automatic test_framing_status();
    logic [1023:0] data;
    logic [2:0] kind;
    int beats;
    int last_at;
    int element;

    random_window(120, 127, 110, 134);
    load_window();
    check_core_registers(32'd1);

    for (int i = 0; i < 24; i++) begin
      beats = 1 + i % 4;
      last_at = (beats == 4) ? 0 : beats;
      element = data_random.range(0, 16 * beats - 1);
      data = random_query();
      data[16*element +: 16] = (i % 2 == 0) ? 16'h7F80 : 16'hFFC1;
      case (i % 3)
        0: kind = KIND_QUERY;
        1: kind = (i % 2 == 0) ? KIND_KEY : KIND_VALUE;
        default: kind = 3'(4 + i % 4);
      endcase
      send_message(kind, i % 4, data, beats, last_at);

      // A good load follows a cut one, so the slot that its pointer names is whole again.
      if (kind == KIND_KEY || kind == KIND_VALUE) send_message(kind, i % 4, data_random.vector(118, 127));
      send_query(random_query());
      wait_idle();
      check_status();
      clear_status();
    end

    // Reserved kinds, well framed and not
    for (int k = 0; k < 8; k++) begin
      if (k >= 1 && k <= 3) continue;
      data = data_random.vector(100, 140);
      for (int i = 0; i < 64; i += 9) data[16*i +: 16] = 16'h7F80;
      send_message(3'(k), 0, data);
      send_message(3'(k), 1, data, 2, 2);
      send_message(3'(k), 2, data, 4, 0);
      wait_idle();
      check_status();
      clear_status();
    end
    send_query(random_query());
    wait_idle();
    check_core_registers(32'd1);
  endtask

  // TEST: RECIPROCAL
  // Keys and queries hold two signed probe elements in units of 1/64, with a 1.0 element
  // that fixes each block scale. The query pairs below give merged sums whose exact
  // reciprocal falls a few hundredths of a unit short of the next quotient step, so the
  // last quotient bit depends on the low bits of the partial remainders.
  task automatic test_reciprocal();
    logic [1023:0] data;
    logic [1023:0] query;
    int pairs [23][2];

    pairs = '{'{-67, -7}, '{-49, 3}, '{-43, 18}, '{-40, 8}, '{-37, -47}, '{-37, -37},
              '{-37, -12}, '{-37, 18}, '{-34, 58}, '{-31, -32}, '{-22, -52}, '{-22, 58},
              '{-13, -2}, '{-13, 58}, '{-4, -27}, '{-4, 33}, '{2, 38}, '{23, -47},
              '{26, -2}, '{29, 53}, '{35, 8}, '{53, 3}, '{62, -12}};

    random_window(120, 127, 110, 134);
    for (int t = 0; t < 4; t++) begin
      for (int n = 0; n < 64; n++) begin
        data = '0;
        data[16*0 +: 16] = sixty_fourths((t * 64 + n) * 29 % 201 - 100);
        data[16*1 +: 16] = sixty_fourths((t * 64 + n) * 53 % 181 - 90);
        data[16*31 +: 16] = bf16_integer(1);
        window_keys[t][n] = data;
      end
    end
    load_window();

    foreach (pairs[p]) begin
      query = '0;
      query[16*0 +: 16] = sixty_fourths(pairs[p][0]);
      query[16*1 +: 16] = sixty_fourths(pairs[p][1]);
      query[16*2 +: 16] = bf16_integer(1);
      send_query(query);
    end
    wait_idle();
    check_core_registers(32'd1);
  endtask

  // TEST: SCORE TERMS
  // Only the sum of the two block terms saturates, so terms far outside the score range can
  // cancel. Tile 0 slot 0 holds a probe key with value +1.0 and slot 1 a rival with -1.0.
  // Every other key scores -128 against each query below and has value 0, so a row reads
  // +1.0, -1.0 or 0 in every element.
  localparam logic [15:0] BF16_ONE = 16'h3F80;
  localparam logic [15:0] BF16_MINUS_ONE = 16'hBF80;
  localparam logic [15:0] FILLER = 16'hC67E;    // -16256.0

  function automatic logic [1023:0] every_element(logic [15:0] value);
    logic [1023:0] result;
    for (int i = 0; i < 64; i++) result[16*i +: 16] = value;
    return result;
  endfunction

  // INT8 elements 0 and 1 of a block at the given scale. Element 2 carries 64 when neither
  // reaches 64, so that the block scale is the one given; the queries hold 0 there.
  function automatic logic [511:0] probe_block(int high, int low, int scale);
    logic [511:0] block;
    block = '0;
    block[16*0 +: 16] = bf16_scaled(high, scale);
    block[16*1 +: 16] = bf16_scaled(low, scale);
    if ((high != 0 || low != 0) && high < 64 && high > -64 && low < 64 && low > -64) begin
      block[16*2 +: 16] = bf16_scaled(64, scale);
    end
    return block;
  endfunction

  function automatic logic [1023:0] probe_vector(int high0, int low0, int scale0, int high1, int low1, int scale1);
    return {probe_block(high1, low1, scale1), probe_block(high0, low0, scale0)};
  endfunction

  function automatic int reference_score(logic [1023:0] query, logic [1023:0] key);
    logic [511:0] query_elements;
    logic [511:0] key_elements;
    logic [15:0] query_scales;
    logic [15:0] key_scales;
    bit nan;
    convert_vector(query, query_elements, query_scales, nan);
    convert_vector(key, key_elements, key_scales, nan);
    return score(query_elements, query_scales, key_elements, key_scales);
  endfunction

  task automatic expect_row(input logic [15:0] element, input string name);
    for (int j = 0; j < 64; j++) begin
      if (output_row[16*j +: 16] !== element) begin
        fail($sformatf("%s: element %0d of the row is %h, expected %h", name, j, output_row[16*j +: 16], element));
      end
    end
  endtask

  // Tile 0 keys are loaded again with the probe in slot 0 and the rival in slot 1.
  task automatic probe_row(input logic [1023:0] query, input logic [1023:0] probe, input logic [1023:0] rival,
                           input int probe_score, input logic [15:0] element, input string name);
    if (reference_score(query, probe) != probe_score) begin
      fail($sformatf("%s: bench model scores the probe %0d, expected %0d", name, reference_score(query, probe), probe_score));
    end
    window_keys[0][0] = probe;
    window_keys[0][1] = rival;
    for (int n = 0; n < 64; n++) send_message(KIND_KEY, 0, window_keys[0][n]);
    send_query(query);
    wait_idle();
    expect_row(element, name);
  endtask

  task automatic test_score_terms();
    logic [1023:0] query;
    logic [1023:0] rival;

    for (int t = 0; t < 4; t++) begin
      for (int n = 0; n < 64; n++) begin
        window_keys[t][n] = every_element(FILLER);
        window_values[t][n] = '0;
      end
    end
    window_values[0][0] = every_element(BF16_ONE);
    window_values[0][1] = every_element(BF16_MINUS_ONE);

    // TERMS OF 508 AND -436.375
    // The query converts to 64 at scale 127. Key A gives 127 in block 0 and -112, -109 in
    // block 1 at scale 130, so P = 260096 and -223424 at x = -1, a score of 71.625. Key B
    // scores 38.0, and the row must follow key A.
    for (int i = 0; i < 64; i++) begin
      window_keys[0][0][16*i +: 16] = (i < 32) ? 16'h417E : (i == 32) ? 16'hC160 : 16'hC15A;
      window_keys[0][1][16*i +: 16] = (i < 30) ? 16'h3F80 : (i == 30) ? 16'h4100 : 16'h0000;
    end
    query = every_element(BF16_ONE);
    if (reference_score(query, window_keys[0][0]) != 18336) fail("bench model does not score key A 71.625");
    if (reference_score(query, window_keys[0][1]) != 9728) fail("bench model does not score key B 38.0");
    load_window();
    send_query(query);
    wait_idle();
    expect_row(BF16_ONE, "terms of 508 and -436.375");

    // LARGE EXPONENTS
    // Against this query P_0 = 64 * k0 + k1 and P_1 = 64 * k32 + k33, with x = Ek - 114.
    query = probe_vector(64, 1, 144, 64, 1, 144);
    probe_row(query, probe_vector(0, 1, 144, -127, -64, 131), '0, 0, 16'h0000,
              "P of 1 at x = 30 and -8192 at x = 17 against a zero score");
    rival = probe_vector(120, 0, 114, 0, 0, 0);
    probe_row(query, probe_vector(0, 1, 134, -63, -14, 122), rival, 12800, BF16_ONE,
              "P of 1 at x = 20 and -4046 at x = 8 against 30");
    probe_row(query, probe_vector(4, 44, 122, -3, -58, 122), rival, 12800, BF16_ONE,
              "P of 300 and -250 at x = 8 against 30");
    rival = probe_vector(-120, 0, 114, 0, 0, 0);
    probe_row(query, probe_vector(-4, -44, 122, 3, 58, 122), rival, -12800, BF16_MINUS_ONE,
              "P of -300 and 250 at x = 8 against -30");
    probe_row(query, probe_vector(0, -1, 181, 127, 127, 122), rival, -32768, BF16_MINUS_ONE,
              "P of -1 at x = 67 and 8255 at x = 8 against -30");

    // An exact 0 against a rival one lower in P_1, whose term of 2^217 saturates the sum.
    query = probe_vector(64, 1, 250, 64, 1, 250);
    probe_row(query, probe_vector(0, 1, 238, -127, -64, 225), probe_vector(0, 1, 238, -127, -63, 225), 0,
              BF16_MINUS_ONE, "P of 1 at x = 230 and -8192 at x = 217 against a saturated score");

    // SATURATED PROBE AGAINST A CLOSE RIVAL
    // The probe's sum of 128.0 saturates to 32767, which weighs 16340 against the maximum
    // of 128. The rival scores 127.0 and weighs 8192, so every element is
    // (16340 - 8192) / (16340 + 8192) = 0.3321, or 0x3EAA in BF16. The weight is shifted by
    // m - floor(s / 256), so a saturated score wrong in bit 8 halves the probe's weight and
    // turns the sign of the row.
    query = probe_vector(64, 1, 144, 64, 1, 144);
    rival = probe_vector(1, 63, 122, 0, 0, 0);
    if (reference_score(query, rival) != 32512) fail("bench model does not score the rival 127.0");
    probe_row(query, probe_vector(2, 0, 122, 0, 0, 0), rival, 32767, 16'h3EAA,
              "P of 128 at x = 8, saturated, against 127.0");

    // The same pair in tiles 1 to 3. Four equal partial sets merge into the same row, and an
    // error in any one tile changes it.
    for (int t = 1; t < 4; t++) begin
      window_keys[t][0] = window_keys[0][0];
      window_keys[t][1] = rival;
      window_values[t][0] = every_element(BF16_ONE);
      window_values[t][1] = every_element(BF16_MINUS_ONE);
      for (int n = 0; n < 64; n++) begin
        send_message(KIND_KEY, t, window_keys[t][n]);
        send_message(KIND_VALUE, t, window_values[t][n]);
      end
    end
    send_query(query);
    wait_idle();
    expect_row(16'h3EAA, "P of 128 at x = 8, saturated, against 127.0 in every tile");
    check_core_registers(32'd1);
  endtask

  // TEST: OUTPUT STALL
  // The output is held long enough for the fourth row's score side to fill its tile's
  // slot queue while the value side still waits for the third row's pulls.
  task automatic test_output_stall();
    logic [31:0] status;
    random_window(120, 127, 110, 134);
    load_window();

    for (int pass = 0; pass < 2; pass++) begin
      tx_ready_percent = 0;
      repeat (4 + pass) send_query(random_query());
      core_cycles(2000 + 300 * pass);
      if (s_tx_valid !== 1'b1) fail("no output beat offered while the output is held");
      ahb_read(ADDR_STATUS, status);
      if (status[8] !== 1'b1) fail("STATUS.BUSY low while rows wait behind the output");
      tx_ready_percent = (pass == 0) ? 100 : 40;
      wait_idle();
      check_core_registers(32'd1);
    end
  endtask

  // TEST: ROW RATE
  // Four queue entries just cover the score side's lead over the value side, so a tile's
  // credits run out at each row start and on most slots after it. A credit stall at the
  // wrong step changes no result and shows only in the row spacing.
  task automatic check_row_spacing(input int first_row, input int limit, input string where);
    longint spacing;
    for (int r = first_row + 1; r < row_end_cycles.size(); r++) begin
      spacing = row_end_cycles[r] - row_end_cycles[r - 1];
      if (spacing > longint'(limit)) begin
        fail($sformatf("row %0d ends %0d cycles after the one before it %s, over %0d", r + 1, spacing, where, limit));
      end
    end
  endtask

  task automatic test_row_rate();
    int first_row;
    int limit;

    limit = 4096 / attn_pkg::LANES + ROW_FILL_CYCLES;
    random_window(120, 127, 110, 134);
    load_window();

    first_row = row_end_cycles.size();
    repeat (6) send_query(random_query());
    wait_rows(20000);
    check_row_spacing(first_row, limit, "in a burst");

    // HELD OUTPUT
    tx_ready_percent = 0;
    first_row = row_end_cycles.size();
    repeat (6) send_query(random_query());
    core_cycles(1500);
    tx_ready_percent = 100;
    wait_rows(20000);
    check_row_spacing(first_row, limit, "after the output was held");

    wait_idle();
    check_core_registers(32'd1);
  endtask

  // TEST: REPLAY
  logic [263:0] replay_rx [0:16383];
  logic [31:0]  replay_status [0:1];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic replay_set(input string name, input bit required);
    string rx_path;
    string tx_path;
    string status_path;
    int rx_count;
    logic [2:0] status;
    logic [31:0] read_back;

    rx_path = {"tests/cases/", name, "_rx.hex"};
    tx_path = {"tests/cases/", name, "_tx.hex"};
    status_path = {"tests/cases/", name, "_status.hex"};
    if (!file_exists(rx_path)) begin
      if (required) fail({"replay input ", rx_path, " is missing"});
      $display("replay set %s not present, skipped", name);
      return;
    end
    if (!file_exists(tx_path)) fail({"replay output ", tx_path, " is missing"});
    if (!file_exists(status_path)) fail({"replay status ", status_path, " is missing"});

    $readmemh(rx_path, replay_rx);
    $readmemh(tx_path, replay_tx);
    replay_status[1] = 32'hDEAD_BEEF;
    $readmemh(status_path, replay_status);
    rx_count = int'(replay_rx[0][31:0]);
    replay_tx_count = int'(replay_tx[0][31:0]);
    if (rx_count <= 0 || rx_count > 16383) fail($sformatf("%s holds %0d beats", rx_path, rx_count));
    if (replay_tx_count < 0 || replay_tx_count > 4095 || replay_tx_count % 4 != 0) fail($sformatf("%s holds %0d beats", tx_path, replay_tx_count));
    status = (replay_status[1] === 32'hDEAD_BEEF) ? replay_status[0][2:0] : replay_status[1][2:0];
    $display("replay set %s: %0d beats in, %0d beats out", name, rx_count, replay_tx_count);

    core_step();
    pulse_core_reset(CORE_RESET_CYCLES);
    settle_after_core_reset();
    check_core_registers(32'd1);

    replay_tx_index = 1;
    replay_tx_count++;
    replay_active = 1'b1;
    for (int i = 1; i <= rx_count; i++) begin
      rx_queue.push_back({replay_rx[i][255:0], replay_rx[i][263:256]});
    end
    wait_idle();
    if (replay_tx_index != replay_tx_count) begin
      fail($sformatf("%s: %0d output beats seen, the file has %0d", name, replay_tx_index - 1, replay_tx_count - 1));
    end
    replay_active = 1'b0;
    if (((status ^ model.status) & ~model.status_unknown) != 3'b000) begin
      fail($sformatf("%s: file status %b, bench model %b", name, status, model.status));
    end
    ahb_read(ADDR_STATUS, read_back);
    if (read_back[2:0] !== status) fail($sformatf("%s: STATUS[2:0] reads %b, file has %b", name, read_back[2:0], status));
    check_core_registers(32'd1);
  endtask

  task automatic test_replay();
    replay_set("workload", 1'b1);
    replay_set("edges", 1'b0);
    replay_set("intmax", 1'b0);
  endtask

  // MAIN
  initial begin
    model = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    data_random = new(seed);
    gap_random = new(seed + 32'd1000);
    ready_random = new(seed + 32'd2000);
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_period_ns);

    power_up();
    case (test_name)
      "workload": begin
        test_workload();
        test_row_rate();
      end
      "replay": test_replay();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "errors": begin
        test_errors();
        test_framing_status();
        test_error_info();
      end
      "core_reset": test_core_reset();
      "fab_reset": test_fab_reset();
      "reset_lengths": test_reset_lengths();
      "review_cases": begin
        test_review_cases();
        test_output_stall();
      end
      "special_values": test_special_values();
      "sum_range": begin
        test_sum_range();
        test_reciprocal();
        test_tiny_values();
        test_score_terms();
      end
      default: fail({"unknown test '", test_name, "'"});
    endcase

    core_cycles(20);
    if (model.expected.size() != 0) fail("rows still expected at the end");
    if (!failed && !u_rx_check.failed && !u_tx_check.failed && !u_ahb_check.failed) begin
      $display("%0d rows out, %0d beats compared, %0d core cycles", rows_out, beats_compared, core_cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
