// =============================================================================
// hpe_mover_tb.sv  Port-level testbench of the mover partition
// =============================================================================

`timescale 1ns/1ps

module hpe_mover_tb;

  // ===========================================================================
  // Clock and reset
  // ===========================================================================

  localparam real TICK_DELAY     = 0.1;
  localparam int  WATCHDOG       = 20000;
  localparam int  JOBS           = 8;
  localparam int  READ_SLOT_IDS  = 128;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  real    core_period = 1.0;
  logic   core_clk    = 1'b0;
  logic   core_tick   = 1'b0;
  logic   core_rst_n  = 1'b0;
  longint edge_count  = 0;
  int     seed        = 1;

  // Inputs change on a tick that follows each edge, away from the edges that sample them
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #(core_period / 2.0);
    forever begin
      core_clk = ~core_clk;
      #(TICK_DELAY);
      core_tick = core_clk;
      #(core_period / 2.0 - TICK_DELAY);
    end
  end

  always @(posedge core_clk) begin
    edge_count++;
  end

  // ===========================================================================
  // Design
  // ===========================================================================

  logic         job_valid = 1'b0;
  logic         job_ready;
  logic [2:0]   job_entry = '0;
  logic [29:0]  job_src   = '0;
  logic [29:0]  job_dst   = '0;
  logic [15:0]  job_mask  = '0;
  logic         done_valid;
  logic [2:0]   done_entry;
  logic         done_error;
  logic         done_zero;
  logic         busy;
  logic [3:0]   scan_out;

  logic         arvalid;
  logic         arready = 1'b0;
  logic [39:0]  araddr;
  logic [6:0]   arid;
  logic         rvalid  = 1'b0;
  logic         rready;
  logic [511:0] rdata   = '0;
  logic [6:0]   rid     = '0;
  logic [1:0]   rresp   = '0;
  logic         awvalid;
  logic         awready = 1'b0;
  logic [39:0]  awaddr;
  logic [2:0]   awid;
  logic         wvalid;
  logic         wready  = 1'b0;
  logic [511:0] wdata;
  logic         wlast;
  logic         bvalid  = 1'b0;
  logic         bready;
  logic [2:0]   bid     = '0;
  logic [1:0]   bresp   = '0;

  hpe_mover dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out),
    .job_valid   (job_valid),
    .job_ready   (job_ready),
    .job_entry   (job_entry),
    .job_src     (job_src),
    .job_dst     (job_dst),
    .job_mask    (job_mask),
    .job_zero    (1'b0),
    .done_valid  (done_valid),
    .done_entry  (done_entry),
    .done_error  (done_error),
    .done_zero   (done_zero),
    .busy        (busy),
    .axi_arvalid (arvalid),
    .axi_arready (arready),
    .axi_araddr  (araddr),
    .axi_arid    (arid),
    .axi_rvalid  (rvalid),
    .axi_rready  (rready),
    .axi_rdata   (rdata),
    .axi_rid     (rid),
    .axi_rresp   (rresp),
    .axi_awvalid (awvalid),
    .axi_awready (awready),
    .axi_awaddr  (awaddr),
    .axi_awid    (awid),
    .axi_wvalid  (wvalid),
    .axi_wready  (wready),
    .axi_wdata   (wdata),
    .axi_wlast   (wlast),
    .axi_bvalid  (bvalid),
    .axi_bready  (bready),
    .axi_bid     (bid),
    .axi_bresp   (bresp)
  );

  // ===========================================================================
  // Port values at the last rising edge
  // ===========================================================================

  logic         job_taken_sampled;
  logic         done_sampled;
  logic [2:0]   done_entry_sampled;
  logic         done_error_sampled;
  logic         done_zero_sampled;
  logic         busy_sampled;
  logic         reset_sampled;
  logic         ar_sampled;
  logic [39:0]  araddr_sampled;
  logic [6:0]   arid_sampled;
  logic         r_sampled;
  logic         aw_sampled;
  logic [39:0]  awaddr_sampled;
  logic [2:0]   awid_sampled;
  logic         w_sampled;
  logic [511:0] wdata_sampled;
  logic         wlast_mismatch_sampled;
  logic         b_sampled;
  logic         handshake_in_reset_sampled;

  always @(posedge core_clk) begin
    job_taken_sampled          = job_valid & job_ready;
    done_sampled               = done_valid;
    done_entry_sampled         = done_entry;
    done_error_sampled         = done_error;
    done_zero_sampled          = done_zero;
    busy_sampled               = busy;
    reset_sampled              = core_rst_n;
    ar_sampled                 = arvalid & arready;
    araddr_sampled             = araddr;
    arid_sampled               = arid;
    r_sampled                  = rvalid & rready;
    aw_sampled                 = awvalid & awready;
    awaddr_sampled             = awaddr;
    awid_sampled               = awid;
    w_sampled                  = wvalid & wready;
    wdata_sampled              = wdata;
    wlast_mismatch_sampled     = wlast !== wvalid;
    handshake_in_reset_sampled = !core_rst_n && (job_ready || done_valid || arvalid || rready || awvalid
                                                 || wvalid || bready);
    b_sampled                  = bvalid & bready;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 30) begin
      $display("CHECK FAILED at edge %0d: %s", edge_count, message);
    end
  endfunction

  // ===========================================================================
  // Jobs and memory
  // ===========================================================================

  typedef struct {
    logic [2:0]  entry;
    logic [29:0] source;
    logic [29:0] destination;
    logic [15:0] mask;
    int          read_error_line;
    int          write_error_line;
  } job_t;

  job_t        offers [$];
  job_t        jobs          [JOBS];
  int          job_count;
  longint      accept_edge   [JOBS];
  longint      last_b_edge   [JOBS];
  longint      done_edge     [JOBS];
  logic [15:0] lines_read    [JOBS];
  logic [15:0] lines_written [JOBS];
  int          responses     [JOBS];
  bit          job_failed    [JOBS];

  // Reads in flight by slot
  bit          slot_used     [READ_SLOT_IDS];
  int          slot_job      [READ_SLOT_IDS];
  int          slot_line     [READ_SLOT_IDS];
  longint      slot_due      [READ_SLOT_IDS];
  int          last_arid;

  // Write addresses and data waiting for their partner, and responses in flight
  int          aw_job  [$];
  int          aw_line [$];
  logic [511:0] w_data [$];
  int          b_job   [$];
  int          b_line  [$];
  longint      b_due   [$];

  // Presented R and B
  int          r_slot;
  int          b_index_job;
  int          b_index_line;

  // Stall and latency settings of the run
  int          stall_percent;
  int          max_latency;
  longint      reset_release_edge;
  longint      busy_idle_samples;

  // Every line of the source reads nonzero, so done_zero stays 0 in both revisions
  function automatic logic [511:0] line_data(logic [39:0] address);
    logic [511:0] data;
    for (int lane = 0; lane < 16; lane++) begin
      data[32 * lane +: 32] = {address[37:6], 2'b00} ^ (32'h9E37_79B9 * (lane + 1)) | 32'h1;
    end
    return data;
  endfunction

  // The open job whose source (read) or destination (write) quarter holds the
  // line, with the line still to be read or written
  function automatic int find_job(bit write, logic [39:0] address, logic [2:0] entry, output int line);
    line = address[9:6];
    for (int job = 0; job < job_count; job++) begin
      logic [29:0] quarter = write ? jobs[job].destination : jobs[job].source;
      logic [15:0] handled = write ? lines_written[job] : lines_read[job];
      if (address[39:10] == quarter && address[5:0] == 6'd0 && jobs[job].mask[line] && !handled[line]
          && (!write || jobs[job].entry == entry) && done_edge[job] < 0) begin
        return job;
      end
    end
    return -1;
  endfunction

  function automatic bit jobs_in_progress(longint edge_number);
    for (int job = 0; job < job_count; job++) begin
      if (accept_edge[job] <= edge_number - 1 && (last_b_edge[job] < 0 || last_b_edge[job] >= edge_number)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit jobs_open();
    for (int job = 0; job < job_count; job++) begin
      if (done_edge[job] < 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit stall();
    return $urandom_range(99) < stall_percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Transfers of the last edge
  // ---------------------------------------------------------------------------

  task automatic account_edge();
    int job;
    int line;

    if (handshake_in_reset_sampled) begin
      fail("a valid or ready output is 1 while the reset is asserted");
    end

    if (job_taken_sampled) begin
      if (job_count == JOBS) begin
        fail("more jobs taken than offered");
      end else begin
        jobs[job_count]          = offers.pop_front();
        accept_edge[job_count]   = edge_count;
        last_b_edge[job_count]   = -1;
        done_edge[job_count]     = -1;
        lines_read[job_count]    = '0;
        lines_written[job_count] = '0;
        responses[job_count]     = 0;
        job_failed[job_count]    = 1'b0;
        job_count++;
      end
    end

    if (ar_sampled) begin
      job = find_job(1'b0, araddr_sampled, 3'd0, line);
      if (job < 0) begin
        fail($sformatf("read of %h is not a line of any queued job", araddr_sampled));
      end else if (slot_used[arid_sampled]) begin
        fail($sformatf("read slot %0d reused while its read is outstanding", arid_sampled));
      end else begin
        if (last_arid >= 0 && int'(arid_sampled) != (last_arid + 1) % READ_SLOT_IDS) begin
          fail($sformatf("read slot %0d follows slot %0d, not in ring order", arid_sampled, last_arid));
        end
        last_arid                = arid_sampled;
        slot_used[arid_sampled]  = 1'b1;
        slot_job[arid_sampled]   = job;
        slot_line[arid_sampled]  = line;
        slot_due[arid_sampled]   = edge_count + $urandom_range(max_latency, 1);
        lines_read[job][line]    = 1'b1;
      end
    end

    if (r_sampled) begin
      if (slot_job[r_slot] >= 0 && slot_line[r_slot] == jobs[slot_job[r_slot]].read_error_line) begin
        job_failed[slot_job[r_slot]] = 1'b1;
      end
      slot_used[r_slot] = 1'b0;
      r_slot            = -1;
    end

    if (aw_sampled) begin
      job = find_job(1'b1, awaddr_sampled, awid_sampled, line);
      if (job < 0) begin
        fail($sformatf("write of %h with AWID %0d is not a line of any queued job", awaddr_sampled,
                       awid_sampled));
      end else begin
        lines_written[job][line] = 1'b1;
        if (!lines_read[job][line]) begin
          fail($sformatf("line %0d of entry %0d written before it was read", line, jobs[job].entry));
        end
      end
      aw_job.push_back(job);
      aw_line.push_back(line);
    end

    if (w_sampled) begin
      if (wlast_mismatch_sampled) begin
        fail("wlast differs from wvalid");
      end
      w_data.push_back(wdata_sampled);
    end

    // W follows AW in order, so each beat pairs with the oldest address
    while (aw_job.size() != 0 && w_data.size() != 0) begin
      logic [511:0] data = w_data.pop_front();
      job  = aw_job.pop_front();
      line = aw_line.pop_front();
      if (job >= 0) begin
        if (line != jobs[job].read_error_line && data != line_data({jobs[job].source, 4'(line), 6'd0})) begin
          fail($sformatf("line %0d of entry %0d written with data that its read did not return", line,
                         jobs[job].entry));
        end
        b_job.push_back(job);
        b_line.push_back(line);
        b_due.push_back(edge_count + $urandom_range(max_latency, 1));
      end
    end

    if (b_sampled) begin
      job = b_index_job;
      if (b_index_line == jobs[job].write_error_line) begin
        job_failed[job] = 1'b1;
      end
      responses[job]++;
      if (responses[job] == $countones(jobs[job].mask)) begin
        last_b_edge[job] = edge_count;
      end
      b_index_job = -1;
    end

    if (done_sampled) begin
      job = -1;
      for (int index = 0; index < job_count; index++) begin
        if (jobs[index].entry == done_entry_sampled && done_edge[index] < 0) begin
          job = index;
        end
      end
      if (job < 0) begin
        fail($sformatf("done for entry %0d, which has no job", done_entry_sampled));
      end else begin
        if (last_b_edge[job] < 0) begin
          fail($sformatf("done for entry %0d before the response of its last line", done_entry_sampled));
        end
        if (done_error_sampled !== job_failed[job]) begin
          fail($sformatf("done_error %b for entry %0d, expected %b", done_error_sampled, done_entry_sampled,
                         job_failed[job]));
        end
        if (done_zero_sampled !== 1'b0) begin
          fail($sformatf("done_zero for entry %0d, whose lines are not zero", done_entry_sampled));
        end
        done_edge[job] = edge_count;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // busy
  // ---------------------------------------------------------------------------

  // busy is registered: it must be 1 in the cycle after one in which a job
  // was queued or had a transfer outstanding, and 0 once every job has sent
  // its done pulse and no job is queued. The sampled value is the one that
  // the edge just taken saw.
  task automatic check_busy();
    bit reset_done = reset_release_edge >= 0 && edge_count >= reset_release_edge + 2;
    if (!reset_done) begin
      return;
    end
    if (jobs_in_progress(edge_count - 1) && busy_sampled !== 1'b1) begin
      fail("busy is 0 while a job is queued or a transfer is outstanding");
    end
    if (!jobs_open() && !job_taken_sampled && done_edge_latest() < edge_count) begin
      busy_idle_samples++;
      if (busy_sampled !== 1'b0) begin
        fail("busy is 1 while no job is queued and nothing is outstanding");
      end
    end
  endtask

  function automatic longint done_edge_latest();
    longint latest = -1;
    for (int job = 0; job < job_count; job++) begin
      if (done_edge[job] > latest) begin
        latest = done_edge[job];
      end
    end
    return latest;
  endfunction

  // ---------------------------------------------------------------------------
  // Memory and job drivers
  // ---------------------------------------------------------------------------

  task automatic drive_inputs();
    arready <= !stall();
    awready <= !stall();
    wready  <= !stall();

    // R in any order among the reads that are due
    if (r_slot < 0) begin
      int start = $urandom_range(READ_SLOT_IDS - 1);
      rvalid <= 1'b0;
      for (int step = 0; step < READ_SLOT_IDS; step++) begin
        int slot = (start + step) % READ_SLOT_IDS;
        if (r_slot < 0 && slot_used[slot] && slot_due[slot] <= edge_count && !stall()) begin
          int job  = slot_job[slot];
          int line = slot_line[slot];
          r_slot = slot;
          rvalid <= 1'b1;
          rid    <= 7'(slot);
          rdata  <= line_data({jobs[job].source, 4'(line), 6'd0});
          rresp  <= line == jobs[job].read_error_line ? SLVERR : OKAY;
        end
      end
    end

    // B in any order among the responses that are due
    if (b_index_job < 0) begin
      bvalid <= 1'b0;
      for (int index = 0; index < b_job.size(); index++) begin
        if (b_index_job < 0 && b_due[index] <= edge_count && !stall()) begin
          b_index_job  = b_job[index];
          b_index_line = b_line[index];
          b_job.delete(index);
          b_line.delete(index);
          b_due.delete(index);
          bvalid <= 1'b1;
          bid    <= jobs[b_index_job].entry;
          bresp  <= b_index_line == jobs[b_index_job].write_error_line ? DECERR : OKAY;
        end
      end
    end

    // A job offered stays valid with its payload until it is taken
    if (offers.size() != 0 && core_rst_n) begin
      job_valid <= 1'b1;
      job_entry <= offers[0].entry;
      job_src   <= offers[0].source;
      job_dst   <= offers[0].destination;
      job_mask  <= offers[0].mask;
    end else begin
      job_valid <= 1'b0;
    end
  endtask

  always @(posedge core_tick) begin
    account_edge();
    check_busy();
    drive_inputs();
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  task automatic wait_edges(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic offer(logic [2:0] entry, logic [29:0] source, logic [29:0] destination, logic [15:0] mask,
                       int read_error_line, int write_error_line);
    job_t job;
    job.entry            = entry;
    job.source           = source;
    job.destination      = destination;
    job.mask             = mask;
    job.read_error_line  = read_error_line;
    job.write_error_line = write_error_line;
    offers.push_back(job);
  endtask

  task automatic wait_jobs_done(int limit);
    int waited = 0;
    while ((offers.size() != 0 || jobs_open()) && waited < limit) begin
      wait_edges(1);
      waited++;
    end
    if (waited == limit) begin
      fail($sformatf("jobs still open after %0d cycles", limit));
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    stall_percent      = seed == 1 ? 0 : 30;
    max_latency        = seed == 1 ? 4 : 24;
    job_count          = 0;
    last_arid          = -1;
    r_slot             = -1;
    b_index_job        = -1;
    reset_release_edge = -1;
    busy_idle_samples  = 0;

    // reset, released just after an edge as from the top's synchronizer
    wait_edges(8);
    @(posedge core_tick);
    core_rst_n         = 1'b1;
    reset_release_edge = edge_count + 1;

    // idle after reset
    wait_edges(20);

    // two jobs back to back, one read error and one write error
    offer(3'd2, 30'h0012_3400, 30'h0200_0000, 16'hFFFF, -1, -1);
    offer(3'd5, 30'h0012_3801, 30'h0200_0101, 16'h0F3C, 4, 11);
    wait_jobs_done(4000);

    // idle, then one single-line job and idle again
    wait_edges(40);
    offer(3'd7, 30'h0033_0002, 30'h0200_0202, 16'h0100, -1, -1);
    wait_jobs_done(2000);
    wait_edges(30);

    if (busy_idle_samples < 60) begin
      fail($sformatf("busy judged idle in only %0d cycles", busy_idle_samples));
    end
    if (slot_used.sum() with (int'(item)) != 0 || b_job.size() != 0) begin
      fail("transfers outstanding at the end of the run");
    end
    $display("run seed=%0d: %0d jobs, %0d cycles, busy judged idle in %0d cycles", seed, job_count, edge_count,
             busy_idle_samples);
    if (failures != 0) begin
      $display("BENCH FAIL (%0d checks failed)", failures);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // watchdog
  always @(posedge core_clk) begin
    if (edge_count > WATCHDOG) begin
      $display("CHECK FAILED: watchdog expired at edge %0d", edge_count);
      $display("BENCH FAIL (watchdog)");
      $finish;
    end
  end

endmodule
