// =============================================================================
// hpe_mover_entries.sv  Write response counting and job completion
// =============================================================================

module hpe_mover_entries (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        head_new,
  input  logic [2:0]  head_entry,
  input  logic [15:0] head_mask,
  input  logic        queue_busy,

  input  logic        line_failed,
  input  logic [2:0]  line_entry,

  input  logic        axi_bvalid,
  output logic        response_ready,
  input  logic [2:0]  axi_bid,
  input  logic [1:0]  axi_bresp,

  output logic        done_valid,
  output logic [2:0]  done_entry,
  output logic        done_error,
  output logic        busy
);

  // ---------------------------------------------------------------------------
  // B port registers
  // ---------------------------------------------------------------------------

  logic       response_valid;
  logic [2:0] response_entry;
  logic       response_error;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      response_ready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      response_ready <= 1'b1;
      response_valid <= axi_bvalid & response_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    response_entry <= axi_bid;
    response_error <= axi_bresp != 2'b00;
  end

  // ---------------------------------------------------------------------------
  // Line count of a new job
  // ---------------------------------------------------------------------------

  logic [4:0] line_count;

  always_comb begin
    line_count = 5'd0;
    for (int index = 0; index < 16; index++) begin
      line_count = line_count + 5'(head_mask[index]);
    end
  end

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------

  logic [4:0] outstanding [8];
  logic [7:0] active;
  logic [7:0] active_next;
  logic [7:0] failed;
  logic       finish;

  assign finish = response_valid & (outstanding[response_entry] == 5'd1);

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      active_next[entry] = active[entry];
      if (finish && response_entry == 3'(entry)) begin
        active_next[entry] = 1'b0;
      end
      if (head_new && head_entry == 3'(entry)) begin
        active_next[entry] = 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      active <= 8'd0;
    end else begin
      active <= active_next;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int entry = 0; entry < 8; entry++) begin
      if (head_new && head_entry == 3'(entry)) begin
        outstanding[entry] <= line_count;
        failed[entry]      <= 1'b0;
      end else begin
        if (response_valid && response_entry == 3'(entry)) begin
          outstanding[entry] <= outstanding[entry] - 5'd1;
        end
        if (response_valid && response_error && response_entry == 3'(entry)) begin
          failed[entry] <= 1'b1;
        end
        if (line_failed && line_entry == 3'(entry)) begin
          failed[entry] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Completion and busy
  // ---------------------------------------------------------------------------

  // One B is taken per cycle, so two jobs never finish in the same cycle.
  // Busy stays high through the done pulse, so a clock gate that follows
  // busy still gives the edge that ends the pulse.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      done_valid <= 1'b0;
      busy       <= 1'b0;
    end else begin
      done_valid <= finish;
      busy       <= queue_busy | (|active_next) | finish;
    end
  end

  always_ff @(posedge core_clk) begin
    if (finish) begin
      done_entry <= response_entry;
      done_error <= failed[response_entry] | response_error;
    end
  end

endmodule
