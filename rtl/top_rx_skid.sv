// Inbound boundary register: a two-entry skid buffer behind a registered rx_ready.
module top_rx_skid (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [255:0] rx_data,
  input  logic [5:0]   rx_sb,         // bits [7:6] are reserved and not kept
  input  logic         rx_enable_next,

  output logic         head_valid,
  output logic [255:0] head_data,
  output logic [5:0]   head_sb,
  input  logic         pop
);

  logic         ready;
  logic         push;
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic [261:0] entry [2];

  // The reset synchronizer's own flop takes rx_ready low on the edge it asserts, so no beat is taken on the edge that clears this logic.
  assign rx_ready = ready && core_rst_n;
  assign push = rx_valid && rx_ready;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // POINTERS AND READY
  // Ready is registered, so it may only stay high while a beat arriving on the next edge still has room.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      count <= count_next;
      ready <= rx_enable_next && (count_next != 2'd2);
    end
  end

  // ENTRIES
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      ((push && (write_pointer == index[0])) || !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [261:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= {rx_sb, rx_data};
    end

    assign entry[index] = stored;
  end

  assign head_valid = (count != 2'd0);
  assign {head_sb, head_data} = entry[read_pointer];

endmodule
