// =============================================================================
// hpe_control.sv  AHB-Lite register port of the engine
// =============================================================================

module hpe_control (
  input  logic             fabric_clk,
  input  logic             fabric_rst_n,
  input  logic             core_clk,
  input  logic             core_rst_n,

  // AHB-Lite
  input  logic             ahb_hsel,
  input  logic [15:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,
  output logic [31:0]      ahb_hrdata,
  output logic             irq,

  // Context configuration
  output logic [7:0]       cfg_split,
  output logic [7:0][18:0] cfg_host_base,
  output logic [7:0][18:0] cfg_frame_base,
  output logic             cfg_zero_enable,

  // Commands
  output logic             cmd_valid,
  output logic [2:0]       cmd_context,
  output logic [1:0]       cmd_code,

  // Table accesses
  output logic             mem_valid,
  output logic [1:0]       mem_kind,
  output logic [2:0]       mem_context,
  output logic [8:0]       mem_index,
  output logic [31:0]      mem_write_data,
  input  logic             mem_done,
  input  logic [31:0]      mem_read_data,

  // Context state
  input  logic [7:0][2:0]  ctx_state,
  input  logic [7:0]       ctx_error,
  input  logic [7:0][9:0]  ctx_finished,
  input  logic [7:0]       ctx_event
);

  // ---------------------------------------------------------------------------
  // Fabric side
  // ---------------------------------------------------------------------------

  logic        request;
  logic [15:0] request_address;
  logic [2:0]  request_size;
  logic        request_write;
  logic [31:0] request_write_data;
  logic        acknowledge_fabric;
  logic        core_ready_fabric;
  logic        response_error;
  logic [31:0] response_read_data;
  logic        interrupt_fabric;

  hpe_ahb_slave u_slave (
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_rst_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .irq                (irq),
    .request            (request),
    .request_address    (request_address),
    .request_size       (request_size),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge_fabric),
    .core_ready         (core_ready_fabric),
    .response_error     (response_error),
    .response_read_data (response_read_data),
    .interrupt_fabric   (interrupt_fabric)
  );

  // ---------------------------------------------------------------------------
  // Clock crossing
  // ---------------------------------------------------------------------------

  logic        access_valid;
  logic [15:0] access_address;
  logic [2:0]  access_size;
  logic        access_write;
  logic [31:0] access_write_data;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_read_data;
  logic        interrupt_pending;

  hpe_ahb_crossing u_crossing (
    .fabric_clk         (fabric_clk),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .request            (request),
    .request_address    (request_address),
    .request_size       (request_size),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge_fabric (acknowledge_fabric),
    .core_ready_fabric  (core_ready_fabric),
    .response_error     (response_error),
    .response_read_data (response_read_data),
    .interrupt_fabric   (interrupt_fabric),
    .access_valid       (access_valid),
    .access_address     (access_address),
    .access_size        (access_size),
    .access_write       (access_write),
    .access_write_data  (access_write_data),
    .access_done        (access_done),
    .access_error       (access_error),
    .access_read_data   (access_read_data),
    .interrupt_pending  (interrupt_pending)
  );

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  hpe_regs u_regs (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .access_valid      (access_valid),
    .access_address    (access_address),
    .access_size       (access_size),
    .access_write      (access_write),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_read_data  (access_read_data),
    .interrupt_pending (interrupt_pending),
    .cfg_split         (cfg_split),
    .cfg_host_base     (cfg_host_base),
    .cfg_frame_base    (cfg_frame_base),
    .cfg_zero_enable   (cfg_zero_enable),
    .cmd_valid         (cmd_valid),
    .cmd_context       (cmd_context),
    .cmd_code          (cmd_code),
    .mem_valid         (mem_valid),
    .mem_kind          (mem_kind),
    .mem_context       (mem_context),
    .mem_index         (mem_index),
    .mem_write_data    (mem_write_data),
    .mem_done          (mem_done),
    .mem_read_data     (mem_read_data),
    .ctx_state         (ctx_state),
    .ctx_error         (ctx_error),
    .ctx_finished      (ctx_finished),
    .ctx_event         (ctx_event)
  );

endmodule
