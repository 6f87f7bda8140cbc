// =============================================================================
// hpe_sync.sv  Two-stage synchronizer
// =============================================================================

module hpe_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // No reset: the source is held at its reset value for longer than two
  // destination edges, which flushes both stages.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
