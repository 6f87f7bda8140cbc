// =============================================================================
// hpe_dispatcher.sv  Subpage walk, allocation and mover job offers
// =============================================================================

module hpe_dispatcher
  import hpe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Contexts
  input  logic [CONTEXTS-1:0]       active,
  input  logic [CONTEXTS-1:0]       copying,
  input  logic [CONTEXTS-1:0]       fresh_start,
  input  logic [CONTEXTS-1:0]       walk_restart,
  input  logic [CONTEXTS-1:0]       cfg_split,
  input  logic [CONTEXTS-1:0][18:0] cfg_host_base,
  input  logic [CONTEXTS-1:0][18:0] cfg_frame_base,
  output logic [CONTEXTS-1:0]       walk_done,

  // Gather words
  output logic [CONTEXTS-1:0]       gather_request,
  output logic [CONTEXTS-1:0][7:0]  gather_word_index,
  input  logic [CONTEXTS-1:0]       gather_grant,
  input  logic [CONTEXTS-1:0][63:0] gather_word,

  // Tracker words
  output logic [CONTEXTS-1:0]       tracker_request,
  output logic [CONTEXTS-1:0][3:0]  tracker_word_index,
  input  logic [CONTEXTS-1:0]       tracker_grant,
  input  logic [63:0]               tracker_data,
  input  logic                      tracker_write_valid,
  input  logic [6:0]                tracker_write_word,
  input  logic [63:0]               tracker_write_mask,
  input  logic [63:0]               tracker_write_data,

  // In-flight table
  input  logic                      free_available,
  input  logic [2:0]                free_entry,
  output logic                      allocate,
  output logic [2:0]                allocate_context,
  output logic [8:0]                window_subpage,
  output logic [8:0]                allocate_subpage,
  output logic [18:0]               allocate_host_base,
  output logic [27:0]               allocate_pfn,
  input  logic                      recopy_valid,
  input  logic [2:0]                recopy_entry,
  input  logic [2:0]                recopy_context,
  input  logic [8:0]                recopy_subpage,
  input  logic [27:0]               recopy_pfn,
  input  logic [63:0]               recopy_lines,
  output logic                      recopy_take,

  // Mover jobs
  output logic [MOVERS-1:0]         job_valid,
  input  logic [MOVERS-1:0]         job_ready,
  output logic [2:0]                job_entry,
  output logic [MOVERS-1:0][29:0]   job_src,
  output logic [MOVERS-1:0][29:0]   job_dst,
  output logic [MOVERS-1:0][15:0]   job_mask,
  output logic [MOVERS-1:0]         job_valid_next,

  output logic                      busy
);

  // ---------------------------------------------------------------------------
  // Walk state
  // ---------------------------------------------------------------------------

  logic [CONTEXTS-1:0][9:0]  pointer;
  logic [CONTEXTS-1:0]       gather_valid;
  logic [CONTEXTS-1:0]       gather_loading;
  logic [CONTEXTS-1:0]       tracker_valid;
  logic [CONTEXTS-1:0]       tracker_loading;
  logic [CONTEXTS-1:0][63:0] tracker_copy;
  logic [CONTEXTS-1:0]       above_served;

  // ---------------------------------------------------------------------------
  // Next subpage of each context
  // ---------------------------------------------------------------------------

  logic [CONTEXTS-1:0][31:0] entry;
  logic [CONTEXTS-1:0]       looking;
  logic [CONTEXTS-1:0]       copied;
  logic [CONTEXTS-1:0]       skip;
  logic [CONTEXTS-1:0]       skip_next;
  logic [CONTEXTS-1:0]       candidate;
  logic [CONTEXTS-1:0]       candidate_next;
  logic [CONTEXTS-1:0]       step;
  logic [CONTEXTS-1:0]       word_end;
  logic [CONTEXTS-1:0]       tracker_end;
  logic [CONTEXTS-1:0]       tracker_hit;
  logic [CONTEXTS-1:0][8:0]  walk_subpage;
  logic [CONTEXTS-1:0][27:0] entry_pfn;

  for (genvar k = 0; k < CONTEXTS; k++) begin : g_walk
    logic [9:0]  position;
    logic [63:0] word;
    logic [63:0] codes;

    assign position = pointer[k];
    assign word     = gather_word[k];
    assign codes    = tracker_copy[k];

    assign entry[k]        = position[0] ? word[63:32] : word[31:0];
    assign entry_pfn[k]    = position[0] ? word[59:32] : word[27:0];
    assign walk_subpage[k] = position[8:0];
    assign looking[k] = active[k] && !position[9] && tracker_valid[k];
    assign copied[k]  = (codes[2 * position[4:0] +: 2] == CODE_NEW);

    // Words are fetched while a fresh start waits, subpages taken after it.
    // A gather word is asked for together with its tracker word, not after
    // it, so that under host traffic both take the empty slot of one bubble.
    assign gather_request[k]     = active[k] && !position[9] && !(tracker_valid[k] && copied[k])
                                 && !gather_valid[k] && !gather_loading[k];
    assign gather_word_index[k]  = position[8:1];
    assign tracker_request[k]    = active[k] && !position[9] && !tracker_valid[k] && !tracker_loading[k];
    assign tracker_word_index[k] = position[8:5];

    assign skip_next[k] = copying[k] && looking[k] && (copied[k] || (gather_valid[k] && !entry[k][31]));
    assign candidate_next[k] = copying[k] && looking[k] && !copied[k] && gather_valid[k] && entry[k][31];
    assign walk_done[k] = position[9];

    assign word_end[k]    = position[0];
    assign tracker_end[k] = (position[4:0] == 5'd31);
    assign tracker_hit[k] = tracker_write_valid && (tracker_write_word == {3'(k), position[8:5]});
  end

  // ---------------------------------------------------------------------------
  // Choice of the next subpage
  // ---------------------------------------------------------------------------

  logic       offer_free;
  logic       found;
  logic [2:0] chosen;

  // Round robin from the context after the one served last. The contexts
  // above it are held as a mask, so that the choice is the lowest masked
  // candidate, or the lowest candidate when no masked one is set: a priority
  // pick with no adder in front. The rotate by a 3-bit count missed setup
  // by 60 ps at the slow corner in run E6.
  logic [CONTEXTS-1:0] upper;
  logic [CONTEXTS-1:0] pool;

  always_comb begin
    upper  = candidate & above_served;
    pool   = (upper != '0) ? upper : candidate;
    found  = (candidate != '0);
    chosen = 3'd0;
    for (int k = CONTEXTS - 1; k >= 0; k--) begin
      if (pool[k]) begin
        chosen = 3'(k);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Candidate register
  // ---------------------------------------------------------------------------

  // The next subpage is chosen ahead and held until it is allocated, so that
  // the allocation starts from registers and the window has two cycles to
  // look up its slots for it (a compare per slot, then the line decode and
  // its OR): the allocation comes at the earliest in the third cycle of a
  // candidate, with candidate_ready. Its walk pointer steps only on the
  // allocation. A candidate whose context stops is dropped, and a resume
  // walks again from subpage 0.
  logic                candidate_valid;
  logic                candidate_seen;
  logic                candidate_ready;
  logic                candidate_load;
  logic                candidate_keep;
  logic                candidate_copying;
  logic [CONTEXTS-1:0] candidate_select;
  logic [2:0]          candidate_context;
  logic [8:0]          candidate_subpage;
  logic [27:0]         candidate_pfn;

  assign candidate_copying = |(candidate_select & copying);
  assign candidate_load    = !candidate_valid & found;
  assign candidate_keep    = candidate_valid & candidate_copying & !allocate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_seen  <= 1'b0;
      candidate_ready <= 1'b0;
    end else begin
      candidate_valid <= candidate_load | candidate_keep;
      candidate_seen  <= candidate_keep;
      candidate_ready <= candidate_keep & candidate_seen;
    end
  end

  // The window's slot lookup reads its own copy of the subpage, which keeps
  // its 31 compares off the allocation's compares and entry loads. Both
  // copies are marked keep, or synthesis merges the equal flops.
  (* keep *)
  always_ff @(posedge clk) begin
    if (candidate_load) begin
      candidate_select  <= CONTEXTS'(1) << chosen;
      candidate_context <= chosen;
      candidate_subpage <= walk_subpage[chosen];
    end
  end

  // The frame number is taken in the cycle after the load, by the registered
  // select, which keeps the round-robin choice off the 28-bit mux across the
  // gather tables. It is ready before any allocation.
  // The chosen context's pointer and gather word hold through the load
  // cycle, since a context is never chosen in its own restart cycle (it was
  // not copying the cycle before) and it steps only on its allocation.
  // The select is one-hot, so the mux is an AND-OR in which each select bit
  // meets only its own table's 28 bits; decoded from the 3-bit context, it
  // missed setup by 89 ps at the slow corner in run E6.
  logic [27:0] selected_pfn;

  always_comb begin
    selected_pfn = '0;
    for (int k = 0; k < CONTEXTS; k++) begin
      selected_pfn = selected_pfn | ({28{candidate_select[k]}} & entry_pfn[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_valid && !candidate_seen) begin
      candidate_pfn <= selected_pfn;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (candidate_load) begin
      window_subpage <= walk_subpage[chosen];
    end
  end

  // ---------------------------------------------------------------------------
  // Allocation
  // ---------------------------------------------------------------------------

  // Recopy rounds go before new subpages so entries drain. A new offer waits
  // until every mover has taken the last one, read from the registered
  // job_valid alone: the movers' job_ready arrives late in the cycle (its
  // launch lies behind the mover's own clock tree), and through the offer it
  // reached the in-flight table, the walk pointers and the gather ports,
  // up to 65 ps over at the slow corner in run R11. Each mover queues two
  // jobs, so the cycle between a take and the next offer leaves no mover
  // idle (section 3.6 of the specification).
  assign offer_free  = (job_valid == '0);
  assign recopy_take = recopy_valid & offer_free;
  assign allocate    = !recopy_valid & offer_free & free_available & candidate_ready & candidate_copying;

  assign allocate_context   = candidate_context;
  assign allocate_subpage   = candidate_subpage;
  assign allocate_host_base = cfg_host_base[candidate_context];
  assign allocate_pfn       = candidate_pfn;

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      step[k] = skip[k] || (allocate && candidate_select[k]);
    end
  end

  // A skip, and whether a context offers its subpage, are decided a cycle
  // ahead, because the pointer, the gather word and the tracker copy of a
  // context lie apart. Each still holds a cycle later, since only a step or
  // a restart changes what it was decided on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip      <= '0;
      candidate <= '0;
    end else begin
      skip      <= skip_next & ~step & ~walk_restart;
      candidate <= candidate_next & ~step & ~walk_restart;
    end
  end

  // ---------------------------------------------------------------------------
  // Walk update
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer         <= '0;
      gather_valid    <= '0;
      gather_loading  <= '0;
      tracker_valid   <= '0;
      tracker_loading <= '0;
      above_served    <= {CONTEXTS{1'b1}} << 1;
    end else begin
      if (allocate) begin
        for (int k = 0; k < CONTEXTS; k++) begin
          above_served[k] <= (3'(k) > candidate_context);
        end
      end
      for (int k = 0; k < CONTEXTS; k++) begin
        if (walk_restart[k]) begin
          pointer[k]         <= '0;
          gather_valid[k]    <= 1'b0;
          gather_loading[k]  <= 1'b0;
          tracker_valid[k]   <= fresh_start[k];
          tracker_loading[k] <= 1'b0;
        end else begin
          if (gather_loading[k]) begin
            gather_valid[k] <= 1'b1;
          end
          gather_loading[k] <= gather_grant[k];

          if (tracker_loading[k]) begin
            tracker_valid[k] <= 1'b1;
          end
          tracker_loading[k] <= tracker_grant[k];

          if (step[k]) begin
            pointer[k] <= pointer[k] + 10'd1;
            if (word_end[k]) begin
              gather_valid[k]   <= 1'b0;
              gather_loading[k] <= 1'b0;
            end
            if (tracker_end[k]) begin
              tracker_valid[k]   <= 1'b0;
              tracker_loading[k] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // Copies of the current tracker word follow every tracker write. A fresh
  // start is known to clear its words, so its first word needs no read.
  always_ff @(posedge clk) begin
    for (int k = 0; k < CONTEXTS; k++) begin
      if (walk_restart[k]) begin
        tracker_copy[k] <= '0;
      end else if (tracker_loading[k]) begin
        tracker_copy[k] <= tracker_data;
      end else if (tracker_hit[k]) begin
        tracker_copy[k] <= (tracker_copy[k] & ~tracker_write_mask) | (tracker_write_data & tracker_write_mask);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Job offer
  // ---------------------------------------------------------------------------

  logic [27:0]             recopy_frame_page;
  logic [27:0]             recopy_source_page;
  logic [27:0]             recopy_destination_page;
  logic [27:0]             new_frame_page;
  logic [27:0]             new_source_page;
  logic [27:0]             new_destination_page;
  logic [27:0]             source_page;
  logic [27:0]             destination_page;
  logic [MOVERS-1:0][15:0] recopy_masks;
  logic [MOVERS-1:0]       recopy_quarters;
  logic [MOVERS-1:0][27:0] source_q;
  logic [MOVERS-1:0][27:0] destination_q;

  // The pages of a recopy round and of a new subpage are formed apart and
  // chosen by recopy_take at the job registers. recopy_take comes late in
  // its cycle (a write in R4 marks its entry, which holds the round back),
  // and ahead of the frame base lookup and the split select it missed setup
  // by 105.4 ps at the slow corner into job_src and job_dst after the final
  // top's global-route repair (run G31).
  always_comb begin
    recopy_frame_page = {cfg_frame_base[recopy_context], recopy_subpage};
    new_frame_page    = {cfg_frame_base[candidate_context], allocate_subpage};

    if (cfg_split[recopy_context]) begin
      recopy_source_page      = recopy_frame_page;
      recopy_destination_page = recopy_pfn;
    end else begin
      recopy_source_page      = recopy_pfn;
      recopy_destination_page = recopy_frame_page;
    end

    if (cfg_split[candidate_context]) begin
      new_source_page      = new_frame_page;
      new_destination_page = allocate_pfn;
    end else begin
      new_source_page      = allocate_pfn;
      new_destination_page = new_frame_page;
    end

    source_page      = recopy_take ? recopy_source_page : new_source_page;
    destination_page = recopy_take ? recopy_destination_page : new_destination_page;

    for (int m = 0; m < MOVERS; m++) begin
      recopy_masks[m]    = recopy_lines[16 * m +: 16];
      recopy_quarters[m] = |recopy_masks[m];
    end

    if (recopy_take) begin
      job_valid_next = recopy_quarters;
    end else if (allocate) begin
      job_valid_next = '1;
    end else begin
      job_valid_next = job_valid & ~job_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= '0;
    end else begin
      job_valid <= job_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (recopy_take) begin
      job_entry <= recopy_entry;
      job_mask  <= recopy_masks;
    end else if (allocate) begin
      job_entry <= free_entry;
      job_mask  <= '1;
    end
  end

  // Each mover takes its source and destination pages from a copy of its
  // own beside its job port. One flop drove all four movers' pins across
  // 380 um of the die, and its net stayed at 0.379 ns of slew at the slow
  // corner after the ECO round of run E11 (job_src[21], limit 0.32). Each
  // copy is a block of its own marked keep: synthesis merges equal flops of
  // one block, and of blocks without the mark.
  for (genvar m = 0; m < MOVERS; m++) begin : g_pages
    (* keep *)
    always_ff @(posedge clk) begin
      if (recopy_take || allocate) begin
        source_q[m]      <= source_page;
        destination_q[m] <= destination_page;
      end
    end
  end

  // Mover m takes lines 16m to 16m+15, so its quarter is address bits 11:10
  always_comb begin
    for (int m = 0; m < MOVERS; m++) begin
      job_src[m] = {source_q[m], 2'(m)};
      job_dst[m] = {destination_q[m], 2'(m)};
    end
  end

  assign busy = |job_valid;

endmodule
