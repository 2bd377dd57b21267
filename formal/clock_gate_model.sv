// ---------------------------------------------------------------------------
// clock_gate_model.sv  Clock gate cell behaviour for formal proofs
// ---------------------------------------------------------------------------

// The enable is latched while the clock is low, as in the cell. The proof
// flow turns every register behind such a gate into a register with a
// clock enable on the ungated clock.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
