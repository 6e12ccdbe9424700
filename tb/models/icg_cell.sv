// Behavioural clock-gate cell for the project's own simulations

// pulses seen while the testbench holds quiet high
package gate_activity;
  bit     quiet;
  longint pulses;
  string  first_gate;
endpackage

module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_q;

  // latch the enable while the clock is low
  always_latch begin
    if (!CLK) begin
      open_q = ENA | SE;
    end
  end

  assign GCLK = CLK & open_q;

  // count pulses in the quiet window
  always @(posedge GCLK) begin
    if (gate_activity::quiet) begin
      if (gate_activity::pulses == 0) begin
        gate_activity::first_gate = $sformatf("%m");
      end
      gate_activity::pulses++;
    end
  end

endmodule
