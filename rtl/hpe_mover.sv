// =============================================================================
// hpe_mover.sv  Mover partition, one AXI4 manager with staging
// =============================================================================

module hpe_mover #(
  parameter int READ_SLOTS = 128                // 96 to 128
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         scan_en,

  // Chains are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic [2:0]   job_entry,
  input  logic [29:0]  job_src,
  input  logic [29:0]  job_dst,
  input  logic [15:0]  job_mask,

  // Zero jobs are a final-revision feature
  // verilator lint_off UNUSEDSIGNAL
  input  logic         job_zero,
  // verilator lint_on UNUSEDSIGNAL

  output logic         done_valid,
  output logic [2:0]   done_entry,
  output logic         done_error,
  output logic         done_zero,
  output logic         busy,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [6:0]   axi_arid,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [511:0] axi_rdata,
  input  logic [6:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [39:0]  axi_awaddr,
  output logic [2:0]   axi_awid,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [511:0] axi_wdata,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [2:0]   axi_bid,
  input  logic [1:0]   axi_bresp
);

  // ---------------------------------------------------------------------------
  // Job queue
  // ---------------------------------------------------------------------------

  logic        job_ready_register;
  logic        head_valid;
  logic        head_new;
  logic [2:0]  head_entry;
  logic [29:0] head_source;
  logic [29:0] head_destination;
  logic [15:0] head_mask;
  logic        head_pop;
  logic        queue_busy;

  hpe_mover_jobs u_jobs (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .job_valid        (job_valid),
    .job_ready        (job_ready_register),
    .job_entry        (job_entry),
    .job_src          (job_src),
    .job_dst          (job_dst),
    .job_mask         (job_mask),
    .head_valid       (head_valid),
    .head_new         (head_new),
    .head_entry       (head_entry),
    .head_source      (head_source),
    .head_destination (head_destination),
    .head_mask        (head_mask),
    .head_pop         (head_pop),
    .queue_busy       (queue_busy)
  );

  // ---------------------------------------------------------------------------
  // Read slot allocation and AR
  // ---------------------------------------------------------------------------

  logic       read_valid;
  logic       slot_release;
  logic       record_valid;
  logic [6:0] record_slot;
  logic [2:0] record_entry;
  logic [3:0] record_line;

  hpe_mover_reader #(
    .READ_SLOTS (READ_SLOTS)
  ) u_reader (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .head_valid   (head_valid),
    .head_entry   (head_entry),
    .head_source  (head_source),
    .head_mask    (head_mask),
    .head_pop     (head_pop),
    .slot_release (slot_release),
    .read_valid   (read_valid),
    .read_ready   (axi_arready),
    .read_address (axi_araddr),
    .read_slot    (axi_arid),
    .record_valid (record_valid),
    .record_slot  (record_slot),
    .record_entry (record_entry),
    .record_line  (record_line)
  );

  // ---------------------------------------------------------------------------
  // R channel and staging buffer
  // ---------------------------------------------------------------------------

  logic         data_ready;
  logic         fill_valid;
  logic [6:0]   fill_slot;
  logic         fill_error;
  logic         send_take;
  logic [6:0]   send_slot;
  logic [511:0] staged_data;

  hpe_mover_staging u_staging (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .axi_rvalid  (axi_rvalid),
    .data_ready  (data_ready),
    .axi_rdata   (axi_rdata),
    .axi_rid     (axi_rid),
    .axi_rresp   (axi_rresp),
    .fill_valid  (fill_valid),
    .fill_slot   (fill_slot),
    .fill_error  (fill_error),
    .read_enable (send_take),
    .read_slot   (send_slot),
    .read_data   (staged_data)
  );

  // ---------------------------------------------------------------------------
  // Slot records
  // ---------------------------------------------------------------------------

  logic       send_ready;
  logic [2:0] send_entry;
  logic [3:0] send_line;
  logic       send_error;

  hpe_mover_slots #(
    .READ_SLOTS (READ_SLOTS)
  ) u_slots (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .record_valid (record_valid),
    .record_slot  (record_slot),
    .record_entry (record_entry),
    .record_line  (record_line),
    .fill_valid   (fill_valid),
    .fill_slot    (fill_slot),
    .fill_error   (fill_error),
    .send_take    (send_take),
    .send_slot    (send_slot),
    .send_ready   (send_ready),
    .send_entry   (send_entry),
    .send_line    (send_line),
    .send_error   (send_error)
  );

  // ---------------------------------------------------------------------------
  // AW and W
  // ---------------------------------------------------------------------------

  logic       address_valid;
  logic       data_valid;
  logic       line_failed;
  logic [2:0] line_entry;

  hpe_mover_writer #(
    .READ_SLOTS (READ_SLOTS)
  ) u_writer (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .head_new         (head_new),
    .head_entry       (head_entry),
    .head_destination (head_destination),
    .send_ready       (send_ready),
    .send_entry       (send_entry),
    .send_line        (send_line),
    .send_error       (send_error),
    .send_take        (send_take),
    .send_slot        (send_slot),
    .staged_data      (staged_data),
    .address_valid    (address_valid),
    .address_ready    (axi_awready),
    .address          (axi_awaddr),
    .address_entry    (axi_awid),
    .data_valid       (data_valid),
    .data_ready       (axi_wready),
    .data             (axi_wdata),
    .slot_release     (slot_release),
    .line_failed      (line_failed),
    .line_entry       (line_entry)
  );

  // ---------------------------------------------------------------------------
  // B channel and completion
  // ---------------------------------------------------------------------------

  logic response_ready;
  logic done_register;

  hpe_mover_entries u_entries (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .head_new       (head_new),
    .head_entry     (head_entry),
    .head_mask      (head_mask),
    .queue_busy     (queue_busy),
    .line_failed    (line_failed),
    .line_entry     (line_entry),
    .axi_bvalid     (axi_bvalid),
    .response_ready (response_ready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .done_valid     (done_register),
    .done_entry     (done_entry),
    .done_error     (done_error),
    .busy           (busy)
  );

  assign done_zero = 1'b0;

  // ---------------------------------------------------------------------------
  // Handshake outputs
  // ---------------------------------------------------------------------------

  // The reset is asserted asynchronously, so each valid and ready is gated
  // by it to keep a handshake from completing on an edge inside the reset.
  assign job_ready   = job_ready_register & core_rst_n;
  assign done_valid  = done_register & core_rst_n;
  assign axi_arvalid = read_valid & core_rst_n;
  assign axi_rready  = data_ready & core_rst_n;
  assign axi_awvalid = address_valid & core_rst_n;
  assign axi_wvalid  = data_valid & core_rst_n;
  assign axi_wlast   = data_valid & core_rst_n;
  assign axi_bready  = response_ready & core_rst_n;

  assign scan_out = 4'd0;

endmodule
