// Dose quotient divider

module dose_divider #(
  parameter int PAYLOAD_WIDTH = 39
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     advance,
  input  logic                     in_valid,
  input  logic [24:0]              in_numerator,
  input  logic [16:0]              in_divisor,
  input  logic [PAYLOAD_WIDTH-1:0] in_payload,
  output logic                     out_valid,
  output logic                     out_saturated,
  output logic [8:0]               out_quotient,
  output logic [PAYLOAD_WIDTH-1:0] out_payload
);

  localparam int STAGES = 9;

  logic [STAGES-1:0]                    stage_valid;

  // Each stage is written on its own gated clock, so lint is told to expect
  // several clocked drivers on these arrays.
  /* verilator lint_off MULTIDRIVEN */
  logic [STAGES-1:0]                    stage_saturated;
  logic [STAGES-1:0][16:0]              stage_remainder;
  logic [STAGES-1:0][16:0]              stage_divisor;
  logic [STAGES-1:0][8:0]               stage_bits;
  logic [STAGES-1:0][PAYLOAD_WIDTH-1:0] stage_payload;
  /* verilator lint_on MULTIDRIVEN */

  // The quotient is 512 or more exactly when numerator / 512 reaches the
  // divisor, which also covers a zero divisor. The first step runs beside
  // that compare, because both only need the top bits of the numerator.
  logic        first_saturated;
  logic [17:0] first_trial;
  logic        first_bit;

  assign first_saturated = {1'b0, in_numerator[24:9]} >= in_divisor;
  assign first_trial     = {1'b0, in_numerator[24:8]} - {1'b0, in_divisor};
  assign first_bit       = ~first_trial[17];

  // restoring steps for quotient bits 7 to 0
  logic [STAGES-1:1][17:0] step_partial;
  logic [STAGES-1:1][18:0] step_trial;
  logic [STAGES-1:1]       step_bit;

  always_comb begin
    for (int k = 1; k < STAGES; k++) begin
      step_partial[k] = {stage_remainder[k-1], stage_bits[k-1][8]};
      step_trial[k]   = {1'b0, step_partial[k]} - {2'b00, stage_divisor[k-1]};
      step_bit[k]     = ~step_trial[k][18];
    end
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[STAGES-2:0], in_valid};
    end
  end

  // stage clocks
  logic [STAGES-1:0] stage_load;
  logic [STAGES-1:0] stage_clk;

  assign stage_load = {STAGES{advance}} & {stage_valid[STAGES-2:0], in_valid};

  for (genvar k = 0; k < STAGES; k++) begin : g_stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[k]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  // The bits field shifts the remaining numerator bits out at the top and the
  // quotient bits in at the bottom, so that it holds the quotient at the end.
  always_ff @(posedge stage_clk[0]) begin
    stage_saturated[0] <= first_saturated;
    stage_remainder[0] <= first_bit ? first_trial[16:0] : in_numerator[24:8];
    stage_divisor[0]   <= in_divisor;
    stage_bits[0]      <= {in_numerator[7:0], first_bit};
    stage_payload[0]   <= in_payload;
  end

  for (genvar k = 1; k < STAGES; k++) begin : g_step
    always_ff @(posedge stage_clk[k]) begin
      stage_saturated[k] <= stage_saturated[k-1];
      stage_remainder[k] <= step_bit[k] ? step_trial[k][16:0] : step_partial[k][16:0];
      stage_divisor[k]   <= stage_divisor[k-1];
      stage_bits[k]      <= {stage_bits[k-1][7:0], step_bit[k]};
      stage_payload[k]   <= stage_payload[k-1];
    end
  end

  // Check each stage against its load condition written out again, because an
  // extra load into an empty stage is invisible at the outputs.
  for (genvar k = 1; k < STAGES; k++) begin : g_hold_check
    always_ff @(posedge clk) begin
      if (!reset) begin
        assert ($past(advance && stage_valid[k-1])
                || {stage_saturated[k], stage_remainder[k], stage_divisor[k], stage_bits[k], stage_payload[k]}
                   === $past({stage_saturated[k], stage_remainder[k], stage_divisor[k], stage_bits[k], stage_payload[k]}));
      end
    end
  end

  assign out_valid     = stage_valid[STAGES-1];
  assign out_saturated = stage_saturated[STAGES-1];
  assign out_quotient  = stage_bits[STAGES-1];
  assign out_payload   = stage_payload[STAGES-1];

endmodule
