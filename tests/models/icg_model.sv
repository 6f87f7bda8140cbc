// =============================================================================
// icg_model.sv  Simulation model of the integrated clock gate cell
// =============================================================================

// The kit ships no Verilog for ICGx1, and the reset check needs one. The
// enable is latched while the clock is low, as in the cell.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
