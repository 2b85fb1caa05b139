// Result station: a four-entry FIFO under NORM's credits feeding the tx boundary register.
module top_tx_station (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         nm_valid,
  input  logic [255:0] nm_data,
  output logic         nm_credit,

  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [255:0] tx_data,

  input  logic         set_taken,     // a row has entered NORM
  output logic         row_sent,      // a row's fourth beat was taken on tx
  output logic         busy
);

  // FIFO ENTRIES
  // NORM sends only against credits, so the four entries never overflow.
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   count;
  logic         load;
  logic [255:0] entry [4];

  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      ((nm_valid && (write_pointer == index[1:0])) || !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [255:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= nm_data;
    end

    assign entry[index] = stored;
  end

  // OUTPUT REGISTER AND CREDITS
  logic offered;

  // As on rx, the reset synchronizer's flop takes tx_valid low on the edge it asserts.
  assign tx_valid = offered && core_rst_n;
  assign load = (count != 3'd0) && (!offered || tx_ready);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      offered <= 1'b0;
      nm_credit <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, nm_valid};
      read_pointer <= read_pointer + {1'b0, load};
      count <= count + {2'd0, nm_valid} - {2'd0, load};
      offered <= load || (offered && !tx_ready);
      nm_credit <= load;
    end
  end

  // tx_ready reaches only the gate enable here, not a mux on every data bit.
  logic output_clk;

  clock_gate u_gate_output (
    .clk         (core_clk),
    .enable      (load || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    tx_data <= entry[read_pointer];
  end

  // ROW ACCOUNTING
  logic       beat_taken;
  logic [1:0] sent_beat;      // beat index of the next beat taken on tx
  logic [1:0] received_beat;  // beat index of the next beat from NORM
  logic [1:0] rows_in_norm;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat_taken <= 1'b0;
      sent_beat <= 2'd0;
      received_beat <= 2'd0;
      rows_in_norm <= 2'd0;
    end else begin
      beat_taken <= offered && tx_ready;
      sent_beat <= sent_beat + {1'b0, beat_taken};
      received_beat <= received_beat + {1'b0, nm_valid};
      rows_in_norm <= rows_in_norm + {1'b0, set_taken} - {1'b0, nm_valid && (received_beat == 2'd3)};
    end
  end

  assign row_sent = beat_taken && (sent_beat == 2'd3);
  assign busy = (rows_in_norm != 2'd0) || (count != 3'd0) || offered || beat_taken;

endmodule
