// =============================================================================
// hpe_clock_control.sv  Root clock gates of the core domain
// =============================================================================

module hpe_clock_control
  import hpe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              redirect_activity,
  input  logic              dispatch_activity,
  input  logic [MOVERS-1:0] mover_activity,

  output logic              redirect_clk,
  output logic              dispatch_clk,
  output logic [MOVERS-1:0] mover_clk
);

  // ---------------------------------------------------------------------------
  // Enables
  // ---------------------------------------------------------------------------

  // Enables reset to 1 so that every gated branch sees edges, and so takes
  // its synchronous reset, while the core reset is asserted.
  logic              redirect_enable;
  logic              dispatch_enable;
  logic [MOVERS-1:0] mover_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      redirect_enable <= 1'b1;
      dispatch_enable <= 1'b1;
      mover_enable    <= '1;
    end else begin
      redirect_enable <= redirect_activity;
      dispatch_enable <= dispatch_activity;
      mover_enable    <= mover_activity;
    end
  end

  // ---------------------------------------------------------------------------
  // Gates
  // ---------------------------------------------------------------------------

  hpe_clock_gate u_redirect_gate (
    .clk         (clk),
    .enable      (redirect_enable),
    .test_enable (scan_en),
    .gated_clk   (redirect_clk)
  );

  hpe_clock_gate u_dispatch_gate (
    .clk         (clk),
    .enable      (dispatch_enable),
    .test_enable (scan_en),
    .gated_clk   (dispatch_clk)
  );

  for (genvar m = 0; m < MOVERS; m++) begin : g_mover_gate
    hpe_clock_gate u_mover_gate (
      .clk         (clk),
      .enable      (mover_enable[m]),
      .test_enable (scan_en),
      .gated_clk   (mover_clk[m])
    );
  end

endmodule
