// =============================================================================
// hpe_redirect.sv  Host request steering pipeline, R1 to R5
// =============================================================================

module hpe_redirect
  import hpe_pkg::*;
(
  input  logic                      clk,
  input  logic                      gated_clk,
  input  logic                      rst_n,

  // Host request port
  input  logic                      host_req_valid,
  output logic                      host_req_ready,
  input  logic [39:0]               host_req_addr,
  input  logic [3:0]                host_req_opcode,
  input  logic [15:0]               host_req_tag,
  output logic                      host_fwd_valid,
  input  logic                      host_fwd_ready,
  output logic [39:0]               host_fwd_addr,
  output logic [3:0]                host_fwd_opcode,
  output logic [15:0]               host_fwd_tag,

  // Context configuration
  input  logic [CONTEXTS-1:0]       steering,
  input  logic [CONTEXTS-1:0]       cfg_split,
  input  logic [CONTEXTS-1:0][18:0] cfg_host_base,
  input  logic [CONTEXTS-1:0][18:0] cfg_frame_base,
  input  logic [CONTEXTS-1:0]       clearing,
  input  logic                      fence_set,
  input  logic                      bubble_request,

  // Recopy hold
  output logic                      r1_write,
  output logic [27:0]               r1_page,
  input  logic                      r1_hold,

  // Table reads. Copy k of advance is for gather port k, copy CONTEXTS for
  // the tracker port and copy CONTEXTS + 1 for the in-flight table.
  output logic [CONTEXTS+1:0]       advance,
  output logic                      r2_hit,
  output logic [2:0]                r2_context,
  output logic [7:0]                r2_word,
  output logic [CONTEXTS-1:0]       r2_select,
  output logic                      r3_hit,
  output logic [2:0]                r3_context,
  output logic [8:0]                r3_subpage,
  output logic [CONTEXTS-1:0]       r3_half,
  output logic [CONTEXTS-1:0]       r3_select,
  input  logic [CONTEXTS-1:0][28:0] gather_entry,
  input  logic [1:0]                tracker_code,

  // In-flight table
  output logic                      r4_hit,
  output logic                      r4_write,
  output logic [2:0]                r4_context,
  output logic [8:0]                r4_subpage,
  output logic [5:0]                r4_line,
  input  logic                      r4_in_flight,
  input  logic                      r4_committed,
  input  logic [1:0]                r4_committed_code,

  // Writes past R4
  output logic                      r5_write_hit,
  output logic [2:0]                r5_context,
  output logic [8:0]                r5_subpage,
  output logic [5:0]                r5_line,
  output logic                      skid_write_hit,
  output logic [2:0]                skid_context,
  output logic [8:0]                skid_subpage,
  output logic [5:0]                skid_line,
  output logic                      forwarded_write_hit,
  output logic                      forwarded_unmatched,
  output logic                      forwarded_fence,
  output logic [2:0]                forwarded_context,
  output logic [8:0]                forwarded_subpage,
  output logic [5:0]                forwarded_line,

  // Activity
  output logic                      busy,
  output logic                      fence_pending
);

  // ---------------------------------------------------------------------------
  // R1 port register and skid buffer
  // ---------------------------------------------------------------------------

  // Entry 0 is the port register, entries 1 and 2 the skid buffer. Ready
  // follows the occupancy of the previous cycle, so it depends on no input
  // and returns only once the skid has drained, which restores latency 5.
  logic [39:0] queue_address [3];
  logic [3:0]  queue_opcode [3];
  logic [15:0] queue_tag [3];
  logic [1:0]  count;
  logic [1:0]  count_after_pop;
  logic        ready;
  logic        accept;
  logic        head_valid;
  logic        pop;
  logic        bubble;
  logic        bubble_open;
  logic [4:0]  bubble_gap;

  // Copies of advance and of the R5 state (R4 to R5 below)
  logic                skid_next;
  logic                advance_control;
  logic                advance_r2;
  logic                advance_r3;
  logic                skid_select;
  logic [CONTEXTS+1:0] advance_ports;
  logic                r5_valid_fields;
  logic                r5_free_fields;

  assign host_req_ready  = ready & rst_n;
  assign accept          = host_req_valid & host_req_ready;
  assign head_valid      = (count != 2'd0);
  assign pop             = head_valid & advance_control & !r1_hold;
  assign count_after_pop = count - 2'(pop);

  // A bubble is taken at most once in 32 cycles. A port whose wait ends
  // while the empty slot of the last bubble is still on its way to R2 is
  // served by that slot, as every port is, so its request is dropped here.
  // The gap counts down from 30 and bubble_open follows it a cycle later,
  // which opens the next bubble 32 cycles after this one.
  assign bubble = bubble_request & bubble_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count       <= 2'd0;
      ready       <= 1'b0;
      bubble_open <= 1'b1;
      bubble_gap  <= 5'd0;
    end else begin
      count <= count_after_pop + 2'(accept);
      ready <= (count <= 2'd1) & !bubble;

      if (bubble) begin
        bubble_open <= 1'b0;
        bubble_gap  <= 5'd30;
      end else begin
        bubble_open <= (bubble_gap == 5'd0);
        if (bubble_gap != 5'd0) begin
          bubble_gap <= bubble_gap - 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (accept && (count_after_pop == 2'(i))) begin
        queue_address[i] <= host_req_addr;
        queue_opcode[i]  <= host_req_opcode;
        queue_tag[i]     <= host_req_tag;
      end else if (pop && (i < 2)) begin
        queue_address[i] <= queue_address[(i + 1) % 3];
        queue_opcode[i]  <= queue_opcode[(i + 1) % 3];
        queue_tag[i]     <= queue_tag[(i + 1) % 3];
      end
    end
  end

  assign r1_write = head_valid & queue_opcode[0][3];
  assign r1_page  = queue_address[0][39:12];

  // ---------------------------------------------------------------------------
  // Context match
  // ---------------------------------------------------------------------------

  logic [CONTEXTS-1:0] match;
  logic                hit;
  logic [2:0]          hit_context;

  always_comb begin
    hit         = 1'b0;
    hit_context = 3'd0;
    for (int k = CONTEXTS - 1; k >= 0; k--) begin
      match[k] = steering[k] && (queue_address[0][39:21] == cfg_host_base[k]);
      if (match[k]) begin
        hit         = 1'b1;
        hit_context = 3'(k);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pipeline registers R2 to R4
  // ---------------------------------------------------------------------------

  logic        r2_valid;
  logic [39:0] r2_address;
  logic [3:0]  r2_opcode;
  logic [15:0] r2_tag;
  logic        r2_hit_flag;
  logic [2:0]  r2_context_q;
  logic        r2_fence;

  logic        r3_valid;
  logic [39:0] r3_address;
  logic [3:0]  r3_opcode;
  logic [15:0] r3_tag;
  logic        r3_hit_flag;
  logic [2:0]  r3_context_q;
  logic        r3_fence;
  logic        r3_force_old;

  logic        r4_valid;
  logic [39:0] r4_address;
  logic [3:0]  r4_opcode;
  logic [15:0] r4_tag;
  logic        r4_hit_flag;
  logic [2:0]  r4_context_q;
  logic [CONTEXTS-1:0] r4_context_select;
  logic        r4_fence;
  logic        r4_force_old;

  logic        r5_valid;
  logic [39:0] r5_address;
  logic [3:0]  r5_opcode;
  logic [15:0] r5_tag;
  logic        r5_hit_flag;
  logic [2:0]  r5_context_q;
  logic [8:0]  r5_subpage_q;
  logic        r5_fence_q;

  logic        skid_valid;
  logic [39:0] skid_address;
  logic [3:0]  skid_opcode;
  logic [15:0] skid_tag;
  logic        skid_hit_flag;
  logic [2:0]  skid_context_q;
  logic [8:0]  skid_subpage_q;
  logic        skid_fence;

  logic [39:0] steered_address;

  // Fences mark writes that passed the context match without a context
  // before a fresh start took effect.
  logic r2_fence_now;
  logic r3_fence_now;
  logic r4_fence_now;
  logic r5_fence_now;
  logic r5_unmatched;
  logic skid_fence_now;
  logic skid_unmatched;

  assign r2_fence_now   = r2_fence | (fence_set & r2_valid & !r2_hit_flag & r2_opcode[3]);
  assign r3_fence_now   = r3_fence | (fence_set & r3_valid & !r3_hit_flag & r3_opcode[3]);
  assign r4_fence_now   = r4_fence | (fence_set & r4_valid & !r4_hit_flag & r4_opcode[3]);
  assign r5_unmatched   = r5_valid & !r5_hit_flag & r5_opcode[3];
  assign r5_fence_now   = r5_fence_q | (fence_set & r5_unmatched);
  assign skid_unmatched = skid_valid & !skid_hit_flag & skid_opcode[3];
  assign skid_fence_now = skid_valid & (skid_fence | (fence_set & skid_unmatched));

  // R1 to R4 and the table ports move on registered state only. The skid
  // register takes the request leaving R4 when host_fwd_ready was low, so
  // host_fwd_ready reaches no further than R5 and the skid.
  //
  // advance is !skid_valid. From the one skid_valid flop it drove the
  // enables of R2 to R4, the table ports, the gather SRAM addresses, the
  // in-flight table and R5's input select, and missed setup by up to
  // 69.5 ps at the slow corner after the ECO round of run E11 (into r4_line,
  // host_fwd_addr and the gather SRAM addresses). Each group of its loads
  // now has a copy of its own, loaded with skid_valid, and R5's fields a
  // copy of r5_valid for their enable (declared with the queue's signals).
  // Each copy is a block of its own marked keep: synthesis merges equal
  // flops of one block, and of blocks without the mark.
  (* keep *)
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      advance_control <= 1'b1;
    end else begin
      advance_control <= !skid_next;
    end
  end

  (* keep *)
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      advance_r2 <= 1'b1;
    end else begin
      advance_r2 <= !skid_next;
    end
  end

  (* keep *)
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      advance_r3 <= 1'b1;
    end else begin
      advance_r3 <= !skid_next;
    end
  end

  // The skid select's copy follows skid_valid from its own copies, so that
  // it is built apart from skid_valid
  (* keep *)
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      skid_select <= 1'b0;
    end else begin
      skid_select <= !r5_free_fields & (skid_select | r4_valid);
    end
  end

  for (genvar k = 0; k < CONTEXTS + 2; k++) begin : g_advance
    (* keep *)
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        advance_ports[k] <= 1'b1;
      end else begin
        advance_ports[k] <= !skid_next;
      end
    end
  end

  assign advance = advance_ports;

  // R3's half bit selects the captured entry and the kept copy in every
  // gather port. As one flop it drove all eight ports along the gather row
  // and missed setup by 118.4 ps into gather port 6 (run G36), so each
  // port has a copy, kept apart from the others by its port's own enable.
  for (genvar k = 0; k < CONTEXTS; k++) begin : g_half
    (* keep *)
    always_ff @(posedge gated_clk) begin
      if (advance_ports[k]) begin
        r3_half[k] <= r2_address[12];
      end
    end
  end

  // Each gather port reads its own bit of the hit context, decoded here
  logic [CONTEXTS-1:0] r2_select_q;
  logic [CONTEXTS-1:0] r3_select_q;
  logic [CONTEXTS-1:0] hit_select;

  assign hit_select = (head_valid & !r1_hold & hit) ? (CONTEXTS'(1) << hit_context) : '0;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      r2_valid    <= 1'b0;
      r3_valid    <= 1'b0;
      r4_valid    <= 1'b0;
      r2_fence    <= 1'b0;
      r3_fence    <= 1'b0;
      r4_fence    <= 1'b0;
      r2_select_q <= '0;
      r3_select_q <= '0;
    end else if (advance_control) begin
      r2_valid    <= head_valid & !r1_hold;
      r3_valid    <= r2_valid;
      r4_valid    <= r3_valid;
      r2_fence    <= 1'b0;
      r3_fence    <= r2_fence_now;
      r4_fence    <= r3_fence_now;
      r2_select_q <= hit_select;
      r3_select_q <= r2_select_q;
    end else begin
      r2_fence <= r2_fence_now;
      r3_fence <= r3_fence_now;
      r4_fence <= r4_fence_now;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance_r2) begin
      r2_address   <= queue_address[0];
      r2_opcode    <= queue_opcode[0];
      r2_tag       <= queue_tag[0];
      r2_hit_flag  <= hit;
      r2_context_q <= hit_context;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance_r3) begin
      r3_address   <= r2_address;
      r3_opcode    <= r2_opcode;
      r3_tag       <= r2_tag;
      r3_hit_flag  <= r2_hit_flag;
      r3_context_q <= r2_context_q;
      r3_force_old <= clearing[r2_context_q];

      r4_address   <= r3_address;
      r4_opcode    <= r3_opcode;
      r4_tag       <= r3_tag;
      r4_hit_flag  <= r3_hit_flag;
      r4_context_q <= r3_context_q;
      r4_force_old <= r3_force_old;

      r4_context_select <= CONTEXTS'(1) << r3_context_q;
    end
  end

  // ---------------------------------------------------------------------------
  // R5 and its skid register
  // ---------------------------------------------------------------------------

  logic r5_free;

  assign r5_free        = !r5_valid | host_fwd_ready;
  assign r5_free_fields = !r5_valid_fields | host_fwd_ready;
  assign skid_next      = !r5_free & (skid_valid | r4_valid);

  // The copy of r5_valid is loaded by its own enable and from the skid
  // select's copy, so that it is built apart from r5_valid (the same logic
  // under keep was still merged with it)
  (* keep *)
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      r5_valid_fields <= 1'b0;
    end else if (r5_free_fields) begin
      r5_valid_fields <= skid_select | r4_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      r5_valid   <= 1'b0;
      r5_fence_q <= 1'b0;
      skid_valid <= 1'b0;
      skid_fence <= 1'b0;
    end else begin
      if (r5_free) begin
        r5_valid   <= skid_valid | r4_valid;
        r5_fence_q <= skid_valid ? skid_fence_now : r4_fence_now;
      end else begin
        r5_fence_q <= r5_fence_now;
      end

      skid_valid <= skid_next;
      if (skid_valid) begin
        skid_fence <= skid_fence_now;
      end else begin
        skid_fence <= r4_fence_now;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!skid_select) begin
      skid_address   <= steered_address;
      skid_opcode    <= r4_opcode;
      skid_tag       <= r4_tag;
      skid_hit_flag  <= r4_hit_flag;
      skid_context_q <= r4_context_q;
      skid_subpage_q <= r4_address[20:12];
    end
    if (r5_free_fields) begin
      if (skid_select) begin
        r5_address   <= skid_address;
        r5_opcode    <= skid_opcode;
        r5_tag       <= skid_tag;
        r5_hit_flag  <= skid_hit_flag;
        r5_context_q <= skid_context_q;
        r5_subpage_q <= skid_subpage_q;
      end else begin
        r5_address   <= steered_address;
        r5_opcode    <= r4_opcode;
        r5_tag       <= r4_tag;
        r5_hit_flag  <= r4_hit_flag;
        r5_context_q <= r4_context_q;
        r5_subpage_q <= r4_address[20:12];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Forwarded write
  // ---------------------------------------------------------------------------

  // The write that left host_fwd on the last edge, for the visibility window
  // and the in-flight entries, so that host_fwd_ready reaches no further
  logic transfer;

  assign transfer = host_fwd_valid & host_fwd_ready;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      forwarded_write_hit <= 1'b0;
      forwarded_unmatched <= 1'b0;
      forwarded_fence     <= 1'b0;
    end else begin
      forwarded_write_hit <= transfer & r5_write_hit;
      forwarded_unmatched <= transfer & r5_unmatched;
      forwarded_fence     <= transfer & r5_fence_now;
    end
  end

  always_ff @(posedge gated_clk) begin
    forwarded_context <= r5_context_q;
    forwarded_subpage <= r5_subpage_q;
    forwarded_line    <= r5_address[11:6];
  end

  // ---------------------------------------------------------------------------
  // R4 select
  // ---------------------------------------------------------------------------

  logic [28:0] entry;
  logic [27:0] frame_page;
  logic [27:0] old_page;
  logic [27:0] new_page;
  logic        steer;
  logic        tracker_new;
  logic        committed_new;
  logic        steer_new;

  // The R4 request's gather entry is the OR of the ports' entries, since
  // only the port of its context captured one (the others hold zero). Its
  // frame base and split flag are taken by an AND-OR under the one-hot copy
  // of the R4 context, loaded beside it, so that each select bit meets only
  // its own context's fields. Decoded from the 3-bit context, the 8:1
  // selection missed setup by 111 ps at the slow corner into host_fwd_addr in
  // run R11; with the entry under the one-hot select too, the select's
  // buffer tree to the eight ports still took 370 ps of a path at -132.0 ps
  // at global route (G26).
  logic [28:0] selected_entry;
  logic [18:0] selected_frame_base;
  logic        selected_split;

  always_comb begin
    selected_entry      = '0;
    selected_frame_base = '0;
    selected_split      = 1'b0;
    for (int k = 0; k < CONTEXTS; k++) begin
      selected_entry      = selected_entry | gather_entry[k];
      selected_frame_base = selected_frame_base | ({19{r4_context_select[k]}} & cfg_frame_base[k]);
      selected_split      = selected_split | (r4_context_select[k] & cfg_split[k]);
    end
  end

  always_comb begin
    entry      = selected_entry;
    frame_page = {selected_frame_base, r4_address[20:12]};

    if (selected_split) begin
      old_page = frame_page;
      new_page = entry[27:0];
    end else begin
      old_page = entry[27:0];
      new_page = frame_page;
    end

    // In flight first, then a kept commit, then the tracker word. The
    // in-flight results come from across the top, so they select last.
    steer         = r4_hit_flag & entry[28];
    tracker_new   = !r4_force_old & (tracker_code == CODE_NEW);
    committed_new = (r4_committed_code == CODE_NEW);
    steer_new     = steer & !r4_in_flight & (r4_committed ? committed_new : tracker_new);

    if (steer_new) begin
      steered_address = {new_page, r4_address[11:0]};
    end else if (steer) begin
      steered_address = {old_page, r4_address[11:0]};
    end else begin
      steered_address = r4_address;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign host_fwd_valid  = r5_valid & rst_n;
  assign host_fwd_addr   = r5_address;
  assign host_fwd_opcode = r5_opcode;
  assign host_fwd_tag    = r5_tag;

  assign r2_hit     = r2_valid & r2_hit_flag;
  assign r2_context = r2_context_q;
  assign r2_word    = r2_address[20:13];
  assign r2_select  = r2_select_q;

  assign r3_hit     = r3_valid & r3_hit_flag;
  assign r3_context = r3_context_q;
  assign r3_subpage = r3_address[20:12];
  assign r3_select  = r3_select_q;

  assign r4_hit     = r4_valid & r4_hit_flag;
  assign r4_write   = r4_opcode[3];
  assign r4_context = r4_context_q;
  assign r4_subpage = r4_address[20:12];
  assign r4_line    = r4_address[11:6];

  assign r5_write_hit = r5_valid & r5_hit_flag & r5_opcode[3];
  assign r5_context   = r5_context_q;
  assign r5_subpage   = r5_subpage_q;
  assign r5_line      = r5_address[11:6];

  assign skid_write_hit = skid_valid & skid_hit_flag & skid_opcode[3];
  assign skid_context   = skid_context_q;
  assign skid_subpage   = skid_subpage_q;
  assign skid_line      = skid_address[11:6];

  assign busy          = accept | head_valid | r2_valid | r3_valid | r4_valid | r5_valid | skid_valid;
  assign fence_pending = r2_fence | r3_fence | r4_fence | r5_fence_q | skid_fence_now;

endmodule
