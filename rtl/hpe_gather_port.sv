// =============================================================================
// hpe_gather_port.sv  Gather table of one context and its port
// =============================================================================

module hpe_gather_port (
  input  logic        clk,
  input  logic        rst_n,

  // Redirect
  input  logic        advance,
  input  logic        redirect_read,
  input  logic [7:0]  redirect_word,
  input  logic        redirect_hold,
  input  logic        redirect_half,
  output logic [28:0] captured_entry,

  // Dispatcher
  input  logic        dispatch_request,
  input  logic [7:0]  dispatch_word,
  output logic        dispatch_grant,

  // Register access
  input  logic        access_read,
  input  logic        access_write,
  input  logic [7:0]  access_word,
  input  logic        access_half,
  input  logic [31:0] access_data,
  output logic        access_grant,

  // Word of the last dispatcher or register read
  output logic [63:0] word,
  output logic        bubble_request
);

  // ---------------------------------------------------------------------------
  // Arbitration
  // ---------------------------------------------------------------------------

  // The redirect always goes first. A request held in R3 by a stall keeps
  // its entry in a register of its own, so the port is free in every cycle
  // in which the redirect does not read.
  logic        redirect_now;
  logic        port_free;
  logic        dispatch_read;
  logic        dispatch_shared;
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] table_data;
  logic [63:0] ram_read_data;

  assign redirect_now  = redirect_read & advance;
  assign port_free     = !redirect_now;
  assign access_grant  = port_free & (access_read | access_write);
  assign dispatch_read = port_free & dispatch_request & !(access_read | access_write);

  // A redirect read of the word that the dispatcher waits for serves the
  // dispatcher too, so that word needs no bubble of its own.
  assign dispatch_shared = redirect_now & dispatch_request & !(access_read | access_write)
                         & (redirect_word == dispatch_word);
  assign dispatch_grant  = dispatch_read | dispatch_shared;

  assign ram_enable  = redirect_now | access_grant | dispatch_read;
  assign ram_write   = access_grant & access_write;

  always_comb begin
    if (redirect_now) begin
      ram_address = redirect_word;
    end else if (access_grant) begin
      ram_address = access_word;
    end else begin
      ram_address = dispatch_word;
    end
  end

  // Read-modify-write of one 32-bit entry. The written half is taken from a
  // copy of its own in each port: the table access's one register drove the
  // write data select of all eight ports, 512 loads along the row, and
  // missed setup by 251 ps at the slow corner into the SRAM write data at
  // global route (run G27). Every write of the access is read first through
  // this port, and its index holds from its IDLE state through the READ and
  // WRITE states, so the copy loaded while the port is asked to read or write
  // selects the same half as the index. The port's own enable keeps the
  // eight copies apart: with one D input for all, synthesis merged them into
  // one flop, keep attribute or not.
  logic write_half;

  always_ff @(posedge clk) begin
    if (access_read || access_write) begin
      write_half <= access_half;
    end
  end

  assign ram_write_data = write_half ? {access_data, word[31:0]} : {word[63:32], access_data};

  hpe_gather_ram u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (table_data)
  );

  // ---------------------------------------------------------------------------
  // Read registers
  // ---------------------------------------------------------------------------

  logic word_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_load <= 1'b0;
    end else begin
      word_load <= dispatch_grant | (access_grant & access_read);
    end
  end

  // R3's entry is the macro output until the first stalled edge, and a
  // kept copy from the next cycle on, when another user may have read the
  // macro. The copy stands in both halves of the word, so that one half
  // select serves both sources and loads the copy. The macro output meets
  // one 2:1 mux with a registered select on its way to captured_entry.
  logic        r3_kept;
  logic [31:0] kept_entry;
  logic [31:0] r3_entry;

  assign ram_read_data = r3_kept ? {kept_entry, kept_entry} : table_data;
  assign r3_entry      = redirect_half ? ram_read_data[63:32] : ram_read_data[31:0];

  always_ff @(posedge clk) begin
    r3_kept    <= !advance;
    kept_entry <= r3_entry;
  end

  always_ff @(posedge clk) begin
    if (word_load) begin
      word <= table_data;
    end
    // VALID and PFN are all that steering needs. A port that does not hold
    // the request leaving R3 captures zero, so that the redirect takes the R4
    // request's entry as the OR of the ports' entries, with no select.
    if (advance) begin
      if (!redirect_hold) begin
        captured_entry <= '0;
      end else if (redirect_half) begin
        captured_entry <= {ram_read_data[63], ram_read_data[59:32]};
      end else begin
        captured_entry <= {ram_read_data[31], ram_read_data[27:0]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bubble request
  // ---------------------------------------------------------------------------

  // A bubble also waits until the redirect has held the port for 29 cycles.
  // The empty slot of any bubble frees every port three cycles after it is
  // asked for, so bubbles stay 32 cycles apart even in the walk over invalid
  // entries, where the dispatcher wants a new word every few cycles.
  logic       waiting;
  logic [3:0] wait_count;
  logic [4:0] held_count;
  logic       bubble_sent;

  assign waiting        = (dispatch_request | access_read | access_write) & !(dispatch_grant | access_grant);
  assign bubble_request = waiting & (wait_count == 4'd15) & (held_count == 5'd28) & !bubble_sent;

  always_ff @(posedge clk) begin
    if (!rst_n || !waiting) begin
      wait_count  <= 4'd0;
      bubble_sent <= 1'b0;
    end else begin
      if (wait_count != 4'd15) begin
        wait_count <= wait_count + 4'd1;
      end
      if (bubble_request) begin
        bubble_sent <= 1'b1;
      end
    end
  end

  // Cycles since the port was last free
  always_ff @(posedge clk) begin
    if (!rst_n || port_free) begin
      held_count <= 5'd0;
    end else if (held_count != 5'd28) begin
      held_count <= held_count + 5'd1;
    end
  end

endmodule
