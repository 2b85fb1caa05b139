// Core-domain registers and the core half of the register handshake.
module top_core_regs (
  input  logic        core_clk,
  input  logic        core_rst_n,     // synchronized core reset

  input  logic        req,            // fabric domain
  input  logic [3:0]  req_index,      // held by the fabric side while req is high
  input  logic        req_write,
  input  logic [2:0]  req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,

  input  logic [2:0]  status_event,   // NAN, FRAME, KIND
  input  logic [2:0]  error_kind,     // message at the stream head
  input  logic [1:0]  error_tile,
  input  logic [2:0]  error_beats,
  input  logic        busy,
  input  logic        row_sent,
  input  logic [23:0] key_pointers,
  input  logic [23:0] value_pointers,
  output logic        rx_enable_next, // CTRL.RX_EN after this edge
  output logic [2:0]  status
);

  localparam logic [3:0] INDEX_CTRL = 4'd4;
  localparam logic [3:0] INDEX_STATUS = 4'd5;
  localparam logic [3:0] INDEX_ROWS = 4'd6;
  localparam logic [3:0] INDEX_KEY_PTR = 4'd7;
  localparam logic [3:0] INDEX_VAL_PTR = 4'd8;
  localparam logic [3:0] INDEX_ERR_INFO = 4'd9;

  typedef struct packed {
    logic       valid;
    logic       reserved;
    logic       frame;
    logic [2:0] beats;
    logic [1:0] tile;
    logic [2:0] kind;
  } error_info_t;

  // REQUEST SYNCHRONIZER
  logic req_seen;

  sync_2ff u_sync_req (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_seen)
  );

  // ACCESS DECODE
  logic access;
  logic write_ctrl;
  logic write_status;
  logic rx_enable;
  logic [31:0] rows;
  logic [31:0] read_data;
  error_info_t error_info;
  logic        error_found;
  logic        error_clear;

  assign access = req_seen && !ack;
  assign write_ctrl = access && req_write && (req_index == INDEX_CTRL);
  assign write_status = access && req_write && (req_index == INDEX_STATUS);
  assign rx_enable_next = write_ctrl ? req_wdata[0] : rx_enable;

  // A STATUS write that leaves FRAME and KIND clear empties ERR_INFO.
  assign error_found = status_event[1] || status_event[2];
  assign error_clear = write_status && ((status[2:1] & ~req_wdata[2:1]) == 2'b00);

  always_comb begin
    case (req_index)
      INDEX_CTRL: read_data = {31'd0, rx_enable};
      INDEX_STATUS: read_data = {23'd0, busy, 5'd0, status};
      INDEX_ROWS: read_data = rows;
      INDEX_KEY_PTR: read_data = {8'd0, key_pointers};
      INDEX_VAL_PTR: read_data = {8'd0, value_pointers};
      INDEX_ERR_INFO: read_data = {error_info.valid, 13'd0, error_info.reserved, error_info.frame, 5'd0,
                                   error_info.beats, 2'd0, error_info.tile, 1'd0, error_info.kind};
      default: read_data = 32'd0;
    endcase
  end

  // REGISTERS
  // A status event in the cycle of a clearing write wins.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rx_enable <= 1'b1;
      status <= 3'b000;
      rows <= 32'd0;
      ack <= 1'b0;
    end else begin
      rx_enable <= rx_enable_next;
      status <= (status & ~(write_status ? req_wdata : 3'b000)) | status_event;
      if (row_sent) begin
        rows <= rows + 32'd1;
      end
      if (access) begin
        ack <= 1'b1;
      end else if (!req_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // FIRST STREAM ERROR
  // An error in the cycle of the clearing write is recorded: the event wins.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      error_info <= '0;
    end else if (error_found && (!error_info.valid || error_clear)) begin
      error_info <= '{
        valid:    1'b1,
        reserved: status_event[2],
        frame:    status_event[1],
        beats:    error_beats,
        tile:     error_tile,
        kind:     error_kind
      };
    end else if (error_clear) begin
      error_info <= '0;
    end
  end

  // Read data has no reset, so it stays stable for the fabric side across a core reset.
  always_ff @(posedge core_clk) begin
    if (access && !req_write) begin
      ack_rdata <= read_data;
    end
  end

endmodule
