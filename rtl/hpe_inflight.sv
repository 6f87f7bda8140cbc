// =============================================================================
// hpe_inflight.sv  In-flight subpage table, dirty lines and commits
// =============================================================================

module hpe_inflight
  import hpe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      advance,

  // Recopy hold at R1
  input  logic                      r1_write,
  input  logic [27:0]               r1_page,
  output logic                      r1_hold,

  // R3 compare
  input  logic                      r3_hit,
  input  logic [2:0]                r3_context,
  input  logic [8:0]                r3_subpage,

  // R4 select and marks
  input  logic                      r4_hit,
  input  logic                      r4_write,
  input  logic [2:0]                r4_context,
  input  logic [8:0]                r4_subpage,
  input  logic [5:0]                r4_line,
  output logic                      r4_in_flight,
  output logic                      r4_committed,
  output logic [1:0]                r4_committed_code,

  // R5 and host_fwd
  input  logic                      r5_write_hit,
  input  logic [2:0]                r5_context,
  input  logic [8:0]                r5_subpage,
  input  logic                      skid_write_hit,
  input  logic [2:0]                skid_context,
  input  logic [8:0]                skid_subpage,
  input  logic                      forwarded_write_hit,
  input  logic [2:0]                forwarded_context,
  input  logic [8:0]                forwarded_subpage,

  // Allocation
  output logic                      free_available,
  output logic [2:0]                free_entry,
  input  logic                      allocate,
  input  logic [2:0]                allocate_context,
  input  logic [8:0]                allocate_subpage,
  input  logic [18:0]               allocate_host_base,
  input  logic [27:0]               allocate_pfn,
  input  logic [63:0]               allocate_dirty,
  input  logic [5:0]                allocate_recent,

  // Recopy rounds
  output logic                      recopy_valid,
  output logic [2:0]                recopy_entry,
  output logic [2:0]                recopy_context,
  output logic [8:0]                recopy_subpage,
  output logic [27:0]               recopy_pfn,
  output logic [63:0]               recopy_lines,
  input  logic                      recopy_take,

  // Mover completions
  input  logic [MOVERS-1:0]         done_valid,
  input  logic [MOVERS-1:0][2:0]    done_entry,
  input  logic [MOVERS-1:0]         done_error,

  // Commit
  output logic                      commit_request,
  output logic [2:0]                commit_context,
  output logic [8:0]                commit_subpage,
  output logic [1:0]                commit_code,
  input  logic                      commit_grant,

  output logic [CONTEXTS-1:0]       context_busy,
  output logic                      busy
);

  localparam logic [1:0] ENTRY_FREE      = 2'd0;
  localparam logic [1:0] ENTRY_COPY      = 2'd1;
  localparam logic [1:0] ENTRY_COMMITTED = 2'd2;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0][1:0]        state;
  logic [ENTRIES-1:0][2:0]        context_id;
  logic [ENTRIES-1:0][8:0]        subpage;
  logic [ENTRIES-1:0][18:0]       host_base;
  logic [ENTRIES-1:0][27:0]       pfn;
  logic [ENTRIES-1:0][2:0]        round;
  logic [ENTRIES-1:0][MOVERS-1:0] pending;
  logic [ENTRIES-1:0][63:0]       dirty;
  logic [ENTRIES-1:0]             error;
  logic [ENTRIES-1:0]             hold;
  logic [ENTRIES-1:0][27:0]       hold_page;
  logic [ENTRIES-1:0][7:0]        wait_count;
  logic [ENTRIES-1:0][5:0]        recent;
  logic [ENTRIES-1:0][1:0]        code;
  logic [ENTRIES-1:0][1:0]        retain;
  logic [ENTRIES-1:0]             r4_match;
  logic [ENTRIES-1:0]             recopy_chosen;

  // ---------------------------------------------------------------------------
  // Per-entry decisions
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0]             in_use;
  logic [ENTRIES-1:0]             copying;
  logic [ENTRIES-1:0]             committed;
  logic [ENTRIES-1:0]             r3_compare;
  logic [ENTRIES-1:0]             r5_compare;
  logic [ENTRIES-1:0]             skid_compare;
  logic [ENTRIES-1:0]             forwarded_compare;
  logic [ENTRIES-1:0]             freeing;
  logic [ENTRIES-1:0]             allocate_select;
  logic [ENTRIES-1:0]             r4_match_next;
  logic [ENTRIES-1:0]             mark;
  logic [ENTRIES-1:0][MOVERS-1:0] done_bits;
  logic [ENTRIES-1:0]             done_fault;
  logic [ENTRIES-1:0][MOVERS-1:0] pending_next;
  logic [ENTRIES-1:0]             dirty_any;
  logic [ENTRIES-1:0]             scheduled;
  logic [ENTRIES-1:0]             commit_ready;
  logic [ENTRIES-1:0]             recopy_ready;
  logic [ENTRIES-1:0]             hold_match;
  logic [ENTRIES-1:0]             commit_now;
  logic [ENTRIES-1:0]             recopy_start;
  logic [63:0]                    mark_lines;
  logic                           bypass_r3;
  logic                           bypass_r4;
  logic [ENTRIES-1:0][MOVERS-1:0] dirty_quarters;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry_quarters
    logic [63:0] lines;

    assign lines             = dirty[e];
    assign dirty_quarters[e] = {|lines[63:48], |lines[47:32], |lines[31:16], |lines[15:0]};

    for (genvar m = 0; m < MOVERS; m++) begin : g_done
      assign done_bits[e][m] = done_valid[m] && (done_entry[m] == 3'(e));
    end
  end

  assign mark_lines = 64'd1 << r4_line;
  assign bypass_r3  = r3_hit && (allocate_context == r3_context) && (allocate_subpage == r3_subpage);
  assign bypass_r4  = r4_hit && (allocate_context == r4_context) && (allocate_subpage == r4_subpage);

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      in_use[e]    = (state[e] != ENTRY_FREE);
      copying[e]   = (state[e] == ENTRY_COPY);
      committed[e] = (state[e] == ENTRY_COMMITTED);

      r3_compare[e]        = r3_hit && in_use[e] && (context_id[e] == r3_context) && (subpage[e] == r3_subpage);
      r5_compare[e]        = r5_write_hit && copying[e] && (context_id[e] == r5_context)
                             && (subpage[e] == r5_subpage);
      skid_compare[e]      = skid_write_hit && copying[e] && (context_id[e] == skid_context)
                             && (subpage[e] == skid_subpage);
      forwarded_compare[e] = forwarded_write_hit && copying[e] && (context_id[e] == forwarded_context)
                             && (subpage[e] == forwarded_subpage);
      hold_match[e]        = r1_write && copying[e] && hold[e] && (hold_page[e] == r1_page);

      freeing[e]         = committed[e] && (retain[e] == 2'd1) && advance;
      allocate_select[e] = allocate && (free_entry == 3'(e));

      // An entry allocated while a request sits in R3 or R4 was missed by its
      // compare, so it is added here or the request's write is lost.
      if (advance) begin
        r4_match_next[e] = (r3_compare[e] && !freeing[e]) || (allocate_select[e] && bypass_r3);
      end else begin
        r4_match_next[e] = (r4_match[e] && !freeing[e]) || (allocate_select[e] && bypass_r4);
      end

      mark[e] = r4_match[e] && copying[e] && r4_hit && r4_write;

      done_fault[e]   = |(done_bits[e] & done_error);
      pending_next[e] = pending[e] & ~done_bits[e];
      dirty_any[e]    = |dirty[e];

      // A write marking the entry in the cycle of its last completion wins.
      // The commit is decided in the cycle after that completion, from the
      // registered pending mask and error flag, so that no mover output
      // reaches the tracker's write port in the cycle it arrives (runs E6
      // and C21: up to 79 ps over at SS from done_entry and done_valid).
      scheduled[e]    = copying[e] && (pending[e] == '0) && dirty_any[e];
      commit_ready[e] = copying[e] && (pending[e] == '0) && !dirty_any[e] && !mark[e];
      recopy_ready[e] = scheduled[e] && (recent[e] == 6'd0) && !forwarded_compare[e] && !mark[e] && !r5_compare[e]
                        && !skid_compare[e];
    end
  end

  assign r1_hold = |hold_match;

  // ---------------------------------------------------------------------------
  // Selections
  // ---------------------------------------------------------------------------

  logic [2:0] commit_entry;

  always_comb begin
    free_available = 1'b0;
    free_entry     = 3'd0;
    commit_request = 1'b0;
    commit_entry   = 3'd0;
    recopy_valid   = 1'b0;
    recopy_entry   = 3'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!in_use[e]) begin
        free_available = 1'b1;
        free_entry     = 3'(e);
      end
      if (commit_ready[e]) begin
        commit_request = 1'b1;
        commit_entry   = 3'(e);
      end
      if (recopy_chosen[e]) begin
        recopy_valid = 1'b1;
        recopy_entry = 3'(e);
      end
    end
  end

  assign commit_context = context_id[commit_entry];
  assign commit_subpage = subpage[commit_entry];
  assign commit_code    = error[commit_entry] ? CODE_ERROR : CODE_NEW;

  assign recopy_context = context_id[recopy_entry];
  assign recopy_subpage = subpage[recopy_entry];
  assign recopy_pfn     = pfn[recopy_entry];
  assign recopy_lines   = dirty[recopy_entry];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      commit_now[e]   = commit_grant && (commit_entry == 3'(e));
      recopy_start[e] = recopy_take && (recopy_entry == 3'(e));
    end
  end

  // ---------------------------------------------------------------------------
  // Recopy decision
  // ---------------------------------------------------------------------------

  // A recopy is offered one cycle after its checks, so every write past R4
  // was seen by them. A write that marks the entry in R4 in the cycle its
  // round starts goes into the new dirty vector, and so into the next round.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recopy_chosen <= '0;
    end else begin
      recopy_chosen <= recopy_ready & ~recopy_start;
    end
  end

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  // A committed entry stays visible to R3 and R4 until two advancing edges
  // after the edge its tracker write lands on, because a read on that edge
  // still returns the old code. Without stalls it is freed three cycles after
  // the commit edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= '0;
      r4_match <= '0;
    end else begin
      r4_match <= r4_match_next;
      for (int e = 0; e < ENTRIES; e++) begin
        if (allocate_select[e]) begin
          state[e] <= ENTRY_COPY;
        end else if (commit_now[e]) begin
          state[e] <= ENTRY_COMMITTED;
        end else if (freeing[e]) begin
          state[e] <= ENTRY_FREE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocate_select[e]) begin
        context_id[e] <= allocate_context;
        subpage[e]    <= allocate_subpage;
        host_base[e]  <= allocate_host_base;
        pfn[e]        <= allocate_pfn;
        round[e]      <= 3'd1;
        pending[e]    <= '1;
        dirty[e]      <= allocate_dirty;
        error[e]      <= 1'b0;
        hold[e]       <= 1'b0;
        wait_count[e] <= 8'd0;
        recent[e]     <= allocate_recent;
      end else begin

        // Rounds and dirty lines
        if (recopy_start[e]) begin
          pending[e]    <= dirty_quarters[e];
          dirty[e]      <= mark[e] ? mark_lines : '0;
          wait_count[e] <= 8'd0;
          if (round[e] <= 3'(RECOPY_LIMIT)) begin
            round[e] <= round[e] + 3'd1;
          end
        end else begin
          pending[e] <= pending_next[e];
          if (mark[e]) begin
            dirty[e] <= dirty[e] | mark_lines;
          end
          if (scheduled[e] && (wait_count[e] != 8'(RECOPY_WAIT))) begin
            wait_count[e] <= wait_count[e] + 8'd1;
          end
        end
        error[e] <= error[e] | done_fault[e];

        // Recopy bound
        if (commit_now[e]) begin
          hold[e] <= 1'b0;
        end else if (scheduled[e] && ((round[e] > 3'(RECOPY_LIMIT)) || (wait_count[e] == 8'(RECOPY_WAIT)))) begin
          hold[e]      <= 1'b1;
          hold_page[e] <= {host_base[e], subpage[e]};
        end

        // Forwarded writes still inside the visibility window. A write that
        // left host_fwd on the last edge has T_VIS - 1 cycles to go.
        if (forwarded_compare[e]) begin
          recent[e] <= 6'(T_VIS - 1);
        end else if (recent[e] != 6'd0) begin
          recent[e] <= recent[e] - 6'd1;
        end
      end

      // Commit and retention
      if (commit_now[e]) begin
        code[e]   <= error[e] ? CODE_ERROR : CODE_NEW;
        retain[e] <= 2'd3;
      end else if (committed[e] && ((retain[e] == 2'd3) || advance)) begin
        retain[e] <= retain[e] - 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  always_comb begin
    r4_committed_code = CODE_OLD;
    for (int e = 0; e < ENTRIES; e++) begin
      if (r4_match[e] && committed[e]) begin
        r4_committed_code = r4_committed_code | code[e];
      end
    end
    for (int k = 0; k < CONTEXTS; k++) begin
      context_busy[k] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (in_use[e] && (context_id[e] == 3'(k))) begin
          context_busy[k] = 1'b1;
        end
      end
    end
  end

  assign r4_in_flight = |(r4_match & copying);
  assign r4_committed = |(r4_match & committed);
  assign busy         = |in_use;

endmodule
