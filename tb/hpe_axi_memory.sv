// =============================================================================
// hpe_axi_memory.sv  AXI4 memory model and checker for one mover
// =============================================================================

`timescale 1ns/1ps

module hpe_axi_memory #(
  parameter int MOVER = 0
) (
  input  logic         core_tick,
  input  logic         core_rst_n,

  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [6:0]   arid,
  output logic         rvalid,
  input  logic         rready,
  output logic [511:0] rdata,
  output logic [6:0]   rid,
  output logic [1:0]   rresp,

  input  logic         awvalid,
  output logic         awready,
  input  logic [39:0]  awaddr,
  input  logic [2:0]   awid,
  input  logic         wvalid,
  output logic         wready,
  input  logic [511:0] wdata,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [2:0]   bid,
  output logic [1:0]   bresp
);

  import hpe_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Outstanding transfers
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [6:0]   id;
    logic [39:0]  address;
    logic [511:0] data;
    logic [1:0]   response;
    longint       due;
    bit           held;
    bit           partner;
    bit           overtaken;
  } read_t;

  typedef struct {
    logic [39:0] address;
    logic [2:0]  id;
  } write_address_t;

  typedef struct {
    logic [2:0]  id;
    logic [39:0] address;
    logic [1:0]  response;
    longint      due;
  } response_t;

  read_t          reads[$];
  write_address_t write_addresses[$];
  logic [511:0]   write_beats[$];
  response_t      responses[$];

  bit             slot_busy    [128];
  logic [39:0]    slot_address [128];
  int             last_arid;
  int             entry_pending [8];
  logic [39:0]    entry_page    [8];
  longint         aw_total;
  longint         w_total;
  longint         read_total;
  longint         write_total;

  // Entries whose error response had a later response of the same job behind it
  logic [7:0]     early_error_entries;
  bit             error_open [8];
  logic [27:0]    error_page [8];

  // Held requests, for the stability rule
  bit             ar_waiting;
  logic [39:0]    ar_held_address;
  logic [6:0]     ar_held_id;
  bit             aw_waiting;
  logic [39:0]    aw_held_address;
  logic [2:0]     aw_held_id;
  bit             w_waiting;
  logic [511:0]   w_held_data;
  int             r_index;

  // Idle clock rule
  localparam int SETTLE_CYCLES = 10;
  localparam int OFFER_CYCLES  = 4;

  // Held reads
  localparam int HOLD_QUIET = 8;
  localparam int HOLD_LIMIT = 64;
  longint         last_w_cycle;
  longint         overtaken_cycle;
  int             overtakes;
  bit             last_read_held;

  logic [603:0]   port_view;
  logic [603:0]   idle_view;
  longint         active_cycle;
  longint         quiet_change_cycle;

  assign port_view = {araddr, arid, awaddr, awid, wdata, rready, bready};

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  function automatic int random_latency(int low, int high);
    return int'($urandom_range(high, low));
  endfunction

  function automatic logic [39:0] mapped_old_line(logic [39:0] address);
    int k;
    int i;
    bit is_new;
    if (!owner_of(address, k, i, is_new)) begin
      return '1;
    end
    return {old_page(k, i), address[11:6], 6'd0};
  endfunction

  // The ring holds MIN_SLOTS to 128 slots. With ZERO_EN set, a zero job
  // takes the slots of its 16 lines without a read, so the next read may
  // skip whole jobs of 16 slots.
  function automatic bit ring_next(int slot, int last);
    for (int size = MIN_SLOTS; size <= 128; size++) begin
      int skipped;
      if (size > last && size > slot) begin
        skipped = (slot - last - 1 + size) % size;
        if (skipped == 0 || (zero_enable && skipped % MOVER_LINES == 0)) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // Free the read slot whose line has now left on W
  function automatic void release_slot(logic [39:0] address);
    logic [39:0] source;
    source = mapped_old_line(address);
    for (int slot = 0; slot < 128; slot++) begin
      if (slot_busy[slot] && slot_address[slot] == source) begin
        slot_busy[slot] = 0;
        return;
      end
    end
  endfunction

  function automatic void clear_state();
    reads.delete();
    write_addresses.delete();
    write_beats.delete();
    responses.delete();
    for (int slot = 0; slot < 128; slot++) begin
      slot_busy[slot] = 0;
    end
    for (int entry = 0; entry < 8; entry++) begin
      entry_pending[entry] = 0;
      error_open[entry]    = 0;
    end
    last_arid      = -1;
    last_read_held = 0;
    ar_waiting     = 0;
    aw_waiting     = 0;
    w_waiting      = 0;
    aw_total       = 0;
    w_total        = 0;
  endfunction

  function automatic bit outstanding();
    return reads.size() != 0 || write_addresses.size() != 0 || write_beats.size() != 0
        || responses.size() != 0;
  endfunction

  initial begin
    read_total          = 0;
    write_total         = 0;
    early_error_entries = '0;
    last_w_cycle        = 0;
    overtaken_cycle     = 0;
    overtakes           = 0;
    r_index             = 0;
    active_cycle        = 0;
    quiet_change_cycle  = -1;
  end

  // ---------------------------------------------------------------------------
  // Channel model
  // ---------------------------------------------------------------------------

  // Runs at the tick after each edge. The design outputs hold what the
  // design showed before that edge.
  always @(posedge core_tick or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_state();
      active_cycle       = core_cycle;
      quiet_change_cycle = -1;
      rvalid  <= 1'b0;
      bvalid  <= 1'b0;
      rdata   <= '0;
      rid     <= '0;
      rresp   <= '0;
      bid     <= '0;
      bresp   <= '0;

      // Ready stays high in reset, so an ungated valid would complete
      arready <= 1'b1;
      awready <= 1'b1;
      wready  <= 1'b1;
    end else if (core_reset_seen) begin

      // unknown values
      if ($isunknown({arvalid, rready, awvalid, wvalid, bready, wlast})) begin
        fail($sformatf("mover %0d drives an unknown AXI4 valid or ready", MOVER));
      end

      // held requests
      if (ar_waiting && (!arvalid || araddr != ar_held_address || arid != ar_held_id)) begin
        fail($sformatf("mover %0d changed or dropped AR before it was taken", MOVER));
      end
      if (aw_waiting && (!awvalid || awaddr != aw_held_address || awid != aw_held_id)) begin
        fail($sformatf("mover %0d changed or dropped AW before it was taken", MOVER));
      end
      if (w_waiting && (!wvalid || wdata != w_held_data)) begin
        fail($sformatf("mover %0d changed or dropped W before it was taken", MOVER));
      end
      if (wlast != wvalid) begin
        fail($sformatf("mover %0d wlast %b differs from wvalid %b", MOVER, wlast, wvalid));
      end
      if (wvalid && !awvalid && aw_total <= w_total) begin
        fail($sformatf("mover %0d offers W without its AW", MOVER));
      end

      // A mover with no job has its clock stopped a few edges after its last
      // transfer, so its registered outputs hold. A change is allowed only
      // just before the request of a new job.
      if (outstanding() || arvalid || awvalid || wvalid) begin
        active_cycle       = core_cycle;
        quiet_change_cycle = -1;
      end else if (port_view != idle_view && core_cycle > active_cycle + SETTLE_CYCLES && quiet_change_cycle < 0) begin
        quiet_change_cycle = core_cycle;
      end
      if (quiet_change_cycle >= 0 && core_cycle > quiet_change_cycle + OFFER_CYCLES) begin
        fail($sformatf("mover %0d changed an AXI4 output %0d cycles after its last transfer, with no request behind it",
                       MOVER, quiet_change_cycle - active_cycle));
        quiet_change_cycle = -1;
      end
      idle_view = port_view;

      // AR
      if (arvalid && arready) begin
        read_t read;
        if (araddr[5:0] != 6'd0) begin
          fail($sformatf("mover %0d read address %h is not line aligned", MOVER, araddr));
        end
        if (araddr[11:10] != 2'(MOVER)) begin
          fail($sformatf("mover %0d reads line %0d of a subpage (address %h)", MOVER, araddr[11:6], araddr));
        end
        if (slot_busy[arid]) begin
          fail($sformatf("mover %0d reuses read slot %0d before its line left on W", MOVER, arid));
        end
        if (last_arid >= 0 && !ring_next(int'(arid), last_arid)) begin
          fail($sformatf("mover %0d read slot %0d follows slot %0d, out of ring order", MOVER, arid, last_arid));
        end
        last_arid          = int'(arid);
        slot_busy[arid]    = 1;
        slot_address[arid] = araddr;
        axi_read_address(araddr);
        apply_visible(core_cycle);
        read.id       = arid;
        read.address  = araddr;
        read.data     = mover_view(araddr[39:6]);
        read.response = OKAY;
        if (read_error.exists(araddr[39:6])) begin
          read.response = read_error[araddr[39:6]];
          read.data     = {16{32'hBAD0_0000 | 32'(MOVER)}};
          read_error.delete(araddr[39:6]);
        end
        read.due = core_cycle + longint'(random_latency(read_latency_min, read_latency_max)) - 1;
        read.held      = r_hold.exists(araddr[39:6]);
        read.partner   = last_read_held;
        read.overtaken = 0;
        last_read_held = read.held;
        r_hold.delete(araddr[39:6]);
        reads.push_back(read);
        read_total++;
      end

      // R
      if (rvalid && rready) begin
        axi_read_data(reads[r_index].address, reads[r_index].response);
        reads.delete(r_index);
      end

      // AW
      if (awvalid && awready) begin
        write_address_t write_address;
        if (awaddr[5:0] != 6'd0) begin
          fail($sformatf("mover %0d write address %h is not line aligned", MOVER, awaddr));
        end
        if (awaddr[11:10] != 2'(MOVER)) begin
          fail($sformatf("mover %0d writes line %0d of a subpage (address %h)", MOVER, awaddr[11:6], awaddr));
        end
        if (entry_pending[awid] > 0 && entry_page[awid] != {awaddr[39:12], 12'd0}) begin
          fail($sformatf("mover %0d entry %0d writes page %h while writes to page %h are open", MOVER, awid,
                         awaddr[39:12], entry_page[awid][39:12]));
        end
        entry_pending[awid]++;
        entry_page[awid] = {awaddr[39:12], 12'd0};
        axi_write_address(awaddr);
        write_address.address = awaddr;
        write_address.id      = awid;
        write_addresses.push_back(write_address);
        aw_total++;
      end

      // W
      if (wvalid && wready) begin
        write_beats.push_back(wdata);
        w_total++;
        last_w_cycle = core_cycle;
      end

      // B
      if (bvalid && bready) begin
        axi_write_response(responses[0].address, responses[0].response);
        if (error_open[responses[0].id] && error_page[responses[0].id] == responses[0].address[39:12]) begin
          early_error_entries[responses[0].id] = 1'b1;
        end
        error_open[responses[0].id] = responses[0].response != OKAY;
        error_page[responses[0].id] = responses[0].address[39:12];
        entry_pending[responses[0].id]--;
        responses.delete(0);
      end

      // AW and W pairs
      while (write_addresses.size() != 0 && write_beats.size() != 0) begin
        response_t response;
        logic [33:0] line;
        line = write_addresses[0].address[39:6];
        axi_write_data(write_addresses[0].address, write_beats[0]);
        memory_data[line] = write_beats[0];
        memory_time[line] = core_cycle;
        release_slot(write_addresses[0].address);
        response.id       = write_addresses[0].id;
        response.address  = write_addresses[0].address;
        response.response = OKAY;
        if (write_error.exists(line)) begin
          response.response = write_error[line];
          write_error.delete(line);
        end
        response.due = core_cycle + longint'(random_latency(write_latency_min, write_latency_max)) - 1;
        responses.push_back(response);
        write_addresses.delete(0);
        write_beats.delete(0);
        write_total++;
      end

      // held requests for the next edge
      ar_waiting      = arvalid && !arready;
      ar_held_address = araddr;
      ar_held_id      = arid;
      aw_waiting      = awvalid && !awready;
      aw_held_address = awaddr;
      aw_held_id      = awid;
      w_waiting       = wvalid && !wready;
      w_held_data     = wdata;

      // next R. Locals of a block in an always are static, so the list is
      // emptied here: left alone, it replayed stale reads as zero beats.
      //
      // The writer waits at the oldest slot that has no data. A held read
      // keeps back the read issued after it too. Once W has been quiet for
      // HOLD_QUIET cycles, that younger read goes first, so that its slot
      // fills while the writer waits, and the held read follows HOLD_QUIET
      // cycles later. With nothing issued after it, the held read goes after
      // HOLD_LIMIT quiet cycles.
      if (!(rvalid && !rready)) begin
        int candidates[$];
        int oldest_held;
        int partner;
        int released;
        bit kept;
        candidates.delete();
        oldest_held = -1;
        partner     = -1;
        released    = -1;
        foreach (reads[index]) begin
          if (reads[index].held && oldest_held < 0) begin
            oldest_held = index;
          end else if (reads[index].partner && oldest_held >= 0 && partner < 0) begin
            partner = index;
          end
        end
        if (oldest_held >= 0 && core_cycle > last_w_cycle + HOLD_QUIET) begin
          if (reads[oldest_held].overtaken) begin
            if (core_cycle > overtaken_cycle + HOLD_QUIET) begin
              released = oldest_held;
            end
          end else if (partner >= 0) begin
            released = partner;
          end else if (core_cycle > last_w_cycle + HOLD_LIMIT) begin
            released = oldest_held;
          end
        end
        rvalid <= 1'b0;
        foreach (reads[index]) begin
          kept = reads[index].held || (reads[index].partner && oldest_held >= 0 && index > oldest_held);
          if (reads[index].due <= core_cycle && (!kept || index == released)) begin
            candidates.push_back(index);
            if (!random_order) begin
              break;
            end
          end
        end
        if (candidates.size() != 0 && chance(r_valid_percent)) begin
          r_index = candidates[$urandom_range(candidates.size() - 1)];
          if (r_index == released && released == partner) begin
            reads[oldest_held].overtaken = 1;
            overtaken_cycle              = core_cycle;
            overtakes++;
          end
          rvalid <= 1'b1;
          rdata  <= reads[r_index].data;
          rid    <= reads[r_index].id;
          rresp  <= reads[r_index].response;
        end
      end

      // next B, held lines wait
      if (!(bvalid && !bready)) begin
        int candidates[$];
        candidates.delete();
        bvalid <= 1'b0;
        foreach (responses[index]) begin
          if (responses[index].due <= core_cycle && !b_hold.exists(responses[index].address[39:6])) begin
            candidates.push_back(index);
          end
        end
        if (candidates.size() != 0 && chance(b_valid_percent)) begin
          response_t picked;
          int        chosen;
          chosen = random_order ? candidates[$urandom_range(candidates.size() - 1)] : candidates[0];
          picked = responses[chosen];
          responses.delete(chosen);
          responses.push_front(picked);
          bvalid <= 1'b1;
          bid    <= picked.id;
          bresp  <= picked.response;
        end
      end

      arready <= chance(ar_ready_percent);
      awready <= chance(aw_ready_percent);
      wready  <= chance(w_ready_percent);
    end
  end

endmodule
