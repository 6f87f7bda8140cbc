// =============================================================================
// hpe.sv  Huge-page collapse and split engine, top level
// =============================================================================

module hpe (
  // Clocks and resets
  input  logic           core_clk,
  input  logic           fabric_clk,
  input  logic           core_rst_n,
  input  logic           fabric_rst_n,

  // Host requests
  input  logic           host_req_valid,
  output logic           host_req_ready,
  input  logic [39:0]    host_req_addr,
  input  logic [3:0]     host_req_opcode,
  input  logic [15:0]    host_req_tag,
  output logic           host_fwd_valid,
  input  logic           host_fwd_ready,
  output logic [39:0]    host_fwd_addr,
  output logic [3:0]     host_fwd_opcode,
  output logic [15:0]    host_fwd_tag,

  // AXI4 manager, mover 0
  output logic           axi0_arvalid,
  input  logic           axi0_arready,
  output logic [39:0]    axi0_araddr,
  output logic [6:0]     axi0_arid,
  input  logic           axi0_rvalid,
  output logic           axi0_rready,
  input  logic [511:0]   axi0_rdata,
  input  logic [6:0]     axi0_rid,
  input  logic [1:0]     axi0_rresp,
  output logic           axi0_awvalid,
  input  logic           axi0_awready,
  output logic [39:0]    axi0_awaddr,
  output logic [2:0]     axi0_awid,
  output logic           axi0_wvalid,
  input  logic           axi0_wready,
  output logic [511:0]   axi0_wdata,
  output logic           axi0_wlast,
  input  logic           axi0_bvalid,
  output logic           axi0_bready,
  input  logic [2:0]     axi0_bid,
  input  logic [1:0]     axi0_bresp,

  // AXI4 manager, mover 1
  output logic           axi1_arvalid,
  input  logic           axi1_arready,
  output logic [39:0]    axi1_araddr,
  output logic [6:0]     axi1_arid,
  input  logic           axi1_rvalid,
  output logic           axi1_rready,
  input  logic [511:0]   axi1_rdata,
  input  logic [6:0]     axi1_rid,
  input  logic [1:0]     axi1_rresp,
  output logic           axi1_awvalid,
  input  logic           axi1_awready,
  output logic [39:0]    axi1_awaddr,
  output logic [2:0]     axi1_awid,
  output logic           axi1_wvalid,
  input  logic           axi1_wready,
  output logic [511:0]   axi1_wdata,
  output logic           axi1_wlast,
  input  logic           axi1_bvalid,
  output logic           axi1_bready,
  input  logic [2:0]     axi1_bid,
  input  logic [1:0]     axi1_bresp,

  // AXI4 manager, mover 2
  output logic           axi2_arvalid,
  input  logic           axi2_arready,
  output logic [39:0]    axi2_araddr,
  output logic [6:0]     axi2_arid,
  input  logic           axi2_rvalid,
  output logic           axi2_rready,
  input  logic [511:0]   axi2_rdata,
  input  logic [6:0]     axi2_rid,
  input  logic [1:0]     axi2_rresp,
  output logic           axi2_awvalid,
  input  logic           axi2_awready,
  output logic [39:0]    axi2_awaddr,
  output logic [2:0]     axi2_awid,
  output logic           axi2_wvalid,
  input  logic           axi2_wready,
  output logic [511:0]   axi2_wdata,
  output logic           axi2_wlast,
  input  logic           axi2_bvalid,
  output logic           axi2_bready,
  input  logic [2:0]     axi2_bid,
  input  logic [1:0]     axi2_bresp,

  // AXI4 manager, mover 3
  output logic           axi3_arvalid,
  input  logic           axi3_arready,
  output logic [39:0]    axi3_araddr,
  output logic [6:0]     axi3_arid,
  input  logic           axi3_rvalid,
  output logic           axi3_rready,
  input  logic [511:0]   axi3_rdata,
  input  logic [6:0]     axi3_rid,
  input  logic [1:0]     axi3_rresp,
  output logic           axi3_awvalid,
  input  logic           axi3_awready,
  output logic [39:0]    axi3_awaddr,
  output logic [2:0]     axi3_awid,
  output logic           axi3_wvalid,
  input  logic           axi3_wready,
  output logic [511:0]   axi3_wdata,
  output logic           axi3_wlast,
  input  logic           axi3_bvalid,
  output logic           axi3_bready,
  input  logic [2:0]     axi3_bid,
  input  logic [1:0]     axi3_bresp,

  // AHB-Lite slave
  input  logic           ahb_hsel,
  input  logic [15:0]    ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic           ahb_hwrite,
  input  logic [2:0]     ahb_hsize,
  input  logic [31:0]    ahb_hwdata,
  input  logic           ahb_hready,
  output logic           ahb_hreadyout,
  output logic           ahb_hresp,
  output logic [31:0]    ahb_hrdata,
  output logic           irq,

  // Scan
  input  logic           scan_en,
  input  logic [20:0]    scan_in,
  output logic [20:0]    scan_out
);

  import hpe_pkg::*;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_reset_n;
  logic fabric_reset_n;

  hpe_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  hpe_reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .rst_n_out (fabric_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Register block
  // ---------------------------------------------------------------------------

  logic [7:0]       cfg_split;
  logic [7:0][18:0] cfg_host_base;
  logic [7:0][18:0] cfg_frame_base;
  logic             cmd_valid;
  logic [2:0]       cmd_context;
  logic [1:0]       cmd_code;
  logic             mem_valid;
  logic [1:0]       mem_kind;
  logic [2:0]       mem_context;
  logic [8:0]       mem_index;
  logic [31:0]      mem_write_data;
  logic             mem_done;
  logic [31:0]      mem_read_data;
  logic [7:0][2:0]  ctx_state;
  logic [7:0]       ctx_error;
  logic [7:0][9:0]  ctx_finished;
  logic [7:0]       ctx_event;

  hpe_control u_control (
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_reset_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .irq             (irq),
    .cfg_split       (cfg_split),
    .cfg_host_base   (cfg_host_base),
    .cfg_frame_base  (cfg_frame_base),
    .cfg_zero_enable (),
    .cmd_valid       (cmd_valid),
    .cmd_context     (cmd_context),
    .cmd_code        (cmd_code),
    .mem_valid       (mem_valid),
    .mem_kind        (mem_kind),
    .mem_context     (mem_context),
    .mem_index       (mem_index),
    .mem_write_data  (mem_write_data),
    .mem_done        (mem_done),
    .mem_read_data   (mem_read_data),
    .ctx_state       (ctx_state),
    .ctx_error       (ctx_error),
    .ctx_finished    (ctx_finished),
    .ctx_event       (ctx_event)
  );

  // ---------------------------------------------------------------------------
  // Engine
  // ---------------------------------------------------------------------------

  logic [MOVERS-1:0]       mover_clk;
  logic [MOVERS-1:0]       mover_rst_n;
  logic [MOVERS-1:0]       job_valid;
  logic [MOVERS-1:0]       job_ready;
  logic [2:0]              job_entry;
  logic [MOVERS-1:0][29:0] job_src;
  logic [MOVERS-1:0][29:0] job_dst;
  logic [MOVERS-1:0][15:0] job_mask;
  logic                    job_zero;
  logic [MOVERS-1:0]       done_valid;
  logic [MOVERS-1:0][2:0]  done_entry;
  logic [MOVERS-1:0]       done_error;
  logic [MOVERS-1:0]       mover_busy;

  hpe_engine u_engine (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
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
    .cfg_split       (cfg_split),
    .cfg_host_base   (cfg_host_base),
    .cfg_frame_base  (cfg_frame_base),
    .cmd_valid       (cmd_valid),
    .cmd_context     (cmd_context),
    .cmd_code        (cmd_code),
    .mem_valid       (mem_valid),
    .mem_kind        (mem_kind),
    .mem_context     (mem_context),
    .mem_index       (mem_index),
    .mem_write_data  (mem_write_data),
    .mem_done        (mem_done),
    .mem_read_data   (mem_read_data),
    .ctx_state       (ctx_state),
    .ctx_error       (ctx_error),
    .ctx_finished    (ctx_finished),
    .ctx_event       (ctx_event),
    .mover_clk       (mover_clk),
    .mover_rst_n     (mover_rst_n),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_entry       (job_entry),
    .job_src         (job_src),
    .job_dst         (job_dst),
    .job_mask        (job_mask),
    .job_zero        (job_zero),
    .done_valid      (done_valid),
    .done_entry      (done_entry),
    .done_error      (done_error),
    .mover_busy      (mover_busy)
  );


  // ---------------------------------------------------------------------------
  // Mover 0
  // ---------------------------------------------------------------------------

  hpe_mover u_mover0 (
    .core_clk    (mover_clk[0]),
    .core_rst_n  (mover_rst_n[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0]),
    .job_valid   (job_valid[0]),
    .job_ready   (job_ready[0]),
    .job_entry   (job_entry),
    .job_src     (job_src[0]),
    .job_dst     (job_dst[0]),
    .job_mask    (job_mask[0]),
    .job_zero    (job_zero),
    .done_valid  (done_valid[0]),
    .done_entry  (done_entry[0]),
    .done_error  (done_error[0]),
    .done_zero   (),
    .busy        (mover_busy[0]),
    .axi_arvalid  (axi0_arvalid),
    .axi_arready  (axi0_arready),
    .axi_araddr   (axi0_araddr),
    .axi_arid     (axi0_arid),
    .axi_rvalid   (axi0_rvalid),
    .axi_rready   (axi0_rready),
    .axi_rdata    (axi0_rdata),
    .axi_rid      (axi0_rid),
    .axi_rresp    (axi0_rresp),
    .axi_awvalid  (axi0_awvalid),
    .axi_awready  (axi0_awready),
    .axi_awaddr   (axi0_awaddr),
    .axi_awid     (axi0_awid),
    .axi_wvalid   (axi0_wvalid),
    .axi_wready   (axi0_wready),
    .axi_wdata    (axi0_wdata),
    .axi_wlast    (axi0_wlast),
    .axi_bvalid   (axi0_bvalid),
    .axi_bready   (axi0_bready),
    .axi_bid      (axi0_bid),
    .axi_bresp    (axi0_bresp)
  );

  // ---------------------------------------------------------------------------
  // Mover 1
  // ---------------------------------------------------------------------------

  hpe_mover u_mover1 (
    .core_clk    (mover_clk[1]),
    .core_rst_n  (mover_rst_n[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .job_valid   (job_valid[1]),
    .job_ready   (job_ready[1]),
    .job_entry   (job_entry),
    .job_src     (job_src[1]),
    .job_dst     (job_dst[1]),
    .job_mask    (job_mask[1]),
    .job_zero    (job_zero),
    .done_valid  (done_valid[1]),
    .done_entry  (done_entry[1]),
    .done_error  (done_error[1]),
    .done_zero   (),
    .busy        (mover_busy[1]),
    .axi_arvalid  (axi1_arvalid),
    .axi_arready  (axi1_arready),
    .axi_araddr   (axi1_araddr),
    .axi_arid     (axi1_arid),
    .axi_rvalid   (axi1_rvalid),
    .axi_rready   (axi1_rready),
    .axi_rdata    (axi1_rdata),
    .axi_rid      (axi1_rid),
    .axi_rresp    (axi1_rresp),
    .axi_awvalid  (axi1_awvalid),
    .axi_awready  (axi1_awready),
    .axi_awaddr   (axi1_awaddr),
    .axi_awid     (axi1_awid),
    .axi_wvalid   (axi1_wvalid),
    .axi_wready   (axi1_wready),
    .axi_wdata    (axi1_wdata),
    .axi_wlast    (axi1_wlast),
    .axi_bvalid   (axi1_bvalid),
    .axi_bready   (axi1_bready),
    .axi_bid      (axi1_bid),
    .axi_bresp    (axi1_bresp)
  );

  // ---------------------------------------------------------------------------
  // Mover 2
  // ---------------------------------------------------------------------------

  hpe_mover u_mover2 (
    .core_clk    (mover_clk[2]),
    .core_rst_n  (mover_rst_n[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .job_valid   (job_valid[2]),
    .job_ready   (job_ready[2]),
    .job_entry   (job_entry),
    .job_src     (job_src[2]),
    .job_dst     (job_dst[2]),
    .job_mask    (job_mask[2]),
    .job_zero    (job_zero),
    .done_valid  (done_valid[2]),
    .done_entry  (done_entry[2]),
    .done_error  (done_error[2]),
    .done_zero   (),
    .busy        (mover_busy[2]),
    .axi_arvalid  (axi2_arvalid),
    .axi_arready  (axi2_arready),
    .axi_araddr   (axi2_araddr),
    .axi_arid     (axi2_arid),
    .axi_rvalid   (axi2_rvalid),
    .axi_rready   (axi2_rready),
    .axi_rdata    (axi2_rdata),
    .axi_rid      (axi2_rid),
    .axi_rresp    (axi2_rresp),
    .axi_awvalid  (axi2_awvalid),
    .axi_awready  (axi2_awready),
    .axi_awaddr   (axi2_awaddr),
    .axi_awid     (axi2_awid),
    .axi_wvalid   (axi2_wvalid),
    .axi_wready   (axi2_wready),
    .axi_wdata    (axi2_wdata),
    .axi_wlast    (axi2_wlast),
    .axi_bvalid   (axi2_bvalid),
    .axi_bready   (axi2_bready),
    .axi_bid      (axi2_bid),
    .axi_bresp    (axi2_bresp)
  );

  // ---------------------------------------------------------------------------
  // Mover 3
  // ---------------------------------------------------------------------------

  hpe_mover u_mover3 (
    .core_clk    (mover_clk[3]),
    .core_rst_n  (mover_rst_n[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .job_valid   (job_valid[3]),
    .job_ready   (job_ready[3]),
    .job_entry   (job_entry),
    .job_src     (job_src[3]),
    .job_dst     (job_dst[3]),
    .job_mask    (job_mask[3]),
    .job_zero    (job_zero),
    .done_valid  (done_valid[3]),
    .done_entry  (done_entry[3]),
    .done_error  (done_error[3]),
    .done_zero   (),
    .busy        (mover_busy[3]),
    .axi_arvalid  (axi3_arvalid),
    .axi_arready  (axi3_arready),
    .axi_araddr   (axi3_araddr),
    .axi_arid     (axi3_arid),
    .axi_rvalid   (axi3_rvalid),
    .axi_rready   (axi3_rready),
    .axi_rdata    (axi3_rdata),
    .axi_rid      (axi3_rid),
    .axi_rresp    (axi3_rresp),
    .axi_awvalid  (axi3_awvalid),
    .axi_awready  (axi3_awready),
    .axi_awaddr   (axi3_awaddr),
    .axi_awid     (axi3_awid),
    .axi_wvalid   (axi3_wvalid),
    .axi_wready   (axi3_wready),
    .axi_wdata    (axi3_wdata),
    .axi_wlast    (axi3_wlast),
    .axi_bvalid   (axi3_bvalid),
    .axi_bready   (axi3_bready),
    .axi_bid      (axi3_bid),
    .axi_bresp    (axi3_bresp)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains 16 to 20 run through the top's own flops and are stitched after
  // synthesis
  assign scan_out[20:16] = '0;

endmodule
