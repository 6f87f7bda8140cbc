// =============================================================================
// hpe_contexts.sv  Context states, counters and start sequencing
// =============================================================================

module hpe_contexts
  import hpe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Commands
  input  logic                     cmd_valid,
  input  logic [2:0]               cmd_context,
  input  logic [1:0]               cmd_code,

  // Copy progress
  input  logic                     commit_valid,
  input  logic [2:0]               commit_context,
  input  logic                     commit_error,
  input  logic [CONTEXTS-1:0]      entries_busy,
  input  logic [CONTEXTS-1:0]      walk_done,
  input  logic [CONTEXTS-1:0]      clearing,
  input  logic                     fence_pending,

  // Status towards the register block
  output logic [CONTEXTS-1:0][2:0] ctx_state,
  output logic [CONTEXTS-1:0]      ctx_error,
  output logic [CONTEXTS-1:0][9:0] ctx_finished,
  output logic [CONTEXTS-1:0]      ctx_event,

  // Engine controls
  output logic [CONTEXTS-1:0]      steering,
  output logic [CONTEXTS-1:0]      active,
  output logic [CONTEXTS-1:0]      copying,
  output logic [CONTEXTS-1:0]      fresh_start,
  output logic [CONTEXTS-1:0]      walk_restart
);

  logic [CONTEXTS-1:0][2:0] state;
  logic [CONTEXTS-1:0]      starting;
  logic [CONTEXTS-1:0]      error;
  logic [CONTEXTS-1:0][9:0] finished;
  logic [CONTEXTS-1:0]      event_pulse;
  logic [CONTEXTS-1:0]      fresh_pulse;
  logic [CONTEXTS-1:0]      restart_pulse;
  logic [CONTEXTS-1:0]      command;
  logic [CONTEXTS-1:0]      commit;

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      command[k] = cmd_valid && (cmd_context == 3'(k));
      commit[k]  = commit_valid && (commit_context == 3'(k));
    end
  end

  // ---------------------------------------------------------------------------
  // Per-context state machine
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= '0;
      starting      <= '0;
      error         <= '0;
      finished      <= '0;
      event_pulse   <= '0;
      fresh_pulse   <= '0;
      restart_pulse <= '0;
    end else begin
      for (int k = 0; k < CONTEXTS; k++) begin
        event_pulse[k]   <= 1'b0;
        fresh_pulse[k]   <= 1'b0;
        restart_pulse[k] <= 1'b0;

        // Progress counters
        if (commit[k] && !commit_error) begin
          finished[k] <= finished[k] + 10'd1;
        end

        if (commit[k] && commit_error) begin
          error[k] <= 1'b1;
        end

        // Start wait. The pulse cycle is skipped because the clear and the
        // fences are raised by that pulse.
        if (starting[k] && !fresh_pulse[k] && !clearing[k] && !fence_pending) begin
          starting[k] <= 1'b0;
        end

        case (state[k])
          STATE_IDLE: begin
            if (command[k] && cmd_code == CMD_START) begin
              state[k]         <= STATE_ACTIVE;
              starting[k]      <= 1'b1;
              error[k]         <= 1'b0;
              finished[k]      <= '0;
              fresh_pulse[k]   <= 1'b1;
              restart_pulse[k] <= 1'b1;
            end
          end

          STATE_ACTIVE: begin
            if (command[k] && cmd_code == CMD_STOP) begin
              state[k] <= STATE_STOPPING;
            end else if (walk_done[k] && !entries_busy[k] && !starting[k] && !restart_pulse[k]) begin
              state[k]       <= STATE_DONE;
              event_pulse[k] <= 1'b1;
            end
          end

          STATE_STOPPING: begin
            if (!entries_busy[k] && !clearing[k] && !fresh_pulse[k]) begin
              state[k]       <= STATE_STOPPED;
              event_pulse[k] <= 1'b1;
            end
          end

          STATE_STOPPED,
          STATE_DONE: begin
            if (command[k] && cmd_code == CMD_START) begin
              state[k]         <= STATE_ACTIVE;
              error[k]         <= 1'b0;
              restart_pulse[k] <= 1'b1;
            end else if (command[k] && cmd_code == CMD_RELEASE) begin
              state[k] <= STATE_IDLE;
            end
          end

          default: begin
            state[k] <= STATE_IDLE;
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      steering[k] = (state[k] != STATE_IDLE);
      active[k]   = (state[k] == STATE_ACTIVE);
      copying[k]  = (state[k] == STATE_ACTIVE) && !starting[k];
    end
  end

  assign ctx_state    = state;
  assign ctx_error    = error;
  assign ctx_finished = finished;
  assign ctx_event    = event_pulse;
  assign fresh_start  = fresh_pulse;
  assign walk_restart = restart_pulse;

endmodule
