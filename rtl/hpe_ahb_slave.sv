// =============================================================================
// hpe_ahb_slave.sv  AHB-Lite slave, fabric side of the register crossing
// =============================================================================

module hpe_ahb_slave (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  // Crossing
  output logic        request,
  output logic [15:0] request_address,
  output logic [2:0]  request_size,
  output logic        request_write,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic        core_ready,
  input  logic        response_error,
  input  logic [31:0] response_read_data,
  input  logic        interrupt_fabric
);

  // ---------------------------------------------------------------------------
  // Transfer state
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    READY,
    DATA,
    RELEASE,
    REQUEST
  } slave_state_t;

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  slave_state_t state;
  logic         ready_out;
  logic         error_out;
  logic         transfer_start;

  assign transfer_start = ahb_hsel && ahb_hready && (ahb_htrans == HTRANS_NONSEQ || ahb_htrans == HTRANS_SEQ);

  // READY also covers the last data cycle of a transfer and both ERROR
  // cycles, the first of them with ready_out low. DATA and RELEASE wait for
  // the acknowledge of the previous access to fall before a new request.
  //
  // The response bit is loaded into ready_out and error_out only, and the
  // state goes to READY either way. READY raises ready_out on its next edge,
  // so any pair of values that these two flops settle to ends the transfer.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      state     <= READY;
      ready_out <= 1'b1;
      error_out <= 1'b0;
      request   <= 1'b0;
    end else begin
      case (state)
        READY: begin
          if (!ready_out) begin
            ready_out <= 1'b1;
          end else begin
            error_out <= 1'b0;
            if (transfer_start) begin
              state     <= DATA;
              ready_out <= 1'b0;
            end
          end
        end

        DATA,
        RELEASE: begin
          if (!core_ready) begin
            state     <= READY;
            error_out <= 1'b1;
          end else if (!acknowledge) begin
            state   <= REQUEST;
            request <= 1'b1;
          end else begin
            state <= RELEASE;
          end
        end

        REQUEST: begin
          if (!core_ready) begin
            state     <= READY;
            error_out <= 1'b1;
            request   <= 1'b0;
          end else if (acknowledge) begin
            state     <= READY;
            ready_out <= !response_error;
            error_out <= response_error;
            request   <= 1'b0;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Address and write data
  // ---------------------------------------------------------------------------

  // A fabric reset drops the request at once, but the core side can still
  // accept the request it has synchronized for about two core cycles. The
  // address and data therefore keep their value until the request has been
  // low for two fabric edges, and only then take their reset value.
  logic request_previous;
  logic clear_data;
  logic capture_address;
  logic capture_data;

  // No reset of its own: it follows the request, which is reset
  always_ff @(posedge fabric_clk) begin
    request_previous <= request;
  end

  assign clear_data      = !fabric_rst_n && !request && !request_previous;
  assign capture_address = fabric_rst_n && state == READY && ready_out && transfer_start;
  assign capture_data    = fabric_rst_n && state == DATA;

  always_ff @(posedge fabric_clk) begin
    if (clear_data) begin
      request_address <= 16'd0;
      request_size    <= 3'd0;
      request_write   <= 1'b0;
    end else if (capture_address) begin
      request_address <= ahb_haddr;
      request_size    <= ahb_hsize;
      request_write   <= ahb_hwrite;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (clear_data) begin
      request_write_data <= 32'd0;
    end else if (capture_data) begin
      request_write_data <= ahb_hwdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  // The core side holds its response through a core reset, so data taken
  // with the acknowledge always belong to the access answered OKAY.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      ahb_hrdata <= 32'd0;
    end else if (state == REQUEST && core_ready && acknowledge) begin
      ahb_hrdata <= response_read_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupt
  // ---------------------------------------------------------------------------

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= interrupt_fabric;
    end
  end

  // ---------------------------------------------------------------------------
  // Response outputs
  // ---------------------------------------------------------------------------

  // HREADYOUT is forced high and HRESP low from the assertion of the fabric
  // reset, ahead of the synchronous reset of their flops, as AHB-Lite asks of
  // a slave in reset.
  assign ahb_hreadyout = ready_out || !fabric_rst_n;
  assign ahb_hresp     = error_out && fabric_rst_n;

endmodule
