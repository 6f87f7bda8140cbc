// =============================================================================
// hpe_tb.sv  Self-checking top-level testbench of the engine
// =============================================================================

`timescale 1ns/1ps

module hpe_tb;

  import hpe_tb_pkg::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  localparam real FABRIC_PERIOD = 2.5;
  localparam real TICK_DELAY    = 0.1;

  real  core_period  = 1.0;
  logic core_clk     = 1'b0;
  logic core_tick    = 1'b0;
  logic fabric_clk   = 1'b0;
  logic fabric_tick  = 1'b0;
  logic core_rst_n   = 1'b1;
  logic fabric_rst_n = 1'b1;

  // The models run on a tick that follows each clock by TICK_DELAY, so every
  // input of the design changes away from the edges that sample it. Driving
  // on the edge itself let the simulator show a new input to the same edge.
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

  // The fabric clock starts at a random phase against the core clock
  initial begin
    #(real'($urandom_range(999)) / 1000.0 * FABRIC_PERIOD + FABRIC_PERIOD / 2.0);
    forever begin
      fabric_clk = ~fabric_clk;
      #(TICK_DELAY);
      fabric_tick = fabric_clk;
      #(FABRIC_PERIOD / 2.0 - TICK_DELAY);
    end
  end

  // Edge counts change on falling edges, so every rising-edge process reads one value
  always @(negedge core_clk) begin
    core_cycle++;
  end

  always @(negedge fabric_clk) begin
    fabric_cycle++;
  end

  // ===========================================================================
  // Design and models
  // ===========================================================================

  logic         host_req_valid;
  logic         host_req_ready;
  logic [39:0]  host_req_addr;
  logic [3:0]   host_req_opcode;
  logic [15:0]  host_req_tag;
  logic         host_fwd_valid;
  logic         host_fwd_ready;
  logic [39:0]  host_fwd_addr;
  logic [3:0]   host_fwd_opcode;
  logic [15:0]  host_fwd_tag;

  logic [3:0]   arvalid;
  logic [3:0]   arready;
  logic [39:0]  araddr  [4];
  logic [6:0]   arid    [4];
  logic [3:0]   rvalid;
  logic [3:0]   rready;
  logic [511:0] rdata   [4];
  logic [6:0]   rid     [4];
  logic [1:0]   rresp   [4];
  logic [3:0]   awvalid;
  logic [3:0]   awready;
  logic [39:0]  awaddr  [4];
  logic [2:0]   awid    [4];
  logic [3:0]   wvalid;
  logic [3:0]   wready;
  logic [511:0] wdata   [4];
  logic [3:0]   wlast;
  logic [3:0]   bvalid;
  logic [3:0]   bready;
  logic [2:0]   bid     [4];
  logic [1:0]   bresp   [4];

  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic [20:0]  scan_out;

  // Outputs of the design as they stood before the last rising edge
  logic         host_req_ready_sampled;
  logic         host_fwd_valid_sampled;
  logic [39:0]  host_fwd_addr_sampled;
  logic [3:0]   host_fwd_opcode_sampled;
  logic [15:0]  host_fwd_tag_sampled;
  logic [3:0]   arvalid_sampled;
  logic [39:0]  araddr_sampled  [4];
  logic [6:0]   arid_sampled    [4];
  logic [3:0]   rready_sampled;
  logic [3:0]   awvalid_sampled;
  logic [39:0]  awaddr_sampled  [4];
  logic [2:0]   awid_sampled    [4];
  logic [3:0]   wvalid_sampled;
  logic [511:0] wdata_sampled   [4];
  logic [3:0]   wlast_sampled;
  logic [3:0]   bready_sampled;
  logic         ahb_hreadyout_sampled;
  logic         ahb_hresp_sampled;
  logic [31:0]  ahb_hrdata_sampled;
  logic         irq_sampled;

  hpe dut (
    .core_clk        (core_clk),
    .fabric_clk      (fabric_clk),
    .core_rst_n      (core_rst_n),
    .fabric_rst_n    (fabric_rst_n),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_addr   (host_req_addr),
    .host_req_opcode (host_req_opcode),
    .host_req_tag    (host_req_tag),
    .host_fwd_valid  (host_fwd_valid),
    .host_fwd_ready  (host_fwd_ready),
    .host_fwd_addr   (host_fwd_addr),
    .host_fwd_opcode (host_fwd_opcode),
    .host_fwd_tag    (host_fwd_tag),
    .axi0_arvalid    (arvalid[0]),
    .axi0_arready    (arready[0]),
    .axi0_araddr     (araddr[0]),
    .axi0_arid       (arid[0]),
    .axi0_rvalid     (rvalid[0]),
    .axi0_rready     (rready[0]),
    .axi0_rdata      (rdata[0]),
    .axi0_rid        (rid[0]),
    .axi0_rresp      (rresp[0]),
    .axi0_awvalid    (awvalid[0]),
    .axi0_awready    (awready[0]),
    .axi0_awaddr     (awaddr[0]),
    .axi0_awid       (awid[0]),
    .axi0_wvalid     (wvalid[0]),
    .axi0_wready     (wready[0]),
    .axi0_wdata      (wdata[0]),
    .axi0_wlast      (wlast[0]),
    .axi0_bvalid     (bvalid[0]),
    .axi0_bready     (bready[0]),
    .axi0_bid        (bid[0]),
    .axi0_bresp      (bresp[0]),
    .axi1_arvalid    (arvalid[1]),
    .axi1_arready    (arready[1]),
    .axi1_araddr     (araddr[1]),
    .axi1_arid       (arid[1]),
    .axi1_rvalid     (rvalid[1]),
    .axi1_rready     (rready[1]),
    .axi1_rdata      (rdata[1]),
    .axi1_rid        (rid[1]),
    .axi1_rresp      (rresp[1]),
    .axi1_awvalid    (awvalid[1]),
    .axi1_awready    (awready[1]),
    .axi1_awaddr     (awaddr[1]),
    .axi1_awid       (awid[1]),
    .axi1_wvalid     (wvalid[1]),
    .axi1_wready     (wready[1]),
    .axi1_wdata      (wdata[1]),
    .axi1_wlast      (wlast[1]),
    .axi1_bvalid     (bvalid[1]),
    .axi1_bready     (bready[1]),
    .axi1_bid        (bid[1]),
    .axi1_bresp      (bresp[1]),
    .axi2_arvalid    (arvalid[2]),
    .axi2_arready    (arready[2]),
    .axi2_araddr     (araddr[2]),
    .axi2_arid       (arid[2]),
    .axi2_rvalid     (rvalid[2]),
    .axi2_rready     (rready[2]),
    .axi2_rdata      (rdata[2]),
    .axi2_rid        (rid[2]),
    .axi2_rresp      (rresp[2]),
    .axi2_awvalid    (awvalid[2]),
    .axi2_awready    (awready[2]),
    .axi2_awaddr     (awaddr[2]),
    .axi2_awid       (awid[2]),
    .axi2_wvalid     (wvalid[2]),
    .axi2_wready     (wready[2]),
    .axi2_wdata      (wdata[2]),
    .axi2_wlast      (wlast[2]),
    .axi2_bvalid     (bvalid[2]),
    .axi2_bready     (bready[2]),
    .axi2_bid        (bid[2]),
    .axi2_bresp      (bresp[2]),
    .axi3_arvalid    (arvalid[3]),
    .axi3_arready    (arready[3]),
    .axi3_araddr     (araddr[3]),
    .axi3_arid       (arid[3]),
    .axi3_rvalid     (rvalid[3]),
    .axi3_rready     (rready[3]),
    .axi3_rdata      (rdata[3]),
    .axi3_rid        (rid[3]),
    .axi3_rresp      (rresp[3]),
    .axi3_awvalid    (awvalid[3]),
    .axi3_awready    (awready[3]),
    .axi3_awaddr     (awaddr[3]),
    .axi3_awid       (awid[3]),
    .axi3_wvalid     (wvalid[3]),
    .axi3_wready     (wready[3]),
    .axi3_wdata      (wdata[3]),
    .axi3_wlast      (wlast[3]),
    .axi3_bvalid     (bvalid[3]),
    .axi3_bready     (bready[3]),
    .axi3_bid        (bid[3]),
    .axi3_bresp      (bresp[3]),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hreadyout),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .irq             (irq),
    .scan_en         (1'b0),
    .scan_in         (21'd0),
    .scan_out        (scan_out)
  );

  // ===========================================================================
  // Sampling
  // ===========================================================================

  // Outputs change only on rising edges and with a reset, so they are taken
  // at the falling edge and read by the models at the next tick. Checks of
  // outputs in reset read the ports themselves.
  always @(negedge core_clk) begin
    host_req_ready_sampled  = host_req_ready;
    host_fwd_valid_sampled  = host_fwd_valid;
    host_fwd_addr_sampled   = host_fwd_addr;
    host_fwd_opcode_sampled = host_fwd_opcode;
    host_fwd_tag_sampled    = host_fwd_tag;
    arvalid_sampled         = arvalid;
    rready_sampled          = rready;
    awvalid_sampled         = awvalid;
    wvalid_sampled          = wvalid;
    wlast_sampled           = wlast;
    bready_sampled          = bready;
    for (int mover = 0; mover < MOVERS; mover++) begin
      araddr_sampled[mover] = araddr[mover];
      arid_sampled[mover]   = arid[mover];
      awaddr_sampled[mover] = awaddr[mover];
      awid_sampled[mover]   = awid[mover];
      wdata_sampled[mover]  = wdata[mover];
    end
  end

  always @(negedge fabric_clk) begin
    ahb_hreadyout_sampled = ahb_hreadyout;
    ahb_hresp_sampled     = ahb_hresp;
    ahb_hrdata_sampled    = ahb_hrdata;
    irq_sampled           = irq;
  end

  // ===========================================================================
  // Models
  // ===========================================================================

  for (genvar mover = 0; mover < MOVERS; mover++) begin : g_memory
    hpe_axi_memory #(
      .MOVER (mover)
    ) u_memory (
      .core_tick  (core_tick),
      .core_rst_n (core_rst_n),
      .arvalid    (arvalid_sampled[mover]),
      .arready    (arready[mover]),
      .araddr     (araddr_sampled[mover]),
      .arid       (arid_sampled[mover]),
      .rvalid     (rvalid[mover]),
      .rready     (rready_sampled[mover]),
      .rdata      (rdata[mover]),
      .rid        (rid[mover]),
      .rresp      (rresp[mover]),
      .awvalid    (awvalid_sampled[mover]),
      .awready    (awready[mover]),
      .awaddr     (awaddr_sampled[mover]),
      .awid       (awid_sampled[mover]),
      .wvalid     (wvalid_sampled[mover]),
      .wready     (wready[mover]),
      .wdata      (wdata_sampled[mover]),
      .wlast      (wlast_sampled[mover]),
      .bvalid     (bvalid[mover]),
      .bready     (bready_sampled[mover]),
      .bid        (bid[mover]),
      .bresp      (bresp[mover])
    );
  end

  hpe_host_driver host (
    .core_tick       (core_tick),
    .core_rst_n      (core_rst_n),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready_sampled),
    .host_req_addr   (host_req_addr),
    .host_req_opcode (host_req_opcode),
    .host_req_tag    (host_req_tag),
    .host_fwd_valid  (host_fwd_valid_sampled),
    .host_fwd_ready  (host_fwd_ready),
    .host_fwd_addr   (host_fwd_addr_sampled),
    .host_fwd_opcode (host_fwd_opcode_sampled),
    .host_fwd_tag    (host_fwd_tag_sampled)
  );

  hpe_ahb_master ahb (
    .fabric_clk    (fabric_clk),
    .fabric_tick   (fabric_tick),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout_sampled),
    .ahb_hresp     (ahb_hresp_sampled),
    .ahb_hrdata    (ahb_hrdata_sampled)
  );

  hpe_scoreboard scoreboard (
    .core_tick      (core_tick),
    .core_rst_n     (core_rst_n),
    .fabric_tick    (fabric_tick),
    .fabric_rst_n   (fabric_rst_n),
    .host_req_ready (host_req_ready),
    .host_fwd_valid (host_fwd_valid),
    .arvalid        (arvalid),
    .rready         (rready),
    .awvalid        (awvalid),
    .wvalid         (wvalid),
    .bready         (bready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq_sampled)
  );

  // ===========================================================================
  // Register access
  // ===========================================================================

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [2:0] size,
                              input logic [31:0] write_data, output logic [31:0] read_data, output int result);
    longint id;
    id = ahb_submit(write, address, size, write_data);
    while (ahb_completed < id) begin
      @(posedge fabric_clk);
    end
    read_data = ahb_read_data;
    result    = ahb_result;
  endtask

  function automatic string result_name(int result);
    case (result)
      RESULT_OKAY:  return "OKAY";
      RESULT_ERROR: return "ERROR";
      default:      return "dropped";
    endcase
  endfunction

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data, input int expected = RESULT_OKAY);
    logic [31:0] unused;
    int          result;
    ahb_transfer(1'b1, address, 3'd2, data, unused, result);
    if (result != expected) begin
      fail($sformatf("AHB-Lite write of %h to %h answered %s, expected %s", data, address,
                     result_name(result), result_name(expected)));
    end
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, input int expected = RESULT_OKAY);
    int result;
    ahb_transfer(1'b0, address, 3'd2, 32'd0, data, result);
    if (result != expected) begin
      fail($sformatf("AHB-Lite read of %h answered %s, expected %s", address, result_name(result),
                     result_name(expected)));
    end
  endtask

  task automatic ahb_check(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  // One access of a back-to-back sequence and its expected outcome
  typedef struct {
    ahb_command_t command;
    int           expected;
    logic [31:0]  data;
    logic [31:0]  mask;
  } burst_step_t;

  function automatic burst_step_t burst_write(logic [15:0] address, logic [31:0] data,
                                              int expected = RESULT_OKAY);
    return '{command: '{write: 1'b1, address: address, size: 3'd2, data: data}, expected: expected,
             data: 32'd0, mask: 32'd0};
  endfunction

  function automatic burst_step_t burst_read(logic [15:0] address, logic [31:0] data, logic [31:0] mask = '1,
                                             int expected = RESULT_OKAY);
    return '{command: '{write: 1'b0, address: address, size: 3'd2, data: 32'd0}, expected: expected,
             data: data, mask: mask};
  endfunction

  // Each address phase overlaps the data phase of the access before it
  task automatic ahb_burst(input burst_step_t steps[$]);
    longint      first;
    longint      last;
    int          result;
    logic [31:0] data;
    ahb_back_to_back = 1;
    foreach (steps[index]) begin
      last = ahb_submit(steps[index].command.write, steps[index].command.address, steps[index].command.size,
                        steps[index].command.data);
    end
    first = last - longint'(steps.size()) + 1;
    while (ahb_completed < last) begin
      @(posedge fabric_clk);
    end
    ahb_back_to_back = 0;
    foreach (steps[index]) begin
      result = ahb_result_log[first + longint'(index)];
      data   = ahb_data_log[first + longint'(index)];
      if (result != steps[index].expected
          || (result == RESULT_OKAY && (data & steps[index].mask) != (steps[index].data & steps[index].mask))) begin
        fail($sformatf("back-to-back %s of %h answered %s with %h, expected %s with %h (mask %h)",
                       steps[index].command.write ? "write" : "read", steps[index].command.address,
                       result_name(result), data, result_name(steps[index].expected), steps[index].data,
                       steps[index].mask));
      end
    end
    ahb_data_log.delete();
    ahb_result_log.delete();
  endtask

  // Edge that ends the last AHB-Lite address phase, and its address
  real         address_phase_time;
  logic [15:0] address_phase_address;

  always @(negedge fabric_clk) begin
    if (ahb_hsel && ahb_htrans[1] && ahb_hreadyout) begin
      address_phase_time    = $realtime + FABRIC_PERIOD / 2.0;
      address_phase_address = ahb_haddr;
    end
  end

  task automatic write_irq_enable(input logic [7:0] enable);
    set_irq_enable(enable);
    ahb_write(REG_IRQ_ENABLE, 32'(enable));
  endtask

  task automatic read_state(input int k, output logic [2:0] state, output logic [31:0] status);
    ahb_read(ctx_status(k), status);
    state = status[2:0];
  endtask

  // ===========================================================================
  // Address plan
  // ===========================================================================

  // Host bases, frames and gathered pages sit in separate quarters of the
  // address space, so a request that lands in the wrong place is never
  // mistaken for a right one.
  bit          used_page  [logic [27:0]];
  bit          used_frame [logic [18:0]];
  bit          used_host  [logic [18:0]];
  bit          table_known [CONTEXTS];
  int          valid_list  [CONTEXTS][$];

  function automatic logic [27:0] fresh_page();
    logic [27:0] page;
    do begin
      page = {2'b10, 26'($urandom())};
    end while (used_page.exists(page));
    used_page[page] = 1;
    return page;
  endfunction

  function automatic logic [18:0] fresh_frame();
    logic [18:0] frame;
    do begin
      frame = {2'b01, 17'($urandom())};
    end while (used_frame.exists(frame));
    used_frame[frame] = 1;
    return frame;
  endfunction

  function automatic logic [18:0] fresh_host_base();
    logic [18:0] base;
    do begin
      base = {2'b00, 17'($urandom())};
    end while (used_host.exists(base));
    used_host[base] = 1;
    return base;
  endfunction

  function automatic logic [511:0] random_subpages(int count);
    logic [511:0] chosen = '0;
    int           picked = 0;
    while (picked < count) begin
      int i = int'($urandom_range(511));
      if (!chosen[i]) begin
        chosen[i] = 1'b1;
        picked++;
      end
    end
    return chosen;
  endfunction

  function automatic logic [511:0] first_subpages(int count);
    logic [511:0] chosen = '0;
    for (int i = 0; i < count; i++) begin
      chosen[i] = 1'b1;
    end
    return chosen;
  endfunction

  // Line of subpage i in the read slot sweep. Each mover takes 16 slots of
  // its ring for every subpage of a lone context with no host traffic, so
  // line 16m + i/32 of the 128 subpages with i/8 mod 4 equal to m lands in
  // a different slot of mover m, whatever slot the context starts from.
  function automatic int sweep_line(int i);
    return MOVER_LINES * ((i / 8) % MOVERS) + i / 32;
  endfunction

  // ===========================================================================
  // Context control
  // ===========================================================================

  // Writes the context registers and every gather entry that differs from
  // what the table is known to hold.
  task automatic load_context(input int k, input bit split, input logic [18:0] host_base,
                              input logic [18:0] frame_base, input logic [511:0] valid,
                              input logic [511:0] zero = '0);
    forget_context(k);
    context_split[k]      = split;
    context_host_base[k]  = host_base;
    context_frame_base[k] = frame_base;
    ahb_write(ctx_mode(k), {31'($urandom()), split});
    ahb_write(ctx_host_base(k), {13'($urandom()), host_base});
    ahb_write(ctx_frame_base(k), {13'($urandom()), frame_base});
    valid_list[k].delete();
    for (int i = 0; i < SUBPAGES; i++) begin
      logic [31:0] entry;
      if (valid[i]) begin
        entry = {1'b1, zero[i], 2'($urandom()), fresh_page()};
        valid_list[k].push_back(i);
      end else if (table_known[k] && !gather[k][i][31]) begin
        entry = gather[k][i];
      end else begin
        entry = {1'b0, 31'($urandom())};
      end
      if (!table_known[k] || entry != gather[k][i]) begin
        ahb_write(gather_address(k, i), entry);
      end
      gather[k][i] = entry;
    end
    table_known[k] = 1;
  endtask

  // A fresh start allocates its first subpage 19 cycles after the START at
  // the earliest, which is later than the write's response can cross back,
  // so no subpage may have been read when the write completes.
  task automatic start_context(input int k, input bit fresh);
    start_context_model(k, fresh);
    ahb_write(ctx_cmd(k), CMD_START);
    if (fresh) begin
      confirm_state(k, STEER);
      for (int i = 0; i < SUBPAGES; i++) begin
        if (first_access[k][i] >= 0) begin
          fail($sformatf("context %0d subpage %0d was read before the fresh START completed", k, i));
          break;
        end
      end
    end
  endtask

  function automatic void start_context_model(int k, bit fresh);
    hpe_tb_pkg::start_context(k, fresh);
  endfunction

  task automatic release_context(input int k);
    steer_state[k] = EITHER;
    ahb_write(ctx_cmd(k), CMD_RELEASE);
    confirm_state(k, PASS);
    copying[k] = 0;
  endtask

  // Waits until every context in the mask has raised its status bit. Each
  // bit is cleared once seen, so irq falls between contexts.
  task automatic wait_contexts(input logic [7:0] mask, input longint limit);
    logic [7:0]  seen = '0;
    logic [31:0] status;
    longint      deadline = core_cycle + limit;
    while ((seen & mask) != mask) begin
      while (!irq && core_cycle < deadline) begin
        @(posedge fabric_clk);
      end
      if (core_cycle >= deadline) begin
        fail($sformatf("contexts %b did not finish within %0d cycles (seen %b)", mask, limit, seen));
        return;
      end
      ahb_read(REG_IRQ_STATUS, status);
      if (status[31:8] != '0) begin
        fail($sformatf("IRQ_STATUS reserved bits read %h", status));
      end
      seen = seen | status[7:0];
      for (int k = 0; k < CONTEXTS; k++) begin
        if (status[k] && mask[k]) begin
          check_drained(k, "its IRQ_STATUS bit is seen");
        end
      end
      if (status[7:0] != '0) begin
        ahb_write(REG_IRQ_STATUS, status);
      end else begin
        fail("irq was high with IRQ_STATUS reading 0");
        repeat (8) @(posedge fabric_clk);
      end
    end
    repeat (4) @(posedge fabric_clk);
    if (irq && (irq_allowed & ~mask) == '0) begin
      fail("irq stayed high after IRQ_STATUS was cleared");
    end
  endtask

  // A context reaches DONE or STOPPED only once none of its subpages is in
  // flight, so the movers must be done with it by the time the bench sees it
  function automatic void check_drained(int k, string seen_by);
    for (int i = 0; i < SUBPAGES; i++) begin
      if (subpage_busy(k, i)) begin
        fail($sformatf("context %0d subpage %0d still has mover traffic when %s", k, i, seen_by));
        return;
      end
    end
  endfunction

  task automatic read_tracker(input int k, output logic [1:0] codes [SUBPAGES]);
    logic [31:0] word;
    for (int j = 0; j < 32; j++) begin
      ahb_read(tracker_address(k, j), word);
      for (int n = 0; n < 16; n++) begin
        codes[16 * j + n] = word[2 * n +: 2];
      end
    end
  endtask

  // Checks a context that reached DONE or STOPPED: its status, tracker,
  // mover traffic and the data behind its final steering.
  task automatic finish_context(input int k, input logic [2:0] expected_state, input bit exact_counts = 0,
                                input bit fresh_run = 1);
    logic [31:0] status;
    logic [2:0]  state;
    logic [1:0]  codes [SUBPAGES];
    read_state(k, state, status);
    if (state == STATE_DONE || state == STATE_STOPPED) begin
      check_drained(k, "CTX_STATUS shows it finished");
    end
    copying[k] = 0;
    read_tracker(k, codes);
    context_checks::finished(k, expected_state, status, codes, exact_counts, fresh_run);
  endtask

  // ===========================================================================
  // Host traffic
  // ===========================================================================

  bit         traffic_on;
  int         traffic_percent;
  int         traffic_write_percent;
  int         traffic_target_percent;
  logic [7:0] traffic_contexts;

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  function automatic void push_request(logic [39:0] address, bit write);
    host_request_t request;
    request.address = address;
    request.opcode  = write ? 4'(8 + $urandom_range(7)) : 4'($urandom_range(7));
    host_requests.push_back(request);
  endfunction

  function automatic logic [39:0] subpage_address(int k, int i, int line);
    return {context_host_base[k], 9'(i), 6'(line), 6'($urandom())};
  endfunction

  function automatic logic [39:0] traffic_address();
    int k;
    int tries = 0;
    int roll = int'($urandom_range(99));
    do begin
      k = int'($urandom_range(CONTEXTS - 1));
      tries++;
    end while (!traffic_contexts[k] && tries < 64);
    if (roll < 6 || valid_list[k].size() == 0) begin
      return {2'b11, 38'($urandom())} & ~40'h3F | 40'($urandom_range(63));
    end
    if (roll < 12) begin
      int i = int'($urandom_range(511));
      return subpage_address(k, i, int'($urandom_range(63)));
    end
    if (roll < 12 + traffic_target_percent) begin
      int active[$];
      foreach (valid_list[k][index]) begin
        if (subpage_active(k, valid_list[k][index])) begin
          active.push_back(valid_list[k][index]);
        end
      end
      if (active.size() != 0) begin
        return subpage_address(k, active[$urandom_range(active.size() - 1)], int'($urandom_range(63)));
      end
    end
    return subpage_address(k, valid_list[k][$urandom_range(valid_list[k].size() - 1)], int'($urandom_range(63)));
  endfunction

  always @(posedge core_tick) begin
    if (traffic_on && host_requests.size() < 2 && chance(traffic_percent)) begin
      push_request(traffic_address(), chance(traffic_write_percent));
    end
  end

  // A read every cycle to a range of subpages of one context, so the
  // redirect holds that context's gather table and the tracker
  bit hits_on;
  int hits_context;
  int hits_first;
  int hits_last;

  always @(posedge core_tick) begin
    if (hits_on && host_requests.size() < 2) begin
      push_request(subpage_address(hits_context, int'($urandom_range(hits_last, hits_first)),
                                   int'($urandom_range(63))), 0);
    end
  end

  task automatic start_hits(input int k, input int first, input int last);
    hits_context = k;
    hits_first   = first;
    hits_last    = last;
    hits_on      = 1;
  endtask

  task automatic start_traffic(input logic [7:0] contexts, input int percent, input int write_percent,
                               input int target_percent = 40);
    traffic_contexts       = contexts;
    traffic_percent        = percent;
    traffic_write_percent  = write_percent;
    traffic_target_percent = target_percent;
    traffic_on             = 1;
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    drain_host(4000);
  endtask

  task automatic drain_host(input int limit);
    int waited = 0;
    while ((host_requests.size() != 0 || host_req_valid || host.pending() != 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("host requests still outstanding after %0d cycles", limit));
    end
  endtask

  // ===========================================================================
  // Memory settings
  // ===========================================================================

  task automatic memory_settings(input int read_min, input int read_max, input int write_min, input int write_max,
                                 input int ready_percent, input int valid_percent, input bit shuffle);
    read_latency_min  = read_min;
    read_latency_max  = read_max;
    write_latency_min = write_min;
    write_latency_max = write_max;
    ar_ready_percent  = ready_percent;
    aw_ready_percent  = ready_percent;
    w_ready_percent   = ready_percent;
    r_valid_percent   = valid_percent;
    b_valid_percent   = valid_percent;
    random_order      = shuffle;
  endtask

  function automatic bit movers_idle();
    for (int mover = 0; mover < MOVERS; mover++) begin
      if (arvalid[mover] || awvalid[mover] || wvalid[mover]) begin
        return 0;
      end
    end
    return !g_memory[0].u_memory.outstanding() && !g_memory[1].u_memory.outstanding()
        && !g_memory[2].u_memory.outstanding() && !g_memory[3].u_memory.outstanding();
  endfunction

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_until_accessed(input int k, input int i, input int limit);
    int waited = 0;
    while (first_access[k][i] < 0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("context %0d subpage %0d was not copied within %0d cycles", k, i, limit));
    end
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  function automatic real random_phase(real period);
    return real'($urandom_range(999)) / 1000.0 * period;
  endfunction

  longint core_reset_asserted;

  task automatic assert_core_reset();
    core_reset_time     = $realtime;
    core_rst_n          = 1'b0;
    core_reset_asserted = fabric_cycle;
    reset_model();
    for (int k = 0; k < CONTEXTS; k++) begin
      table_known[k] = 0;
      valid_list[k].delete();
    end
    fabric_reset();
    set_irq_enable('0);
  endtask

  task automatic release_core_reset();
    core_rst_n         = 1'b1;
    core_reset_seen    = 1;
    core_reset_release = core_cycle;
  endtask

  task automatic assert_fabric_reset();
    fabric_reset_time = $realtime;
    fabric_rst_n      = 1'b0;
  endtask

  task automatic release_fabric_reset();
    fabric_rst_n         = 1'b1;
    fabric_reset_seen    = 1;
    fabric_reset_release = fabric_cycle;
  endtask

  // Minimum lengths: core 16 core and 4 fabric cycles, fabric 8 of each
  task automatic core_reset_pulse();
    #(random_phase(core_period));
    assert_core_reset();
    #(16.0 * core_period + random_phase(core_period));
    release_core_reset();
  endtask

  task automatic fabric_reset_pulse();
    #(random_phase(FABRIC_PERIOD));
    assert_fabric_reset();
    #(8.0 * FABRIC_PERIOD + random_phase(1.0));
    release_fabric_reset();
  endtask

  task automatic both_reset_pulse();
    fork
      core_reset_pulse();
      fabric_reset_pulse();
    join
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // workload
  // ---------------------------------------------------------------------------

  longint irq_rise_cycle;
  logic   irq_seen;

  always @(posedge core_tick) begin
    if (irq && !irq_seen) begin
      irq_rise_cycle = core_cycle;
    end
    irq_seen <= irq;
  end

  task automatic test_workload();
    longint start_cycle;
    load_context(0, 0, fresh_host_base(), fresh_frame(), '1);
    write_irq_enable(8'h01);

    // The START has taken effect by the time its write completes, so the count
    // runs from that fabric edge to the first core edge with irq high. The
    // irq synchronizer adds up to 3 fabric cycles at the end, which roughly
    // offsets the acknowledge crossing left out at the start.
    start_context(0, 1);
    start_cycle    = core_cycle;
    irq_rise_cycle = -1;
    wait_contexts(8'h01, 40000);
    if (irq_rise_cycle < 0) begin
      fail("irq never rose");
    end
    $display("FIGURE collapse_cycles %0d", irq_rise_cycle - start_cycle);
    $display("collapse of 512 subpages: %0d cycles, %0.3f lines per cycle", irq_rise_cycle - start_cycle,
             real'(SUBPAGES * LINES) / real'(irq_rise_cycle - start_cycle));
    finish_context(0, STATE_DONE, 1);
    release_context(0);
  endtask

  // ---------------------------------------------------------------------------
  // split
  // ---------------------------------------------------------------------------

  task automatic test_split();
    longint start_cycle;
    memory_settings(30, 50, 1, 20, 70, 80, 1);
    fwd_ready_percent = 90;
    load_context(3, 1, fresh_host_base(), fresh_frame(), random_subpages(40));
    write_irq_enable(8'h08);
    start_context(3, 1);
    start_cycle = core_cycle;
    start_traffic(8'h08, 20, 40);
    wait_contexts(8'h08, 20000);
    stop_traffic();
    $display("split of 40 subpages at read latency 30 to 50: %0d cycles", core_cycle - start_cycle);
    finish_context(3, STATE_DONE);
    release_context(3);

    held_read_sweep();
  endtask

  // One read a subpage on every mover is held until the writer has waited
  // for it, and the read issued after it returns first, so the writer waits
  // at that slot while a later slot of its ring fills. A lone context with no
  // host traffic takes 16 slots of each mover's ring for every subpage, and
  // the held line moves on by one every eight subpages, so 128 subpages hold
  // each of the 128 slots once, whatever slot the ring starts from. Eight
  // more keep a held read behind the last of them.
  localparam int HELD_SWEEP    = 128;
  localparam int HELD_SUBPAGES = HELD_SWEEP + 8;
  localparam int HELD_BLOCKS   = HELD_SWEEP / MOVER_LINES;

  task automatic held_read_sweep();
    int overtakes [MOVERS];
    memory_settings(2, 6, 1, 4, 100, 100, 0);
    load_context(2, 1, fresh_host_base(), fresh_frame(), first_subpages(HELD_SUBPAGES));
    for (int i = 0; i < HELD_SUBPAGES; i++) begin
      for (int mover = 0; mover < MOVERS; mover++) begin
        r_hold[{old_page(2, i), 6'(MOVER_LINES * mover + (i / HELD_BLOCKS) % MOVER_LINES)}] = 1;
      end
    end
    g_memory[0].u_memory.overtakes = 0;
    g_memory[1].u_memory.overtakes = 0;
    g_memory[2].u_memory.overtakes = 0;
    g_memory[3].u_memory.overtakes = 0;
    write_irq_enable(8'h04);
    start_context(2, 1);
    wait_contexts(8'h04, 20000);
    finish_context(2, STATE_DONE, 1);
    release_context(2);
    if (r_hold.size() != 0) begin
      fail($sformatf("%0d held reads were never issued", r_hold.size()));
    end

    // the writer waited at every held slot while a younger one filled
    overtakes[0] = g_memory[0].u_memory.overtakes;
    overtakes[1] = g_memory[1].u_memory.overtakes;
    overtakes[2] = g_memory[2].u_memory.overtakes;
    overtakes[3] = g_memory[3].u_memory.overtakes;
    for (int mover = 0; mover < MOVERS; mover++) begin
      if (overtakes[mover] < HELD_SWEEP) begin
        fail($sformatf("mover %0d waited at %0d held slots while a younger one filled, expected %0d", mover,
                       overtakes[mover], HELD_SWEEP));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // contexts
  // ---------------------------------------------------------------------------

  task automatic test_contexts();
    memory_settings(5, 20, 1, 8, 90, 90, 1);
    fwd_ready_percent = 95;
    for (int k = 0; k < CONTEXTS; k++) begin
      load_context(k, k[0], fresh_host_base(), fresh_frame(), random_subpages(24));
    end
    write_irq_enable(8'hFF);
    for (int k = 0; k < CONTEXTS; k++) begin
      start_context_model(k, 1);
    end
    for (int k = 0; k < CONTEXTS; k++) begin
      ahb_write(ctx_cmd(k), CMD_START);
      confirm_state(k, STEER);
    end
    start_traffic(8'hFF, 35, 40);
    wait_contexts(8'hFF, 30000);
    stop_traffic();
    for (int k = 0; k < CONTEXTS; k++) begin
      finish_context(k, STATE_DONE);
    end
    ahb_check(REG_ACTIVE, 32'hFF);
    for (int k = 0; k < CONTEXTS; k++) begin
      release_context(k);
    end
    ahb_check(REG_ACTIVE, 32'h00);
  endtask

  // ---------------------------------------------------------------------------
  // host_traffic
  // ---------------------------------------------------------------------------

  task automatic test_host_traffic();
    int latencies[4] = '{10, 30, 60, 90};
    logic [18:0] host_base = fresh_host_base();
    write_irq_enable(8'h02);
    foreach (latencies[phase]) begin
      longint start_cycle;
      longint cycles;
      memory_settings(latencies[phase], latencies[phase], 2, 6, 100, 100, 1);
      visibility_min    = 1;
      visibility_max    = T_VIS;
      fwd_ready_percent = 90;
      load_context(1, 0, host_base, fresh_frame(), random_subpages(32));
      start_context(1, 1);
      start_cycle = core_cycle;
      start_traffic(8'h02, 40, 60, 60);
      wait_contexts(8'h02, 20000);
      cycles = core_cycle - start_cycle;
      stop_traffic();
      $display("copy rate at read latency %0d: %0.3f lines per cycle over %0d cycles", latencies[phase],
               real'(32 * LINES) / real'(cycles), cycles);
      finish_context(1, STATE_DONE);
      release_context(1);
    end
  endtask

  // ---------------------------------------------------------------------------
  // races
  // ---------------------------------------------------------------------------

  // A write to each held subpage lands at a different offset from its last
  // write response, so one of them meets the response in the same cycle.
  task automatic race_last_response();
    logic [18:0] frame = fresh_frame();
    memory_settings(1, 1, 1, 1, 100, 100, 0);
    load_context(0, 0, fresh_host_base(), frame, first_subpages(8));
    for (int i = 0; i < 8; i++) begin
      b_hold[{frame, 9'(i), 6'd63}] = 1;
    end
    start_context(0, 1);
    for (int i = 0; i < 8; i++) begin
      int     waited = 0;
      longint accepted_before;
      longint accept_cycle;
      while (response_count[0][i] < LINES - 1 && waited < 4000) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 4000) begin
        fail($sformatf("subpage %0d never reached its last write response", i));
      end
      fwd_ready_low   = 1;
      accepted_before = accepted_total;
      push_request(subpage_address(0, i, (7 * i) % LINES), 1);
      waited = 0;
      while (accepted_total == accepted_before && waited < 200) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 200) begin
        fail($sformatf("write to held subpage %0d was not accepted", i));
      end
      accept_cycle = core_cycle;
      while (core_cycle < accept_cycle + longint'(i)) begin
        @(posedge core_clk);
      end
      b_hold.delete({frame, 9'(i), 6'd63});
      wait_cycles(12);

      // The next subpage is already waiting, so the write must leave before
      // host_fwd_ready is held low again.
      fwd_ready_low = 0;
      drain_host(400);
    end
    wait_contexts(8'h01, 8000);
    finish_context(0, STATE_DONE);
    release_context(0);
  endtask

  // A write every cycle to one subpage, then a write every 20 cycles to
  // one line. Each subpage must still commit, and its held writes go on.
  task automatic race_write_stream();
    logic [1:0] codes [SUBPAGES];
    logic [31:0] word;
    memory_settings(4, 12, 1, 4, 100, 100, 1);
    load_context(0, 0, fresh_host_base(), fresh_frame(), first_subpages(16));
    start_context(0, 1);
    wait_until_accessed(0, 4, 4000);
    for (int cycle = 0; cycle < 400; cycle++) begin
      push_request(subpage_address(0, 4, int'($urandom_range(63))), 1);
      @(posedge core_clk);
    end
    drain_host(4000);
    wait_contexts(8'h01, 8000);
    finish_context(0, STATE_DONE);
    release_context(0);

    load_context(0, 0, fresh_host_base(), fresh_frame(), first_subpages(16));
    start_context(0, 1);
    wait_until_accessed(0, 6, 4000);
    for (int count = 0; count < 40; count++) begin
      push_request(subpage_address(0, 6, 0), 1);
      wait_cycles(20);
      if (count == 30) begin
        ahb_read(tracker_address(0, 0), word);
        if (word[13:12] != CODE_NEW) begin
          fail($sformatf("subpage 6 under a write every 20 cycles has code %0d after 600 cycles", word[13:12]));
        end
      end
    end
    drain_host(4000);
    wait_contexts(8'h01, 8000);
    finish_context(0, STATE_DONE);
    release_context(0);
  endtask

  // Split with the host base on the frame: writes that pass through just
  // before the START land on the old page, and reach the movers late.
  task automatic race_write_before_start();
    logic [18:0] frame = fresh_frame();
    memory_settings(1, 1, 1, 1, 100, 100, 0);
    load_context(0, 1, frame, frame, first_subpages(4));
    visibility_min = T_VIS;
    visibility_max = T_VIS;
    fork
      begin
        for (int line = 0; line < 24; line++) begin
          push_request(subpage_address(0, line % 2, line), 1);
          @(posedge core_clk);
        end
      end
      begin
        wait_cycles(6);
        start_context(0, 1);
      end
    join
    drain_host(4000);
    wait_contexts(8'h01, 8000);
    visibility_min = 1;
    visibility_max = T_VIS;
    finish_context(0, STATE_DONE);
    release_context(0);
  endtask

  // Host reads around a subpage that commits ERROR must stay on its old page
  task automatic race_error_commit();
    logic [18:0] frame = fresh_frame();
    int          waited = 0;
    memory_settings(2, 6, 1, 3, 100, 100, 0);
    load_context(0, 0, fresh_host_base(), frame, first_subpages(4));
    read_error[{gather[0][2][27:0], 6'd10}] = SLVERR;
    start_context(0, 1);
    while (waited < 6000 && !irq) begin
      if (host_requests.size() < 2) begin
        push_request(subpage_address(0, 2, int'($urandom_range(63))), 0);
      end
      @(posedge core_clk);
      waited++;
    end
    for (int count = 0; count < 40; count++) begin
      push_request(subpage_address(0, 2, int'($urandom_range(63))), 0);
      @(posedge core_clk);
    end
    drain_host(4000);
    wait_contexts(8'h01, 8000);
    finish_context(0, STATE_DONE);
    release_context(0);
  endtask

  // Fresh start with the first subpages held by their last write response,
  // returning once the eight in-flight entries wait for nothing else
  task automatic hold_first_entries(input logic [18:0] frame, input int valid, input int held);
    int waited;
    load_context(0, 0, fresh_host_base(), frame, first_subpages(valid));
    for (int i = 0; i < held; i++) begin
      b_hold[{frame, 9'(i), 6'd63}] = 1;
    end
    start_context(0, 1);
    for (int i = 0; i < ENTRIES; i++) begin
      waited = 0;
      while (response_count[0][i] < LINES - 1 && waited < 4000) begin
        @(posedge core_clk);
        waited++;
      end
    end
  endtask

  // Each host write here reaches the mover reads exactly T_VIS cycles after
  // it leaves host_fwd, the latest that is allowed. Subpages 0 to 7 fill the
  // eight in-flight entries and are held, so subpage 8 + j is allocated to
  // entry j only when the hold on subpage j is let go, at a fixed delay.
  // Line 12 of subpage 8 + j is written some cycles before that, and the copy
  // must read line 12 again once the write is visible.
  task automatic race_window_at_allocation();
    logic [18:0] frame;
    memory_settings(1, 2, 1, 2, 100, 100, 0);
    visibility_min = T_VIS;
    visibility_max = T_VIS;

    // Every subpage stays held, so each allocation comes at the same delay
    // after its release, and over the rounds the writes sit in the window
    // at every age when their subpages are allocated.
    for (int round = 0; round < T_VIS / ENTRIES; round++) begin
      frame = fresh_frame();
      hold_first_entries(frame, 2 * ENTRIES, 2 * ENTRIES);
      for (int j = 0; j < ENTRIES; j++) begin
        push_request(subpage_address(0, ENTRIES + j, 12), 1);
        drain_host(200);
        wait_cycles(ENTRIES * round + j);
        b_hold.delete({frame, 9'(j), 6'd63});
        wait_until_accessed(0, ENTRIES + j, 400);
      end
      for (int i = ENTRIES; i < 2 * ENTRIES; i++) begin
        b_hold.delete({frame, 9'(i), 6'd63});
      end
      wait_contexts(8'h01, 8000);
      finish_context(0, STATE_DONE);

      // A write well inside the window makes exactly its own line dirty
      for (int j = 0; j < ENTRIES; j++) begin
        if (ENTRIES * round + j <= T_VIS - 12 && read_count[0][ENTRIES + j] != LINES + 1) begin
          fail($sformatf("subpage %0d, written %0d cycles before its allocation was let go, took %0d reads, expected %0d",
                         ENTRIES + j, ENTRIES * round + j, read_count[0][ENTRIES + j], LINES + 1));
        end
      end
      release_context(0);
    end

    // Subpage 8, written just before it takes entry e, is not held. Its first
    // round ends before the write has left the window, so its recopy round
    // must wait for the write to become visible.
    for (int e = 0; e < ENTRIES; e++) begin
      frame = fresh_frame();
      hold_first_entries(frame, ENTRIES + 1, ENTRIES);
      push_request(subpage_address(0, ENTRIES, 12), 1);
      drain_host(200);
      b_hold.delete({frame, 9'(e), 6'd63});
      wait_until_accessed(0, ENTRIES, 400);
      for (int i = 0; i < ENTRIES; i++) begin
        b_hold.delete({frame, 9'(i), 6'd63});
      end
      wait_contexts(8'h01, 8000);
      finish_context(0, STATE_DONE);
      release_context(0);
    end
    visibility_min = 1;
    visibility_max = T_VIS;
  endtask

  // Reads of each mover by subpage of one context, for the order of jobs
  bit     order_watch;
  int     order_context;
  longint mover_first  [MOVERS][SUBPAGES];
  longint mover_recopy [MOVERS][SUBPAGES];
  int     mover_reads  [MOVERS][SUBPAGES];

  always @(posedge core_tick) begin
    if (order_watch) begin
      for (int mover = 0; mover < MOVERS; mover++) begin
        int k;
        int i;
        bit is_new;
        if (arvalid_sampled[mover] && arready[mover] && owner_of(araddr_sampled[mover], k, i, is_new)
            && k == order_context && !is_new) begin
          if (mover_reads[mover][i] == 0) begin
            mover_first[mover][i] = core_cycle;
          end
          mover_reads[mover][i]++;
          if (mover_reads[mover][i] == MOVER_LINES + 1) begin
            mover_recopy[mover][i] = core_cycle;
          end
        end
      end
    end
  end

  // A full-rate copy in which every second subpage takes one host write
  // during its first round. Once that round has ended and the write has been
  // visible for T_VIS cycles, the recopy goes to its mover ahead of every new
  // subpage not yet offered, so at most the two jobs queued in the mover and
  // the one offer in hand start there before it.
  localparam int ORDER_SUBPAGES = 64;
  localparam int ORDER_AHEAD    = 3;
  localparam int ORDER_SETTLE   = 4;

  task automatic race_recopy_order();
    int     targets   [$];
    bit     written   [int];
    longint forwarded [int];
    longint round_end [int];
    int     line      [int];
    int     most_ahead = 0;
    int     waited     = 0;

    memory_settings(1, 1, 1, 1, 100, 100, 0);
    load_context(0, 0, fresh_host_base(), fresh_frame(), first_subpages(ORDER_SUBPAGES));
    foreach (valid_list[0][index]) begin
      int i = valid_list[0][index];
      for (int mover = 0; mover < MOVERS; mover++) begin
        mover_first[mover][i]  = -1;
        mover_recopy[mover][i] = -1;
        mover_reads[mover][i]  = 0;
      end
      if (i >= 2 && i < ORDER_SUBPAGES - 8 && i % 2 == 0) begin
        targets.push_back(i);
        forwarded[i] = -1;
        round_end[i] = -1;
        line[i]      = int'($urandom_range(LINES - 1));
      end
    end
    order_context = 0;
    order_watch   = 1;
    start_context(0, 1);

    // one write per target, just after its first read
    while (!irq && waited < 8000) begin
      foreach (targets[index]) begin
        int i = targets[index];
        if (!written.exists(i) && first_access[0][i] >= 0) begin
          push_request(subpage_address(0, i, line[i]), 1);
          written[i] = 1;
        end
        if (forwarded[i] < 0 && host_written[0][i]) begin
          forwarded[i] = core_cycle;
        end
        if (round_end[i] < 0 && response_count[0][i] >= LINES) begin
          round_end[i] = last_response[0][i];
        end
      end
      @(posedge core_clk);
      waited++;
    end
    order_watch = 0;
    wait_contexts(8'h01, 8000);

    foreach (targets[index]) begin
      int     i     = targets[index];
      int     mover = line[i] / MOVER_LINES;
      int     ahead = 0;
      longint ready;
      if (forwarded[i] < 0 || round_end[i] < 0 || mover_recopy[mover][i] < 0) begin
        fail($sformatf("subpage %0d took no recopy of line %0d after a host write in its first round", i,
                       line[i]));
        continue;
      end
      ready = (round_end[i] > forwarded[i] + T_VIS ? round_end[i] : forwarded[i] + T_VIS) + ORDER_SETTLE;
      foreach (valid_list[0][other]) begin
        int j = valid_list[0][other];
        if (mover_first[mover][j] > ready && mover_first[mover][j] < mover_recopy[mover][i]) begin
          ahead++;
        end
      end
      if (ahead > most_ahead) begin
        most_ahead = ahead;
      end
      if (ahead > ORDER_AHEAD) begin
        fail($sformatf("subpage %0d: %0d new subpages started on mover %0d between cycle %0d, when its recopy could start, and the recopy at %0d",
                       i, ahead, mover, ready, mover_recopy[mover][i]));
      end
    end
    $display("recopies under a full-rate copy: at most %0d new subpages started ahead of one", most_ahead);
    finish_context(0, STATE_DONE);
    release_context(0);
  endtask

  task automatic test_races();
    write_irq_enable(8'h01);
    race_last_response();
    race_write_stream();
    race_write_before_start();
    race_error_commit();
    race_window_at_allocation();
    race_recopy_order();
  endtask

  // ---------------------------------------------------------------------------
  // errors
  // ---------------------------------------------------------------------------

  task automatic test_errors();
    logic [31:0] status;
    logic [2:0]  state;
    memory_settings(5, 15, 1, 6, 80, 90, 1);
    load_context(0, 0, fresh_host_base(), fresh_frame(), first_subpages(12));
    load_context(1, 1, fresh_host_base(), fresh_frame(), first_subpages(8));
    read_error[{old_page(0, 2), 6'd5}]   = SLVERR;
    read_error[{old_page(0, 5), 6'd20}]  = DECERR;
    read_error[{old_page(0, 10), 6'd1}]  = EXOKAY;
    write_error[{new_page(0, 7), 6'd40}] = SLVERR;
    write_error[{new_page(0, 9), 6'd63}] = DECERR;
    read_error[{old_page(1, 1), 6'd33}]  = SLVERR;
    write_error[{new_page(1, 4), 6'd17}] = DECERR;
    write_irq_enable(8'h03);
    start_context(0, 1);
    start_context(1, 1);
    start_traffic(8'h03, 25, 40);
    wait_contexts(8'h03, 12000);
    stop_traffic();
    finish_context(0, STATE_DONE);
    finish_context(1, STATE_DONE);

    // every subpage once more, through the final steering
    for (int k = 0; k < 2; k++) begin
      foreach (valid_list[k][index]) begin
        push_request(subpage_address(k, valid_list[k][index], int'($urandom_range(63))), 0);
      end
    end
    drain_host(4000);

    // Resume: only the failed subpages are copied again, and this time
    // without an error. ERROR still holds the commits of the run before.
    start_context(0, 0);
    start_context(1, 0);
    for (int k = 0; k < 2; k++) begin
      read_state(k, state, status);
      if (!status[8]) begin
        fail($sformatf("context %0d CTX_STATUS reads %h right after a resume, ERROR cleared", k, status));
      end
    end
    wait_contexts(8'h03, 12000);
    finish_context(0, STATE_DONE, 0, 0);
    finish_context(1, STATE_DONE, 0, 0);
    release_context(0);
    release_context(1);

    // one read error a subpage, in every read slot of every mover. The read
    // latency keeps enough subpages in flight to use the upper entries too.
    memory_settings(40, 60, 1, 10, 90, 90, 1);
    load_context(2, 0, fresh_host_base(), fresh_frame(), '1);
    for (int i = 0; i < SUBPAGES; i++) begin
      read_error[{old_page(2, i), 6'(sweep_line(i))}] = i[5] ? DECERR : SLVERR;
    end
    write_irq_enable(8'h04);
    start_context(2, 1);
    wait_contexts(8'h04, 30000);
    finish_context(2, STATE_DONE, 1);
    release_context(2);

    early_write_errors();
  endtask

  // One write error a subpage on the first line of a single mover, each mover
  // taking eight subpages in a row so that its errors meet every entry. At one
  // write latency the responses return in order, so the error always has the
  // other 15 responses of its job behind it and only the mover's own record
  // of the error can make the subpage commit ERROR. The read latency keeps
  // all eight entries in flight.
  localparam int EARLY_ERROR_SUBPAGES = 64;

  task automatic early_write_errors();
    logic [7:0] covered [MOVERS];
    memory_settings(100, 120, 4, 4, 100, 100, 0);
    load_context(3, 0, fresh_host_base(), fresh_frame(), first_subpages(EARLY_ERROR_SUBPAGES));
    for (int i = 0; i < EARLY_ERROR_SUBPAGES; i++) begin
      int mover = (i / ENTRIES) % MOVERS;
      write_error[{new_page(3, i), 6'(MOVER_LINES * mover)}] = i[0] ? DECERR : SLVERR;
    end
    g_memory[0].u_memory.early_error_entries = '0;
    g_memory[1].u_memory.early_error_entries = '0;
    g_memory[2].u_memory.early_error_entries = '0;
    g_memory[3].u_memory.early_error_entries = '0;
    write_irq_enable(8'h08);
    start_context(3, 1);
    wait_contexts(8'h08, 20000);
    finish_context(3, STATE_DONE, 1);
    release_context(3);

    // every entry of every mover took an error ahead of its job's last response
    covered[0] = g_memory[0].u_memory.early_error_entries;
    covered[1] = g_memory[1].u_memory.early_error_entries;
    covered[2] = g_memory[2].u_memory.early_error_entries;
    covered[3] = g_memory[3].u_memory.early_error_entries;
    for (int mover = 0; mover < MOVERS; mover++) begin
      if (covered[mover] != '1) begin
        fail($sformatf("mover %0d took a write error ahead of its job's last response only in entries %b", mover,
                       covered[mover]));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // resets
  // ---------------------------------------------------------------------------

  // An access that meets a core reset must end, with ERROR unless it
  // finished before the fabric side could see the reset.
  task automatic access_across_reset(input int kind);
    logic [31:0] data;
    int          result;
    longint      ended_at;
    fork
      begin
        ahb_transfer(1'b0, ctx_host_base(1), 3'd2, 32'd0, data, result);
        ended_at = ahb_completed_cycle;
      end
      begin
        #(real'($urandom_range(15000)) / 1000.0);
        case (kind)
          0:       core_reset_pulse();
          1:       fabric_reset_pulse();
          default: both_reset_pulse();
        endcase
      end
    join
    if (kind == 0 && result == RESULT_OKAY && ended_at > core_reset_asserted + 3) begin
      fail("an AHB-Lite access in flight at a core reset ended OKAY");
    end
    if (kind != 0 && result != RESULT_DROPPED && ended_at > fabric_reset_release) begin
      fail("an AHB-Lite access across a fabric reset completed");
    end

    // first cycle after the reset, which ends two fabric edges after release
    if (kind != 0) begin
      repeat (2) @(posedge fabric_clk);
    end
    ahb_transfer(1'b0, REG_ACTIVE, 3'd2, 32'd0, data, result);
    if (result == RESULT_DROPPED || (result == RESULT_OKAY && kind != 1 && data != 32'd0)) begin
      fail($sformatf("access right after reset answered %s with %h", result_name(result), data));
    end
    if (kind == 1 && result != RESULT_OKAY) begin
      fail("access right after a fabric reset alone answered ERROR");
    end
  endtask

  task automatic check_idle_after_core_reset();
    wait_cycles(40);
    ahb_check(REG_ACTIVE, 32'd0);
    ahb_check(REG_IRQ_STATUS, 32'd0);
    for (int k = 0; k < CONTEXTS; k++) begin
      ahb_check(ctx_status(k), {29'd0, STATE_IDLE}, 32'h7);
    end
    if (!movers_idle()) begin
      fail("mover traffic after a core reset with every context IDLE");
    end
  endtask

  task automatic test_resets();
    logic [18:0] base_one;
    logic [31:0] data;
    int          result;

    // power-up from the bench's random start, first-cycle access
    ahb_transfer(1'b0, REG_ACTIVE, 3'd2, 32'd0, data, result);
    if (result == RESULT_DROPPED) begin
      fail("first access after power-up was dropped");
    end
    push_request({2'b11, 38'h12_3456_7800}, 0);
    drain_host(200);

    // core reset alone in mid-copy, with host traffic and an access in flight
    memory_settings(10, 30, 1, 6, 90, 90, 1);
    load_context(0, 0, fresh_host_base(), fresh_frame(), random_subpages(24));
    write_irq_enable(8'h01);
    start_context(0, 1);
    start_traffic(8'h01, 30, 40);
    wait_cycles(300);
    access_across_reset(0);
    traffic_on = 0;
    push_request({2'b11, 38'h00_0000_1000}, 1);
    drain_host(400);
    check_idle_after_core_reset();

    // fabric reset alone, while a copy runs
    base_one = fresh_host_base();
    ahb_write(ctx_host_base(1), 32'(base_one));
    load_context(0, 0, fresh_host_base(), fresh_frame(), random_subpages(24));
    write_irq_enable(8'h01);
    start_context(0, 1);
    start_traffic(8'h01, 30, 40);
    for (int round = 0; round < 4; round++) begin
      logic [18:0] written = fresh_host_base();
      access_across_reset(1);
      fork
        begin
          ahb_transfer(1'b1, ctx_host_base(1), 3'd2, 32'(written), data, result);
        end
        begin
          #(real'($urandom_range(12000)) / 1000.0);
          fabric_reset_pulse();
        end
      join
      repeat (2) @(posedge fabric_clk);
      ahb_read(ctx_host_base(1), data);
      if (data[18:0] != base_one && data[18:0] != written) begin
        fail($sformatf("CTX_HOST_BASE reads %h after a write cut by a fabric reset", data));
      end
      base_one = data[18:0];
    end
    wait_contexts(8'h01, 20000);
    stop_traffic();
    finish_context(0, STATE_DONE);
    release_context(0);

    // both together at the minimum lengths, at random points of a crossing
    for (int round = 0; round < 3; round++) begin
      access_across_reset(2);
      check_idle_after_core_reset();
    end
    for (int round = 0; round < 2; round++) begin
      access_across_reset(0);
      check_idle_after_core_reset();
    end

    // the engine still works
    push_request({2'b11, 38'h00_0000_2040}, 0);
    drain_host(200);
    ahb_write(ctx_frame_base(2), 32'h0001_2345);
    ahb_check(ctx_frame_base(2), 32'h0001_2345);

    fabric_reset_sweep();
    core_reset_sweep();
  endtask

  // A fabric reset at each half nanosecond of a gather table read. The table
  // access keeps the core side busy for several cycles after it has seen
  // the request, so some resets drop the request while the core completes
  // the access, and the next access must still get its own answer.
  task automatic fabric_reset_sweep();
    logic [31:0] entry = $urandom();
    logic [31:0] data;
    int          result;
    longint      ended_at;
    ahb_write(gather_address(5, 7), entry);
    for (int step = 0; step < 32; step++) begin
      fork
        begin
          ahb_transfer(1'b0, gather_address(5, 7), 3'd2, 32'd0, data, result);
          ended_at = ahb_completed_cycle;
        end
        begin
          #(0.5 * real'(step) + random_phase(0.5));
          assert_fabric_reset();
          #(8.0 * FABRIC_PERIOD + random_phase(1.0));
          release_fabric_reset();
        end
      join
      if (result == RESULT_ERROR || (result == RESULT_OKAY && (data != entry || ended_at > fabric_reset_release))) begin
        fail($sformatf("gather read cut by a fabric reset %0.1f ns after its start answered %s with %h",
                       0.5 * real'(step), result_name(result), data));
      end
      repeat (2) @(posedge fabric_clk);
      ahb_read(ctx_frame_base(2), data);
      if (data != 32'h0001_2345) begin
        fail($sformatf("CTX_FRAME_BASE 2 reads %h right after a fabric reset, expected 00012345", data));
      end
    end
  endtask

  // A core reset at each 200 ps of an access and of the crossing of its
  // response, first under a read of CTX_HOST_BASE, then under a write to
  // CTX_STATUS. The core side answers a few nanoseconds into the sweep, and
  // the fabric side takes the answer two fabric edges later. An access that
  // ends OKAY must carry its own outcome: the read its data, and the write
  // none, because a write to CTX_STATUS always ends with ERROR. The next
  // access after the reset must be performed.
  localparam int  RESET_STEPS = 80;
  localparam real RESET_FIRST = 3.0;
  localparam real RESET_STEP  = 0.2;

  task automatic core_reset_sweep();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] next_value;
    int          result;
    longint      ended_at;
    bit          read;
    real         offset;
    for (int step = 0; step < 2 * RESET_STEPS; step++) begin
      read   = step < RESET_STEPS;
      offset = RESET_FIRST + RESET_STEP * real'(step % RESET_STEPS);
      value  = {13'd0, 19'($urandom()) | 19'h40000};
      ahb_write(ctx_host_base(6), value);
      @(posedge fabric_clk);
      fork
        begin
          if (read) begin
            ahb_transfer(1'b0, ctx_host_base(6), 3'd2, 32'd0, data, result);
          end else begin
            ahb_transfer(1'b1, ctx_status(6), 3'd2, 32'h0000_0004, data, result);
          end
          ended_at = ahb_completed_cycle;
        end
        begin
          #(offset);
          assert_core_reset();
          #(16.0 * core_period + 0.5);
          release_core_reset();
        end
      join
      if (result == RESULT_DROPPED) begin
        fail($sformatf("%s cut by a core reset %0.1f ns after its start was dropped",
                       read ? "read of CTX_HOST_BASE" : "write to CTX_STATUS", offset));
      end
      if (result == RESULT_OKAY && ended_at > core_reset_asserted + 3) begin
        fail($sformatf("%s cut by a core reset %0.1f ns after its start ended OKAY %0d fabric cycles after the reset",
                       read ? "read of CTX_HOST_BASE" : "write to CTX_STATUS", offset,
                       ended_at - core_reset_asserted));
      end
      if (read && result == RESULT_OKAY && data != value) begin
        fail($sformatf("read of CTX_HOST_BASE cut by a core reset %0.1f ns after its start answered OKAY with %0d, expected %0d",
                       offset, data, value));
      end
      if (!read && result == RESULT_OKAY) begin
        fail($sformatf("write to CTX_STATUS cut by a core reset %0.1f ns after its start answered OKAY", offset));
      end

      // next access, once the fabric side sees the core out of reset
      repeat (12) @(posedge fabric_clk);
      next_value = {13'd0, 19'($urandom())};
      ahb_write(ctx_frame_base(6), next_value);
      ahb_check(ctx_frame_base(6), next_value);
    end
  endtask

  // ---------------------------------------------------------------------------
  // registers
  // ---------------------------------------------------------------------------

  task automatic test_registers();
    logic [31:0]  data;
    logic [31:0]  status;
    logic [2:0]   state;
    logic [18:0]  frame;
    int           result;
    logic [31:0]  value;
    burst_step_t  steps[$];
    logic [1:0]   codes [SUBPAGES];
    logic [1:0]   busy_codes [SUBPAGES];
    longint       start_cycle;
    longint       cycles;
    longint       bubbles;
    longint       bubbles_before;
    bit           reads_done;
    logic [511:0] spread;
    int           loads[2] = '{100, 50};

    // reset values
    ahb_check(REG_CTRL, 32'd0);
    ahb_check(REG_IRQ_STATUS, 32'd0);
    ahb_check(REG_IRQ_ENABLE, 32'd0);
    ahb_check(REG_ACTIVE, 32'd0);
    for (int k = 0; k < CONTEXTS; k++) begin
      ahb_check(ctx_status(k), 32'd0, 32'h7);
      ahb_check(ctx_cmd(k), 32'd0);
    end

    // read and write registers, reserved bits
    ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    ahb_check(REG_IRQ_ENABLE, 32'h0000_00FF);
    ahb_write(REG_IRQ_ENABLE, 32'h0000_005A);
    ahb_check(REG_IRQ_ENABLE, 32'h0000_005A);
    ahb_write(REG_IRQ_ENABLE, 32'h0);
    for (int k = 0; k < CONTEXTS; k++) begin
      logic [31:0] value = $urandom();
      ahb_write(ctx_mode(k), 32'hFFFF_FFFF);
      ahb_check(ctx_mode(k), 32'h1);
      ahb_write(ctx_mode(k), 32'hFFFF_FFFE);
      ahb_check(ctx_mode(k), 32'h0);
      ahb_write(ctx_host_base(k), value);
      ahb_check(ctx_host_base(k), value & 32'h7FFFF);
      ahb_write(ctx_frame_base(k), ~value);
      ahb_check(ctx_frame_base(k), ~value & 32'h7FFFF);
      for (int sample = 0; sample < 4; sample++) begin
        int          i     = int'($urandom_range(511));
        logic [31:0] entry = $urandom();
        ahb_write(gather_address(k, i), entry);
        ahb_check(gather_address(k, i), entry);
      end
    end
    ahb_write(REG_CTRL, 32'hFFFF_FFFE);
    ahb_check(REG_CTRL, 32'd0);

    // legality
    ahb_read(16'h0010, data, RESULT_ERROR);
    ahb_read(16'h0114, data, RESULT_ERROR);
    ahb_read(16'h0200, data, RESULT_ERROR);
    ahb_read(16'h5400, data, RESULT_ERROR);
    ahb_read(16'hF000, data, RESULT_ERROR);
    ahb_write(tracker_address(3, 5), 32'h5555_5555, RESULT_ERROR);
    ahb_transfer(1'b0, REG_IRQ_ENABLE, 3'd0, 32'd0, data, result);
    if (result != RESULT_ERROR) begin
      fail("byte read of IRQ_ENABLE was not answered ERROR");
    end
    ahb_transfer(1'b1, REG_IRQ_ENABLE, 3'd1, 32'h0000_00FF, data, result);
    if (result != RESULT_ERROR) begin
      fail("halfword write of IRQ_ENABLE was not answered ERROR");
    end
    ahb_transfer(1'b1, REG_IRQ_ENABLE + 16'd2, 3'd2, 32'h0000_00FF, data, result);
    if (result != RESULT_ERROR) begin
      fail("unaligned word write was not answered ERROR");
    end
    ahb_check(REG_IRQ_ENABLE, 32'd0);
    ahb_write(ctx_cmd(2), CMD_STOP, RESULT_ERROR);
    ahb_write(ctx_cmd(2), CMD_RELEASE, RESULT_ERROR);
    ahb_write(ctx_cmd(2), 32'd0, RESULT_ERROR);
    ahb_check(ctx_status(2), {29'd0, STATE_IDLE}, 32'h7);
    ahb_check(REG_ACTIVE, 32'd0);

    // a context held ACTIVE by one outstanding write response
    memory_settings(1, 3, 1, 2, 100, 100, 0);
    frame = fresh_frame();
    load_context(2, 0, fresh_host_base(), frame, first_subpages(4));
    b_hold[{frame, 9'd1, 6'd48}] = 1;
    start_context(2, 1);
    ahb_check(REG_ACTIVE, 32'h04);
    wait_until_accessed(2, 3, 4000);
    ahb_check(ctx_status(2), {29'd0, STATE_ACTIVE}, 32'h7);
    ahb_write(ctx_mode(2), 32'h1, RESULT_ERROR);
    ahb_write(ctx_host_base(2), 32'h1, RESULT_ERROR);
    ahb_write(ctx_frame_base(2), 32'h1, RESULT_ERROR);
    ahb_check(ctx_mode(2), 32'h0);
    ahb_check(ctx_frame_base(2), 32'(frame));
    ahb_read(gather_address(2, 0), data, RESULT_ERROR);
    ahb_write(gather_address(2, 0), 32'h0, RESULT_ERROR);
    ahb_write(ctx_cmd(2), CMD_START, RESULT_ERROR);
    ahb_write(ctx_cmd(2), CMD_RELEASE, RESULT_ERROR);
    ahb_write(ctx_cmd(2), CMD_STOP);
    ahb_check(ctx_status(2), {29'd0, STATE_STOPPING}, 32'h7);
    ahb_write(ctx_cmd(2), CMD_STOP, RESULT_ERROR);
    b_hold.delete({frame, 9'd1, 6'd48});

    // status without and with its enable
    do begin
      read_state(2, state, status);
    end while (state == STATE_STOPPING);
    wait_cycles(20);
    ahb_check(REG_IRQ_STATUS, 32'h04);
    if (irq) begin
      fail("irq is high with IRQ_ENABLE clear");
    end
    set_irq_enable(8'h04);
    ahb_write(REG_IRQ_ENABLE, 32'h04);
    repeat (3) @(posedge fabric_clk);
    #0.1;
    if (!irq) begin
      fail("irq not high 3 fabric cycles after its enable was set");
    end
    ahb_write(REG_IRQ_STATUS, 32'hFB);
    ahb_check(REG_IRQ_STATUS, 32'h04);
    ahb_write(REG_IRQ_STATUS, 32'h04);
    repeat (3) @(posedge fabric_clk);
    #0.1;
    if (irq) begin
      fail("irq still high 3 fabric cycles after IRQ_STATUS was cleared");
    end
    ahb_check(REG_IRQ_STATUS, 32'h00);
    finish_context(2, STATE_STOPPED);
    ahb_check(REG_ACTIVE, 32'h04);
    release_context(2);
    ahb_check(REG_ACTIVE, 32'h00);
    ahb_check(ctx_status(2), {29'd0, STATE_IDLE}, 32'h7);
    ahb_check(gather_address(2, 0), gather[2][0]);

    // back-to-back transfers, with ERROR responses among them
    value = $urandom();
    set_irq_enable(8'h30);
    steps.delete();
    steps.push_back(burst_write(REG_IRQ_ENABLE, 32'h0000_0030));
    steps.push_back(burst_write(ctx_host_base(5), value));
    steps.push_back(burst_read(REG_IRQ_ENABLE, 32'h0000_0030));
    steps.push_back(burst_read(16'h0010, 32'd0, 32'd0, RESULT_ERROR));
    steps.push_back(burst_read(ctx_host_base(5), value & 32'h7FFFF));
    steps.push_back(burst_write(ctx_frame_base(5), ~value));
    steps.push_back(burst_write(tracker_address(5, 0), 32'd0, RESULT_ERROR));
    steps.push_back(burst_read(ctx_frame_base(5), ~value & 32'h7FFFF));
    steps.push_back(burst_write(REG_IRQ_ENABLE, 32'd0));
    steps.push_back(burst_read(REG_IRQ_ENABLE, 32'd0));
    ahb_burst(steps);
    set_irq_enable('0);

    // A tracker read right behind a fresh START must see every code OLD,
    // though the stopped run left subpages 0 to 3 NEW and the clear may not
    // have landed yet. The copy then puts a NEW code in every tracker word.
    spread = '0;
    for (int word = 0; word < 32; word++) begin
      spread[16 * word + word % 16] = 1'b1;
    end
    load_context(2, 0, fresh_host_base(), fresh_frame(), spread | first_subpages(4));
    write_irq_enable(8'h04);
    start_context_model(2, 1);
    steps.delete();
    steps.push_back(burst_write(ctx_cmd(2), CMD_START));
    steps.push_back(burst_read(tracker_address(2, 0), 32'd0));
    ahb_burst(steps);
    confirm_state(2, STEER);
    wait_contexts(8'h04, 8000);
    finish_context(2, STATE_DONE, 1);

    // Tracker reads under a host request every cycle wait for a bubble. The
    // codes of a DONE context cannot change, so each word must match, and a
    // word from the wrong context or index shows up.
    // A second pass at about half load lets the reads wait for varying times.
    read_tracker(2, codes);
    foreach (loads[pass]) begin
      start_cycle    = core_cycle;
      bubbles_before = bubble_cycles;
      reads_done     = 0;
      fork
        begin
          while (!reads_done) begin
            while (host_requests.size() < 3 && chance(loads[pass])) begin
              push_request(subpage_address(2, valid_list[2][$urandom_range(valid_list[2].size() - 1)],
                                           int'($urandom_range(63))), 0);
            end
            @(posedge core_clk);
          end
        end
        begin
          read_tracker(2, busy_codes);
          reads_done = 1;
        end
      join
      cycles  = core_cycle - start_cycle;
      bubbles = bubble_cycles - bubbles_before;
      host_requests.delete();
      drain_host(400);
      $display("tracker of a DONE context read under host requests at %0d%% load: %0d bubbles in %0d cycles",
               loads[pass], bubbles, cycles);
      for (int i = 0; i < SUBPAGES; i++) begin
        if (busy_codes[i] != codes[i]) begin
          fail($sformatf("context 2 subpage %0d reads code %0d under host traffic, %0d without", i,
                         busy_codes[i], codes[i]));
        end
      end
      if (bubbles * 32 > cycles + 32) begin
        fail($sformatf("%0d bubbles in %0d cycles of tracker reads, more than one in 32", bubbles, cycles));
      end
    end
    release_context(2);
  endtask

  // ---------------------------------------------------------------------------
  // latency
  // ---------------------------------------------------------------------------

  // One host request a cycle into a migrating context until its last valid
  // subpage is reached, and on through the walk over the invalid entries
  // after them. Every context has gather and tracker ports of its own, so
  // each one is measured. With hot set, the requests hit only the first two
  // subpages, so no redirect read carries the gather word that the dispatcher
  // waits for, and each of its reads needs a bubble.
  //
  // In the walk the dispatcher wants a gather word every few cycles and each
  // one waits for a bubble. The bound of one bubble in BUBBLE_SPACING cycles
  // is judged as a rate while copying, in the walk alone and over both, and
  // as the closest spacing of any two bubbles in the whole window.
  function automatic void push_saturating(int k, bit hot);
    while (host_requests.size() < 3) begin
      int  i     = hot ? int'($urandom_range(1)) : valid_list[k][$urandom_range(valid_list[k].size() - 1)];
      bit  write = chance(25) && new_used[k][i];
      push_request(subpage_address(k, i, int'($urandom_range(63))), write);
    end
  endfunction

  task automatic saturate_context(input int k, input int count, input bit hot = 0);
    longint start_cycle;
    longint cycles;
    longint bubbles;
    longint walk_start;
    longint walk_cycles;
    longint walk_bubbles;
    longint window_cycles;
    longint window_bubbles;
    longint window_gap;
    load_context(k, 0, fresh_host_base(), fresh_frame(), first_subpages(count));
    write_irq_enable(8'(1 << k));
    start_context(k, 1);
    start_cycle    = core_cycle;
    bubble_cycles  = 0;
    bubble_gap_min = 1 << 30;
    while (first_access[k][count - 1] < 0 && core_cycle < start_cycle + 6000) begin
      push_saturating(k, hot);
      @(posedge core_clk);
    end
    cycles  = core_cycle - start_cycle;
    bubbles = bubble_cycles;

    // walk over the invalid entries
    walk_start = core_cycle;
    while (!irq && core_cycle < walk_start + 1500) begin
      push_saturating(k, hot);
      @(posedge core_clk);
    end
    walk_cycles    = core_cycle - walk_start;
    walk_bubbles   = bubble_cycles - bubbles;
    window_cycles  = core_cycle - start_cycle;
    window_bubbles = bubble_cycles;
    window_gap     = bubble_gap_min;
    host_requests.delete();
    drain_host(400);
    $display("context %0d bubble rate under saturating host traffic while copying: %0d in %0d cycles (1 in %0.1f)",
             k, bubbles, cycles, bubbles == 0 ? real'(cycles) : real'(cycles) / real'(bubbles));
    $display("context %0d bubble rate in the walk after its last valid subpage: %0d in %0d cycles (1 in %0.1f)",
             k, walk_bubbles, walk_cycles,
             walk_bubbles == 0 ? real'(walk_cycles) : real'(walk_cycles) / real'(walk_bubbles));
    $display("context %0d bubble rate over copy and walk: %0d in %0d cycles (1 in %0.1f), closest %0d apart",
             k, window_bubbles, window_cycles,
             window_bubbles == 0 ? real'(window_cycles) : real'(window_cycles) / real'(window_bubbles), window_gap);
    if (first_access[k][count - 1] < 0) begin
      fail($sformatf("context %0d did not reach subpage %0d in 6000 cycles of a host request every cycle", k,
                     count - 1));
    end
    if (bubbles * BUBBLE_SPACING > cycles + BUBBLE_SPACING) begin
      fail($sformatf("context %0d: %0d bubbles in %0d cycles while copying, more than one in %0d", k, bubbles,
                     cycles, BUBBLE_SPACING));
    end
    if (walk_bubbles * BUBBLE_SPACING > walk_cycles + BUBBLE_SPACING) begin
      fail($sformatf("context %0d: %0d bubbles in %0d cycles of the walk, more than one in %0d", k, walk_bubbles,
                     walk_cycles, BUBBLE_SPACING));
    end
    if (window_bubbles * BUBBLE_SPACING > window_cycles + BUBBLE_SPACING) begin
      fail($sformatf("context %0d: %0d bubbles in %0d cycles of copy and walk, more than one in %0d", k,
                     window_bubbles, window_cycles, BUBBLE_SPACING));
    end
    if (walk_bubbles < 8) begin
      fail($sformatf("context %0d: %0d bubbles in %0d cycles of the walk, too few to judge their rate and spacing",
                     k, walk_bubbles, walk_cycles));
    end
    if (window_gap < BUBBLE_SPACING) begin
      fail($sformatf("context %0d: bubbles %0d cycles apart, more than one in %0d", k, window_gap,
                     BUBBLE_SPACING));
    end
    wait_contexts(8'(1 << k), 8000);
    finish_context(k, STATE_DONE);
    resume_bubble(k);
    release_context(k);
  endtask

  // A resume while host requests have held the gather table of context k for
  // many cycles, so only the user's own wait of 16 cycles decides when its
  // bubble comes. The dispatcher asks for gather word 0 once it sees the
  // START. The command is known only at the end of the write's data phase
  // and crosses a two-stage synchronizer, so the core cannot act on it before
  // the second core edge after that, and no bubble may come within 16 cycles
  // of that edge. Requests keep off subpages 0 to 31, so that no redirect
  // read carries the gather or tracker word that the dispatcher waits for.
  function automatic void push_outside(int k);
    while (host_requests.size() < 3) begin
      push_request(subpage_address(k, 32 + int'($urandom_range(SUBPAGES - 33)), int'($urandom_range(63))), 0);
    end
  endfunction

  task automatic resume_bubble(input int k);
    bit          measuring = 1;
    longint      bubbles_before;
    longint      first_bubble = -1;
    longint      start_done;
    real         data_phase_end;
    longint      crossed_edge;
    longint      waited;
    fork
      begin
        while (measuring) begin
          push_outside(k);
          @(posedge core_clk);
          if (first_bubble < 0 && bubble_cycles != bubbles_before) begin
            first_bubble = last_bubble;
          end
        end
      end
      begin
        bubbles_before = bubble_cycles;
        wait_cycles(64);
        if (bubble_cycles != bubbles_before) begin
          fail($sformatf("context %0d: host bubble in DONE with no table user waiting", k));
        end
        bubbles_before = bubble_cycles;
        first_bubble   = -1;
        start_context(k, 0);
        if (address_phase_address != ctx_cmd(k)) begin
          fail($sformatf("context %0d: address phase of the resume not seen", k));
        end
        start_done = core_cycle;
        while (first_bubble < 0 && core_cycle < start_done + 64) begin
          @(posedge core_clk);
        end
        measuring = 0;
      end
    join
    host_requests.delete();
    drain_host(400);

    // C1 is the first core edge at or after the data phase ends, C2 the next
    data_phase_end = address_phase_time + FABRIC_PERIOD;
    crossed_edge   = longint'($ceil(data_phase_end / core_period - 0.5 - 0.001)) + 1;
    if (first_bubble < 0) begin
      fail($sformatf("context %0d: no host bubble within 64 cycles of a resume under host requests", k));
    end else begin
      waited = first_bubble - 1 - crossed_edge;
      $display("context %0d resumed under host requests: first bubble %0d cycles after the START could cross",
               k, waited);
      if (waited < 16) begin
        fail($sformatf("context %0d: bubble %0d cycles after the resume could reach the core, before a wait of 16",
                       k, waited));
      end
    end

    ahb_write(ctx_cmd(k), CMD_STOP);
    wait_contexts(8'(1 << k), 4000);
    finish_context(k, STATE_STOPPED, 0, 0);
  endtask

  task automatic test_latency();
    saturate_context(0, 96);
    for (int k = 1; k < CONTEXTS; k++) begin
      saturate_context(k, 32, 1);
    end
  endtask

  // ---------------------------------------------------------------------------
  // stop_resume
  // ---------------------------------------------------------------------------

  // A STOP with each in-flight entry in turn the last one outstanding. The
  // eight subpages fill the eight entries and are held by their last write
  // response. All but subpage e are let go, and the context must stay
  // STOPPING until subpage e has finished as well.
  task automatic stop_with_last_entry(input int k);
    logic [18:0] frame;
    logic [31:0] status;
    logic [2:0]  state;
    int          waited;
    write_irq_enable(8'(1 << k));
    frame = fresh_frame();
    load_context(k, 0, fresh_host_base(), frame, first_subpages(ENTRIES));
    for (int e = 0; e < ENTRIES; e++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        b_hold[{frame, 9'(i), 6'd63}] = 1;
      end
      start_context(k, 1);
      for (int i = 0; i < ENTRIES; i++) begin
        waited = 0;
        while (response_count[k][i] < LINES - 1 && waited < 4000) begin
          @(posedge core_clk);
          waited++;
        end
      end
      ahb_write(ctx_cmd(k), CMD_STOP);
      for (int i = 0; i < ENTRIES; i++) begin
        if (i != e) begin
          b_hold.delete({frame, 9'(i), 6'd63});
        end
      end
      for (int i = 0; i < ENTRIES; i++) begin
        waited = 0;
        while (i != e && response_count[k][i] < LINES && waited < 4000) begin
          @(posedge core_clk);
          waited++;
        end
      end
      wait_cycles(8);
      read_state(k, state, status);
      if (state != STATE_STOPPING) begin
        fail($sformatf("context %0d reads state %0d after a STOP with subpage %0d in flight, expected STOPPING", k,
                       state, e));
      end
      b_hold.delete({frame, 9'(e), 6'd63});
      wait_contexts(8'(1 << k), 4000);

      // The full check reads the whole tracker, so it is kept for the last round
      if (e == ENTRIES - 1) begin
        finish_context(k, STATE_STOPPED);
      end else begin
        read_state(k, state, status);
        if (state != STATE_STOPPED) begin
          fail($sformatf("context %0d reads state %0d after its interrupt, expected STOPPED", k, state));
        end
        check_drained(k, "CTX_STATUS shows it finished");
        copying[k] = 0;
      end
      release_context(k);
    end
  endtask

  task automatic test_stop_resume();
    int copied = 0;
    memory_settings(5, 10, 1, 4, 100, 100, 1);
    load_context(0, 0, fresh_host_base(), fresh_frame(), first_subpages(64));
    write_irq_enable(8'h01);
    start_context(0, 1);
    while (copied < 20) begin
      @(posedge core_clk);
      copied = 0;
      for (int i = 0; i < 64; i++) begin
        if (written_lines[0][i] == '1) begin
          copied++;
        end
      end
    end
    ahb_write(ctx_cmd(0), CMD_STOP);
    wait_contexts(8'h01, 4000);
    finish_context(0, STATE_STOPPED);

    // writes to copied and to uncopied subpages
    for (int i = 0; i < 64; i += 3) begin
      push_request(subpage_address(0, i, int'($urandom_range(63))), 1);
      push_request(subpage_address(0, i, int'($urandom_range(63))), 0);
    end
    drain_host(2000);
    wait_cycles(40);

    start_context(0, 0);
    wait_contexts(8'h01, 8000);
    finish_context(0, STATE_DONE, 0, 0);
    release_context(0);

    memory_settings(1, 4, 1, 4, 100, 100, 0);
    for (int k = 0; k < CONTEXTS; k++) begin
      stop_with_last_entry(k);
    end
    stop_at_walk_end(4);
  endtask

  // Resume of a DONE context with host reads on its gather table until
  // delay cycles after the START has completed. The reads keep the
  // dispatcher off gather word 0, so the walk starts delay cycles later.
  task automatic resume_held(input int k, input int delay, output longint start_done);
    start_hits(k, 300, 301);
    wait_cycles(8);
    start_context(k, 0);
    start_done = core_cycle;
    wait_cycles(delay);
    hits_on = 0;
    drain_host(200);
  endtask

  // A STOP that meets the end of a walk with nothing to copy, in a split
  // context already DONE. The STOP is sent at each fabric cycle of a window
  // around the measured end of the walk, and the walk starts up to two
  // cycles later, so the STOP reaches the core in every cycle around the end.
  // OKAY must lead to STOPPED, and ERROR must leave the context DONE.
  localparam int STOP_EARLY = 30;
  localparam int STOP_TRIES = 9;

  task automatic stop_at_walk_end(input int k);
    logic [31:0] status;
    logic [2:0]  state;
    longint      start_done;
    longint      walk_cycles;
    longint      stop_cycle;
    int          result;
    logic [31:0] unused;
    int          stopped;

    write_irq_enable(8'(1 << k));
    load_context(k, 1, fresh_host_base(), fresh_frame(), random_subpages(13));
    start_context(k, 1);
    wait_contexts(8'(1 << k), 8000);
    finish_context(k, STATE_DONE);

    // length of the walk, from the end of the START to irq
    resume_held(k, 0, start_done);
    irq_rise_cycle = -1;
    wait_contexts(8'(1 << k), 8000);
    copying[k] = 0;
    walk_cycles = irq_rise_cycle - start_done;
    $display("resume of a DONE context with nothing to copy: irq %0d cycles after the START", walk_cycles);

    stopped = 0;
    for (int delay = 0; delay < 3; delay++) begin
      for (int try = 0; try < STOP_TRIES; try++) begin
        resume_held(k, delay, start_done);
        while (core_cycle < start_done + walk_cycles - STOP_EARLY + 5 * try / 2) begin
          @(posedge fabric_clk);
        end
        stop_cycle = core_cycle - start_done;
        ahb_transfer(1'b1, ctx_cmd(k), 3'd2, CMD_STOP, unused, result);
        wait_contexts(8'(1 << k), 4000);
        read_state(k, state, status);
        copying[k] = 0;
        check_drained(k, "CTX_STATUS shows it finished");
        if (result == RESULT_OKAY) begin
          stopped++;
        end
        if (result == RESULT_OKAY && state != STATE_STOPPED) begin
          fail($sformatf("STOP sent %0d cycles after a resume, %0d before irq, answered OKAY but the context reads state %0d",
                         stop_cycle, walk_cycles - stop_cycle, state));
        end
        if (result == RESULT_ERROR && state != STATE_DONE) begin
          fail($sformatf("STOP sent %0d cycles after a resume, %0d before irq, answered ERROR but the context reads state %0d",
                         stop_cycle, walk_cycles - stop_cycle, state));
        end
        if (result == RESULT_DROPPED) begin
          fail("STOP at the end of a walk was dropped");
        end
      end
    end
    $display("STOP at the end of a walk: %0d of %0d tries answered OKAY", stopped, 3 * STOP_TRIES);
    if (stopped == 0 || stopped == 3 * STOP_TRIES) begin
      fail($sformatf("STOP at the end of a walk answered OKAY in %0d of %0d tries, so the window missed the end",
                     stopped, 3 * STOP_TRIES));
    end
    finish_context(k, state, 0, 0);
    release_context(k);
  endtask

  // ---------------------------------------------------------------------------
  // table_ports
  // ---------------------------------------------------------------------------

  // A tracker read over AHB-Lite, timed from its submission in fabric cycles
  task automatic timed_tracker_read(input int k, input int word, output logic [31:0] data, output int cycles);
    longint submitted;
    submitted = fabric_cycle;
    ahb_read(tracker_address(k, word), data);
    cycles = int'(ahb_completed_cycle - submitted);
  endtask

  // host_fwd_ready held low for STALL_CYCLES while R2 to R5 hold reads of
  // context 0, which copies. R3 keeps its tracker and gather data through the
  // stall, so the redirect needs no port, and a tracker read must end within
  // RESPONSE_LIMIT. The stall is kept shorter than the master's own limit.
  localparam int STALL_CYCLES = 800;

  task automatic tracker_read_in_stall();
    logic [31:0] quiet_word;
    logic [31:0] data;
    int          cycles;
    longint      stall_start;

    memory_settings(1, 1, 1, 1, 100, 100, 0);
    write_irq_enable(8'h03);
    load_context(1, 0, fresh_host_base(), fresh_frame(), first_subpages(40));
    start_context(1, 1);
    wait_contexts(8'h02, 8000);
    finish_context(1, STATE_DONE);
    ahb_read(tracker_address(1, 2), quiet_word);

    load_context(0, 0, fresh_host_base(), fresh_frame(), '1);
    start_context(0, 1);
    wait_until_accessed(0, 24, 4000);
    start_hits(0, 384, 511);
    wait_cycles(40);
    fwd_ready_low = 1;
    stall_start   = core_cycle;
    fork
      begin
        wait_cycles(20);
        timed_tracker_read(1, 2, data, cycles);
        $display("tracker read of a DONE context 20 cycles into a stall: %0d fabric cycles", cycles);
        if (cycles > RESPONSE_LIMIT) begin
          fail($sformatf("tracker read of a DONE context in a stall of host_fwd_ready took %0d fabric cycles", cycles));
        end
        if (data != quiet_word) begin
          fail($sformatf("tracker word 2 of context 1 reads %h in a stall, %h without", data, quiet_word));
        end
        timed_tracker_read(0, 0, data, cycles);
        $display("tracker read of a copying context in a stall: %0d fabric cycles", cycles);
        if (cycles > RESPONSE_LIMIT) begin
          fail($sformatf("tracker read of a copying context in a stall of host_fwd_ready took %0d fabric cycles",
                         cycles));
        end
      end
      begin
        while (core_cycle < stall_start + STALL_CYCLES) begin
          @(posedge core_clk);
        end
        fwd_ready_low = 0;
      end
    join
    hits_on = 0;
    drain_host(4000);

    ahb_write(ctx_cmd(0), CMD_STOP);
    wait_contexts(8'h01, 4000);
    finish_context(0, STATE_STOPPED);
    release_context(0);
  endtask

  // A tracker user and a gather user that start to wait at every offset
  // from each other, with the redirect holding both ports. Context 2 copies
  // under a host read every cycle of its invalid subpages, and every write
  // response of a line 63 is held, so the eight in-flight entries stay full.
  // Each try starts a tracker read over AHB-Lite, then lets one entry go
  // after a delay that grows by a cycle every second try, so that the
  // allocations of even and of odd subpages each see every delay. The
  // dispatcher then waits for its next gather word. The host driver checks
  // the spacing of the bubbles that the two waits ask for.
  localparam int SPACING_SUBPAGES = 96;
  localparam int SPACING_TRIES    = 64;

  task automatic tracker_read_at_allocation();
    logic [31:0] quiet_words [4];
    logic [18:0] frame;
    longint      submitted;
    longint      id;
    longint      bubbles_before;
    longint      tries_start;
    int          waited;

    for (int index = 0; index < 4; index++) begin
      ahb_read(tracker_address(1, index), quiet_words[index]);
    end
    write_irq_enable(8'h04);
    frame = fresh_frame();
    load_context(2, 0, fresh_host_base(), frame, first_subpages(SPACING_SUBPAGES));
    for (int i = 0; i < SPACING_SUBPAGES; i++) begin
      b_hold[{frame, 9'(i), 6'd63}] = 1;
    end
    start_hits(2, SPACING_SUBPAGES, SUBPAGES - 1);
    start_context(2, 1);
    for (int i = 0; i < ENTRIES; i++) begin
      waited = 0;
      while (response_count[2][i] < LINES - 1 && waited < 4000) begin
        @(posedge core_clk);
        waited++;
      end
    end
    wait_cycles(100);

    tries_start    = core_cycle;
    bubbles_before = spaced_bubbles;
    for (int try = 0; try < SPACING_TRIES; try++) begin
      @(posedge fabric_clk);
      submitted = core_cycle;
      id        = ahb_submit(1'b0, tracker_address(1, try % 4), 3'd2, 32'd0);
      while (core_cycle < submitted + longint'(try / 2)) begin
        @(posedge core_clk);
      end
      b_hold.delete({frame, 9'(try), 6'd63});
      while (ahb_completed < id) begin
        @(posedge fabric_clk);
      end
      if (ahb_result != RESULT_OKAY || ahb_read_data != quiet_words[try % 4]) begin
        fail($sformatf("tracker word %0d of context 1 answered %s with %h under host reads, %h without", try % 4,
                       result_name(ahb_result), ahb_read_data, quiet_words[try % 4]));
      end
      wait_until_accessed(2, ENTRIES + try, 400);
      wait_cycles(80);
    end
    $display("%0d tracker reads at allocations under host reads: %0d bubbles in %0d cycles", SPACING_TRIES,
             spaced_bubbles - bubbles_before, core_cycle - tries_start);

    hits_on = 0;
    drain_host(400);
    for (int i = 0; i < SPACING_SUBPAGES; i++) begin
      b_hold.delete({frame, 9'(i), 6'd63});
    end
    wait_contexts(8'h04, 8000);
    finish_context(2, STATE_DONE);
    release_context(2);
    release_context(1);
  endtask

  // Host reads of one context in runs of GAP_RUN, each run followed by one
  // read that hits no context and so leaves the tables free for a cycle
  localparam int GAP_RUN      = 32;
  localparam int GAP_SUBPAGES = 448;

  bit          gaps_on;
  int          gaps_context;
  int          gaps_left;
  logic [31:0] gaps_held;
  longint      gaps_bubbles;

  always @(posedge core_tick) begin
    if (gaps_on) begin
      while (host_requests.size() < 3) begin
        if (gaps_left == 0) begin
          push_request({2'b11, 38'($urandom())}, 0);
          gaps_left = GAP_RUN;
        end else begin
          push_request(subpage_address(gaps_context, int'($urandom_range(SUBPAGES - 1)), int'($urandom_range(63))),
                       0);
          gaps_left--;
        end
      end
    end
  end

  // A request accepted at edge n reads the tables on edge n+2, and a bubble
  // asked for in the cycle before edge m leaves host_req_ready low at edge
  // m+1. So the 29 cycles up to the request of a bubble seen at edge B are
  // the reads of the requests accepted at edges B-31 to B-3.
  always @(posedge core_tick) begin
    if (gaps_on) begin
      if (host_req_valid && !host_req_ready_sampled) begin
        gaps_bubbles++;
        if (gaps_held[30:2] != '1) begin
          fail($sformatf("host bubble at core cycle %0d after the redirect held gather table %0d for only %0d of the 29 cycles before it",
                         core_cycle, gaps_context, $countones(gaps_held[30:2])));
        end
      end
      gaps_held = {gaps_held[30:0], host_req_valid && host_req_ready_sampled
                   && host_req_addr[39:21] == context_host_base[gaps_context]};
    end
  end

  // A copy and its walk over invalid entries under host reads of the copying
  // context, with a free cycle after every GAP_RUN reads. At full rate the
  // dispatcher asks for a gather word every 32 cycles, so its reads drift
  // against the free cycles and start at every offset from them. A read that
  // meets a free cycle in its sixteenth cycle of waiting is served there and
  // must not cause a bubble, and every bubble must follow 29 held cycles.
  task automatic copy_at_gaps();
    int k = 5;
    load_context(k, 0, fresh_host_base(), fresh_frame(), first_subpages(GAP_SUBPAGES));
    write_irq_enable(8'(1 << k));
    gaps_context = k;
    gaps_left    = GAP_RUN;
    gaps_held    = '0;
    gaps_bubbles = 0;
    gaps_on      = 1;
    wait_cycles(64);
    start_context(k, 1);
    wait_contexts(8'(1 << k), 12000);
    gaps_on = 0;
    host_requests.delete();
    drain_host(400);
    $display("copy of %0d subpages under host reads with a free cycle after every %0d: %0d bubbles",
             GAP_SUBPAGES, GAP_RUN, gaps_bubbles);
    if (gaps_bubbles == 0) begin
      fail("no gather read waited for a bubble, so the free cycles were not tested");
    end
    finish_context(k, STATE_DONE);
    release_context(k);
  endtask

  task automatic test_table_ports();
    tracker_read_in_stall();
    tracker_read_at_allocation();
    copy_at_gaps();
  endtask

  // ---------------------------------------------------------------------------
  // zero
  // ---------------------------------------------------------------------------

  task automatic test_zero();
    logic [31:0]  data;
    logic [511:0] flagged = '0;
    logic [18:0]  frame;
    logic [1:0]   codes [SUBPAGES];

    ahb_write(REG_CTRL, 32'h1);
    ahb_read(REG_CTRL, data);
    final_revision = data[0];
    zero_enable    = data[0];
    $display("revision: %s", final_revision ? "final, CTRL.ZERO_EN present" : "base, CTRL reads 0");
    if (data[31:1] != '0) begin
      fail($sformatf("CTRL reserved bits read %h", data));
    end
    memory_settings(2, 6, 8, 12, 100, 100, 0);
    write_irq_enable(8'h03);
    flagged[2] = 1;
    flagged[3] = 1;
    flagged[5] = 1;
    flagged[8] = 1;
    flagged[12] = 1;

    if (!final_revision) begin

      // ZERO flags on old pages that hold data must change nothing
      load_context(0, 0, fresh_host_base(), fresh_frame(), first_subpages(16), flagged);
      frame = fresh_frame();
      load_context(1, 1, fresh_host_base(), frame, first_subpages(8));
      fill_page_zero({frame, 9'd1});
      fill_page_zero({frame, 9'd3});
      start_context(0, 1);
      start_context(1, 1);
      wait_contexts(8'h03, 8000);
      finish_context(0, STATE_DONE, 1);
      finish_context(1, STATE_DONE, 1);
      release_context(0);
      release_context(1);
      zero_enable_changes();
      return;
    end

    // zero collapse: flagged subpages are written without a read
    load_context(0, 0, fresh_host_base(), fresh_frame(), first_subpages(16), flagged);
    for (int i = 0; i < SUBPAGES; i++) begin
      if (flagged[i]) begin
        fill_page_zero(old_page(0, i));
      end
    end
    frame = fresh_frame();
    load_context(1, 1, fresh_host_base(), frame, first_subpages(8));
    fill_page_zero({frame, 9'd1});
    fill_page_zero({frame, 9'd3});
    fill_page_zero({frame, 9'd5});
    fill_page_zero({frame, 9'd7});
    memory_data[{frame, 9'd7, 6'd33}] = line_pattern(KIND_ORIGINAL, {frame, 9'd7, 6'd33}, 19'd0);

    start_context(0, 1);
    wait_cycles(24);

    // a host write before allocation marks WRITTEN
    push_request(subpage_address(0, 12, 9), 1);
    drain_host(200);
    wait_cycles(4);
    ahb_read(tracker_address(0, 0), data);
    if (written_lines[0][12] != '1 && data[25:24] != CODE_SPARE) begin
      fail($sformatf("subpage 12 written before allocation reads code %0d, expected WRITTEN", data[25:24]));
    end

    // a host write during the zero job
    wait_until_accessed(0, 8, 4000);
    push_request(subpage_address(0, 8, 50), 1);
    drain_host(200);
    wait_contexts(8'h01, 8000);
    finish_context(0, STATE_DONE);
    for (int i = 0; i < SUBPAGES; i++) begin
      if (flagged[i] && i != 8 && i != 12 && read_count[0][i] != 0) begin
        fail($sformatf("zero subpage %0d was read %0d times", i, read_count[0][i]));
      end
    end
    if (read_count[0][12] == 0) begin
      fail("subpage 12, written before allocation, was copied without reads");
    end

    // split of zero subpages, then a host write turns one into NEW. AW and
    // W stalls keep zero lines staged for more than one cycle.
    memory_settings(2, 6, 8, 12, 60, 100, 0);
    start_context(1, 1);
    wait_contexts(8'h02, 8000);
    finish_context(1, STATE_DONE);
    push_request(subpage_address(1, 3, 4), 1);
    push_request(subpage_address(1, 5, 0), 0);
    drain_host(200);
    wait_cycles(8);
    read_tracker(1, codes);
    if (codes[3] != CODE_NEW) begin
      fail($sformatf("split subpage 3 reads code %0d after a host write, expected NEW", codes[3]));
    end
    if (codes[5] != CODE_SPARE || codes[1] != CODE_SPARE) begin
      fail($sformatf("split zero subpages 1 and 5 read codes %0d and %0d, expected ZERO", codes[1], codes[5]));
    end
    finish_context(1, STATE_DONE);
    release_context(0);
    release_context(1);

    // one nonzero line a subpage, in every read slot of every mover
    memory_settings(2, 6, 8, 12, 100, 100, 0);
    frame = fresh_frame();
    load_context(2, 1, fresh_host_base(), frame, '1);
    for (int i = 0; i < SUBPAGES; i++) begin
      logic [33:0] line;
      line = {frame, 9'(i), 6'(sweep_line(i))};
      fill_page_zero({frame, 9'(i)});
      memory_data[line] = line_pattern(KIND_ORIGINAL, line, 19'd0);
    end
    write_irq_enable(8'h04);
    start_context(2, 1);
    wait_contexts(8'h04, 30000);
    finish_context(2, STATE_DONE, 1);
    release_context(2);
    ahb_write(REG_CTRL, 32'h0);
    zero_enable = 0;
    zero_enable_changes();
  endtask

  // Collapse of ZERO subpages whose old pages are all zero, with host writes
  // to subpages ahead of the walk while CTRL.ZERO_EN changes. Every subpage
  // written before its allocation must be copied with reads, and no write may
  // be lost. In the base revision CTRL ignores the writes.
  localparam int ZERO_SUBPAGES = 160;

  task automatic zero_collapse(input bit enable);
    load_context(0, 0, fresh_host_base(), fresh_frame(), first_subpages(ZERO_SUBPAGES), first_subpages(ZERO_SUBPAGES));
    for (int i = 0; i < ZERO_SUBPAGES; i++) begin
      fill_page_zero(old_page(0, i));
    end
    ahb_write(REG_CTRL, 32'(enable));
    start_context(0, 1);
  endtask

  task automatic check_written_read(input int first, input int last);
    wait_contexts(8'h01, 8000);
    finish_context(0, STATE_DONE);
    for (int i = first; i <= last; i++) begin
      if (host_written[0][i] && read_count[0][i] == 0) begin
        fail($sformatf("ZERO subpage %0d, written by the host before its allocation, was copied without reads", i));
      end
    end
    release_context(0);
  endtask

  // A zero job leaves its 16 read slots unused, which the slot check allows
  // only while zero_enable is set. It stays set through both collapses, so
  // that check holds whichever value of ZERO_EN the engine takes for a
  // subpage that no host write has reached.
  task automatic zero_enable_changes();
    logic [31:0] data;
    memory_settings(1, 1, 1, 1, 100, 100, 0);
    write_irq_enable(8'h01);
    zero_enable = final_revision;

    // ZERO_EN set at the START, cleared while the host writes, set again
    zero_collapse(1);
    wait_until_accessed(0, 25, 4000);
    ahb_write(REG_CTRL, 32'h0);
    for (int i = 100; i < 116; i++) begin
      push_request(subpage_address(0, i, 9), 1);
    end
    drain_host(200);
    wait_cycles(100);
    ahb_write(REG_CTRL, 32'h1);
    if (first_access[0][100] >= 0) begin
      fail("the walk reached subpage 100 before ZERO_EN was set again");
    end
    check_written_read(100, 115);

    // ZERO_EN clear at the START, with the revision probe made while the
    // walk passes subpages that the host has written
    zero_collapse(0);
    wait_until_accessed(0, 60, 4000);
    for (int i = 64; i < 128; i++) begin
      push_request(subpage_address(0, i, 9), 1);
    end
    drain_host(200);
    ahb_write(REG_CTRL, 32'h1);
    ahb_read(REG_CTRL, data);
    ahb_write(REG_CTRL, 32'h0);
    if (data[0] != final_revision) begin
      fail($sformatf("CTRL reads %h in the revision probe during a collapse", data));
    end
    check_written_read(64, 127);
    zero_enable = 0;
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  string  test_name;
  longint watchdog_cycles;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    watchdog_cycles = 200000;
    traffic_on      = 0;
    hits_on         = 0;
    irq_seen        = 0;
    irq_rise_cycle  = -1;
    initialize();
    for (int k = 0; k < CONTEXTS; k++) begin
      table_known[k] = 0;
    end
    reset_model();

    // power-up: both resets from the first instant, at their minimum lengths
    #0.2;
    assert_core_reset();
    assert_fabric_reset();
    fork
      begin
        #(16.0 * core_period + random_phase(core_period));
        release_core_reset();
      end
      begin
        #(8.0 * FABRIC_PERIOD + random_phase(FABRIC_PERIOD));
        release_fabric_reset();
      end
    join
    repeat (4) @(posedge fabric_clk);

    case (test_name)
      "workload":     test_workload();
      "split":        test_split();
      "contexts":     test_contexts();
      "host_traffic": test_host_traffic();
      "races":        test_races();
      "errors":       test_errors();
      "resets":       test_resets();
      "registers":    test_registers();
      "latency":      test_latency();
      "stop_resume":  test_stop_resume();
      "zero":         test_zero();
      "table_ports":  test_table_ports();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    // end of run
    traffic_on = 0;
    hits_on    = 0;
    drain_host(1000);
    wait_cycles(20);
    if (!movers_idle()) begin
      fail("mover traffic outstanding at the end of the run");
    end
    $display("run %s: %0d core cycles, %0d host requests forwarded, %0d AHB-Lite accesses, slowest %0d fabric cycles",
             test_name, core_cycle, forwarded_total, ahb.accesses, ahb_slowest);
    foreach (failure_kinds[kind]) begin
      $display("failed %0d times: %s", failure_kinds[kind], kind);
    end
    if (failures != 0) begin
      $display("BENCH FAIL (%0d checks failed)", failures);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // watchdog
  always @(posedge core_clk) begin
    if (core_cycle > watchdog_cycles) begin
      $display("CHECK FAILED: watchdog expired at core cycle %0d", core_cycle);
      $display("BENCH FAIL (watchdog)");
      $finish;
    end
  end

endmodule
