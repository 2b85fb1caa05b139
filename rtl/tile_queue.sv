// Slot queue from the score side to the value side, with the credits that bound it.
module tile_queue
  import attn_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  output logic                    credit,        // an entry is free for a new slot
  input  logic                    slot_issue,
  input  logic                    scale_write,
  input  logic [SCALE_BITS-1:0]   value_scale0,
  input  logic [SCALE_BITS-1:0]   value_scale1,
  input  logic                    rise_write,
  input  logic [4:0]              rise,
  input  logic                    weight_write,
  input  logic [WEIGHT_BITS-1:0]  weight,
  output logic                    head_valid,
  output logic [SCALE_BITS-1:0]   head_scale0,
  output logic [SCALE_BITS-1:0]   head_scale1,
  output logic [4:0]              head_rise,
  output logic [WEIGHT_BITS-1:0]  head_weight,
  input  logic                    pop
);

  // Four entries keep the value side busy at either LANES: a credit returns
  // at the pop of a slot and its entry is complete 12 cycles after the score
  // side issues the next slot, within four slots of the value side.
  localparam int DEPTH = 4;

  logic [DEPTH-1:0]        filled;
  logic [SCALE_BITS-1:0]   scale0_entry [DEPTH];
  logic [SCALE_BITS-1:0]   scale1_entry [DEPTH];
  logic [4:0]              rise_entry [DEPTH];
  logic [WEIGHT_BITS-1:0]  weight_entry [DEPTH];
  logic [1:0]              scale_pointer;
  logic [1:0]              rise_pointer;
  logic [1:0]              weight_pointer;
  logic [1:0]              read_pointer;
  logic [2:0]              credits;

  // CREDITS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= 3'(DEPTH);
    end else if (slot_issue && !pop) begin
      credits <= credits - 1'b1;
    end else if (pop && !slot_issue) begin
      credits <= credits + 1'b1;
    end
  end

  assign credit = credits != 3'd0;

  // FIELD WRITES
  // Each field is written at its own stage, in slot order, into the entry
  // that the slot's credit reserved.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scale_pointer <= '0;
      rise_pointer <= '0;
      weight_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (scale_write) begin
        scale_pointer <= scale_pointer + 1'b1;
      end
      if (rise_write) begin
        rise_pointer <= rise_pointer + 1'b1;
      end
      if (weight_write) begin
        weight_pointer <= weight_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // Scales and weight sit behind a gate per entry, because an entry takes
  // them once a slot. The rise field, five bits an entry, stays on the free
  // clock.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                    scale_clk;
    logic                    weight_clk;
    logic [SCALE_BITS-1:0]   scale0;
    logic [SCALE_BITS-1:0]   scale1;
    logic [WEIGHT_BITS-1:0]  weight_field;

    clock_gate u_scale_gate (
      .clk         (clk),
      .enable      (scale_write && scale_pointer == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (scale_clk)
    );

    always_ff @(posedge scale_clk) begin
      scale0 <= value_scale0;
      scale1 <= value_scale1;
    end

    clock_gate u_weight_gate (
      .clk         (clk),
      .enable      (weight_write && weight_pointer == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
      weight_field <= weight;
    end

    assign scale0_entry[entry] = scale0;
    assign scale1_entry[entry] = scale1;
    assign weight_entry[entry] = weight_field;
  end

  always_ff @(posedge clk) begin
    if (rise_write) begin
      rise_entry[rise_pointer] <= rise;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      filled <= '0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (weight_write && weight_pointer == entry[1:0]) begin
          filled[entry] <= 1'b1;
        end else if (pop && read_pointer == entry[1:0]) begin
          filled[entry] <= 1'b0;
        end
      end
    end
  end

  // HEAD
  assign head_valid = filled[read_pointer];
  assign head_scale0 = scale0_entry[read_pointer];
  assign head_scale1 = scale1_entry[read_pointer];
  assign head_rise = rise_entry[read_pointer];
  assign head_weight = weight_entry[read_pointer];

endmodule
