// =============================================================================
// hpe_regs.sv  Register decode and context configuration
// =============================================================================

module hpe_regs
  import hpe_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,

  // Access from the crossing
  input  logic             access_valid,
  input  logic [15:0]      access_address,
  input  logic [2:0]       access_size,
  input  logic             access_write,
  input  logic [31:0]      access_write_data,
  output logic             access_done,
  output logic             access_error,
  output logic [31:0]      access_read_data,
  output logic             interrupt_pending,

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
  // Address decode
  // ---------------------------------------------------------------------------

  logic       word_access;
  logic       global_region;
  logic       context_region;
  logic       gather_region;
  logic       tracker_region;
  logic [2:0] selected_context;
  logic [2:0] selected_state;
  logic       context_idle;

  assign word_access    = access_size == 3'd2 && access_address[1:0] == 2'b00;
  assign global_region  = access_address[15:4] == 12'h000;
  assign context_region = access_address[15:8] == 8'h01;
  assign gather_region  = access_address[15:12] >= 4'h1 && access_address[15:12] <= 4'h4;
  assign tracker_region = access_address[15:10] == 6'b010100;

  // Gather tables start at 0x1000, so their context is address[14:11] - 2
  always_comb begin
    if (gather_region) begin
      selected_context = access_address[13:11] - 3'd2;
    end else if (tracker_region) begin
      selected_context = access_address[9:7];
    end else begin
      selected_context = access_address[7:5];
    end
  end

  assign selected_state = ctx_state[selected_context];
  assign context_idle   = selected_state == STATE_IDLE;

  // ---------------------------------------------------------------------------
  // Command legality
  // ---------------------------------------------------------------------------

  // A command is judged in the cycle after its access, when cmd_valid is
  // high, on the same context state that hpe_contexts acts on in that cycle.
  // A STOP that meets the end of the walk is then either OKAY and taken, or
  // ERROR and dropped.
  logic [2:0] command_state;
  logic       stopped_or_done;
  logic       command_legal;

  assign command_state   = ctx_state[cmd_context];
  assign stopped_or_done = command_state == STATE_STOPPED || command_state == STATE_DONE;

  always_comb begin
    case (cmd_code)
      CMD_START:   command_legal = command_state == STATE_IDLE || stopped_or_done;
      CMD_STOP:    command_legal = command_state == STATE_ACTIVE;
      CMD_RELEASE: command_legal = stopped_or_done;
      default:     command_legal = 1'b0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  logic [7:0]  irq_status;
  logic [7:0]  irq_enable;
  logic [7:0]  active;
  logic [31:0] context_status;
  logic        legal;
  logic        table_access;
  logic [31:0] register_data;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        write_mode;
  logic        write_host_base;
  logic        write_frame_base;
  logic        write_command;

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      active[k] = ctx_state[k] != STATE_IDLE;
    end
  end

  always_comb begin
    context_status        = 32'd0;
    context_status[2:0]   = selected_state;
    context_status[8]     = ctx_error[selected_context];
    context_status[25:16] = ctx_finished[selected_context];
  end

  // Writes to read-only registers and to the tracker end with ERROR
  always_comb begin
    legal            = 1'b0;
    table_access     = 1'b0;
    register_data    = 32'd0;
    write_irq_status = 1'b0;
    write_irq_enable = 1'b0;
    write_mode       = 1'b0;
    write_host_base  = 1'b0;
    write_frame_base = 1'b0;
    write_command    = 1'b0;

    if (word_access && global_region) begin
      case (access_address[3:2])
        2'd0: begin
          legal         = 1'b1;
          register_data = {31'd0, cfg_zero_enable};
        end
        2'd1: begin
          legal            = 1'b1;
          register_data    = {24'd0, irq_status};
          write_irq_status = access_write;
        end
        2'd2: begin
          legal            = 1'b1;
          register_data    = {24'd0, irq_enable};
          write_irq_enable = access_write;
        end
        default: begin
          legal         = !access_write;
          register_data = {24'd0, active};
        end
      endcase
    end else if (word_access && context_region) begin
      case (access_address[4:2])
        3'd0: begin
          legal         = 1'b1;
          write_command = access_write;
        end
        3'd1: begin
          legal         = !access_write || context_idle;
          register_data = {31'd0, cfg_split[selected_context]};
          write_mode    = access_write && context_idle;
        end
        3'd2: begin
          legal           = !access_write || context_idle;
          register_data   = {13'd0, cfg_host_base[selected_context]};
          write_host_base = access_write && context_idle;
        end
        3'd3: begin
          legal            = !access_write || context_idle;
          register_data    = {13'd0, cfg_frame_base[selected_context]};
          write_frame_base = access_write && context_idle;
        end
        3'd4: begin
          legal         = !access_write;
          register_data = context_status;
        end
        default: begin
          legal = 1'b0;
        end
      endcase
    end else if (word_access && gather_region) begin
      legal        = context_idle;
      table_access = 1'b1;
    end else if (word_access && tracker_region) begin
      legal        = !access_write;
      table_access = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------------------

  logic table_start;
  logic command_start;

  assign table_start   = access_valid && legal && table_access;
  assign command_start = access_valid && write_command;

  assign access_done      = (access_valid && !table_start && !command_start) || (mem_valid && mem_done) || cmd_valid;
  assign access_error     = (access_valid && !legal) || (cmd_valid && !command_legal);
  assign access_read_data = mem_valid ? mem_read_data : register_data;

  // ---------------------------------------------------------------------------
  // Interrupt status and enable
  // ---------------------------------------------------------------------------

  // An event in the cycle of a clearing write keeps its bit set
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      irq_status <= 8'd0;
    end else if (access_valid && write_irq_status) begin
      irq_status <= (irq_status & ~access_write_data[7:0]) | ctx_event;
    end else begin
      irq_status <= irq_status | ctx_event;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      irq_enable <= 8'd0;
    end else if (access_valid && write_irq_enable) begin
      irq_enable <= access_write_data[7:0];
    end
  end

  // Registered, since it feeds a synchronizer
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      interrupt_pending <= 1'b0;
    end else begin
      interrupt_pending <= |(irq_status & irq_enable);
    end
  end

  // ---------------------------------------------------------------------------
  // Context configuration
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_split <= 8'd0;
    end else if (access_valid && write_mode) begin
      cfg_split[selected_context] <= access_write_data[0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_host_base <= '0;
    end else if (access_valid && write_host_base) begin
      cfg_host_base[selected_context] <= access_write_data[18:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_frame_base <= '0;
    end else if (access_valid && write_frame_base) begin
      cfg_frame_base[selected_context] <= access_write_data[18:0];
    end
  end

  // Zero-subpage enable, held at 0 in the base revision
  assign cfg_zero_enable = 1'b0;

  // ---------------------------------------------------------------------------
  // Context commands
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= command_start;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cmd_context <= 3'd0;
      cmd_code    <= 2'd0;
    end else if (access_valid && write_command) begin
      cmd_context <= selected_context;
      cmd_code    <= access_write_data[1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Table accesses
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mem_valid <= 1'b0;
    end else if (table_start) begin
      mem_valid <= 1'b1;
    end else if (mem_done) begin
      mem_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mem_kind       <= MEM_GATHER_READ;
      mem_context    <= 3'd0;
      mem_index      <= 9'd0;
      mem_write_data <= 32'd0;
    end else if (table_start) begin
      mem_context    <= selected_context;
      mem_write_data <= access_write_data;
      if (gather_region) begin
        mem_kind  <= access_write ? MEM_GATHER_WRITE : MEM_GATHER_READ;
        mem_index <= access_address[10:2];
      end else begin
        mem_kind  <= MEM_TRACKER_READ;
        mem_index <= {4'd0, access_address[6:2]};
      end
    end
  end

endmodule
