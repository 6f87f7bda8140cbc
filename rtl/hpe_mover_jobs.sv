// =============================================================================
// hpe_mover_jobs.sv  Two-job queue of the mover
// =============================================================================

module hpe_mover_jobs (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        job_valid,
  output logic        job_ready,
  input  logic [2:0]  job_entry,
  input  logic [29:0] job_src,
  input  logic [29:0] job_dst,
  input  logic [15:0] job_mask,

  output logic        head_valid,
  output logic        head_new,
  output logic [2:0]  head_entry,
  output logic [29:0] head_source,
  output logic [29:0] head_destination,
  output logic [15:0] head_mask,
  input  logic        head_pop,

  output logic        queue_busy
);

  // ---------------------------------------------------------------------------
  // Queue control
  // ---------------------------------------------------------------------------

  logic       push;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       write_pointer;
  logic       read_pointer;
  logic       head_loaded;

  assign push = job_valid & job_ready;

  always_comb begin
    count_next = count;
    if (push && !head_pop) begin
      count_next = count + 2'd1;
    end
    if (!push && head_pop) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count         <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      head_loaded   <= 1'b0;
      job_ready     <= 1'b0;
    end else begin
      count       <= count_next;
      head_loaded <= head_valid & ~head_pop;
      job_ready   <= count_next != 2'd2;

      if (push) begin
        write_pointer <= ~write_pointer;
      end

      if (head_pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // A job that pops on this edge is already active in the entry table, so
  // the pop is left out to keep it off the busy path.
  assign queue_busy = (count != 2'd0) | push;

  // ---------------------------------------------------------------------------
  // Job storage
  // ---------------------------------------------------------------------------

  logic [2:0]  stored_entry       [2];
  logic [29:0] stored_source      [2];
  logic [29:0] stored_destination [2];
  logic [15:0] stored_mask        [2];

  // The free slot follows the job ports until a job is taken, so the
  // storage enables do not depend on job_valid.
  always_ff @(posedge core_clk) begin
    if (job_ready) begin
      stored_entry[write_pointer]       <= job_entry;
      stored_source[write_pointer]      <= job_src;
      stored_destination[write_pointer] <= job_dst;
      stored_mask[write_pointer]        <= job_mask;
    end
  end

  // ---------------------------------------------------------------------------
  // Head job
  // ---------------------------------------------------------------------------

  assign head_valid       = count != 2'd0;
  assign head_new         = head_valid & ~head_loaded;
  assign head_entry       = stored_entry[read_pointer];
  assign head_source      = stored_source[read_pointer];
  assign head_destination = stored_destination[read_pointer];
  assign head_mask        = stored_mask[read_pointer];

endmodule
