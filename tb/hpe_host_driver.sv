// =============================================================================
// hpe_host_driver.sv  Host request driver and forwarding checker
// =============================================================================

`timescale 1ns/1ps

module hpe_host_driver (
  input  logic        core_tick,
  input  logic        core_rst_n,

  output logic        host_req_valid,
  input  logic        host_req_ready,
  output logic [39:0] host_req_addr,
  output logic [3:0]  host_req_opcode,
  output logic [15:0] host_req_tag,

  input  logic        host_fwd_valid,
  output logic        host_fwd_ready,
  input  logic [39:0] host_fwd_addr,
  input  logic [3:0]  host_fwd_opcode,
  input  logic [15:0] host_fwd_tag
);

  import hpe_tb_pkg::*;

  // Ready must have been high this long before acceptance for the exact
  // latency to be owed, so a backlog from an earlier stall has drained.
  localparam int DRAIN_CYCLES = 8;

  // A low this close to host_fwd_ready low or to a core reset can come from
  // the skid buffer, so it is not judged as a bubble. Nor is a run of lows
  // longer than BUBBLE_RUN, which can only be a stall.
  localparam int STALL_CLEAR = 8;
  localparam int BUBBLE_RUN  = 3;

  accepted_t   accepted[$];
  logic [15:0] next_tag;
  longint      last_ready_low;
  bit          fwd_waiting;
  logic [39:0] fwd_held_address;
  logic [3:0]  fwd_held_opcode;
  logic [15:0] fwd_held_tag;
  longint      run_start;
  bit          run_clear;
  bit          run_held;
  bit          ready_before;

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  function automatic bit owed_exact(accepted_t request);
    return !request.exempt && last_ready_low < request.accept_cycle - DRAIN_CYCLES;
  endfunction

  function automatic bit any_exempt();
    foreach (accepted[index]) begin
      if (accepted[index].exempt) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int pending();
    return accepted.size();
  endfunction

  // ---------------------------------------------------------------------------
  // Request side
  // ---------------------------------------------------------------------------

  // Runs at the tick after each edge. The design outputs hold what the
  // design showed before that edge.
  always @(posedge core_tick or negedge core_rst_n) begin
    if (!core_rst_n) begin

      // Accepted requests are dropped with the core. A presented one stays
      // offered, so an ungated ready would take it.
      accepted.delete();
      fwd_waiting        = 0;
      run_start          = -1;
      ready_before       = 0;
      last_spaced_bubble = -1;
      host_fwd_ready    <= 1'b1;
    end else begin

      if (core_reset_seen && $isunknown({host_req_ready, host_fwd_valid})) begin
        fail("host port drives an unknown valid or ready");
      end

      // ready low while offered
      if (host_req_valid && !host_req_ready) begin
        if (bubble_cycles != 0 && core_cycle - last_bubble < bubble_gap_min) begin
          bubble_gap_min = core_cycle - last_bubble;
        end
        bubble_cycles++;
        last_bubble = core_cycle;
      end

      // Bubble spacing, judged once ready is high again. Each cycle of a short
      // run of lows is a bubble. A write held by the recopy bound also holds
      // ready low, so a run of two or more is judged only with no such write
      // outstanding.
      if (host_req_valid && !host_req_ready) begin
        if (run_start < 0) begin
          run_start = core_cycle;
          run_clear = ready_before;
          run_held  = 0;
        end
        run_clear = run_clear && core_reset_seen && last_ready_low < core_cycle - STALL_CLEAR
                 && core_cycle > core_reset_release + STALL_CLEAR;
        run_held  = run_held || any_exempt();
      end else if (run_start >= 0) begin
        if (run_clear && host_req_ready && core_cycle - run_start <= BUBBLE_RUN
            && (core_cycle - run_start == 1 || !run_held)) begin
          for (longint bubble = run_start; bubble < core_cycle; bubble++) begin
            if (last_spaced_bubble >= 0 && bubble - last_spaced_bubble < BUBBLE_SPACING) begin
              fail($sformatf("host bubbles at core cycles %0d and %0d, %0d apart, fewer than %0d",
                             last_spaced_bubble, bubble, bubble - last_spaced_bubble, BUBBLE_SPACING));
            end
            spaced_bubbles++;
            last_spaced_bubble = bubble;
          end
        end
        run_start = -1;
      end
      ready_before = host_req_ready;

      // acceptance
      if (host_req_valid && host_req_ready) begin
        accepted_t request;
        request.address       = host_req_addr;
        request.opcode        = host_req_opcode;
        request.tag           = host_req_tag;
        request.accept_cycle  = core_cycle;
        request.states        = state_snapshot();
        request.exempt        = any_exempt() || may_be_held(host_req_addr, host_req_opcode, request.states);
        request.late_reported = 0;
        accepted.push_back(request);
        accepted_total++;
      end

      // forwarding
      if (!host_fwd_ready) begin
        last_ready_low = core_cycle;
      end
      if (fwd_waiting && (!host_fwd_valid || host_fwd_addr != fwd_held_address
                          || host_fwd_opcode != fwd_held_opcode || host_fwd_tag != fwd_held_tag)) begin
        fail("host_fwd changed or dropped a request before it was taken");
      end
      if (host_fwd_valid && accepted.size() == 0) begin
        fail($sformatf("host_fwd offers tag %h with no request outstanding", host_fwd_tag));
      end else if (host_fwd_valid && host_fwd_ready) begin
        accepted_t request;
        request = accepted.pop_front();
        forwarded_total++;
        if (host_fwd_tag != request.tag || host_fwd_opcode != request.opcode) begin
          fail($sformatf("host_fwd gave tag %h opcode %h, expected tag %h opcode %h in acceptance order",
                         host_fwd_tag, host_fwd_opcode, request.tag, request.opcode));
        end
        if (core_cycle < request.accept_cycle + LATENCY) begin
          fail($sformatf("tag %h left host_fwd %0d cycles after acceptance", request.tag,
                         core_cycle - request.accept_cycle));
        end else if (core_cycle > request.accept_cycle + LATENCY && owed_exact(request)
                     && !request.late_reported) begin
          fail($sformatf("tag %h left host_fwd %0d cycles after acceptance with host_fwd_ready high",
                         request.tag, core_cycle - request.accept_cycle));
        end
        check_forward(request, host_fwd_addr);
      end
      if (accepted.size() != 0 && !accepted[0].late_reported
          && core_cycle >= accepted[0].accept_cycle + LATENCY && owed_exact(accepted[0])) begin
        accepted[0].late_reported = 1;
        fail($sformatf("tag %h was not forwarded %0d cycles after acceptance", accepted[0].tag, LATENCY));
      end
      fwd_waiting      = host_fwd_valid && !host_fwd_ready;
      fwd_held_address = host_fwd_addr;
      fwd_held_opcode  = host_fwd_opcode;
      fwd_held_tag     = host_fwd_tag;

      // next request
      if (!host_req_valid || host_req_ready) begin
        if (host_requests.size() != 0) begin
          host_request_t next;
          next = host_requests.pop_front();
          host_req_valid  <= 1'b1;
          host_req_addr   <= next.address;
          host_req_opcode <= next.opcode;
          host_req_tag    <= next_tag;
          next_tag        <= next_tag + 16'd1;
        end else begin
          host_req_valid <= 1'b0;
        end
      end

      host_fwd_ready <= !fwd_ready_low && chance(fwd_ready_percent);
    end
  end

  initial begin
    host_req_valid   = 1'b0;
    host_req_addr    = '0;
    host_req_opcode  = '0;
    host_req_tag     = '0;
    host_fwd_ready   = 1'b1;
    next_tag         = 16'h0100;
    last_ready_low   = 0;
    run_start        = -1;
    ready_before     = 0;
  end

endmodule
