// =============================================================================
// hpe_mover_reader.sv  Read slot allocation and AR channel
// =============================================================================

module hpe_mover_reader #(
  parameter int READ_SLOTS = 128
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        head_valid,
  input  logic [2:0]  head_entry,
  input  logic [29:0] head_source,
  input  logic [15:0] head_mask,
  output logic        head_pop,

  input  logic        slot_release,

  output logic        read_valid,
  input  logic        read_ready,
  output logic [39:0] read_address,
  output logic [6:0]  read_slot,

  output logic        record_valid,
  output logic [6:0]  record_slot,
  output logic [2:0]  record_entry,
  output logic [3:0]  record_line
);

  // ---------------------------------------------------------------------------
  // Next line of the head job
  // ---------------------------------------------------------------------------

  logic [15:0] remaining;
  logic        started;
  logic [15:0] pending;
  logic [15:0] rest;
  logic [3:0]  line;
  logic        last;

  assign pending = started ? remaining : head_mask;

  always_comb begin
    line = 4'd0;
    for (int index = 15; index >= 0; index--) begin
      if (pending[index]) begin
        line = 4'(index);
      end
    end
  end

  // Clear the lowest set bit
  assign rest = pending & (pending - 16'd1);
  assign last = rest == 16'd0;

  // ---------------------------------------------------------------------------
  // Slot ring
  // ---------------------------------------------------------------------------

  logic [7:0] slots_used;
  logic [6:0] tail;
  logic       slot_free;
  logic       skid_valid;
  logic       allocate;

  // Allocation runs on registered state alone, and a skid register takes
  // the read when AR stalls, to keep the ready input off the allocation.
  assign slot_free = slots_used != 8'(READ_SLOTS);
  assign allocate  = head_valid & slot_free & ~skid_valid;
  assign head_pop  = allocate & last;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slots_used <= 8'd0;
      tail       <= 7'd0;
      started    <= 1'b0;
    end else begin
      if (allocate && !slot_release) begin
        slots_used <= slots_used + 8'd1;
      end
      if (!allocate && slot_release) begin
        slots_used <= slots_used - 8'd1;
      end

      if (allocate) begin
        tail    <= (tail == 7'(READ_SLOTS - 1)) ? 7'd0 : tail + 7'd1;
        started <= ~last;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (allocate) begin
      remaining <= rest;
    end
  end

  // ---------------------------------------------------------------------------
  // AR skid and port registers
  // ---------------------------------------------------------------------------

  logic [33:0] new_line_address;
  logic [33:0] skid_line_address;
  logic [6:0]  skid_slot;
  logic        port_free;

  assign new_line_address = {head_source, line};
  assign port_free        = ~read_valid | read_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      skid_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (allocate && !port_free) begin
        skid_valid <= 1'b1;
      end else if (port_free) begin
        skid_valid <= 1'b0;
      end

      if (port_free) begin
        read_valid <= skid_valid | allocate;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (allocate && !port_free) begin
      skid_line_address <= new_line_address;
      skid_slot         <= tail;
    end
  end

  always_ff @(posedge core_clk) begin
    if (port_free) begin
      read_address <= {(skid_valid ? skid_line_address : new_line_address), 6'd0};
      read_slot    <= skid_valid ? skid_slot : tail;
    end
  end

  // ---------------------------------------------------------------------------
  // Allocation record
  // ---------------------------------------------------------------------------

  // The slot record is written from its own registers one cycle after the
  // allocation, to keep the 128-way decode off the AR port registers.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= allocate;
    end
  end

  always_ff @(posedge core_clk) begin
    if (allocate) begin
      record_slot  <= tail;
      record_entry <= head_entry;
      record_line  <= line;
    end
  end

endmodule
