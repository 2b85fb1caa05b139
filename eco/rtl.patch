--- a/rtl/sosnar_attn.sv
+++ b/rtl/sosnar_attn.sv
@@ -63,6 +63,9 @@
   logic [31:0] ack_rdata;
   logic [2:0]  status;
   logic [2:0]  status_event;
+  logic [2:0]  error_kind;
+  logic [1:0]  error_tile;
+  logic [2:0]  error_beats;
   logic        busy;
   logic        row_sent;
   logic [23:0] key_pointers;
@@ -103,6 +106,9 @@
     .ack            (ack),
     .ack_rdata      (ack_rdata),
     .status_event   (status_event),
+    .error_kind     (error_kind),
+    .error_tile     (error_tile),
+    .error_beats    (error_beats),
     .busy           (busy),
     .row_sent       (row_sent),
     .key_pointers   (key_pointers),
@@ -174,6 +180,9 @@
     .key_pointers   (key_pointers),
     .value_pointers (value_pointers),
     .status_event   (status_event),
+    .error_kind     (error_kind),
+    .error_tile     (error_tile),
+    .error_beats    (error_beats),
     .busy           (sequencer_busy)
   );
 
--- a/rtl/top_ahb_slave.sv
+++ b/rtl/top_ahb_slave.sv
@@ -29,12 +29,12 @@
   input  logic [31:0] ack_rdata        // held stable by the core while ack is high
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h534E, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h534E, 8'h02, 8'(LANES)};
 
   localparam logic [9:0] WORD_ID = 10'h000;
   localparam logic [9:0] WORD_IRQ_EN = 10'h001;
   localparam logic [9:0] WORD_CTRL = 10'h004;
-  localparam logic [9:0] WORD_VAL_PTR = 10'h008;
+  localparam logic [9:0] WORD_ERR_INFO = 10'h009;
 
   typedef enum logic [1:0] {
     FAB_IDLE,
@@ -82,7 +82,7 @@
   assign word_address = ahb_haddr[11:2];
   assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
   assign is_fabric_reg = (word_address == WORD_ID) || (word_address == WORD_IRQ_EN);
-  assign is_core_reg = (word_address >= WORD_CTRL) && (word_address <= WORD_VAL_PTR);
+  assign is_core_reg = (word_address >= WORD_CTRL) && (word_address <= WORD_ERR_INFO);
   assign bad_access = (ahb_hsize != 3'b010) || (ahb_haddr[1:0] != 2'b00) ||
                       !(is_fabric_reg || is_core_reg) || (is_core_reg && !core_running);
 
--- a/rtl/top_core_regs.sv
+++ b/rtl/top_core_regs.sv
@@ -11,6 +11,9 @@
   output logic [31:0] ack_rdata,
 
   input  logic [2:0]  status_event,   // NAN, FRAME, KIND
+  input  logic [2:0]  error_kind,     // message at the stream head
+  input  logic [1:0]  error_tile,
+  input  logic [2:0]  error_beats,
   input  logic        busy,
   input  logic        row_sent,
   input  logic [23:0] key_pointers,
@@ -24,6 +27,16 @@
   localparam logic [3:0] INDEX_ROWS = 4'd6;
   localparam logic [3:0] INDEX_KEY_PTR = 4'd7;
   localparam logic [3:0] INDEX_VAL_PTR = 4'd8;
+  localparam logic [3:0] INDEX_ERR_INFO = 4'd9;
+
+  typedef struct packed {
+    logic       valid;
+    logic       reserved;
+    logic       frame;
+    logic [2:0] beats;
+    logic [1:0] tile;
+    logic [2:0] kind;
+  } error_info_t;
 
   // REQUEST SYNCHRONIZER
   logic req_seen;
@@ -42,12 +55,19 @@
   logic rx_enable;
   logic [31:0] rows;
   logic [31:0] read_data;
+  error_info_t error_info;
+  logic        error_found;
+  logic        error_clear;
 
   assign access = req_seen && !ack;
   assign write_ctrl = access && req_write && (req_index == INDEX_CTRL);
   assign write_status = access && req_write && (req_index == INDEX_STATUS);
   assign rx_enable_next = write_ctrl ? req_wdata[0] : rx_enable;
 
+  // A STATUS write that leaves FRAME and KIND clear empties ERR_INFO.
+  assign error_found = status_event[1] || status_event[2];
+  assign error_clear = write_status && ((status[2:1] & ~req_wdata[2:1]) == 2'b00);
+
   always_comb begin
     case (req_index)
       INDEX_CTRL: read_data = {31'd0, rx_enable};
@@ -55,6 +75,8 @@
       INDEX_ROWS: read_data = rows;
       INDEX_KEY_PTR: read_data = {8'd0, key_pointers};
       INDEX_VAL_PTR: read_data = {8'd0, value_pointers};
+      INDEX_ERR_INFO: read_data = {error_info.valid, 13'd0, error_info.reserved, error_info.frame, 5'd0,
+                                   error_info.beats, 2'd0, error_info.tile, 1'd0, error_info.kind};
       default: read_data = 32'd0;
     endcase
   end
@@ -81,6 +103,25 @@
     end
   end
 
+  // FIRST STREAM ERROR
+  // An error in the cycle of the clearing write is recorded: the event wins.
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      error_info <= '0;
+    end else if (error_found && (!error_info.valid || error_clear)) begin
+      error_info <= '{
+        valid:    1'b1,
+        reserved: status_event[2],
+        frame:    status_event[1],
+        beats:    error_beats,
+        tile:     error_tile,
+        kind:     error_kind
+      };
+    end else if (error_clear) begin
+      error_info <= '0;
+    end
+  end
+
   // Read data has no reset, so it stays stable for the fabric side across a core reset.
   always_ff @(posedge core_clk) begin
     if (access && !req_write) begin
--- a/rtl/top_sequencer.sv
+++ b/rtl/top_sequencer.sv
@@ -30,6 +30,9 @@
   output logic [23:0]  key_pointers,
   output logic [23:0]  value_pointers,
   output logic [2:0]   status_event,   // NAN, FRAME, KIND
+  output logic [2:0]   error_kind,     // first beat's kind of the message at the head
+  output logic [1:0]   error_tile,
+  output logic [2:0]   error_beats,    // beats of that message up to the head, 1 to 4
   output logic         busy
 );
 
@@ -47,6 +50,7 @@
   logic [1:0] beat_index;
   logic [1:0] message_kind;    // 0 for a reserved kind
   logic [1:0] message_tile;
+  logic [2:0] message_sb_kind; // reserved codes included
   logic [1:0] queries_out;     // queries framed but whose sets are not yet taken
 
   logic [1:0] index_now;
@@ -97,6 +101,7 @@
     if (pop && !in_message) begin
       message_kind <= kind_now;
       message_tile <= tile_now;
+      message_sb_kind <= sb_kind;
     end
   end
 
@@ -242,6 +247,10 @@
     word_valid && word_nan
   };
 
+  assign error_kind = in_message ? message_sb_kind : sb_kind;
+  assign error_tile = tile_now;
+  assign error_beats = {1'b0, index_now} + 3'd1;
+
   assign busy = head_valid || in_message || cv_in_valid || (line_valid != '0) || word_valid ||
                 (stage_valid != 4'b0000) || (queries_out != 2'd0);
 
