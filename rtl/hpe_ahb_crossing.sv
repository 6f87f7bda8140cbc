// =============================================================================
// hpe_ahb_crossing.sv  Register access handshake between fabric and core
// =============================================================================

module hpe_ahb_crossing (
  input  logic        fabric_clk,
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Fabric side
  input  logic        request,
  input  logic [15:0] request_address,
  input  logic [2:0]  request_size,
  input  logic        request_write,
  input  logic [31:0] request_write_data,
  output logic        acknowledge_fabric,
  output logic        core_ready_fabric,
  output logic        response_error,
  output logic [31:0] response_read_data,
  output logic        interrupt_fabric,

  // Core side
  output logic        access_valid,
  output logic [15:0] access_address,
  output logic [2:0]  access_size,
  output logic        access_write,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_read_data,
  input  logic        interrupt_pending
);

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  logic request_core;
  logic acknowledge;

  hpe_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_core)
  );

  hpe_sync u_acknowledge_sync (
    .clk (fabric_clk),
    .d   (acknowledge),
    .q   (acknowledge_fabric)
  );

  hpe_sync u_core_reset_sync (
    .clk (fabric_clk),
    .d   (core_rst_n),
    .q   (core_ready_fabric)
  );

  hpe_sync u_interrupt_sync (
    .clk (fabric_clk),
    .d   (interrupt_pending),
    .q   (interrupt_fabric)
  );

  // ---------------------------------------------------------------------------
  // Core handshake
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    WAIT_LOW,
    IDLE,
    BUSY,
    HOLD
  } crossing_state_t;

  crossing_state_t state;
  logic            dropped;
  logic            accept;

  assign accept = state == IDLE && request_core;

  // A request seen high straight after a core reset may be left over from
  // before it, so WAIT_LOW needs the request low once. A request that falls
  // during BUSY was dropped by a fabric reset. The access still completes
  // here but raises no acknowledge, because a new request may already be
  // pending.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state        <= WAIT_LOW;
      acknowledge  <= 1'b0;
      access_valid <= 1'b0;
      dropped      <= 1'b0;
    end else begin
      access_valid <= accept;
      case (state)
        WAIT_LOW: begin
          if (!request_core) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          dropped <= 1'b0;
          if (request_core) begin
            state <= BUSY;
          end
        end

        BUSY: begin
          if (!request_core) begin
            dropped <= 1'b1;
          end
          if (access_done) begin
            if (dropped || !request_core) begin
              state <= IDLE;
            end else begin
              state       <= HOLD;
              acknowledge <= 1'b1;
            end
          end
        end

        HOLD: begin
          if (!request_core) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
          end
        end

        default: begin
          state <= WAIT_LOW;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Access capture
  // ---------------------------------------------------------------------------

  // The fabric registers are stable while the synchronized request is high
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      access_address    <= 16'd0;
      access_size       <= 3'd0;
      access_write      <= 1'b0;
      access_write_data <= 32'd0;
    end else if (accept) begin
      access_address    <= request_address;
      access_size       <= request_size;
      access_write      <= request_write;
      access_write_data <= request_write_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------

  // No reset, because the fabric side can still see the acknowledge high for
  // a few fabric edges after a core reset has cleared it. The response is
  // loaded only when an access completes, so it holds until the fabric side
  // has read it and started the next access.
  always_ff @(posedge core_clk) begin
    if (core_rst_n && state == BUSY && access_done) begin
      response_error     <= access_error;
      response_read_data <= access_read_data;
    end
  end

endmodule
