// =============================================================================
// hpe_mover_slots.sv  Per-slot line records and fill state
// =============================================================================

module hpe_mover_slots #(
  parameter int READ_SLOTS = 128
) (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       scan_en,

  input  logic       record_valid,
  input  logic [6:0] record_slot,
  input  logic [2:0] record_entry,
  input  logic [3:0] record_line,

  input  logic       fill_valid,
  input  logic [6:0] fill_slot,
  input  logic       fill_error,

  input  logic       send_take,
  input  logic [6:0] send_slot,
  output logic       send_ready,
  output logic [2:0] send_entry,
  output logic [3:0] send_line,
  output logic       send_error
);

  // ---------------------------------------------------------------------------
  // Line records
  // ---------------------------------------------------------------------------

  logic [2:0] slot_entry [READ_SLOTS];
  logic [3:0] slot_line  [READ_SLOTS];

  always_ff @(posedge core_clk) begin
    if (record_valid) begin
      slot_entry[record_slot] <= record_entry;
      slot_line[record_slot]  <= record_line;
    end
  end

  // ---------------------------------------------------------------------------
  // Fill state
  // ---------------------------------------------------------------------------

  logic [READ_SLOTS-1:0] filled;
  logic [READ_SLOTS-1:0] failed;
  logic                  taken_valid;
  logic [6:0]            taken_slot;

  // The take is registered before it clears its slot, to keep the head
  // lookup and the clear decode in separate cycles. The writer has moved on
  // by then, and a slot is not filled again until its line has left on W.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= send_take;
    end
  end

  always_ff @(posedge core_clk) begin
    taken_slot <= send_slot;
  end

  // A slot is set on the edge its data enters the staging buffer, so the
  // writer reads it one edge later and never meets the read-before-write
  // behaviour of the macro.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      filled <= '0;
    end else begin
      if (fill_valid) begin
        filled[fill_slot] <= 1'b1;
      end
      if (taken_valid) begin
        filled[taken_slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (fill_valid) begin
      failed[fill_slot] <= fill_error;
    end
  end

  // ---------------------------------------------------------------------------
  // Head of the write order
  // ---------------------------------------------------------------------------

  // The writer's slot is also kept as a one-hot ring, so the head lookup is an
  // AND-OR tree and the pointer needs no 128-way select broadcast. The ring
  // steps through a clock gate to keep the take off 128 flop enables.
  logic [READ_SLOTS-1:0] send_select;
  logic                  ring_clock;

  hpe_clock_gate u_ring_gate (
    .clk         (core_clk),
    .enable      (send_take | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (ring_clock)
  );

  always_ff @(posedge ring_clock) begin
    if (!core_rst_n) begin
      send_select <= READ_SLOTS'(1);
    end else begin
      send_select <= {send_select[READ_SLOTS-2:0], send_select[READ_SLOTS-1]};
    end
  end

  always_comb begin
    send_ready = 1'b0;
    send_entry = 3'd0;
    send_line  = 4'd0;
    send_error = 1'b0;
    for (int slot = 0; slot < READ_SLOTS; slot++) begin
      send_ready = send_ready | (send_select[slot] & filled[slot]);
      send_entry = send_entry | ({3{send_select[slot]}} & slot_entry[slot]);
      send_line  = send_line | ({4{send_select[slot]}} & slot_line[slot]);
      send_error = send_error | (send_select[slot] & failed[slot]);
    end
  end

endmodule
