// =============================================================================
// gate_idle_tb.sv  Root and mover clock gates closed while idle
// =============================================================================

`timescale 1ns/1ps

module gate_idle_tb;

  localparam int T_VIS = 32;

  // Edges from the last activity to the first edge that no gate may pass
  parameter int GATE_CLOSE   = 2;
  parameter int WINDOW_CLOSE = T_VIS + GATE_CLOSE;
  parameter int RESET_CLOSE  = 6;

  localparam int  GATES          = 6;
  localparam int  WATCHDOG       = 60000;
  localparam real CORE_PERIOD    = 1.0;
  localparam real FABRIC_PERIOD  = 2.5;
  localparam real FABRIC_PHASE   = 0.37;
  localparam real TICK_DELAY     = 0.1;

  localparam logic [15:0] IRQ_ENABLE     = 16'h0008;
  localparam logic [15:0] ACTIVE         = 16'h000C;
  localparam logic [15:0] CTX_CMD        = 16'h0100;
  localparam logic [15:0] CTX_MODE       = 16'h0104;
  localparam logic [15:0] CTX_HOST_BASE  = 16'h0108;
  localparam logic [15:0] CTX_FRAME_BASE = 16'h010C;
  localparam logic [15:0] CTX_STATUS     = 16'h0110;
  localparam logic [15:0] GATHER         = 16'h1000;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic   core_clk     = 1'b0;
  logic   core_tick    = 1'b0;
  logic   fabric_clk   = 1'b0;
  logic   fabric_tick  = 1'b0;
  logic   core_rst_n   = 1'b0;
  logic   fabric_rst_n = 1'b0;
  longint edge_count   = 0;

  initial begin
    #(CORE_PERIOD / 2.0);
    forever begin
      core_clk = ~core_clk;
      #(TICK_DELAY);
      core_tick = core_clk;
      #(CORE_PERIOD / 2.0 - TICK_DELAY);
    end
  end

  initial begin
    #(FABRIC_PHASE + FABRIC_PERIOD / 2.0);
    forever begin
      fabric_clk = ~fabric_clk;
      #(TICK_DELAY);
      fabric_tick = fabric_clk;
      #(FABRIC_PERIOD / 2.0 - TICK_DELAY);
    end
  end

  always @(posedge core_clk) begin
    edge_count++;
  end

  // ===========================================================================
  // Design
  // ===========================================================================

  logic         host_req_valid  = 1'b0;
  logic         host_req_ready;
  logic [39:0]  host_req_addr   = '0;
  logic [3:0]   host_req_opcode = '0;
  logic [15:0]  host_req_tag    = '0;
  logic         host_fwd_valid;
  logic [39:0]  host_fwd_addr;
  logic [3:0]   host_fwd_opcode;
  logic [15:0]  host_fwd_tag;

  logic         ahb_hsel   = 1'b0;
  logic [15:0]  ahb_haddr  = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize  = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic [20:0]  scan_out;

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
  logic [3:0]   memory_busy;

  // A single slave, so HREADY is its own HREADYOUT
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
    .host_fwd_ready  (1'b1),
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

  for (genvar mover = 0; mover < 4; mover++) begin : g_memory
    gate_idle_memory u_memory (
      .core_clk   (core_clk),
      .core_tick  (core_tick),
      .core_rst_n (core_rst_n),
      .arvalid    (arvalid[mover]),
      .arready    (arready[mover]),
      .araddr     (araddr[mover]),
      .arid       (arid[mover]),
      .rvalid     (rvalid[mover]),
      .rready     (rready[mover]),
      .rdata      (rdata[mover]),
      .rid        (rid[mover]),
      .rresp      (rresp[mover]),
      .awvalid    (awvalid[mover]),
      .awready    (awready[mover]),
      .awid       (awid[mover]),
      .wvalid     (wvalid[mover]),
      .wready     (wready[mover]),
      .bvalid     (bvalid[mover]),
      .bready     (bready[mover]),
      .bid        (bid[mover]),
      .bresp      (bresp[mover]),
      .busy       (memory_busy[mover])
    );
  end

  // ===========================================================================
  // Gated clocks
  // ===========================================================================

  wire [GATES-1:0] gated_clocks = {
    dut.u_engine.u_clock_control.g_mover_gate[3].u_mover_gate.gated_clk,
    dut.u_engine.u_clock_control.g_mover_gate[2].u_mover_gate.gated_clk,
    dut.u_engine.u_clock_control.g_mover_gate[1].u_mover_gate.gated_clk,
    dut.u_engine.u_clock_control.g_mover_gate[0].u_mover_gate.gated_clk,
    dut.u_engine.u_clock_control.u_dispatch_gate.gated_clk,
    dut.u_engine.u_clock_control.u_redirect_gate.gated_clk
  };

  task automatic name_gate(input int gate);
    case (gate)
      0:       $write("redirect");
      1:       $write("dispatcher");
      default: $write("mover %0d", gate - 2);
    endcase
  endtask

  // ===========================================================================
  // Activity seen at the ports
  // ===========================================================================

  bit     ahb_busy      = 1'b0;
  bit     context_on    = 1'b0;
  int     in_flight     = 0;
  int     failures      = 0;
  longint closed_from   = 0;
  longint idle_edges    = 0;
  longint passed [GATES];
  bit     reported [GATES];

  logic   reset_sampled;
  logic   request_sampled;
  logic   accepted_sampled;
  logic   forwarded_sampled;
  logic   forwarded_write_sampled;
  logic   memory_sampled;

  always @(posedge core_clk) begin
    reset_sampled           = core_rst_n;
    request_sampled         = host_req_valid;
    accepted_sampled        = host_req_valid & host_req_ready;
    forwarded_sampled       = host_fwd_valid;
    forwarded_write_sampled = host_fwd_valid & host_fwd_opcode[3];
    memory_sampled          = |memory_busy;
  end

  task automatic hold_open(input longint edges);
    if (edge_count + edges > closed_from) begin
      closed_from = edge_count + edges;
    end
  endtask

  // A gated clock that is still high at the tick passed the edge just taken
  always @(posedge core_tick) begin
    if (reset_sampled !== 1'b1) begin
      hold_open(RESET_CLOSE);
    end else begin
      if (request_sampled || in_flight != 0 || forwarded_sampled || memory_sampled || ahb_busy || context_on) begin
        hold_open(GATE_CLOSE);
      end
      if (forwarded_write_sampled) begin
        hold_open(WINDOW_CLOSE);
      end
    end
    in_flight = reset_sampled !== 1'b1 ? 0 : in_flight + accepted_sampled - forwarded_sampled;

    if (edge_count >= closed_from) begin
      idle_edges++;
    end
    for (int gate = 0; gate < GATES; gate++) begin
      // The enables are unknown until the first edges of the reset
      if (gated_clocks[gate] !== 1'b0 && gated_clocks[gate] !== 1'b1) begin
        if (reset_sampled !== 1'b1) begin
          continue;
        end
        failures++;
        $write("CHECK FAILED at edge %0d: gated clock of ", edge_count);
        name_gate(gate);
        $display(" is unknown");
      end else if (gated_clocks[gate]) begin
        passed[gate]++;
        if (edge_count >= closed_from) begin
          failures++;
          if (!reported[gate]) begin
            reported[gate] = 1'b1;
            $write("CHECK FAILED at edge %0d: ", edge_count);
            name_gate(gate);
            $display(" gate passes an edge %0d edges into idle", edge_count - closed_from);
          end
        end
      end
    end
    if (edge_count < closed_from) begin
      for (int gate = 0; gate < GATES; gate++) begin
        reported[gate] = 1'b0;
      end
    end
  end

  // ===========================================================================
  // Host requests
  // ===========================================================================

  task automatic host_request(input logic [39:0] address, input logic [3:0] opcode, input logic [15:0] tag);
    @(posedge core_tick);
    host_req_valid  = 1'b1;
    host_req_addr   = address;
    host_req_opcode = opcode;
    host_req_tag    = tag;
    do begin
      @(posedge core_tick);
    end while (!accepted_sampled);
    host_req_valid = 1'b0;
  endtask

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  logic        hready_sampled;
  logic        hresp_sampled;
  logic [31:0] hrdata_sampled;

  always @(posedge fabric_clk) begin
    hready_sampled = ahb_hreadyout;
    hresp_sampled  = ahb_hresp;
    hrdata_sampled = ahb_hrdata;
  end

  task automatic ahb_access(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data);
    int waited = 0;
    ahb_busy = 1'b1;
    @(posedge fabric_tick);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
    do begin
      @(posedge fabric_tick);
    end while (!hready_sampled);

    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;
    do begin
      @(posedge fabric_tick);
      waited++;
    end while (!hready_sampled && waited < 400);
    read_data = hrdata_sampled;
    if (!hready_sampled || hresp_sampled) begin
      failures++;
      $display("CHECK FAILED: AHB-Lite %s of %h ended with %s", write ? "write" : "read", address,
               hready_sampled ? "ERROR" : "no response");
    end
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    ahb_access(1'b1, address, data, ignored);
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
    ahb_access(1'b0, address, 32'd0, data);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  task automatic idle(input int edges);
    repeat (edges) @(posedge core_tick);
  endtask

  logic [31:0] value;
  int          polls;

  initial begin
    for (int gate = 0; gate < GATES; gate++) begin
      passed[gate]   = 0;
      reported[gate] = 1'b0;
    end

    // both resets, longer than their minimum lengths
    repeat (20) @(posedge core_tick);
    #(0.3);
    fabric_rst_n = 1'b1;
    core_rst_n   = 1'b1;
    idle(60);

    // a read and a write that match no context
    host_request(40'h12_3456_7040, 4'd0, 16'h0001);
    idle(40);
    host_request(40'h12_3456_7080, 4'd8, 16'h0002);
    idle(80);

    // a register write and its read-back
    ahb_write(IRQ_ENABLE, 32'h1);
    ahb_read(IRQ_ENABLE, value);
    if (value !== 32'h1) begin
      failures++;
      $display("CHECK FAILED: IRQ_ENABLE reads %h after a write of 1", value);
    end
    idle(40);

    // a collapse of two subpages in context 0, then its release
    ahb_write(CTX_MODE, 32'd0);
    ahb_write(CTX_HOST_BASE, 32'h0_0123);
    ahb_write(CTX_FRAME_BASE, 32'h0_0456);
    for (int entry = 0; entry < 512; entry++) begin
      ahb_write(GATHER + 16'(4 * entry), entry < 2 ? 32'h8000_0000 | (32'h00_0789 + entry) : 32'd0);
    end
    context_on = 1'b1;
    ahb_write(CTX_CMD, 32'd1);
    polls = 0;
    do begin
      ahb_read(CTX_STATUS, value);
      polls++;
    end while (value[2:0] != 3'd4 && polls < 400);
    if (value[2:0] != 3'd4 || value[25:16] != 10'd2) begin
      failures++;
      $display("CHECK FAILED: context 0 status %h, expected DONE with 2 subpages", value);
    end
    ahb_write(CTX_CMD, 32'd3);
    ahb_read(ACTIVE, value);
    if (value !== 32'd0) begin
      failures++;
      $display("CHECK FAILED: ACTIVE reads %h after the release", value);
    end
    context_on = 1'b0;
    idle(60);

    // a last write, and the window empties
    host_request(40'h00_2468_0000, 4'd9, 16'h0003);
    idle(80);

    $display("gate_idle: %0d core edges, gates judged idle in %0d", edge_count, idle_edges);
    for (int gate = 0; gate < GATES; gate++) begin
      name_gate(gate);
      $display(" gate passed %0d edges", passed[gate]);
      if (passed[gate] == 0) begin
        failures++;
        $display("CHECK FAILED: the workload never opened this gate");
      end
    end
    if (idle_edges < 200) begin
      failures++;
      $display("CHECK FAILED: gates judged idle in only %0d edges", idle_edges);
    end
    if (failures == 0) begin
      $display("GATE IDLE PASS");
    end else begin
      $display("GATE IDLE FAIL: %0d failed checks", failures);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG * CORE_PERIOD);
    $display("GATE IDLE FAIL: watchdog expired");
    $finish;
  end

endmodule
