// AHB-Lite slave, fabric registers and the fabric half of the register handshake.
module top_ahb_slave
  import attn_pkg::*;
(
  input  logic        fab_clk,
  input  logic        fab_rst_n,       // synchronized fabric reset
  input  logic        core_rst_pin_n,  // raw core reset pin

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,      // NONSEQ and SEQ are treated alike
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,      // no register has a writable bit above [2]
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,

  input  logic [2:0]  core_status,     // STATUS[2:0], core domain
  output logic        req,
  output logic [3:0]  req_index,       // word address bits [5:2]
  output logic        req_write,
  output logic [2:0]  req_wdata,       // only bits [2:0] of a core register are writable
  input  logic        ack,
  input  logic [31:0] ack_rdata        // held stable by the core while ack is high
);

  localparam logic [31:0] ID_VALUE = {16'h534E, 8'h02, 8'(LANES)};

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_IRQ_EN = 10'h001;
  localparam logic [9:0] WORD_CTRL = 10'h004;
  localparam logic [9:0] WORD_ERR_INFO = 10'h009;

  typedef enum logic [1:0] {
    FAB_IDLE,
    FAB_ERROR,
    FAB_REQUEST,
    FAB_WAIT
  } fab_state_t;

  // CROSSING SYNCHRONIZERS
  // These track the other domain across a fabric reset, so they have no reset of their own.
  logic       ack_seen;
  logic       core_running;
  logic [2:0] status_seen;

  sync_2ff u_sync_ack (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_seen)
  );

  sync_2ff u_sync_core_rst (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (core_rst_pin_n),
    .q     (core_running)
  );

  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_status
    sync_2ff u_sync_status (
      .clk   (fab_clk),
      .rst_n (1'b1),
      .d     (core_status[bit_index]),
      .q     (status_seen[bit_index])
    );
  end

  // ADDRESS PHASE DECODE
  logic [9:0] word_address;
  logic       transfer;
  logic       is_fabric_reg;
  logic       is_core_reg;
  logic       bad_access;

  assign word_address = ahb_haddr[11:2];
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign is_fabric_reg = (word_address == WORD_ID) || (word_address == WORD_IRQ_EN);
  assign is_core_reg = (word_address >= WORD_CTRL) && (word_address <= WORD_ERR_INFO);
  assign bad_access = (ahb_hsize != 3'b010) || (ahb_haddr[1:0] != 2'b00) ||
                      !(is_fabric_reg || is_core_reg) || (is_core_reg && !core_running);

  // FABRIC REGISTERS
  logic [2:0]  irq_enable;
  logic        irq_enable_write;    // data phase of an IRQ_EN write
  logic [2:0]  irq_enable_now;      // value with a write in its data phase forwarded
  logic [31:0] fabric_read_data;

  assign irq_enable_now = irq_enable_write ? ahb_hwdata[2:0] : irq_enable;
  assign fabric_read_data = word_address[0] ? {29'd0, irq_enable_now} : ID_VALUE;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      irq_enable <= 3'b000;
      irq <= 1'b0;
    end else begin
      irq_enable <= irq_enable_now;
      irq <= |(status_seen & irq_enable);
    end
  end

  // TRANSFER CONTROL
  fab_state_t state;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      state <= FAB_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      irq_enable_write <= 1'b0;
      req <= 1'b0;
    end else begin
      irq_enable_write <= 1'b0;
      case (state)
        FAB_IDLE: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          if (transfer) begin
            if (bad_access) begin
              state <= FAB_ERROR;
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
            end else if (is_core_reg) begin
              state <= FAB_REQUEST;
              ahb_hreadyout <= 1'b0;
            end else begin
              irq_enable_write <= ahb_hwrite && word_address[0];
            end
          end
        end

        FAB_ERROR: begin
          state <= FAB_IDLE;
          ahb_hreadyout <= 1'b1;
        end

        // A new request waits for the previous acknowledge to fall, also after a fabric reset.
        FAB_REQUEST: begin
          if (!core_running) begin
            state <= FAB_ERROR;
            ahb_hresp <= 1'b1;
          end else if (!ack_seen) begin
            state <= FAB_WAIT;
            req <= 1'b1;
          end
        end

        FAB_WAIT: begin
          if (ack_seen) begin
            state <= FAB_IDLE;
            req <= 1'b0;
            ahb_hreadyout <= 1'b1;
          end else if (!core_running) begin
            state <= FAB_ERROR;
            req <= 1'b0;
            ahb_hresp <= 1'b1;
          end
        end

        default: state <= FAB_IDLE;
      endcase
    end
  end

  // HELD REQUEST AND READ DATA
  // No reset here, so a request the core side is still sampling stays stable through a fabric reset.
  always_ff @(posedge fab_clk) begin
    if (state == FAB_IDLE && transfer) begin
      req_index <= ahb_haddr[5:2];
      req_write <= ahb_hwrite;
    end
    if (state == FAB_REQUEST && !ack_seen) begin
      req_wdata <= ahb_hwdata[2:0];
    end

    if (state == FAB_IDLE && transfer && !ahb_hwrite) begin
      ahb_hrdata <= fabric_read_data;
    end else if (state == FAB_WAIT && ack_seen && !req_write) begin
      ahb_hrdata <= ack_rdata;
    end
  end

endmodule
