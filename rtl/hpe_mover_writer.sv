// =============================================================================
// hpe_mover_writer.sv  Staging readout and AW and W channels
// =============================================================================

module hpe_mover_writer #(
  parameter int READ_SLOTS = 128
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         head_new,
  input  logic [2:0]   head_entry,
  input  logic [29:0]  head_destination,

  input  logic         send_ready,
  input  logic [2:0]   send_entry,
  input  logic [3:0]   send_line,
  input  logic         send_error,
  output logic         send_take,
  output logic [6:0]   send_slot,

  input  logic [511:0] staged_data,

  output logic         address_valid,
  input  logic         address_ready,
  output logic [39:0]  address,
  output logic [2:0]   address_entry,
  output logic         data_valid,
  input  logic         data_ready,
  output logic [511:0] data,

  output logic         slot_release,
  output logic         line_failed,
  output logic [2:0]   line_entry
);

  // ---------------------------------------------------------------------------
  // Destination of each entry
  // ---------------------------------------------------------------------------

  logic [29:0] destination [8];

  always_ff @(posedge core_clk) begin
    if (head_new) begin
      destination[head_entry] <= head_destination;
    end
  end

  // ---------------------------------------------------------------------------
  // Pipeline control
  // ---------------------------------------------------------------------------

  logic       staged_valid;
  logic [2:0] staged_entry;
  logic [3:0] staged_line;
  logic       staged_error;
  logic       skid_valid;
  logic       staged_leave;
  logic       port_free;
  logic       port_load;
  logic       skid_load;

  // The staging side moves on registered state alone, and a skid register
  // takes the line when the port stalls. The AW and W ready inputs then
  // reach only the valid flops and the clock gates below.
  assign staged_leave = staged_valid & ~skid_valid;
  assign send_take    = send_ready & ~(staged_valid & skid_valid);

  // AW and W complete separately, and the next line waits for both
  assign port_free = (~address_valid | address_ready) & (~data_valid | data_ready);
  assign port_load = port_free & (skid_valid | staged_valid);
  assign skid_load = staged_leave & ~port_free;

  // ---------------------------------------------------------------------------
  // Staging read stage
  // ---------------------------------------------------------------------------

  // The macro output holds while its read enable is low, so it serves as the
  // data register of this stage.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      staged_valid <= 1'b0;
      send_slot    <= 7'd0;
    end else begin
      if (send_take) begin
        staged_valid <= 1'b1;
        send_slot    <= (send_slot == 7'(READ_SLOTS - 1)) ? 7'd0 : send_slot + 7'd1;
      end else if (staged_leave) begin
        staged_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (send_take) begin
      staged_entry <= send_entry;
      staged_line  <= send_line;
      staged_error <= send_error;
    end
  end

  // ---------------------------------------------------------------------------
  // Skid and port control
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      skid_valid <= 1'b0;
    end else if (skid_load) begin
      skid_valid <= 1'b1;
    end else if (port_load) begin
      skid_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      address_valid <= 1'b0;
      data_valid    <= 1'b0;
    end else if (port_load) begin
      address_valid <= 1'b1;
      data_valid    <= 1'b1;
    end else begin
      if (address_ready) begin
        address_valid <= 1'b0;
      end
      if (data_ready) begin
        data_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Address registers
  // ---------------------------------------------------------------------------

  // Data registers load through clock gates rather than enable muxes, to
  // keep the ready inputs off 1,110 flop enables.
  logic [39:0] staged_address;
  logic [39:0] skid_address;
  logic [2:0]  skid_entry;
  logic        skid_address_clock;
  logic        port_address_clock;

  assign staged_address = {destination[staged_entry], staged_line, 6'd0};

  hpe_clock_gate u_skid_address_gate (
    .clk         (core_clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_address_clock)
  );

  hpe_clock_gate u_port_address_gate (
    .clk         (core_clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_address_clock)
  );

  always_ff @(posedge skid_address_clock) begin
    skid_address <= staged_address;
    skid_entry   <= staged_entry;
  end

  always_ff @(posedge port_address_clock) begin
    address       <= skid_valid ? skid_address : staged_address;
    address_entry <= skid_valid ? skid_entry : staged_entry;
  end

  // ---------------------------------------------------------------------------
  // Data lanes
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic        skid_clock;
    logic        port_clock;
    logic [63:0] skid_data;
    logic [63:0] port_data;

    hpe_clock_gate u_skid_gate (
      .clk         (core_clk),
      .enable      (skid_load),
      .test_enable (scan_en),
      .gated_clk   (skid_clock)
    );

    hpe_clock_gate u_port_gate (
      .clk         (core_clk),
      .enable      (port_load),
      .test_enable (scan_en),
      .gated_clk   (port_clock)
    );

    always_ff @(posedge skid_clock) begin
      skid_data <= staged_data[64*lane +: 64];
    end

    always_ff @(posedge port_clock) begin
      port_data <= skid_valid ? skid_data : staged_data[64*lane +: 64];
    end

    assign data[64*lane +: 64] = port_data;
  end

  // ---------------------------------------------------------------------------
  // Slot release and read errors
  // ---------------------------------------------------------------------------

  assign slot_release = data_valid & data_ready;

  // Repeated while the line stays staged, which does no harm
  assign line_failed = staged_valid & staged_error;
  assign line_entry  = staged_entry;

endmodule
