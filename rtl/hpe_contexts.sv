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

  logic [CONTEXTS-1:0][2:0] state_next;
  logic [CONTEXTS-1:0]      starting_next;
  logic [CONTEXTS-1:0]      error_next;
  logic [CONTEXTS-1:0][9:0] finished_next;
  logic [CONTEXTS-1:0]      event_next;
  logic [CONTEXTS-1:0]      fresh_next;
  logic [CONTEXTS-1:0]      restart_next;

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      state_next[k]    = state[k];
      starting_next[k] = starting[k];
      error_next[k]    = error[k];
      finished_next[k] = finished[k];
      event_next[k]    = 1'b0;
      fresh_next[k]    = 1'b0;
      restart_next[k]  = 1'b0;

      // Progress counters
      if (commit[k] && !commit_error) begin
        finished_next[k] = finished[k] + 10'd1;
      end

      if (commit[k] && commit_error) begin
        error_next[k] = 1'b1;
      end

      // Start wait. The pulse cycle is skipped because the clear and the
      // fences are raised by that pulse.
      if (starting[k] && !fresh_pulse[k] && !clearing[k] && !fence_pending) begin
        starting_next[k] = 1'b0;
      end

      case (state[k])
        STATE_IDLE: begin
          if (command[k] && cmd_code == CMD_START) begin
            state_next[k]    = STATE_ACTIVE;
            starting_next[k] = 1'b1;
            error_next[k]    = 1'b0;
            finished_next[k] = '0;
            fresh_next[k]    = 1'b1;
            restart_next[k]  = 1'b1;
          end
        end

        STATE_ACTIVE: begin
          if (command[k] && cmd_code == CMD_STOP) begin
            state_next[k] = STATE_STOPPING;
          end else if (walk_done[k] && !entries_busy[k] && !starting[k] && !restart_pulse[k]) begin
            state_next[k] = STATE_DONE;
            event_next[k] = 1'b1;
          end
        end

        STATE_STOPPING: begin
          if (!entries_busy[k] && !clearing[k] && !fresh_pulse[k]) begin
            state_next[k] = STATE_STOPPED;
            event_next[k] = 1'b1;
          end
        end

        STATE_STOPPED,
        STATE_DONE: begin
          if (command[k] && cmd_code == CMD_START) begin
            state_next[k]   = STATE_ACTIVE;
            restart_next[k] = 1'b1;
          end else if (command[k] && cmd_code == CMD_RELEASE) begin
            state_next[k] = STATE_IDLE;
          end
        end

        default: begin
          state_next[k] = STATE_IDLE;
        end
      endcase
    end
  end

  // The dispatcher's allocation reads copying across the engine, so it is
  // loaded from the next state rather than decoded after the state flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= '0;
      starting      <= '0;
      error         <= '0;
      finished      <= '0;
      event_pulse   <= '0;
      fresh_pulse   <= '0;
      restart_pulse <= '0;
      copying       <= '0;
    end else begin
      state         <= state_next;
      starting      <= starting_next;
      error         <= error_next;
      finished      <= finished_next;
      event_pulse   <= event_next;
      fresh_pulse   <= fresh_next;
      restart_pulse <= restart_next;
      for (int k = 0; k < CONTEXTS; k++) begin
        copying[k] <= (state_next[k] == STATE_ACTIVE) && !starting_next[k];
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
    end
  end

  assign ctx_state    = state;
  assign ctx_error    = error;
  assign ctx_finished = finished;
  assign ctx_event    = event_pulse;
  assign fresh_start  = fresh_pulse;
  assign walk_restart = restart_pulse;

endmodule
