// =============================================================================
// hpe_mover_staging.sv  R channel registers and eight staging lanes
// =============================================================================

module hpe_mover_staging (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         axi_rvalid,
  output logic         data_ready,
  input  logic [511:0] axi_rdata,
  input  logic [6:0]   axi_rid,
  input  logic [1:0]   axi_rresp,

  output logic         fill_valid,
  output logic [6:0]   fill_slot,
  output logic         fill_error,

  input  logic         read_enable,
  input  logic [6:0]   read_slot,
  output logic [511:0] read_data
);

  // ---------------------------------------------------------------------------
  // R port registers
  // ---------------------------------------------------------------------------

  logic [511:0] fill_data;

  // Every slot in use has room reserved, so R is always accepted
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      data_ready <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      data_ready <= 1'b1;
      fill_valid <= axi_rvalid & data_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    fill_slot  <= axi_rid;
    fill_data  <= axi_rdata;
    fill_error <= axi_rresp != 2'b00;
  end

  // ---------------------------------------------------------------------------
  // Staging lanes
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    hpe_regfile_ram u_lane (
      .clk           (core_clk),
      .read_enable   (read_enable),
      .read_address  (read_slot),
      .read_data     (read_data[64*lane +: 64]),
      .write_enable  (fill_valid),
      .write_address (fill_slot),
      .write_data    (fill_data[64*lane +: 64]),
      .write_mask    ({64{1'b1}})
    );
  end

endmodule
