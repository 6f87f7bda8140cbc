// =============================================================================
// hpe_table_access.sv  Register-block accesses to gather tables and tracker
// =============================================================================

module hpe_table_access
  import hpe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Register block
  input  logic                      mem_valid,
  input  logic [1:0]                mem_kind,
  input  logic [2:0]                mem_context,
  input  logic [8:0]                mem_index,
  input  logic [31:0]               mem_write_data,
  output logic                      mem_done,
  output logic [31:0]               mem_read_data,

  // Gather ports
  output logic [CONTEXTS-1:0]       gather_read,
  output logic [CONTEXTS-1:0]       gather_write,
  output logic [7:0]                gather_word_index,
  output logic                      gather_half,
  output logic [31:0]               gather_data,
  input  logic [CONTEXTS-1:0]       gather_grant,
  input  logic [CONTEXTS-1:0][63:0] gather_word,

  // Tracker port
  output logic                      tracker_request,
  output logic [6:0]                tracker_word_index,
  input  logic                      tracker_grant,
  input  logic [63:0]               tracker_data,
  input  logic [CONTEXTS-1:0]       clearing,

  output logic                      busy
);

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_READ,
    ACCESS_LOAD,
    ACCESS_WRITE,
    ACCESS_RESPOND
  } access_state_t;

  access_state_t state;
  logic [1:0]    kind;
  logic [2:0]    context_id;
  logic [8:0]    index;
  logic [31:0]   write_data;
  logic          cleared_read;
  logic          tracker_kind;
  logic [63:0]   word;

  // The context's gather word is taken by an AND-OR under a one-hot copy of
  // the context, loaded beside it, so that each select bit meets only its own
  // table's word. Decoded from the 3-bit context, the 8:1 selection of 64
  // bits missed setup by 74 ps at the slow corner into mem_read_data in run
  // R11.
  logic [CONTEXTS-1:0] context_select;

  assign tracker_kind = (kind == MEM_TRACKER_READ);

  always_comb begin
    word = '0;
    for (int k = 0; k < CONTEXTS; k++) begin
      word = word | ({64{context_select[k]}} & gather_word[k]);
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // The register block lowers mem_valid one cycle after mem_done, so a new
  // access is not taken in the cycle of the pulse.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= ACCESS_IDLE;
      mem_done <= 1'b0;
    end else begin
      mem_done <= 1'b0;
      case (state)
        ACCESS_IDLE: begin
          if (mem_valid && !mem_done) begin
            state <= ACCESS_READ;
          end
        end

        ACCESS_READ: begin
          if (tracker_kind ? tracker_grant : gather_grant[context_id]) begin
            state <= ACCESS_LOAD;
          end
        end

        ACCESS_LOAD: begin
          if (tracker_kind) begin
            state    <= ACCESS_IDLE;
            mem_done <= 1'b1;
          end else if (kind == MEM_GATHER_WRITE) begin
            state <= ACCESS_WRITE;
          end else begin
            state <= ACCESS_RESPOND;
          end
        end

        ACCESS_WRITE: begin
          if (gather_grant[context_id]) begin
            state    <= ACCESS_IDLE;
            mem_done <= 1'b1;
          end
        end

        ACCESS_RESPOND: begin
          state    <= ACCESS_IDLE;
          mem_done <= 1'b1;
        end

        default: begin
          state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == ACCESS_IDLE) begin
      kind           <= mem_kind;
      context_id     <= mem_context;
      context_select <= CONTEXTS'(1) << mem_context;
      index          <= mem_index;
      write_data     <= mem_write_data;
    end

    // Codes read while the clear has not landed are returned as OLD
    if (state == ACCESS_READ) begin
      cleared_read <= clearing[context_id];
    end

    if (state == ACCESS_LOAD && tracker_kind) begin
      mem_read_data <= cleared_read ? 32'd0 : (index[0] ? tracker_data[63:32] : tracker_data[31:0]);
    end else if (state == ACCESS_RESPOND) begin
      mem_read_data <= index[0] ? word[63:32] : word[31:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Port requests
  // ---------------------------------------------------------------------------

  always_comb begin
    gather_read  = '0;
    gather_write = '0;
    if (!tracker_kind) begin
      gather_read[context_id]  = (state == ACCESS_READ);
      gather_write[context_id] = (state == ACCESS_WRITE);
    end
  end

  assign gather_word_index  = index[8:1];
  assign gather_half        = index[0];
  assign gather_data        = write_data;
  assign tracker_request    = tracker_kind && (state == ACCESS_READ);
  assign tracker_word_index = {context_id, index[4:1]};
  assign busy               = (state != ACCESS_IDLE) | mem_done;

endmodule
