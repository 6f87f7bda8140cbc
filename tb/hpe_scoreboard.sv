// =============================================================================
// hpe_scoreboard.sv  Reset gating and interrupt checks
// =============================================================================

`timescale 1ns/1ps

module hpe_scoreboard (
  input  logic       core_tick,
  input  logic       core_rst_n,
  input  logic       fabric_tick,
  input  logic       fabric_rst_n,

  input  logic       host_req_ready,
  input  logic       host_fwd_valid,
  input  logic [3:0] arvalid,
  input  logic [3:0] rready,
  input  logic [3:0] awvalid,
  input  logic [3:0] wvalid,
  input  logic [3:0] bready,
  input  logic       ahb_hreadyout,
  input  logic       ahb_hresp,
  input  logic       irq
);

  import hpe_tb_pkg::*;

  longint reset_edges;

  function automatic logic [23:0] core_handshakes();
    return {host_req_ready, host_fwd_valid, arvalid, rready, awvalid, wvalid, bready, 2'b00};
  endfunction

  // ---------------------------------------------------------------------------
  // No handshake while the core is in reset
  // ---------------------------------------------------------------------------

  always @(posedge core_tick) begin
    if (!core_rst_n) begin
      reset_edges++;
      if (core_handshakes() !== '0) begin
        fail($sformatf("core valid or ready outputs %h while core_rst_n is asserted", core_handshakes()));
      end
    end
  end

  always @(negedge core_rst_n) begin
    #0.001;
    if (core_handshakes() !== '0) begin
      fail($sformatf("core valid or ready outputs %h did not fall with core_rst_n", core_handshakes()));
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite slave in reset: ready with OKAY
  // ---------------------------------------------------------------------------

  always @(posedge fabric_tick) begin
    if (!fabric_rst_n && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail($sformatf("ahb_hreadyout %b hresp %b while fabric_rst_n is asserted", ahb_hreadyout, ahb_hresp));
    end
  end

  always @(negedge fabric_rst_n) begin
    #0.001;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail($sformatf("ahb_hreadyout %b hresp %b did not turn to ready with fabric_rst_n", ahb_hreadyout,
                     ahb_hresp));
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupt
  // ---------------------------------------------------------------------------

  // irq may only be high while some enable bit is set. The status side is
  // checked by the tests, which know when a context can finish.
  always @(posedge fabric_tick) begin
    if (fabric_rst_n && fabric_reset_seen && core_reset_seen) begin
      if ($isunknown(irq)) begin
        fail("irq is unknown");
      end else if (irq && irq_allowed == '0 && fabric_cycle > irq_allowed_changed + 3) begin
        fail("irq is high with every enable bit clear");
      end
    end
  end

  initial begin
    reset_edges = 0;
  end

endmodule
