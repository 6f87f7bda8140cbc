// =============================================================================
// hpe_window.sv  Forwarded writes not yet visible to mover reads
// =============================================================================

module hpe_window
  import hpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // R4 and R5
  input  logic        r4_hit,
  input  logic        r4_write,
  input  logic [2:0]  r4_context,
  input  logic [8:0]  r4_subpage,
  input  logic [5:0]  r4_line,
  input  logic        r5_write_hit,
  input  logic        r5_unmatched,
  input  logic        r5_fence,
  input  logic [2:0]  r5_context,
  input  logic [8:0]  r5_subpage,
  input  logic [5:0]  r5_line,
  input  logic        transfer,
  input  logic        fence_set,

  // Allocation lookup
  input  logic [2:0]  lookup_context,
  input  logic [8:0]  lookup_subpage,
  output logic [63:0] lookup_lines,
  output logic [5:0]  lookup_recent,

  output logic        fence_pending,
  output logic        busy
);

  // ---------------------------------------------------------------------------
  // Shift register
  // ---------------------------------------------------------------------------

  // Slot s holds the write that left host_fwd s edges ago, one slot a cycle,
  // so a write is gone exactly T_VIS cycles after its transfer.
  logic [T_VIS-1:0]      slot_hit;
  logic [T_VIS-1:0]      slot_unmatched;
  logic [T_VIS-1:0]      slot_fence;
  logic [T_VIS-1:0][2:0] slot_context;
  logic [T_VIS-1:0][8:0] slot_subpage;
  logic [T_VIS-1:0][5:0] slot_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_hit       <= '0;
      slot_unmatched <= '0;
      slot_fence     <= '0;
    end else begin
      slot_hit       <= {slot_hit[T_VIS-2:0], transfer & r5_write_hit};
      slot_unmatched <= {slot_unmatched[T_VIS-2:0], transfer & r5_unmatched};
      slot_fence     <= {slot_fence[T_VIS-2:0] | ({(T_VIS-1){fence_set}} & slot_unmatched[T_VIS-2:0]),
                         transfer & r5_fence};
    end
  end

  // Payload needs no reset
  always_ff @(posedge clk) begin
    slot_context <= {slot_context[T_VIS-2:0], r5_context};
    slot_subpage <= {slot_subpage[T_VIS-2:0], r5_subpage};
    slot_line    <= {slot_line[T_VIS-2:0], r5_line};
  end

  // ---------------------------------------------------------------------------
  // Allocation lookup
  // ---------------------------------------------------------------------------

  logic [T_VIS-1:0] slot_match;
  logic             r4_match;
  logic             r5_match;

  assign r4_match = r4_hit && r4_write && (r4_context == lookup_context) && (r4_subpage == lookup_subpage);
  assign r5_match = r5_write_hit && (r5_context == lookup_context) && (r5_subpage == lookup_subpage);

  always_comb begin
    lookup_lines = '0;
    for (int s = 0; s < T_VIS; s++) begin
      slot_match[s] = slot_hit[s] && (slot_context[s] == lookup_context) && (slot_subpage[s] == lookup_subpage);
      if (slot_match[s]) begin
        lookup_lines[slot_line[s]] = 1'b1;
      end
    end
    if (r4_match) begin
      lookup_lines[r4_line] = 1'b1;
    end
    if (r5_match) begin
      lookup_lines[r5_line] = 1'b1;
    end
  end

  // Cycles until the youngest matching write has left the window, as the
  // entry holds it after the allocating edge
  always_comb begin
    lookup_recent = 6'd0;
    for (int s = T_VIS - 1; s >= 0; s--) begin
      if (slot_match[s]) begin
        lookup_recent = 6'(T_VIS - 1 - s);
      end
    end
    if (r5_match && transfer) begin
      lookup_recent = 6'(T_VIS);
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  assign fence_pending = |slot_fence;
  assign busy          = |(slot_hit | slot_unmatched);

endmodule
