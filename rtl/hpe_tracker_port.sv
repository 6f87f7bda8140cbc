// =============================================================================
// hpe_tracker_port.sv  Completion tracker with read and write ports
// =============================================================================

module hpe_tracker_port
  import hpe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Redirect
  input  logic                     advance,
  input  logic                     redirect_read,
  input  logic [6:0]               redirect_word,
  input  logic                     redirect_hold,
  input  logic [4:0]               redirect_field,
  output logic [1:0]               captured_code,

  // Dispatcher
  input  logic [CONTEXTS-1:0]      dispatch_request,
  input  logic [CONTEXTS-1:0][3:0] dispatch_word,
  output logic [CONTEXTS-1:0]      dispatch_grant,
  output logic [63:0]              dispatch_data,

  // Register access
  input  logic                     access_request,
  input  logic [6:0]               access_word,
  output logic                     access_grant,
  output logic [63:0]              read_data,

  // Fresh-start clear
  input  logic [CONTEXTS-1:0]      fresh_start,
  output logic [CONTEXTS-1:0]      clearing,

  // Commit
  input  logic                     commit_request,
  input  logic [2:0]               commit_context,
  input  logic [8:0]               commit_subpage,
  input  logic [1:0]               commit_code,
  output logic                     commit_grant,
  output logic                     committed_valid,
  output logic [2:0]               committed_context,
  output logic                     committed_error,

  // Write that lands on the next edge
  output logic                     write_valid,
  output logic [6:0]               write_word,
  output logic [63:0]              write_mask,
  output logic [63:0]              write_data,

  output logic                     busy,
  output logic                     bubble_request
);

  // ---------------------------------------------------------------------------
  // Read arbitration
  // ---------------------------------------------------------------------------

  logic                redirect_now;
  logic                port_free;
  logic                other_grant;
  logic [6:0]          other_word;
  logic [6:0]          read_word;
  logic [CONTEXTS-1:0] dispatch_select;

  assign redirect_now = redirect_read & advance;
  assign port_free    = !redirect_now;
  assign access_grant = port_free & access_request;

  always_comb begin
    dispatch_select = '0;
    other_word      = access_word;
    for (int k = CONTEXTS - 1; k >= 0; k--) begin
      if (dispatch_request[k]) begin
        dispatch_select    = '0;
        dispatch_select[k] = 1'b1;
        other_word         = {3'(k), dispatch_word[k]};
      end
    end
    if (access_request) begin
      dispatch_select = '0;
      other_word      = access_word;
    end
  end

  assign dispatch_grant = port_free ? dispatch_select : '0;
  assign other_grant    = access_grant | (|dispatch_grant);
  assign read_word      = redirect_now ? redirect_word : other_word;

  // ---------------------------------------------------------------------------
  // Fresh-start clear
  // ---------------------------------------------------------------------------

  logic [CONTEXTS-1:0] clear_queued;
  logic [CONTEXTS-1:0] clear_waiting;
  logic [CONTEXTS-1:0] clearing_q;
  logic                clear_active;
  logic [2:0]          clear_context;
  logic [3:0]          clear_index;
  logic                clear_issue;
  logic [2:0]          issue_context;
  logic [3:0]          issue_index;

  assign clear_waiting = clear_queued | fresh_start;

  always_comb begin
    issue_context = clear_context;
    issue_index   = clear_index;
    clear_issue   = clear_active;
    if (!clear_active) begin
      issue_index = 4'd0;
      for (int k = CONTEXTS - 1; k >= 0; k--) begin
        if (clear_waiting[k]) begin
          clear_issue   = 1'b1;
          issue_context = 3'(k);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write port
  // ---------------------------------------------------------------------------

  // The clear of a fresh start goes before commits. A commit that is not
  // granted stays in its entry and is offered again.
  logic       write_clear;
  logic       write_commit;
  logic       write_last;
  logic [4:0] write_field;
  logic [1:0] write_code;
  logic       write_error;

  assign commit_grant = commit_request & !clear_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid  <= 1'b0;
      write_clear  <= 1'b0;
      write_commit <= 1'b0;
      write_last   <= 1'b0;
      clear_queued <= '0;
      clearing_q   <= '0;
      clear_active <= 1'b0;
    end else begin
      write_valid  <= clear_issue | commit_grant;
      write_clear  <= clear_issue;
      write_commit <= commit_grant;
      write_last   <= clear_issue & (issue_index == 4'd15);

      clear_queued <= clear_waiting;
      if (clear_issue && !clear_active) begin
        clear_queued[issue_context] <= 1'b0;
      end
      clear_active <= clear_issue & (issue_index != 4'd15);

      // Every subpage reads as OLD until the last clear write has landed
      for (int k = 0; k < CONTEXTS; k++) begin
        if (write_valid && write_clear && write_last && (write_word[6:4] == 3'(k))) begin
          clearing_q[k] <= 1'b0;
        end else if (fresh_start[k]) begin
          clearing_q[k] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear_issue) begin
      clear_context <= issue_context;
      clear_index   <= issue_index + 4'd1;
      write_word    <= {issue_context, issue_index};
      write_field   <= 5'd0;
      write_code    <= CODE_OLD;
      write_error   <= 1'b0;
    end else if (commit_grant) begin
      write_word    <= {commit_context, commit_subpage[8:5]};
      write_field   <= commit_subpage[4:0];
      write_code    <= commit_code;
      write_error   <= (commit_code == CODE_ERROR);
    end
  end

  // Build the field mask with a shift, not a part-select write. Yosys writes
  // the latter out as a select at a negative offset, which Verilator reads
  // wrongly.
  always_comb begin
    if (write_clear) begin
      write_mask = '1;
    end else begin
      write_mask = 64'd3 << (2 * write_field);
    end
    write_data = {32{write_code}};
  end

  assign clearing = clearing_q | fresh_start;

  // Commits as issued to the write port, a cycle after the grant, for the
  // context counters. The error flag is decoded ahead of its register,
  // because it enables all 80 progress counter bits across the band.
  assign committed_valid   = write_commit;
  assign committed_context = write_word[6:4];
  assign committed_error   = write_error;

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  hpe_regfile_ram u_ram (
    .clk           (clk),
    .read_enable   (redirect_now | other_grant),
    .read_address  (read_word),
    .read_data     (read_data),
    .write_enable  (write_valid),
    .write_address (write_word),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // ---------------------------------------------------------------------------
  // Read registers
  // ---------------------------------------------------------------------------

  // R3's code is the macro output until the first stalled edge, and a kept
  // copy from the next cycle on, when another user may have read the macro.
  // The field meets one 2:1 mux with a registered select on its way to
  // captured_code.
  logic       r3_kept;
  logic [1:0] field_code;
  logic [1:0] kept_code;
  logic [1:0] r3_code;

  assign field_code = read_data[2 * redirect_field +: 2];
  assign r3_code    = r3_kept ? kept_code : field_code;

  always_ff @(posedge clk) begin
    r3_kept   <= !advance;
    kept_code <= r3_code;
    if (advance && redirect_hold) begin
      captured_code <= r3_code;
    end
  end

  // A read returns the word as it was before the write landing on the same
  // edge. The dispatcher's copy gets that write and the next one replayed
  // onto the read data.
  logic        landed_valid;
  logic [6:0]  landed_word;
  logic [63:0] landed_mask;
  logic [1:0]  landed_code;
  logic [6:0]  other_word_q;
  logic [63:0] replayed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed_valid <= 1'b0;
    end else begin
      landed_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    landed_word  <= write_word;
    landed_mask  <= write_mask;
    landed_code  <= write_code;
    other_word_q <= other_word;
  end

  always_comb begin
    replayed = read_data;
    if (landed_valid && (landed_word == other_word_q)) begin
      replayed = (replayed & ~landed_mask) | ({32{landed_code}} & landed_mask);
    end
    if (write_valid && (write_word == other_word_q)) begin
      replayed = (replayed & ~write_mask) | (write_data & write_mask);
    end
  end

  assign dispatch_data = replayed;

  // ---------------------------------------------------------------------------
  // Bubble request
  // ---------------------------------------------------------------------------

  // The tracker waits twice as long as a gather table before it asks for a
  // bubble, so under migrating traffic it takes the empty slot of a gather
  // bubble and the host sees no extra one.
  logic       waiting;
  logic [4:0] wait_count;
  logic       bubble_sent;

  assign waiting        = (access_request | (|dispatch_request)) & !other_grant;
  assign bubble_request = waiting & (wait_count == 5'd31) & !bubble_sent;

  always_ff @(posedge clk) begin
    if (!rst_n || !waiting) begin
      wait_count  <= 5'd0;
      bubble_sent <= 1'b0;
    end else begin
      if (wait_count != 5'd31) begin
        wait_count <= wait_count + 5'd1;
      end
      if (bubble_request) begin
        bubble_sent <= 1'b1;
      end
    end
  end

  assign busy = write_valid | clear_active | (|clear_queued) | (|clearing_q);

endmodule
