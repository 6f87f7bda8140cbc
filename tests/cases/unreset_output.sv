// =============================================================================
// unreset_output.sv  Bad input for the reset check, an unreset output flop
// =============================================================================

module unreset_output (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  output logic valid
);

  logic held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= enable;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      valid <= ~valid;
    end
  end

endmodule
