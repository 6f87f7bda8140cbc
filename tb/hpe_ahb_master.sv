// =============================================================================
// hpe_ahb_master.sv  AHB-Lite master and response checker
// =============================================================================

`timescale 1ns/1ps

module hpe_ahb_master (
  input  logic        fabric_clk,
  input  logic        fabric_tick,
  input  logic        fabric_rst_n,

  output logic        ahb_hsel,
  output logic [15:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp,
  input  logic [31:0] ahb_hrdata
);

  import hpe_tb_pkg::*;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam int         ACCESS_LIMIT = 400;

  bit     error_first_seen;
  longint accesses;
  longint access_cycles;

  // ---------------------------------------------------------------------------
  // One word access, address phase then data phase
  // ---------------------------------------------------------------------------

  // Called at a tick, so the address phase starts at the next edge. The
  // response inputs hold what the slave showed before the last edge. With
  // ahb_back_to_back set, the next queued command is put on the bus during
  // the data phase, so its address phase ends with this data phase, and
  // address_taken tells the next call that it starts in its data phase.
  task automatic access(input bit write, input logic [15:0] address, input logic [2:0] size,
                        input logic [31:0] write_data, inout bit address_taken,
                        output logic [31:0] read_data, output int result);
    int waited = 0;
    bit overlap;
    result    = RESULT_DROPPED;
    read_data = '0;

    // address phase
    if (!address_taken) begin
      drive_address(write, address, size);
      do begin
        @(posedge fabric_tick);
        waited++;
        if (!fabric_rst_n || waited > ACCESS_LIMIT) begin
          if (waited > ACCESS_LIMIT) begin
            fail($sformatf("AHB-Lite address phase at %h never taken", address));
          end
          idle();
          return;
        end
      end while (!ahb_hreadyout);
    end
    address_taken = 0;
    ahb_hwdata <= write_data;
    overlap = ahb_back_to_back && ahb_commands.size() != 0;
    if (overlap) begin
      drive_address(ahb_commands[0].write, ahb_commands[0].address, ahb_commands[0].size);
    end else begin
      idle();
    end

    // data phase
    do begin
      @(posedge fabric_tick);
      waited++;
      if (!fabric_rst_n || waited > ACCESS_LIMIT) begin
        if (waited > ACCESS_LIMIT) begin
          fail($sformatf("AHB-Lite access at %h never completed", address));
        end
        idle();
        return;
      end
    end while (!ahb_hreadyout);
    if (waited > RESPONSE_LIMIT) begin
      fail($sformatf("AHB-Lite access at %h took %0d fabric cycles, more than %0d", address, waited, RESPONSE_LIMIT));
    end
    if (waited > ahb_slowest) begin
      ahb_slowest = waited;
    end
    result        = ahb_hresp ? RESULT_ERROR : RESULT_OKAY;
    read_data     = ahb_hrdata;
    address_taken = overlap;
    accesses++;
    access_cycles += longint'(waited);
  endtask

  // Commands from the tests, in order
  initial begin
    ahb_command_t command;
    logic [31:0]  data;
    int           result;
    bit           address_taken;
    address_taken = 0;
    forever begin
      if (!address_taken) begin
        @(posedge fabric_tick);
      end
      if (ahb_commands.size() != 0) begin
        command = ahb_commands.pop_front();
        if (!fabric_rst_n) begin
          data          = '0;
          result        = RESULT_DROPPED;
          address_taken = 0;
        end else begin
          access(command.write, command.address, command.size, command.data, address_taken, data, result);
        end
        ahb_read_data       = data;
        ahb_result          = result;
        ahb_completed_cycle = fabric_cycle;
        ahb_completed++;
        if (ahb_back_to_back) begin
          ahb_data_log[ahb_completed]   = data;
          ahb_result_log[ahb_completed] = result;
        end
      end
    end
  end

  function automatic void drive_address(bit write, logic [15:0] address, logic [2:0] size);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= TRANS_NONSEQ;
    ahb_haddr  <= address;
    ahb_hwrite <= write;
    ahb_hsize  <= size;
  endfunction

  function automatic void idle();
    ahb_hsel   <= 1'b0;
    ahb_htrans <= TRANS_IDLE;
  endfunction

  // ---------------------------------------------------------------------------
  // Response rules
  // ---------------------------------------------------------------------------

  // The checker follows the bus on its own, so it needs no word from the task.
  // The transfer it sees is the one that the slave saw at the last edge.
  bit data_phase_open;
  bit transfer_sampled;

  always @(negedge fabric_clk) begin
    transfer_sampled = ahb_hsel && ahb_htrans[1];
  end

  always @(posedge fabric_tick) begin
    if (!fabric_rst_n) begin
      error_first_seen = 0;
      data_phase_open  = 0;
    end else if (fabric_reset_seen) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        fail("AHB-Lite slave drives an unknown hreadyout or hresp");
      end
      if (error_first_seen && !(ahb_hresp && ahb_hreadyout)) begin
        fail("ERROR response did not finish in its second cycle");
      end
      if (ahb_hresp && ahb_hreadyout && !error_first_seen) begin
        fail("ERROR response without its first cycle");
      end
      error_first_seen = ahb_hresp && !ahb_hreadyout;

      // idle slave
      if (data_phase_open) begin
        if (ahb_hreadyout) begin
          data_phase_open = 0;
        end
      end else if (fabric_cycle > fabric_reset_release + 16 && !(ahb_hreadyout && !ahb_hresp)) begin
        fail($sformatf("idle AHB-Lite slave answers hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      end
      if (transfer_sampled && ahb_hreadyout) begin
        data_phase_open = 1;
      end
    end
  end

  initial begin
    ahb_hsel      = 1'b0;
    ahb_haddr     = '0;
    ahb_htrans    = TRANS_IDLE;
    ahb_hwrite    = 1'b0;
    ahb_hsize     = 3'd2;
    ahb_hwdata    = '0;
    accesses      = 0;
    access_cycles = 0;
    data_phase_open  = 0;
    transfer_sampled = 0;
    error_first_seen = 0;
  end

endmodule
