// =============================================================================
// gate_idle_memory.sv  Fixed-latency AXI4 memory for one mover
// =============================================================================

`timescale 1ns/1ps

module gate_idle_memory #(
  parameter int LATENCY = 6
) (
  input  logic         core_clk,
  input  logic         core_tick,
  input  logic         core_rst_n,

  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [6:0]   arid,
  output logic         rvalid,
  input  logic         rready,
  output logic [511:0] rdata,
  output logic [6:0]   rid,
  output logic [1:0]   rresp,

  input  logic         awvalid,
  output logic         awready,
  input  logic [2:0]   awid,
  input  logic         wvalid,
  output logic         wready,
  output logic         bvalid,
  input  logic         bready,
  output logic [2:0]   bid,
  output logic [1:0]   bresp,

  output logic         busy
);

  localparam int DEPTH = 128;

  // ---------------------------------------------------------------------------
  // Handshakes at the last edge
  // ---------------------------------------------------------------------------

  logic        ar_taken;
  logic [39:0] ar_address;
  logic [6:0]  ar_id;
  logic        r_taken;
  logic        aw_taken;
  logic [2:0]  aw_id;
  logic        w_taken;
  logic        b_taken;
  longint      edge_count = 0;

  always @(posedge core_clk) begin
    edge_count++;
    ar_taken   = arvalid & arready;
    ar_address = araddr;
    ar_id      = arid;
    r_taken    = rvalid & rready;
    aw_taken   = awvalid & awready;
    aw_id      = awid;
    w_taken    = wvalid & wready;
    b_taken    = bvalid & bready;
  end

  // ---------------------------------------------------------------------------
  // Queues
  // ---------------------------------------------------------------------------

  logic [6:0]  read_id      [DEPTH];
  logic [39:0] read_address [DEPTH];
  longint      read_due     [DEPTH];
  int          read_head;
  int          read_count;

  logic [2:0]  write_id     [DEPTH];
  int          write_head;
  int          write_addresses;
  int          write_beats;

  logic [2:0]  response_id  [DEPTH];
  int          response_head;
  int          response_count;

  initial begin
    arready = 1'b0;
    rvalid  = 1'b0;
    rdata   = '0;
    rid     = '0;
    rresp   = 2'd0;
    awready = 1'b0;
    wready  = 1'b0;
    bvalid  = 1'b0;
    bid     = '0;
    bresp   = 2'd0;
  end

  // The core reset clears both sides of the interface
  always @(posedge core_tick) begin
    if (!core_rst_n) begin
      read_head       = 0;
      read_count      = 0;
      write_head      = 0;
      write_addresses = 0;
      write_beats     = 0;
      response_head   = 0;
      response_count  = 0;
      arready         = 1'b0;
      rvalid          = 1'b0;
      awready         = 1'b0;
      wready          = 1'b0;
      bvalid          = 1'b0;
    end else begin
      if (ar_taken) begin
        read_id[(read_head + read_count) % DEPTH]      = ar_id;
        read_address[(read_head + read_count) % DEPTH] = ar_address;
        read_due[(read_head + read_count) % DEPTH]     = edge_count + LATENCY;
        read_count++;
      end
      if (r_taken) begin
        read_head = (read_head + 1) % DEPTH;
        read_count--;
      end
      if (aw_taken) begin
        write_id[(write_head + write_addresses) % DEPTH] = aw_id;
        write_addresses++;
      end
      if (w_taken) begin
        write_beats++;
      end
      while (write_addresses != 0 && write_beats != 0) begin
        response_id[(response_head + response_count) % DEPTH] = write_id[write_head];
        response_count++;
        write_head = (write_head + 1) % DEPTH;
        write_addresses--;
        write_beats--;
      end
      if (b_taken) begin
        response_head = (response_head + 1) % DEPTH;
        response_count--;
      end

      // R and B in order
      arready = read_count < DEPTH - 1;
      awready = 1'b1;
      wready  = 1'b1;
      rvalid  = read_count != 0 && read_due[read_head] <= edge_count;
      if (rvalid) begin
        rid   = read_id[read_head];
        rdata = {8{24'h5A5A5A, read_address[read_head]}};
      end
      bvalid = response_count != 0;
      if (bvalid) begin
        bid = response_id[response_head];
      end
    end
  end

  assign busy = arvalid | awvalid | wvalid | rvalid | bvalid | (read_count != 0) | (write_addresses != 0)
              | (write_beats != 0) | (response_count != 0);

endmodule
