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

  // Edges of the power-up reset before the outputs are judged: the root gate
  // term and the two edges on each gated branch
  localparam int POWER_UP_EDGES = 3;

  longint core_resets;
  longint reset_edges;

  function automatic logic [23:0] core_handshakes();
    return {host_req_ready, host_fwd_valid, arvalid, rready, awvalid, wvalid, bready, 2'b00};
  endfunction

  // ---------------------------------------------------------------------------
  // No handshake while the core is in reset
  // ---------------------------------------------------------------------------

  // A random start can leave the core synchronizer low while the release
  // flop in front of a mover is high. The simulation model of that flop's
  // asynchronous reset acts on an edge of its reset input, not on a level
  // that was low from the start, so the mover's gated outputs stay high
  // until its clock runs. The power-up reset is therefore judged from its
  // third edge, and every later one at once. A reset asserted at the tick
  // itself may not have reached the outputs yet, so it is left to the check
  // that follows its assertion. The bench notes the time before it asserts.
  always @(posedge core_tick) begin
    if (!core_rst_n && $realtime > core_reset_time) begin
      reset_edges++;
      if ((core_resets > 1 || reset_edges >= POWER_UP_EDGES) && core_handshakes() !== '0) begin
        fail($sformatf("core valid or ready outputs %h while core_rst_n is asserted", core_handshakes()));
      end
    end
  end

  always @(negedge core_rst_n) begin
    core_resets++;
    reset_edges = 0;
    #0.001;
    if (core_resets > 1 && core_handshakes() !== '0) begin
      fail($sformatf("core valid or ready outputs %h did not fall with core_rst_n", core_handshakes()));
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite slave in reset: ready with OKAY
  // ---------------------------------------------------------------------------

  always @(posedge fabric_tick) begin
    if (!fabric_rst_n && $realtime > fabric_reset_time && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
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
    core_resets = 0;
    reset_edges = 0;
  end

endmodule
