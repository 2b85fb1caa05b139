--- a/tb/attn_ref_pkg.sv
+++ b/tb/attn_ref_pkg.sv
@@ -214,6 +214,7 @@
 
     logic [2:0]   status;
     logic [2:0]   status_unknown;     // bits that the specification leaves open
+    logic [31:0]  error_info;         // ERR_INFO as read
     int           rows_sent;
     int           rows_queued;
 
@@ -248,6 +249,7 @@
       end
       status = '0;
       status_unknown = '0;
+      error_info = '0;
       rows_sent = 0;
       rows_queued = 0;
       beat_count = 0;
@@ -255,9 +257,11 @@
       expected.delete();
     endfunction
 
+    // A write that leaves FRAME and KIND clear empties ERR_INFO.
     function void clear_status(logic [2:0] mask);
       status &= ~mask;
       status_unknown &= ~mask;
+      if (status[2:1] == 2'b00) error_info = '0;
     endfunction
 
     function logic [31:0] key_pointer_word();
@@ -284,16 +288,38 @@
     endfunction
 
     // INBOUND BEATS
+    // A reserved kind is found on the first beat of its message and a framing error on
+    // the beat that ends it, so both set their STATUS bit and ERR_INFO on that beat.
     function void add_beat(logic [255:0] data, logic [7:0] sideband);
+      bit ends;
+      bit framed;
+      bit reserved;
       if (beat_count == 0) first_sideband = sideband;
       beats[beat_count] = data;
       beat_count++;
-      if (sideband[5] || beat_count == 4) begin
-        end_message(sideband[5] && beat_count == 4);
+      ends = sideband[5] || beat_count == 4;
+      framed = sideband[5] && beat_count == 4;
+      reserved = first_sideband[2:0] != KIND_KEY && first_sideband[2:0] != KIND_VALUE &&
+                 first_sideband[2:0] != KIND_QUERY;
+      if (reserved && beat_count == 1) begin
+        status[2] = 1'b1;
+        record_error(ends, 1'b1);
+      end else if (ends && !framed) begin
+        record_error(1'b1, 1'b0);
+      end
+      if (ends) begin
+        end_message(framed);
         beat_count = 0;
       end
     endfunction
 
+    // The first error is kept until a write empties the record.
+    function void record_error(bit frame, bit reserved);
+      if (error_info[31]) return;
+      error_info = {1'b1, 13'd0, reserved, frame, 5'd0, 3'(beat_count), 2'd0, first_sideband[4:3], 1'b0,
+                    first_sideband[2:0]};
+    endfunction
+
     function void end_message(bit framed);
       logic [2:0] kind;
       int tile;
@@ -313,7 +339,6 @@
 
       // Reserved kinds are never converted, so they never set NAN.
       if (kind != KIND_KEY && kind != KIND_VALUE && kind != KIND_QUERY) begin
-        status[2] = 1'b1;
         if (!framed) status[1] = 1'b1;
         return;
       end
--- a/tb/reset_unknown_tb.sv
+++ b/tb/reset_unknown_tb.sv
@@ -5,6 +5,7 @@
   localparam int CORE_RESET_CYCLES = 16;
   localparam int FAB_RESET_CYCLES = 8;
   localparam int CHECK_CYCLES = 200;
+  localparam int WAIT_LIMIT = 40;
 
   // PORTS
   logic         core_clk = 1'b0;
@@ -19,11 +20,14 @@
   logic         ahb_hresp;
   logic         irq;
   logic [23:0]  scan_out;
+  logic         ahb_hsel = 1'b0;
+  logic [11:0]  ahb_haddr = 12'd0;
+  logic [1:0]   ahb_htrans = 2'b00;
 
   always #0.588 core_clk = ~core_clk;
   always #1.0 fab_clk = ~fab_clk;
 
-  // Every input is held idle, so only the resets bring the design out of X.
+  // Every input is held idle until the register reads, so only the resets bring the design out of X.
   sosnar_attn dut (
     .core_clk      (core_clk),
     .core_rst_n    (core_rst_n),
@@ -36,9 +40,9 @@
     .tx_data       (tx_data),
     .fab_clk       (fab_clk),
     .fab_rst_n     (fab_rst_n),
-    .ahb_hsel      (1'b0),
-    .ahb_haddr     (12'd0),
-    .ahb_htrans    (2'b00),
+    .ahb_hsel      (ahb_hsel),
+    .ahb_haddr     (ahb_haddr),
+    .ahb_htrans    (ahb_htrans),
     .ahb_hwrite    (1'b0),
     .ahb_hsize     (3'b010),
     .ahb_hwdata    (32'd0),
@@ -69,6 +73,33 @@
   endfunction
 
   int unknown_cycles = 0;
+  int failures = 0;
+
+  // CORE REGISTER READ
+  // One NONSEQ read, taken on the next fabric edge. The data phase ends at the first
+  // falling edge that finds hreadyout high.
+  task automatic expect_zero(input logic [11:0] address, input string name);
+    int waits;
+    @(posedge fab_clk);
+    #0.1;
+    ahb_hsel = 1'b1;
+    ahb_htrans = 2'b10;
+    ahb_haddr = address;
+    @(posedge fab_clk);
+    #0.1;
+    ahb_hsel = 1'b0;
+    ahb_htrans = 2'b00;
+    waits = 0;
+    do begin
+      @(negedge fab_clk);
+      waits++;
+    end while (ahb_hreadyout === 1'b0 && waits < WAIT_LIMIT);
+    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'd0) begin
+      failures++;
+      $display("%s read: hreadyout %b hresp %b hrdata %h after %0d fabric cycles, expected OKAY and 0",
+               name, ahb_hreadyout, ahb_hresp, ahb_hrdata, waits);
+    end
+  endtask
 
   initial begin
     repeat (CORE_RESET_CYCLES) @(posedge core_clk);
@@ -90,11 +121,17 @@
       end
     end
 
-    if (unknown_cycles != 0) begin
-      $error("%0d core cycles with an unknown control output after reset", unknown_cycles);
+    // REGISTERS AFTER RESET
+    expect_zero(12'h014, "STATUS");
+    expect_zero(12'h024, "ERR_INFO");
+
+    if (unknown_cycles != 0 || failures != 0) begin
+      $error("%0d core cycles with an unknown control output and %0d register reads wrong after reset",
+             unknown_cycles, failures);
       $display("RESET CHECK FAIL");
     end else begin
-      $display("RESET CHECK PASS: %0d core cycles, every control output known", CHECK_CYCLES);
+      $display("RESET CHECK PASS: %0d core cycles, every control output known, STATUS and ERR_INFO read 0",
+               CHECK_CYCLES);
     end
     $finish;
   end
--- a/tb/sosnar_attn_tb.sv
+++ b/tb/sosnar_attn_tb.sv
@@ -26,6 +26,8 @@
   localparam logic [11:0] ADDR_ROWS = 12'h018;
   localparam logic [11:0] ADDR_KEY_PTR = 12'h01C;
   localparam logic [11:0] ADDR_VAL_PTR = 12'h020;
+  localparam logic [11:0] ADDR_ERR_INFO = 12'h024;
+  localparam logic [7:0]  ID_VERSION = 8'h02;
 
   localparam logic [1:0] HTRANS_IDLE = 2'b00;
   localparam logic [1:0] HTRANS_BUSY = 2'b01;
@@ -628,12 +630,13 @@
     expect_register(ADDR_ROWS, 32'(model.rows_sent), "ROWS");
     expect_register(ADDR_KEY_PTR, model.key_pointer_word(), "KEY_PTR");
     expect_register(ADDR_VAL_PTR, model.value_pointer_word(), "VAL_PTR");
+    expect_register(ADDR_ERR_INFO, model.error_info, "ERR_INFO");
   endtask
 
   task automatic check_id();
     logic [31:0] id;
     ahb_read(ADDR_ID, id);
-    if (id[31:16] !== 16'h534E || id[15:8] !== 8'h01) fail($sformatf("ID reads %h", id));
+    if (id[31:16] !== 16'h534E || id[15:8] !== ID_VERSION) fail($sformatf("ID reads %h", id));
     if (id[7:0] !== 8'(attn_pkg::LANES)) fail($sformatf("ID.LANES reads %0d, the package has %0d", id[7:0], attn_pkg::LANES));
   endtask
 
@@ -802,15 +805,16 @@
     logic [31:0] first;
     logic [31:0] second;
     logic [1023:0] data;
-    logic [11:0] registers [7];
-    logic [11:0] misaligned [10];
+    logic [11:0] registers [8];
+    logic [11:0] misaligned [11];
     logic [11:0] unmapped [10];
     logic [2:0] sizes [5];
+    logic [11:0] address;
     int taken;
 
-    registers = '{ADDR_ID, ADDR_IRQ_EN, ADDR_CTRL, ADDR_STATUS, ADDR_ROWS, ADDR_KEY_PTR, ADDR_VAL_PTR};
-    misaligned = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h011, 12'h013, 12'h016, 12'h01E, 12'h021};
-    unmapped = '{12'h008, 12'h00C, 12'h024, 12'h028, 12'h03C, 12'h040, 12'h100, 12'h400, 12'h800, 12'hFFC};
+    registers = '{ADDR_ID, ADDR_IRQ_EN, ADDR_CTRL, ADDR_STATUS, ADDR_ROWS, ADDR_KEY_PTR, ADDR_VAL_PTR, ADDR_ERR_INFO};
+    misaligned = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h011, 12'h013, 12'h016, 12'h01E, 12'h021, 12'h026};
+    unmapped = '{12'h008, 12'h00C, 12'h028, 12'h02C, 12'h03C, 12'h040, 12'h100, 12'h400, 12'h800, 12'hFFC};
     sizes = '{3'b000, 3'b001, 3'b011, 3'b100, 3'b111};
 
     // RESET VALUES
@@ -837,6 +841,7 @@
     ahb_write(ADDR_ROWS, 32'hFFFF_FFFF);
     ahb_write(ADDR_KEY_PTR, 32'hFFFF_FFFF);
     ahb_write(ADDR_VAL_PTR, 32'hFFFF_FFFF);
+    ahb_write(ADDR_ERR_INFO, 32'hFFFF_FFFF);
     ahb_write(ADDR_STATUS, 32'hFFFF_FFF8);
     check_core_registers(32'd1);
 
@@ -858,6 +863,13 @@
     expect_register(ADDR_IRQ_EN, 32'd0, "IRQ_EN after refused writes");
     check_core_registers(32'd1);
 
+    // EVERY WORD
+    for (int word = 0; word < 1024; word++) begin
+      address = 12'(4 * word);
+      if (address <= ADDR_IRQ_EN || (address >= ADDR_CTRL && address <= ADDR_ERR_INFO)) ahb_read(address, first);
+      else expect_error(1'b0, address, HSIZE_WORD);
+    end
+
     // IDLE AND BUSY TRANSFERS
     fab_step();
     ahb_hsel = 1'b1;
@@ -892,7 +904,7 @@
     ahb_pipelined(1'b1, ADDR_IRQ_EN, 32'h3, 1'b0, ADDR_IRQ_EN, 32'h0, first, second);
     if (second !== 32'h3) fail($sformatf("read after a pipelined write of IRQ_EN gives %h", second));
     ahb_pipelined(1'b1, ADDR_CTRL, 32'h1, 1'b0, ADDR_ID, 32'h0, first, second);
-    if (second[31:8] !== 24'h534E01) fail($sformatf("ID read behind a core access gives %h", second));
+    if (second[31:8] !== {16'h534E, ID_VERSION}) fail($sformatf("ID read behind a core access gives %h", second));
     ahb_pipelined(1'b0, ADDR_ROWS, 32'h0, 1'b0, ADDR_CTRL, 32'h0, first, second);
     if (first !== 32'd0 || second !== 32'd1) fail($sformatf("back-to-back core reads give %h and %h", first, second));
     ahb_write(ADDR_IRQ_EN, 32'h0);
@@ -901,6 +913,8 @@
     send_message(3'd0, 0, data_random.vector(100, 130));
     wait_idle();
     check_status();
+    ahb_write(ADDR_ERR_INFO, 32'h0);
+    expect_register(ADDR_ERR_INFO, 32'h8002_0100, "ERR_INFO after a write to it");
     hold_irq(1'b0, 12, "KIND set but not enabled");
     ahb_write(ADDR_IRQ_EN, 32'h4);
     wait_irq(1'b1, 4, "KIND enabled");
@@ -1056,6 +1070,351 @@
     check_core_registers(32'd1);
   endtask
 
+  // TEST: ERROR INFO
+  // Each message is named with the record that it leaves in empty registers. Cut loads leave
+  // their slots undefined, so the rows after them are not compared.
+  typedef struct packed {
+    logic [2:0]  kind;
+    logic [1:0]  tile;
+    logic [2:0]  beats;       // 0 for no message
+    logic [2:0]  last_at;     // 0 for no last
+    logic        inf;         // Inf in the first beat
+    logic [31:0] record;
+  } message_t;
+
+  localparam message_t NO_MESSAGE = '0;
+  localparam message_t KEY_INF = '{KIND_KEY, 2'd0, 3'd4, 3'd4, 1'b1, 32'h0};
+  localparam message_t KEY_WITHOUT_LAST = '{KIND_KEY, 2'd2, 3'd4, 3'd0, 1'b0, 32'h8001_0421};
+  localparam message_t KEY_WITHOUT_LAST_INF = '{KIND_KEY, 2'd2, 3'd4, 3'd0, 1'b1, 32'h8001_0421};
+  localparam message_t KEY_LAST_FIRST = '{KIND_KEY, 2'd0, 3'd1, 3'd1, 1'b0, 32'h8001_0101};
+  localparam message_t KEY_LAST_SECOND = '{KIND_KEY, 2'd2, 3'd2, 3'd2, 1'b0, 32'h8001_0221};
+  localparam message_t VALUE_WITHOUT_LAST = '{KIND_VALUE, 2'd1, 3'd4, 3'd0, 1'b0, 32'h8001_0412};
+  localparam message_t VALUE_LAST_THIRD = '{KIND_VALUE, 2'd3, 3'd3, 3'd3, 1'b0, 32'h8001_0332};
+  localparam message_t QUERY_LAST_SECOND = '{KIND_QUERY, 2'd1, 3'd2, 3'd2, 1'b0, 32'h8001_0213};
+  localparam message_t QUERY_LAST_SECOND_INF = '{KIND_QUERY, 2'd1, 3'd2, 3'd2, 1'b1, 32'h8001_0213};
+  localparam message_t QUERY_WITHOUT_LAST = '{KIND_QUERY, 2'd0, 3'd4, 3'd0, 1'b0, 32'h8001_0403};
+  localparam message_t KIND0_FRAMED = '{3'd0, 2'd1, 3'd4, 3'd4, 1'b0, 32'h8002_0110};
+  localparam message_t KIND0_LAST_FIRST = '{3'd0, 2'd0, 3'd1, 3'd1, 1'b0, 32'h8003_0100};
+  localparam message_t KIND4_LAST_FIRST = '{3'd4, 2'd3, 3'd1, 3'd1, 1'b0, 32'h8003_0134};
+  localparam message_t KIND4_LAST_THIRD = '{3'd4, 2'd3, 3'd3, 3'd3, 1'b0, 32'h8002_0134};
+  localparam message_t KIND4_OPEN = '{3'd4, 2'd3, 3'd2, 3'd0, 1'b0, 32'h8002_0134};   // two beats, not ended
+  localparam message_t KIND5_FRAMED = '{3'd5, 2'd1, 3'd4, 3'd4, 1'b0, 32'h8002_0115};
+  localparam message_t KIND5_OPEN = '{3'd5, 2'd1, 3'd2, 3'd0, 1'b0, 32'h8002_0115};
+  localparam message_t KIND6_FRAMED = '{3'd6, 2'd0, 3'd4, 3'd4, 1'b0, 32'h8002_0106};
+  localparam message_t KIND7_WITHOUT_LAST = '{3'd7, 2'd3, 3'd4, 3'd0, 1'b0, 32'h8002_0137};
+  localparam message_t KIND7_LAST_FIRST = '{3'd7, 2'd2, 3'd1, 3'd1, 1'b0, 32'h8003_0127};
+  localparam message_t LAST_BEAT = '{3'd4, 2'd3, 3'd1, 3'd1, 1'b0, 32'h0};          // ends an open message
+
+  int sweep_span = 0;     // core cycles of a STATUS write, plus three
+
+  task automatic send_case(input message_t message);
+    logic [1023:0] data;
+    data = (message.kind == KIND_QUERY) ? random_query() : data_random.vector(110, 130);
+    if (message.inf) data[16*5 +: 16] = 16'h7F80;
+    send_message(message.kind, int'(message.tile), data, int'(message.beats), int'(message.last_at));
+  endtask
+
+  // STATUS is read before ERR_INFO, the order that software should use.
+  task automatic expect_errors(input logic [2:0] status, input logic [31:0] info, input string name);
+    logic [31:0] data;
+    ahb_read(ADDR_STATUS, data);
+    if (data[2:0] !== status) fail($sformatf("%s: STATUS[2:0] reads %b, expected %b", name, data[2:0], status));
+    ahb_read(ADDR_ERR_INFO, data);
+    if (data !== info) fail($sformatf("%s: ERR_INFO reads %h, expected %h", name, data, info));
+    if (data[31] !== (status[1] | status[2])) fail($sformatf("%s: ERR_INFO.VALID disagrees with STATUS", name));
+  endtask
+
+  // A message may be left open, so this waits for the stream rather than for BUSY.
+  task automatic hold_record(input message_t message);
+    clear_status();
+    if (message.beats == 0) return;
+    send_case(message);
+    wait_rx_drained(200);
+    core_cycles(16);
+  endtask
+
+  // Both clocks come back to the same phase after this many core cycles.
+  function automatic int common_core_cycles();
+    int core_ps;
+    int fab_ps;
+    int a;
+    int b;
+    int remainder;
+    core_ps = 2 * int'(core_period_ns * 500.0);
+    fab_ps = 2 * int'(FAB_HALF_NS * 1000.0);
+    a = core_ps;
+    b = fab_ps;
+    while (b != 0) begin
+      remainder = a % b;
+      a = b;
+      b = remainder;
+    end
+    return fab_ps / a;
+  endfunction
+
+  task automatic align_clocks();
+    int cycles;
+    cycles = common_core_cycles();
+    do core_step(); while (core_cycle % cycles != 0);
+  endtask
+
+  // ACCESS AGAINST AN ERROR
+  // Every try starts at the same phase of the two clocks, so the message moves by exactly one
+  // core edge against the access per step. The outcome can then turn only at the step whose
+  // error falls in the access's own core cycle, which the bench cannot see at the ports.
+  task automatic sweep_access(input message_t held, input bit write, input logic [2:0] write_data,
+                              input message_t message,
+                              input logic [2:0] first_status, input logic [31:0] first_info,
+                              input logic [2:0] second_status, input logic [31:0] second_info,
+                              input string name, output int turn);
+    logic [31:0] status;
+    logic [31:0] info;
+
+    turn = -1;
+    for (int k = 0; k <= sweep_span; k++) begin
+      hold_record(held);
+      fab_cycles(8);
+      align_clocks();
+      fork
+        begin
+          if (write) ahb_write(ADDR_STATUS, 32'(write_data));
+          else ahb_read(ADDR_ERR_INFO, info);
+        end
+        begin
+          core_cycles(k);
+          send_case(message);
+        end
+      join
+      wait_idle();
+      ahb_read(ADDR_STATUS, status);
+      if (write) ahb_read(ADDR_ERR_INFO, info);
+
+      if (status[2:0] === second_status && info === second_info) begin
+        if (turn < 0) turn = k;
+      end else if (turn >= 0 || status[2:0] !== first_status || info !== first_info) begin
+        fail($sformatf("%s: STATUS %h and ERR_INFO %h with the message sent %0d core cycles into the access",
+                       name, status, info, k));
+      end
+    end
+    if (turn < 0 || (turn == 0 && (first_status != second_status || first_info != second_info))) begin
+      fail($sformatf("%s: the sweep did not cross the access", name));
+    end
+    $display("%s: outcome turned at step %0d of %0d", name, turn, sweep_span);
+    clear_status();
+  endtask
+
+  task automatic test_error_info();
+    message_t cases [15];
+    message_t held [3];
+    message_t later [4];
+    logic [2:0] held_status [3];
+    logic [2:0] later_status [4];
+    logic [1023:0] data;
+    logic [31:0] status;
+    logic [31:0] info;
+    logic [2:0] kind;
+    logic [2:0] mask;
+    int beats;
+    int last_at;
+    real start;
+    int turn;
+    int write_turn;
+
+    cases = '{QUERY_LAST_SECOND, KIND4_LAST_FIRST, KIND4_LAST_THIRD, KEY_WITHOUT_LAST, KEY_LAST_FIRST,
+              KEY_LAST_SECOND, VALUE_WITHOUT_LAST, VALUE_LAST_THIRD, QUERY_WITHOUT_LAST, QUERY_LAST_SECOND_INF,
+              KIND0_FRAMED, KIND0_LAST_FIRST, KIND5_FRAMED, KIND6_FRAMED, KIND7_WITHOUT_LAST};
+    held = '{KEY_WITHOUT_LAST, KIND5_FRAMED, KIND4_LAST_FIRST};
+    held_status = '{3'b010, 3'b100, 3'b110};
+    later = '{KEY_LAST_FIRST, KIND5_FRAMED, KIND7_LAST_FIRST, KIND4_LAST_FIRST};
+    later_status = '{3'b010, 3'b100, 3'b110, 3'b110};
+
+    clear_status();
+    expect_errors(3'b000, 32'd0, "STATUS cleared");
+
+    // NAN RECORDS NOTHING
+    data = random_query();
+    data[16*17 +: 16] = 16'h7FC1;
+    send_query(data);
+    wait_idle();
+    if (model.status[0] !== 1'b1) fail("bench model missed the NaN");
+    expect_errors(3'b001, 32'd0, "NaN in a query");
+    check_core_registers(32'd1);
+
+    // ONE ERROR AT A TIME
+    foreach (cases[c]) begin
+      clear_status();
+      send_case(cases[c]);
+      wait_idle();
+      expect_register(ADDR_ERR_INFO, cases[c].record, $sformatf("ERR_INFO of case %0d", c));
+      check_core_registers(32'd1);
+    end
+
+    // HELD RECORD, LATER ERRORS
+    foreach (held[h]) begin
+      foreach (later[l]) begin
+        hold_record(held[h]);
+        send_case(later[l]);
+        wait_idle();
+        expect_errors(held_status[h] | later_status[l], held[h].record, $sformatf("held record %0d, later error %0d", h, l));
+        check_core_registers(32'd1);
+      end
+    end
+
+    // RESERVED KIND READ AFTER BEAT 1 AND BEAT 3
+    for (int h = 0; h < 2; h++) begin
+      hold_record((h == 0) ? NO_MESSAGE : KEY_WITHOUT_LAST);
+      data = data_random.vector(100, 140);
+      send_message(3'd4, 3, data, 1, 0);
+      wait_rx_drained(200);
+      core_cycles(8);
+      expect_errors((h == 0) ? 3'b100 : 3'b110, (h == 0) ? 32'h8002_0134 : 32'h8001_0421, "kind 4 after beat 1");
+      send_message(3'd4, 3, data, 2, 2);
+      wait_idle();
+      expect_errors(3'b110, (h == 0) ? 32'h8002_0134 : 32'h8001_0421, "kind 4 after beat 3");
+      check_core_registers(32'd1);
+    end
+
+    // EIGHT KIND-4 BEATS WITHOUT LAST
+    clear_status();
+    send_message(3'd4, 3, data_random.vector(100, 140), 4, 0);
+    send_message(3'd4, 3, data_random.vector(100, 140), 4, 0);
+    wait_idle();
+    expect_errors(3'b110, 32'h8002_0134, "eight kind-4 beats without last");
+    check_core_registers(32'd1);
+
+    // KIND AND TILE OF LATER BEATS
+    clear_status();
+    send_message(KIND_KEY, 2, data_random.vector(118, 127), 1, 0);
+    send_message(3'd6, 0, data_random.vector(118, 127), 1, 1);
+    wait_idle();
+    expect_errors(3'b010, 32'h8001_0221, "key whose second beat carries kind 6 and tile 0");
+    check_core_registers(32'd1);
+
+    clear_status();
+    send_message(KIND_KEY, 2, data_random.vector(118, 127));
+    send_case(QUERY_LAST_SECOND);
+    wait_idle();
+    expect_errors(3'b010, 32'h8001_0213, "query for tile 1 after a key for tile 2");
+    check_core_registers(32'd1);
+
+    // WRITES THAT LEAVE FRAME OR KIND SET
+    hold_record(KEY_WITHOUT_LAST_INF);
+    send_case(KIND5_FRAMED);
+    wait_idle();
+    ahb_write(ADDR_STATUS, 32'h0);
+    ahb_write(ADDR_STATUS, 32'h1);
+    model.clear_status(3'b001);
+    expect_errors(3'b110, 32'h8001_0421, "write that clears NAN");
+    ahb_write(ADDR_STATUS, 32'h2);
+    model.clear_status(3'b010);
+    expect_errors(3'b100, 32'h8001_0421, "write that leaves KIND set");
+    ahb_write(ADDR_STATUS, 32'h4);
+    model.clear_status(3'b100);
+    expect_errors(3'b000, 32'd0, "FRAME and KIND cleared one after the other");
+
+    hold_record(KIND4_LAST_THIRD);
+    ahb_write(ADDR_STATUS, 32'h4);
+    model.clear_status(3'b100);
+    expect_errors(3'b010, 32'h8002_0134, "write that leaves FRAME set");
+    check_core_registers(32'd1);
+
+    // A HANDLER THAT WRITES BACK WHAT IT READ
+    // A KIND error arrives between the handler's reads and its write.
+    for (int w = 0; w < 2; w++) begin
+      hold_record(KEY_WITHOUT_LAST);
+      expect_errors(3'b010, 32'h8001_0421, "handler reads");
+      send_case(KIND5_FRAMED);
+      wait_idle();
+      ahb_write(ADDR_STATUS, (w == 0) ? 32'h2 : 32'h6);
+      model.clear_status((w == 0) ? 3'b010 : 3'b110);
+      expect_errors((w == 0) ? 3'b100 : 3'b000, (w == 0) ? 32'h8001_0421 : 32'd0, "handler write");
+      check_core_registers(32'd1);
+    end
+
+    // WRITE TO ERR_INFO
+    hold_record(KEY_WITHOUT_LAST);
+    ahb_write(ADDR_ERR_INFO, 32'h6);
+    expect_errors(3'b010, 32'h8001_0421, "write of 6 to ERR_INFO");
+
+    // RECORD EMPTIED BEFORE THE END OF A MESSAGE
+    // A reserved kind is recorded on beat 1. Once the record is emptied, the same message
+    // is recorded again for its framing, with FRAME alone.
+    for (int rest = 1; rest <= 2; rest++) begin
+      hold_record(KIND4_OPEN);
+      expect_errors(3'b100, 32'h8002_0134, "kind 4 after beat 2");
+      ahb_read(ADDR_STATUS, status);
+      if (status[8] !== 1'b1) fail("STATUS.BUSY low while a message is open");
+      ahb_write(ADDR_STATUS, 32'h4);
+      model.clear_status(3'b100);
+      expect_errors(3'b000, 32'd0, "kind 4 record emptied after beat 2");
+      send_message(3'd4, 3, data_random.vector(100, 140), rest, (rest == 1) ? 1 : 0);
+      wait_idle();
+      expect_errors(3'b010, (rest == 1) ? 32'h8001_0334 : 32'h8001_0434, "kind 4 framing after the record was emptied");
+      check_core_registers(32'd1);
+    end
+
+    clear_status();
+    send_message(KIND_KEY, 2, data_random.vector(118, 127));
+    send_case(KIND5_OPEN);
+    wait_rx_drained(200);
+    core_cycles(8);
+    ahb_write(ADDR_STATUS, 32'h4);
+    model.clear_status(3'b100);
+    send_case(LAST_BEAT);
+    wait_idle();
+    expect_errors(3'b010, 32'h8001_0315, "kind 5 framing after a key for tile 2");
+    check_core_registers(32'd1);
+
+    // RANDOM ERRORS AND WRITES
+    for (int i = 0; i < 40; i++) begin
+      case (data_random.range(0, 3))
+        0: kind = KIND_KEY;
+        1: kind = KIND_VALUE;
+        2: kind = KIND_QUERY;
+        default: kind = data_random.chance(50) ? 3'd0 : 3'(data_random.range(4, 7));
+      endcase
+      beats = data_random.range(1, 4);
+      last_at = (beats == 4 && (kind == KIND_QUERY || data_random.chance(50))) ? 0 : beats;
+      send_message(kind, data_random.range(0, 3), data_random.vector(110, 130), beats, last_at);
+      wait_idle();
+      if (data_random.chance(40)) begin
+        mask = 3'(data_random.range(0, 7));
+        ahb_write(ADDR_STATUS, 32'(mask));
+        model.clear_status(mask);
+      end
+      ahb_read(ADDR_STATUS, status);
+      ahb_read(ADDR_ERR_INFO, info);
+      if (info[31] !== (status[1] | status[2])) fail($sformatf("ERR_INFO %h with STATUS %h", info, status));
+      check_core_registers(32'd1);
+    end
+
+    // ACCESSES THAT MEET AN ERROR
+    start = $realtime;
+    ahb_write(ADDR_STATUS, 32'h0);
+    sweep_span = int'(($realtime - start) / core_period_ns) + 3;
+    sweep_access(KIND4_LAST_FIRST, 1'b1, 3'h6, KEY_LAST_SECOND, 3'b000, 32'd0, 3'b010, 32'h8001_0221,
+                 "write of 6 meets a key framing error", turn);
+    sweep_access(KIND4_LAST_FIRST, 1'b1, 3'h2, KEY_LAST_SECOND, 3'b100, 32'h8003_0134, 3'b110, 32'h8003_0134,
+                 "write of 2 meets a key framing error", turn);
+    sweep_access(KIND4_LAST_FIRST, 1'b1, 3'h4, KIND6_FRAMED, 3'b010, 32'h8003_0134, 3'b110, 32'h8003_0134,
+                 "write of 4 meets a reserved kind", turn);
+    sweep_access(KEY_WITHOUT_LAST, 1'b1, 3'h2, KIND6_FRAMED, 3'b100, 32'h8001_0421, 3'b100, 32'h8002_0106,
+                 "write of 2 with FRAME alone set meets a reserved kind", write_turn);
+    sweep_access(KEY_WITHOUT_LAST_INF, 1'b1, 3'h1, KIND5_FRAMED, 3'b110, 32'h8001_0421, 3'b110, 32'h8001_0421,
+                 "write of 1 with a record meets a reserved kind", turn);
+    sweep_access(KEY_INF, 1'b1, 3'h1, KIND5_FRAMED, 3'b100, 32'h8002_0115, 3'b100, 32'h8002_0115,
+                 "write of 1 without a record meets a reserved kind", turn);
+    sweep_access(KIND4_OPEN, 1'b1, 3'h4, LAST_BEAT, 3'b010, 32'h8002_0134, 3'b010, 32'h8001_0334,
+                 "write of 4 meets the framing error of a kind-4 message", turn);
+
+    // A read and a write are done in the same core cycle of their handshake, so a read must
+    // turn at the same step and return the value from before that cycle.
+    sweep_access(NO_MESSAGE, 1'b0, 3'h0, KIND5_FRAMED, 3'b100, 32'h8002_0115, 3'b100, 32'd0,
+                 "ERR_INFO read meets a reserved kind", turn);
+    if (turn != write_turn) fail($sformatf("ERR_INFO read turned at step %0d, a STATUS write at step %0d", turn, write_turn));
+    check_core_registers(32'd1);
+  endtask
+
   // TEST: REVIEW CASES
   // Each query probes one element: element 0 rises by 3 units on every key, element 1
   // puts tile 3 six units above the rest, element 32 saturates the score either way.
@@ -1147,6 +1506,10 @@
     int offsets [12];
     int response;
     int first_okay;
+    int taken;
+    int span;
+    logic [31:0] expected;
+    real start;
     bit saw_okay;
     bit write;
 
@@ -1154,6 +1517,7 @@
     send_message(3'd6, 1, data_random.vector(100, 130));
     wait_idle();
     wait_irq(1'b1, 4, "KIND enabled");
+    expect_register(ADDR_ERR_INFO, 32'h8002_0116, "ERR_INFO before a core reset");
 
     // DURING LOADS
     random_window(120, 127, 110, 134);
@@ -1164,6 +1528,7 @@
       begin
         fab_cycles(3);
         expect_error(1'b0, ADDR_STATUS, HSIZE_WORD);
+        expect_error(1'b0, ADDR_ERR_INFO, HSIZE_WORD);
         expect_error(1'b1, ADDR_CTRL, HSIZE_WORD);
         expect_register(ADDR_IRQ_EN, 32'h4, "IRQ_EN during a core reset");
         ahb_write(ADDR_IRQ_EN, 32'h5);
@@ -1171,6 +1536,7 @@
       end
     join
     settle_after_core_reset();
+    expect_register(ADDR_ERR_INFO, 32'd0, "ERR_INFO after a core reset");
     check_core_registers(32'd1);
     expect_register(ADDR_IRQ_EN, 32'h5, "IRQ_EN after a core reset");
     wait_irq(1'b0, 8, "STATUS cleared by the core reset");
@@ -1251,6 +1617,93 @@
       $display("core register %s first answered OKAY %0d fabric cycles after the core reset pin rose",
                write ? "write" : "read", first_okay);
     end
+
+    // ERR_INFO ACROSS A CORE RESET
+    // A record is held into every reset, and a key for tile 2 is cut after each of its beats.
+    for (int beats = 1; beats <= 4; beats++) begin
+      hold_record(KEY_WITHOUT_LAST);
+      send_message(KIND_KEY, 2, data_random.vector(118, 127), beats, 4);
+      wait_rx_drained(200);
+      core_cycles(2);
+      fork
+        pulse_core_reset(CORE_RESET_CYCLES);
+        begin
+          fab_cycles(2);
+          expect_error(1'b0, ADDR_STATUS, HSIZE_WORD);
+          expect_error(1'b0, ADDR_ERR_INFO, HSIZE_WORD);
+        end
+      join
+      settle_after_core_reset();
+      if (s_rx_valid !== 1'b0) fail("beat offered after a core reset with nothing queued");
+      expect_errors(3'b000, 32'd0, $sformatf("core reset after beat %0d of a key", beats));
+    end
+
+    // FIRST BEATS AND READS AFTER A CORE RESET
+    // Beats 3 and 4 of a key cut after beat 2 wait through the reset and frame as a new
+    // message. rx_ready rises on the edge after the core logic leaves reset, so beat 3 goes
+    // in on the fourth edge after the pin rises.
+    first_okay = -1;
+    for (int k = 0; k <= 10; k++) begin
+      expected = (k % 2 == 0) ? 32'h8001_0221 : 32'h8002_0100;
+      hold_record(KEY_WITHOUT_LAST);
+      send_message(KIND_KEY, 2, data_random.vector(118, 127), 2, 4);
+      wait_rx_drained(200);
+      core_cycles(2);
+      taken = rx_beats_taken;
+      fork
+        pulse_core_reset(CORE_RESET_CYCLES);
+        begin
+          core_cycles(4);
+          if (k % 2 == 0) send_message(KIND_KEY, 2, data_random.vector(118, 127), 2, 2);
+          else send_message(3'd0, 0, data_random.vector(118, 127), 2, 2);
+        end
+      join
+      fork
+        begin
+          while (core_high_edges < 4) core_step();
+          if (rx_beats_taken != taken + 1) fail("first beat after a core reset not taken on the first edge allowed");
+        end
+        begin
+          fab_cycles(k);
+          ahb_transfer(1'b0, ADDR_ERR_INFO, 32'h0, HSIZE_WORD, data, response);
+        end
+      join
+      if (response == OKAY) begin
+        if (data !== 32'd0 && data !== expected) fail($sformatf("ERR_INFO read %0d fabric cycles after a core reset gives %h", k, data));
+        if (first_okay < 0) first_okay = k;
+      end else if (response != ERROR || k >= 10) begin
+        fail($sformatf("ERR_INFO read %0d fabric cycles after a core reset answered %0d", k, response));
+      end
+      settle_after_core_reset();
+      expect_errors((k % 2 == 0) ? 3'b010 : 3'b110, expected, "message from the beats after a core reset");
+      check_core_registers(32'd1);
+    end
+    $display("ERR_INFO read first answered OKAY %0d fabric cycles after the core reset pin rose", first_okay);
+
+    // CORE RESET UNDER AN ERR_INFO READ
+    // A read under way when the reset asserts may still return the record.
+    start = $realtime;
+    ahb_read(ADDR_ERR_INFO, data);
+    span = int'(($realtime - start) / core_period_ns) + 3;
+    for (int k = 0; k <= span; k++) begin
+      hold_record(KEY_WITHOUT_LAST);
+      fork
+        ahb_transfer(1'b0, ADDR_ERR_INFO, 32'h0, HSIZE_WORD, data, response);
+        begin
+          core_cycles(k);
+          pulse_core_reset(CORE_RESET_CYCLES);
+        end
+      join
+      if (response == OKAY && data !== 32'h8001_0421 && data !== 32'd0) begin
+        fail($sformatf("ERR_INFO read cut by a core reset %0d core cycles in gives %h", k, data));
+      end else if (response != OKAY && response != ERROR) begin
+        fail("ERR_INFO read abandoned by a core reset");
+      end
+      while (core_high_edges < 3) core_step();
+      settle_after_core_reset();
+      expect_errors(3'b000, 32'd0, "after a core reset under an ERR_INFO read");
+    end
+
     wait_idle();
     check_core_registers(32'd1);
   endtask
@@ -1258,6 +1711,7 @@
   // TEST: FABRIC RESET
   task automatic test_fab_reset();
     logic [31:0] data;
+    logic [31:0] status;
     logic [31:0] old_ctrl;
     int beats;
     int response;
@@ -1327,6 +1781,28 @@
       end
       ahb_write(ADDR_CTRL, 32'h1);
     end
+
+    // CLEARING WRITE CUT BY A FABRIC RESET
+    // The write either reached the core side and emptied both registers, or was lost.
+    for (int k = 0; k <= 9; k++) begin
+      hold_record(KEY_WITHOUT_LAST);
+      fab_step();
+      fork
+        ahb_transfer(1'b1, ADDR_STATUS, 32'h6, HSIZE_WORD, data, response);
+        begin
+          fab_cycles(k);
+          pulse_fab_reset(FAB_RESET_CYCLES);
+        end
+      join
+      fab_step();
+      ahb_read(ADDR_STATUS, status);
+      ahb_read(ADDR_ERR_INFO, data);
+      if (!(status[2:0] === 3'b010 && data === 32'h8001_0421) && !(status[2:0] === 3'b000 && data === 32'd0)) begin
+        fail($sformatf("STATUS %h and ERR_INFO %h after a clearing write cut %0d fabric cycles in", status, data, k));
+      end
+    end
+    clear_status();
+
     wait_idle();
     check_core_registers(32'd1);
   endtask
@@ -1814,6 +2290,7 @@
       "errors": begin
         test_errors();
         test_framing_status();
+        test_error_info();
       end
       "core_reset": test_core_reset();
       "fab_reset": test_fab_reset();
