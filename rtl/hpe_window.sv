// =============================================================================
// hpe_window.sv  Forwarded writes not yet visible to mover reads
// =============================================================================

module hpe_window
  import hpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // R4, R5 and the skid register
  input  logic        r4_hit,
  input  logic        r4_write,
  input  logic [2:0]  r4_context,
  input  logic [8:0]  r4_subpage,
  input  logic [5:0]  r4_line,
  input  logic        r5_write_hit,
  input  logic [2:0]  r5_context,
  input  logic [8:0]  r5_subpage,
  input  logic [5:0]  r5_line,
  input  logic        skid_write_hit,
  input  logic [2:0]  skid_context,
  input  logic [8:0]  skid_subpage,
  input  logic [5:0]  skid_line,
  input  logic        forwarded_write_hit,
  input  logic        forwarded_unmatched,
  input  logic        forwarded_fence,
  input  logic [2:0]  forwarded_context,
  input  logic [8:0]  forwarded_subpage,
  input  logic [5:0]  forwarded_line,
  input  logic        fence_set,

  // Allocation lookup
  input  logic [2:0]  lookup_context,
  input  logic [8:0]  lookup_subpage,
  input  logic [8:0]  ahead_subpage,
  output logic [63:0] lookup_lines,
  output logic [5:0]  lookup_recent,

  output logic        fence_pending,
  output logic        busy
);

  // ---------------------------------------------------------------------------
  // Shift register
  // ---------------------------------------------------------------------------

  // The forwarded-write register of the redirect is the first slot. Slot s
  // here holds the write that left host_fwd s + 2 edges ago, one slot a
  // cycle, so a write is gone exactly T_VIS cycles after its transfer.
  localparam int SLOTS = T_VIS - 1;

  logic [SLOTS-1:0]      slot_hit;
  logic [SLOTS-1:0]      slot_unmatched;
  logic [SLOTS-1:0]      slot_fence;
  logic [SLOTS-1:0][2:0] slot_context;
  logic [SLOTS-1:0][8:0] slot_subpage;
  logic [SLOTS-1:0][5:0] slot_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_hit       <= '0;
      slot_unmatched <= '0;
      slot_fence     <= '0;
    end else begin
      slot_hit       <= {slot_hit[SLOTS-2:0], forwarded_write_hit};
      slot_unmatched <= {slot_unmatched[SLOTS-2:0], forwarded_unmatched};
      slot_fence     <= {slot_fence[SLOTS-2:0] | ({(SLOTS-1){fence_set}} & slot_unmatched[SLOTS-2:0]),
                         forwarded_fence | (fence_set & forwarded_unmatched)};
    end
  end

  // Payload needs no reset
  always_ff @(posedge clk) begin
    slot_context <= {slot_context[SLOTS-2:0], forwarded_context};
    slot_subpage <= {slot_subpage[SLOTS-2:0], forwarded_subpage};
    slot_line    <= {slot_line[SLOTS-2:0], forwarded_line};
  end

  // ---------------------------------------------------------------------------
  // Allocation lookup
  // ---------------------------------------------------------------------------

  // The dispatcher holds its candidate for at least two cycles before it
  // allocates, so the slots are looked up a cycle ahead, from slot matches
  // taken a cycle before that. Each write found then is one slot older at
  // the allocation, and the write in R5 then is either still in R5 or in the
  // forwarded-write register.
  //
  // A slot's match is registered as the write moves into the next slot: the
  // compares of the candidate against every slot and the line decode with
  // its 64-bit OR took one cycle together, and missed setup by up to 288 ps
  // at the slow corner at global route of the final revision (run G29) and
  // by 54.6 ps after the ECO round of the base (run E10). The registered
  // match is right in the cycle after the candidate's first, which holds
  // because the candidate is held through both cycles.
  logic [SLOTS-1:0] slot_match;
  logic [SLOTS-2:0] slot_compare;
  logic [SLOTS-1:0] slot_matched;
  logic             forwarded_match;
  logic             r4_match;
  logic             r5_match;
  logic             skid_match;
  logic [63:0]      ahead_lines;
  logic [5:0]       ahead_recent;
  logic [63:0]      early_lines;
  logic [5:0]       early_recent;

  assign r4_match = r4_hit && r4_write && (r4_context == lookup_context) && (r4_subpage == lookup_subpage);
  assign r5_match = r5_write_hit && (r5_context == lookup_context) && (r5_subpage == lookup_subpage);
  assign forwarded_match = forwarded_write_hit && (forwarded_context == lookup_context)
                         && (forwarded_subpage == lookup_subpage);

  assign skid_match = skid_write_hit && (skid_context == lookup_context) && (skid_subpage == lookup_subpage);

  // Slots and R5, a cycle ahead. The oldest slot is gone by then. The slots
  // take the dispatcher's copy of the subpage, which equals lookup_subpage.
  always_comb begin
    for (int s = 0; s < SLOTS - 1; s++) begin
      slot_compare[s] = slot_hit[s] && (slot_context[s] == lookup_context) && (slot_subpage[s] == ahead_subpage);
    end
  end

  // The match of slot s is the compare of the write that was in slot s - 1,
  // or in the forwarded-write register for slot 0, a cycle before
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_matched <= '0;
    end else begin
      slot_matched <= {slot_compare[SLOTS-2:0], forwarded_match};
    end
  end

  assign slot_match = slot_matched;

  always_comb begin
    ahead_lines = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_match[s] && (s < SLOTS - 1)) begin
        ahead_lines[slot_line[s]] = 1'b1;
      end
    end
    if (forwarded_match) begin
      ahead_lines[forwarded_line] = 1'b1;
    end
    if (r5_match) begin
      ahead_lines[r5_line] = 1'b1;
    end
  end

  // Cycles until the youngest matching write has left the window, as the
  // entry will hold it after the allocating edge
  always_comb begin
    ahead_recent = 6'd0;
    for (int s = SLOTS - 2; s >= 0; s--) begin
      if (slot_match[s]) begin
        ahead_recent = 6'(T_VIS - 3 - s);
      end
    end
    if (forwarded_match) begin
      ahead_recent = 6'(T_VIS - 2);
    end
  end

  always_ff @(posedge clk) begin
    early_lines  <= ahead_lines;
    early_recent <= ahead_recent;
  end

  // Writes still past R4 in the allocating cycle. A write leaving host_fwd
  // in that cycle is counted by the entry itself a cycle later.
  always_comb begin
    lookup_lines = early_lines;
    if (r4_match) begin
      lookup_lines[r4_line] = 1'b1;
    end
    if (r5_match) begin
      lookup_lines[r5_line] = 1'b1;
    end
    if (skid_match) begin
      lookup_lines[skid_line] = 1'b1;
    end
  end

  assign lookup_recent = forwarded_match ? 6'(T_VIS - 1) : early_recent;

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  assign fence_pending = (|slot_fence) | forwarded_fence;
  assign busy          = (|(slot_hit | slot_unmatched)) | forwarded_write_hit | forwarded_unmatched;

endmodule
