// Output stage: reads the merge register four entries a cycle and sends BF16 beats on credit.
module norm_output
  import attn_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            merged,
  input  logic [63:0][MERGE_ACC_BITS-1:0] entries,
  input  logic [SCALE_BITS-1:0]           top_reference,
  input  logic                            reciprocal_done,
  input  logic [15:0]                     quotient,
  input  logic [4:0]                      sum_position,
  output logic                            take,
  output logic                            row_release,
  input  logic                            credit,
  output logic                            out_valid,
  output logic [255:0]                    out_data
);

  localparam int LANES_OUT = 4;
  localparam int START_CREDITS = 4;

  // CREDIT INPUT REGISTER
  logic credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= credit;
    end
  end

  // ROW READ AND CREDITS
  logic running;
  logic advance;
  logic spend;
  logic [3:0] quad;
  logic [2:0] credits;

  assign take = !running && merged && reciprocal_done;
  assign spend = running && quad[1:0] == 2'd0 && credits != 3'd0;
  assign advance = running && (quad[1:0] != 2'd0 || credits != 3'd0);
  assign row_release = advance && quad == 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      quad <= 4'd0;
      credits <= 3'(START_CREDITS);
    end else begin
      if (take) begin
        running <= 1'b1;
        quad <= 4'd0;
      end else if (advance) begin
        quad <= quad + 4'd1;
        if (quad == 4'd15) begin
          running <= 1'b0;
        end
      end
      credits <= credits + 3'(credit_q) - 3'(spend);
    end
  end

  // ROW CONSTANTS
  logic [15:0]       row_quotient;
  logic signed [9:0] row_exponent;

  logic row_clk;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_quotient <= quotient;
    row_exponent <= 10'(top_reference) - 10'(sum_position) - 10'sd7;
  end

  // LANE STAGE CLOCKS
  // Each stage loads only with the beat that enters it, so one gate serves that stage in all
  // four lanes. The lanes have no reset and the gates stay closed in reset.
  logic [3:0] stage_valid;
  logic [3:0] stage_load;
  logic [3:0] stage_clk;

  assign stage_load = {stage_valid[2:0], advance};

  for (genvar stage = 0; stage < 4; stage++) begin : g_stage
    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // LANES
  logic [15:0][LANES_OUT-1:0][MERGE_ACC_BITS-1:0] quads;
  logic [LANES_OUT-1:0][15:0]                     lane_value;

  assign quads = entries;

  for (genvar lane = 0; lane < LANES_OUT; lane++) begin : g_lane
    norm_bf16_lane u_lane (
      .stage_clk     (stage_clk),
      .entry         (quads[quad][lane]),
      .quotient      (row_quotient),
      .exponent_base (row_exponent),
      .value         (lane_value[lane])
    );
  end

  // LANE CONTROL
  logic [3:0][1:0] stage_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 4'd0;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[2:0], advance};
      out_valid <= stage_valid[3] && stage_slice[3] == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    stage_slice <= {stage_slice[2:0], quad[1:0]};
  end

  // OUTPUT REGISTER
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic        slice_clk;
    logic [63:0] slice_data;

    clock_gate u_slice_gate (
      .clk         (clk),
      .enable      ((stage_valid[3] && stage_slice[3] == 2'(slice)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice_data <= lane_value;
    end

    assign out_data[64*slice +: 64] = slice_data;
  end

endmodule
