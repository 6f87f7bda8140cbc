// =============================================================================
// hpe_tb_pkg.sv  Testbench reference model and shared state
// =============================================================================

`timescale 1ns/1ps

package hpe_tb_pkg;

  // ---------------------------------------------------------------------------
  // Sizes and constants
  // ---------------------------------------------------------------------------

  localparam int CONTEXTS       = 8;
  localparam int SUBPAGES       = 512;
  localparam int LINES          = 64;
  localparam int MOVERS         = 4;
  localparam int ENTRIES        = 8;
  localparam int T_VIS          = 32;
  localparam int MIN_SLOTS      = 96;
  localparam int MOVER_LINES    = LINES / MOVERS;
  localparam int LATENCY        = 5;
  localparam int BUBBLE_SPACING = 32;

  // Fabric cycles from address phase to the end of an access: its own 8, and
  // at most 32 core cycles and one bubble more at a table port, with margin
  localparam int RESPONSE_LIMIT = 30;

  // The two kinds are complements, so every bit of a lane's kind field
  // carries both values in the copied data
  localparam logic [7:0] KIND_ORIGINAL = 8'hAD;
  localparam logic [7:0] KIND_HOST     = 8'h52;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] EXOKAY = 2'd1;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  localparam logic [1:0] CODE_OLD   = 2'd0;
  localparam logic [1:0] CODE_NEW   = 2'd1;
  localparam logic [1:0] CODE_ERROR = 2'd2;
  localparam logic [1:0] CODE_SPARE = 2'd3;

  localparam logic [2:0] STATE_IDLE     = 3'd0;
  localparam logic [2:0] STATE_ACTIVE   = 3'd1;
  localparam logic [2:0] STATE_STOPPING = 3'd2;
  localparam logic [2:0] STATE_STOPPED  = 3'd3;
  localparam logic [2:0] STATE_DONE     = 3'd4;

  localparam logic [31:0] CMD_START   = 32'd1;
  localparam logic [31:0] CMD_STOP    = 32'd2;
  localparam logic [31:0] CMD_RELEASE = 32'd3;

  // Outcome of an AHB-Lite access
  localparam int RESULT_OKAY    = 0;
  localparam int RESULT_ERROR   = 1;
  localparam int RESULT_DROPPED = 2;

  // Steering expectation of a context for one request
  localparam logic [1:0] PASS   = 2'd0;
  localparam logic [1:0] STEER  = 2'd1;
  localparam logic [1:0] EITHER = 2'd2;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [15:0] REG_CTRL       = 16'h0000;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h0004;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0008;
  localparam logic [15:0] REG_ACTIVE     = 16'h000C;

  function automatic logic [15:0] ctx_cmd(int k);
    return 16'h0100 + 16'(32 * k);
  endfunction

  function automatic logic [15:0] ctx_mode(int k);
    return 16'h0104 + 16'(32 * k);
  endfunction

  function automatic logic [15:0] ctx_host_base(int k);
    return 16'h0108 + 16'(32 * k);
  endfunction

  function automatic logic [15:0] ctx_frame_base(int k);
    return 16'h010C + 16'(32 * k);
  endfunction

  function automatic logic [15:0] ctx_status(int k);
    return 16'h0110 + 16'(32 * k);
  endfunction

  function automatic logic [15:0] gather_address(int k, int i);
    return 16'h1000 + 16'(2048 * k) + 16'(4 * i);
  endfunction

  function automatic logic [15:0] tracker_address(int k, int word);
    return 16'h5000 + 16'(128 * k) + 16'(4 * word);
  endfunction

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  longint core_cycle;
  longint fabric_cycle;
  int     failures;
  bit     final_revision;
  bit     zero_enable;
  bit     core_reset_seen;
  bit     fabric_reset_seen;
  longint core_reset_release;
  longint fabric_reset_release;
  real    core_reset_time;
  real    fabric_reset_time;
  logic [7:0] irq_allowed;
  longint     irq_allowed_changed;

  // irq may be high only while an enable bit is set
  function automatic void set_irq_enable(logic [7:0] enable);
    irq_allowed         = enable;
    irq_allowed_changed = fabric_cycle;
  endfunction

  function automatic void initialize();
    core_cycle           = 0;
    fabric_cycle         = 0;
    failures             = 0;
    failure_kinds.delete();
    final_revision       = 0;
    zero_enable          = 0;
    core_reset_seen      = 0;
    fabric_reset_seen    = 0;
    core_reset_release   = 0;
    fabric_reset_release = 0;
    core_reset_time      = 0.0;
    fabric_reset_time    = 0.0;
    accepted_total       = 0;
    forwarded_total      = 0;
    bubble_cycles        = 0;
    last_bubble          = 0;
    bubble_gap_min       = 1 << 30;
    spaced_bubbles       = 0;
    last_spaced_bubble   = -1;
    host_version         = 0;
    ahb_issued           = 0;
    ahb_completed        = 0;
    ahb_back_to_back     = 0;
    ahb_slowest          = 0;
    irq_allowed          = '0;
    irq_allowed_changed  = 0;
  endfunction

  int failure_kinds [string];

  // Messages that differ only in numbers count as one kind
  function automatic string failure_kind(string message);
    string kind = message;
    for (int index = 0; index < kind.len(); index++) begin
      if (kind[index] >= "0" && kind[index] <= "9") begin
        kind[index] = "#";
      end
    end
    return kind;
  endfunction

  function automatic void fail(string message);
    string kind = failure_kind(message);
    failures++;
    if (!failure_kinds.exists(kind)) begin
      failure_kinds[kind] = 0;
      if (failures > 40) begin
        $display("CHECK FAILED at core cycle %0d: %s", core_cycle, message);
      end
    end
    failure_kinds[kind]++;
    if (failures <= 40) begin
      $display("CHECK FAILED at core cycle %0d: %s", core_cycle, message);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Memory settings, applied by every mover's memory
  // ---------------------------------------------------------------------------

  int  read_latency_min  = 1;
  int  read_latency_max  = 1;
  int  write_latency_min = 1;
  int  write_latency_max = 1;
  int  ar_ready_percent  = 100;
  int  aw_ready_percent  = 100;
  int  w_ready_percent   = 100;
  int  r_valid_percent   = 100;
  int  b_valid_percent   = 100;
  bit  random_order      = 0;

  logic [1:0] read_error  [logic [33:0]];
  logic [1:0] write_error [logic [33:0]];
  bit         b_hold      [logic [33:0]];
  bit         r_hold      [logic [33:0]];

  // ---------------------------------------------------------------------------
  // AHB-Lite commands, carried out in order by the master
  // ---------------------------------------------------------------------------

  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [2:0]  size;
    logic [31:0] data;
  } ahb_command_t;

  ahb_command_t ahb_commands[$];
  longint       ahb_issued;
  longint       ahb_completed;
  longint       ahb_completed_cycle;
  logic [31:0]  ahb_read_data;
  int           ahb_result;
  bit           ahb_back_to_back;
  int           ahb_slowest;

  // Outcome of each command by its number, for commands issued back to back
  logic [31:0]  ahb_data_log   [longint];
  int           ahb_result_log [longint];

  function automatic longint ahb_submit(bit write, logic [15:0] address, logic [2:0] size, logic [31:0] data);
    ahb_commands.push_back('{write: write, address: address, size: size, data: data});
    ahb_issued++;
    return ahb_issued;
  endfunction

  // ---------------------------------------------------------------------------
  // Host settings
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [39:0] address;
    logic [3:0]  opcode;
  } host_request_t;

  host_request_t host_requests[$];
  int  fwd_ready_percent = 100;
  bit  fwd_ready_low     = 0;
  int  visibility_min    = 1;
  int  visibility_max    = T_VIS;
  longint accepted_total;
  longint forwarded_total;
  longint bubble_cycles;
  longint last_bubble;
  longint bubble_gap_min;

  // Bubbles judged for their spacing: each cycle of a short run of
  // host_req_ready low under a request, clear of stalls and resets
  longint spaced_bubbles;
  longint last_spaced_bubble;

  // ---------------------------------------------------------------------------
  // Line data
  // ---------------------------------------------------------------------------

  // Every lane names its kind, lane, line and version, so a line copied to the
  // wrong place, a lane swap or a stale version is seen at once.

  // ---------------------------------------------------------------------------
  // Memory behind the AXI4 and host ports
  // ---------------------------------------------------------------------------

  // Mover reads see memory_data, the host sees host_data
  logic [511:0] memory_data [logic [33:0]];
  longint       memory_time [logic [33:0]];
  logic [511:0] host_data   [logic [33:0]];
  longint       host_time   [logic [33:0]];

  typedef struct {
    longint       due;
    logic [33:0]  line;
    logic [511:0] data;
  } visible_t;

  visible_t visible_queue[$];
  longint   last_due [logic [33:0]];
  longint   host_version;

  // ---------------------------------------------------------------------------
  // Context model
  // ---------------------------------------------------------------------------

  bit          context_split      [CONTEXTS];
  logic [18:0] context_host_base  [CONTEXTS];
  logic [18:0] context_frame_base [CONTEXTS];
  logic [31:0] gather             [CONTEXTS][SUBPAGES];
  logic [1:0]  steer_state        [CONTEXTS];
  longint      steer_certain_from [CONTEXTS];
  bit          copying            [CONTEXTS];

  logic [63:0] written_lines  [CONTEXTS][SUBPAGES];
  bit          attempt_error  [CONTEXTS][SUBPAGES];
  bit          ever_error     [CONTEXTS][SUBPAGES];
  bit          new_used       [CONTEXTS][SUBPAGES];
  bit          known_new      [CONTEXTS][SUBPAGES];
  logic [63:0] zero_lines     [CONTEXTS][SUBPAGES];
  bit          host_written   [CONTEXTS][SUBPAGES];
  int          read_count     [CONTEXTS][SUBPAGES];
  int          return_count   [CONTEXTS][SUBPAGES];
  int          write_count    [CONTEXTS][SUBPAGES];
  int          response_count [CONTEXTS][SUBPAGES];
  longint      first_access   [CONTEXTS][SUBPAGES];
  longint      last_response  [CONTEXTS][SUBPAGES];

  // Owner of a page: {context, subpage, is_new}
  int          page_owner     [logic [27:0]];
  logic [511:0] logical_line  [logic [33:0]];

  // Called when the bench issues a START. A fresh start takes the host's
  // view of every old page as the data that the copy must carry.

  // Context that a host address hits, or -1

  // ---------------------------------------------------------------------------
  // Checks of mover traffic
  // ---------------------------------------------------------------------------

  // W data must be a version of the same line: its original data, a host
  // write to it, or zero where the old line was zero at the fresh START.

  // ---------------------------------------------------------------------------
  // Checks of forwarded host requests
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [39:0] address;
    logic [3:0]  opcode;
    logic [15:0] tag;
    longint      accept_cycle;
    logic [15:0] states;
    bit          exempt;
    bit          late_reported;
  } accepted_t;

  // Expected place of a request, and the bookkeeping of the steering rules

  // The fabric takes a forwarded write at once for host reads, and makes it
  // visible to mover reads after a random delay.

  // A write that passed through and landed on an old page still changes
  // the data that the copy must carry.

  // Exempt from the exact latency: a write that the recopy bound may hold

  // ---------------------------------------------------------------------------
  // Final steering and data
  // ---------------------------------------------------------------------------

  // ---------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------

  // The model lives in a class because the simulator copies the body of a
  // package function into every caller, which made the bench too large to build.
  class model;

    static function logic [511:0] line_pattern(logic [7:0] kind, logic [33:0] line, logic [18:0] version);
      logic [511:0] data;
      for (int lane = 0; lane < 8; lane++) begin
        data[64*lane +: 64] = {kind, 3'(lane), line, version};
      end
      return data;
    endfunction

    static function string describe_line(logic [511:0] data);
      if (data == '0) begin
        return "zero";
      end
      return $sformatf("kind %h line %h version %0d", data[63:56], data[52:19], data[18:0]);
    endfunction

    static function logic [511:0] mover_view(logic [33:0] line);
      if (memory_data.exists(line)) begin
        return memory_data[line];
      end
      return line_pattern(KIND_ORIGINAL, line, 19'd0);
    endfunction

    static function logic [511:0] host_view(logic [33:0] line);
      if (host_data.exists(line)) begin
        if (!memory_time.exists(line) || host_time[line] > memory_time[line]) begin
          return host_data[line];
        end
      end
      return mover_view(line);
    endfunction

    static function void fill_page_zero(logic [27:0] page);
      for (int line = 0; line < LINES; line++) begin
        memory_data[{page, 6'(line)}] = '0;
      end
    endfunction

    static function void apply_visible(longint cycle);
      int index;
      index = 0;
      while (index < visible_queue.size()) begin
        if (visible_queue[index].due <= cycle) begin
          memory_data[visible_queue[index].line] = visible_queue[index].data;
          visible_queue.delete(index);
        end else begin
          index++;
        end
      end
    endfunction

    static function void fabric_reset();
      visible_queue.delete();
      last_due.delete();
    endfunction

    static function bit entry_valid(int k, int i);
      return gather[k][i][31];
    endfunction

    static function logic [27:0] old_page(int k, int i);
      if (context_split[k]) begin
        return {context_frame_base[k], 9'(i)};
      end
      return gather[k][i][27:0];
    endfunction

    static function logic [27:0] new_page(int k, int i);
      if (context_split[k]) begin
        return gather[k][i][27:0];
      end
      return {context_frame_base[k], 9'(i)};
    endfunction

    static function logic [33:0] host_line(int k, int i, int line);
      return {context_host_base[k], 9'(i), 6'(line)};
    endfunction

    static function bit subpage_busy(int k, int i);
      return (write_count[k][i] < return_count[k][i]) || (return_count[k][i] < read_count[k][i])
          || (response_count[k][i] < write_count[k][i]);
    endfunction

    static function bit subpage_active(int k, int i);
      return first_access[k][i] >= 0 && !known_new[k][i] && !new_used[k][i];
    endfunction

    static function void clear_subpage(int k, int i);
      written_lines[k][i]  = '0;
      attempt_error[k][i]  = 0;
      read_count[k][i]     = 0;
      return_count[k][i]   = 0;
      write_count[k][i]    = 0;
      response_count[k][i] = 0;
      first_access[k][i]   = -1;
      last_response[k][i]  = -1;
    endfunction

    static function void forget_context(int k);
      for (int i = 0; i < SUBPAGES; i++) begin
        if (page_owner.exists(old_page(k, i)) && page_owner[old_page(k, i)] == (k << 10 | i << 1)) begin
          page_owner.delete(old_page(k, i));
        end
        if (page_owner.exists(new_page(k, i)) && page_owner[new_page(k, i)] == (k << 10 | i << 1 | 1)) begin
          page_owner.delete(new_page(k, i));
        end
      end
    endfunction

    static function void start_context(int k, bit fresh);
      for (int i = 0; i < SUBPAGES; i++) begin
        if (fresh) begin
          new_used[k][i]     = 0;
          known_new[k][i]    = 0;
          ever_error[k][i]   = 0;
          host_written[k][i] = 0;
          clear_subpage(k, i);
          if (entry_valid(k, i)) begin
            page_owner[old_page(k, i)] = k << 10 | i << 1;
            page_owner[new_page(k, i)] = k << 10 | i << 1 | 1;
            for (int line = 0; line < LINES; line++) begin
              logical_line[host_line(k, i, line)] = host_view({old_page(k, i), 6'(line)});
              zero_lines[k][i][line] = mover_view({old_page(k, i), 6'(line)}) == '0;
            end
          end
        end else begin
          if (written_lines[k][i] == '1 && !attempt_error[k][i]) begin
            known_new[k][i] = 1;
          end
          if (!known_new[k][i] && !new_used[k][i]) begin
            clear_subpage(k, i);
          end
        end
      end
      copying[k] = 1;
      if (fresh) begin
        steer_state[k] = EITHER;
      end
    endfunction

    static function void confirm_state(int k, logic [1:0] state);
      steer_state[k]        = state;
      steer_certain_from[k] = core_cycle + 1;
    endfunction

    static function void reset_model();
      for (int k = 0; k < CONTEXTS; k++) begin
        forget_context(k);
        steer_state[k]        = PASS;
        steer_certain_from[k] = 0;
        copying[k]            = 0;
      end
      page_owner.delete();
    endfunction

    static function logic [15:0] state_snapshot();
      logic [15:0] states;
      for (int k = 0; k < CONTEXTS; k++) begin
        if (steer_state[k] == EITHER || core_cycle < steer_certain_from[k]) begin
          states[2*k +: 2] = EITHER;
        end else begin
          states[2*k +: 2] = steer_state[k];
        end
      end
      return states;
    endfunction

    static function int hit_context(logic [39:0] address, logic [15:0] states);
      for (int k = 0; k < CONTEXTS; k++) begin
        if (states[2*k +: 2] != PASS && context_host_base[k] == address[39:21]) begin
          return k;
        end
      end
      return -1;
    endfunction

    static function bit owner_of(logic [39:0] address, output int k, output int i, output bit is_new);
      int owner;
      if (!page_owner.exists(address[39:12])) begin
        return 0;
      end
      owner  = page_owner[address[39:12]];
      k      = owner >> 10;
      i      = (owner >> 1) & 511;
      is_new = owner[0];
      return 1;
    endfunction

    static function void check_mover_access(string what, logic [39:0] address, bit expect_new,
                                               output int k, output int i, output bit known);
      bit is_new;
      known = owner_of(address, k, i, is_new);
      if (!known) begin
        fail($sformatf("%s to %h, which is no page of a loaded context", what, address));
        return;
      end
      if (is_new != expect_new) begin
        fail($sformatf("%s to %h, the %s page of context %0d subpage %0d", what, address,
                       is_new ? "new" : "old", k, i));
      end
      if (!copying[k]) begin
        fail($sformatf("%s to %h while context %0d copies nothing", what, address, k));
      end
      if (!entry_valid(k, i)) begin
        fail($sformatf("%s to %h of context %0d subpage %0d, whose entry is not VALID", what, address, k, i));
      end
      if (known_new[k][i] || new_used[k][i]) begin
        fail($sformatf("%s to %h of context %0d subpage %0d, which is already copied", what, address, k, i));
      end
      if (first_access[k][i] < 0) begin
        first_access[k][i] = core_cycle;
      end
    endfunction

    static function void axi_read_address(logic [39:0] address);
      int k;
      int i;
      bit known;
      check_mover_access("read", address, 0, k, i, known);
      if (known) begin
        read_count[k][i]++;
      end
    endfunction

    static function void axi_read_data(logic [39:0] address, logic [1:0] response);
      int k;
      int i;
      bit is_new;
      if (owner_of(address, k, i, is_new)) begin
        return_count[k][i]++;
        if (response != OKAY) begin
          attempt_error[k][i] = 1;
          ever_error[k][i]    = 1;
        end
      end
    endfunction

    static function void axi_write_address(logic [39:0] address);
      int k;
      int i;
      bit known;
      check_mover_access("write", address, 1, k, i, known);
      if (known) begin
        write_count[k][i]++;
      end
    endfunction

    static function void axi_write_data(logic [39:0] address, logic [511:0] data);
      int k;
      int i;
      bit is_new;
      int line;
      logic [511:0] original;
      logic [33:0] logical;
      bit good;
      if (!owner_of(address, k, i, is_new) || !is_new || attempt_error[k][i]) begin
        return;
      end
      line     = int'(address[11:6]);
      original = line_pattern(KIND_ORIGINAL, {old_page(k, i), 6'(line)}, 19'd0);
      logical  = host_line(k, i, line);
      good     = (data == original) || (data == '0 && zero_lines[k][i][line]);
      if (!good && data[63:56] == KIND_HOST && data[52:19] == logical) begin
        good = data == line_pattern(KIND_HOST, logical, data[18:0]);
      end
      if (!good) begin
        fail($sformatf("write of %h (context %0d subpage %0d line %0d) carries %s", address, k, i, line,
                       describe_line(data)));
      end
    endfunction

    static function void axi_write_response(logic [39:0] address, logic [1:0] response);
      int k;
      int i;
      bit is_new;
      if (owner_of(address, k, i, is_new)) begin
        response_count[k][i]++;
        last_response[k][i] = core_cycle;
        if (response == OKAY) begin
          written_lines[k][i][address[11:6]] = 1'b1;
        end else begin
          attempt_error[k][i] = 1;
          ever_error[k][i]    = 1;
        end
      end
    endfunction

    static function bit is_write(logic [3:0] opcode);
      return opcode[3];
    endfunction

    static function void check_forward(accepted_t request, logic [39:0] forwarded);
      int k;
      int i;
      logic [27:0] old_target;
      logic [27:0] new_target;
      logic [33:0] logical;
      logic [33:0] target_line;
      bit certain;
      bit to_new;

      k = hit_context(request.address, request.states);
      target_line = forwarded[39:6];

      // pass-through
      if (k < 0) begin
        if (forwarded != request.address) begin
          fail($sformatf("tag %h to %h hits no context but left as %h", request.tag, request.address, forwarded));
        end
        pass_through_write(request, forwarded);
        return;
      end

      certain = request.states[2*k +: 2] == STEER;
      i       = int'(request.address[20:12]);
      if (!entry_valid(k, i)) begin
        if (forwarded != request.address) begin
          fail($sformatf("tag %h to %h, subpage %0d of context %0d is not VALID but left as %h",
                         request.tag, request.address, i, k, forwarded));
        end
        return;
      end

      if (!certain && forwarded == request.address) begin
        pass_through_write(request, forwarded);
        return;
      end

      old_target = old_page(k, i);
      new_target = new_page(k, i);
      if (forwarded[11:0] != request.address[11:0]
          || (forwarded[39:12] != old_target && forwarded[39:12] != new_target)) begin
        fail($sformatf("tag %h to %h (context %0d subpage %0d) left as %h, old page %h new page %h",
                       request.tag, request.address, k, i, forwarded, old_target, new_target));
        return;
      end
      to_new = forwarded[39:12] == new_target;

      // steering order
      if (to_new) begin
        if (!known_new[k][i] && !new_used[k][i]) begin
          if (written_lines[k][i] != '1) begin
            fail($sformatf("tag %h to context %0d subpage %0d went to the new page before every line was written (%h)",
                           request.tag, k, i, written_lines[k][i]));
          end
          if (attempt_error[k][i]) begin
            fail($sformatf("tag %h to context %0d subpage %0d went to the new page after an error response",
                           request.tag, k, i));
          end
        end
        if (subpage_busy(k, i)) begin
          fail($sformatf("tag %h to context %0d subpage %0d went to the new page while its copy was in flight",
                         request.tag, k, i));
        end
        new_used[k][i] = 1;
      end else if (new_used[k][i] || known_new[k][i]) begin
        fail($sformatf("tag %h to context %0d subpage %0d went back to the old page after the new page was used",
                       request.tag, k, i));
      end

      // data
      logical = host_line(k, i, int'(request.address[11:6]));
      if (is_write(request.opcode)) begin
        logical_line[logical] = host_write(request, forwarded);
        host_written[k][i] = 1;
      end else if (certain && logical_line.exists(logical)) begin
        if (host_view(target_line) != logical_line[logical]) begin
          fail($sformatf("read tag %h of context %0d subpage %0d line %0d sees %s, expected %s",
                         request.tag, k, i, request.address[11:6], describe_line(host_view(target_line)),
                         describe_line(logical_line[logical])));
        end
      end
    endfunction

    static function logic [511:0] host_write(accepted_t request, logic [39:0] forwarded);
      logic [511:0] data;
      logic [33:0]  line;
      longint       due;
      host_version++;
      line = forwarded[39:6];
      data = line_pattern(KIND_HOST, request.address[39:6], 19'(host_version));
      host_data[line] = data;
      host_time[line] = core_cycle;
      due = core_cycle + longint'($urandom_range(visibility_max, visibility_min));
      if (last_due.exists(line) && last_due[line] > due) begin
        due = last_due[line];
      end
      last_due[line] = due;
      visible_queue.push_back('{due: due, line: line, data: data});
      return data;
    endfunction

    static function void pass_through_write(accepted_t request, logic [39:0] forwarded);
      int k;
      int i;
      bit is_new;
      logic [511:0] data;
      if (!is_write(request.opcode)) begin
        return;
      end
      data = host_write(request, forwarded);
      if (owner_of(forwarded, k, i, is_new) && !is_new && copying[k]) begin
        logical_line[host_line(k, i, int'(forwarded[11:6]))] = data;
        host_written[k][i] = 1;
      end
    endfunction

    static function bit may_be_held(logic [39:0] address, logic [3:0] opcode, logic [15:0] states);
      int k;
      int i;
      if (!is_write(opcode)) begin
        return 0;
      end
      k = hit_context(address, states);
      if (k < 0) begin
        return 0;
      end
      i = int'(address[20:12]);
      return entry_valid(k, i) && subpage_active(k, i);
    endfunction

    static function bit code_to_new(int k, logic [1:0] code);
      return code == CODE_NEW || (code == CODE_SPARE && context_split[k]);
    endfunction

    static function int check_final_data(int k, logic [1:0] codes [SUBPAGES]);
      int mismatches;
      mismatches = 0;
      for (int i = 0; i < SUBPAGES; i++) begin
        if (entry_valid(k, i)) begin
          logic [27:0] page;
          page = code_to_new(k, codes[i]) ? new_page(k, i) : old_page(k, i);
          for (int line = 0; line < LINES; line++) begin
            logic [511:0] seen;
            seen = host_view({page, 6'(line)});
            if (seen != logical_line[host_line(k, i, line)]) begin
              mismatches++;
              fail($sformatf("context %0d subpage %0d line %0d (code %0d) holds %s, expected %s", k, i, line,
                             codes[i], describe_line(seen), describe_line(logical_line[host_line(k, i, line)])));
            end
          end
        end
      end
      return mismatches;
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // Model entry points
  // ---------------------------------------------------------------------------

  function automatic logic [511:0] line_pattern(logic [7:0] kind, logic [33:0] line, logic [18:0] version);
    return model::line_pattern(kind, line, version);
  endfunction

  function automatic string describe_line(logic [511:0] data);
    return model::describe_line(data);
  endfunction

  function automatic logic [511:0] mover_view(logic [33:0] line);
    return model::mover_view(line);
  endfunction

  function automatic logic [511:0] host_view(logic [33:0] line);
    return model::host_view(line);
  endfunction

  function automatic void fill_page_zero(logic [27:0] page);
    model::fill_page_zero(page);
  endfunction

  function automatic void apply_visible(longint cycle);
    model::apply_visible(cycle);
  endfunction

  function automatic void fabric_reset();
    model::fabric_reset();
  endfunction

  function automatic bit entry_valid(int k, int i);
    return model::entry_valid(k, i);
  endfunction

  function automatic logic [27:0] old_page(int k, int i);
    return model::old_page(k, i);
  endfunction

  function automatic logic [27:0] new_page(int k, int i);
    return model::new_page(k, i);
  endfunction

  function automatic logic [33:0] host_line(int k, int i, int line);
    return model::host_line(k, i, line);
  endfunction

  function automatic bit subpage_busy(int k, int i);
    return model::subpage_busy(k, i);
  endfunction

  function automatic bit subpage_active(int k, int i);
    return model::subpage_active(k, i);
  endfunction

  function automatic void clear_subpage(int k, int i);
    model::clear_subpage(k, i);
  endfunction

  function automatic void forget_context(int k);
    model::forget_context(k);
  endfunction

  function automatic void start_context(int k, bit fresh);
    model::start_context(k, fresh);
  endfunction

  function automatic void confirm_state(int k, logic [1:0] state);
    model::confirm_state(k, state);
  endfunction

  function automatic void reset_model();
    model::reset_model();
  endfunction

  function automatic logic [15:0] state_snapshot();
    return model::state_snapshot();
  endfunction

  function automatic int hit_context(logic [39:0] address, logic [15:0] states);
    return model::hit_context(address, states);
  endfunction

  function automatic bit owner_of(logic [39:0] address, output int k, output int i, output bit is_new);
    return model::owner_of(address, k, i, is_new);
  endfunction

  function automatic void check_mover_access(string what, logic [39:0] address, bit expect_new,
                                             output int k, output int i, output bit known);
    model::check_mover_access(what, address, expect_new, k, i, known);
  endfunction

  function automatic void axi_read_address(logic [39:0] address);
    model::axi_read_address(address);
  endfunction

  function automatic void axi_read_data(logic [39:0] address, logic [1:0] response);
    model::axi_read_data(address, response);
  endfunction

  function automatic void axi_write_address(logic [39:0] address);
    model::axi_write_address(address);
  endfunction

  function automatic void axi_write_data(logic [39:0] address, logic [511:0] data);
    model::axi_write_data(address, data);
  endfunction

  function automatic void axi_write_response(logic [39:0] address, logic [1:0] response);
    model::axi_write_response(address, response);
  endfunction

  function automatic bit is_write(logic [3:0] opcode);
    return model::is_write(opcode);
  endfunction

  function automatic void check_forward(accepted_t request, logic [39:0] forwarded);
    model::check_forward(request, forwarded);
  endfunction

  function automatic logic [511:0] host_write(accepted_t request, logic [39:0] forwarded);
    return model::host_write(request, forwarded);
  endfunction

  function automatic void pass_through_write(accepted_t request, logic [39:0] forwarded);
    model::pass_through_write(request, forwarded);
  endfunction

  function automatic bit may_be_held(logic [39:0] address, logic [3:0] opcode, logic [15:0] states);
    return model::may_be_held(address, opcode, states);
  endfunction

  function automatic bit code_to_new(int k, logic [1:0] code);
    return model::code_to_new(k, code);
  endfunction

  function automatic int check_final_data(int k, logic [1:0] codes [SUBPAGES]);
    return model::check_final_data(k, codes);
  endfunction

  // ---------------------------------------------------------------------------
  // Checks of a finished context
  // ---------------------------------------------------------------------------

  // Kept in a class for the same reason as the model. Locals are assigned in
  // the body, because an initializer in a class method ran only once here.
  class context_checks;

    // FINISHED counts NEW and ZERO commits only, never ERROR
    static function int commits(int k, logic [1:0] codes [SUBPAGES]);
      int total;
      total = 0;
      for (int i = 0; i < SUBPAGES; i++) begin
        if (code_to_new(k, codes[i])) begin
          total++;
        end
      end
      return total;
    endfunction

    // ERROR holds from the first ERROR commit until the next fresh START
    static function bit error_expected(int k);
      for (int i = 0; i < SUBPAGES; i++) begin
        if (entry_valid(k, i) && ever_error[k][i]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    static function void finished(int k, logic [2:0] expected_state, logic [31:0] status,
                                  logic [1:0] codes [SUBPAGES], bit exact_counts, bit fresh_run);
      logic [2:0] state;
      bit         any_error;
      int         finished_count;
      state     = status[2:0];

      if (state != expected_state) begin
        fail($sformatf("context %0d state %0d, expected %0d", k, state, expected_state));
      end

      for (int i = 0; i < SUBPAGES; i++) begin
        logic [1:0] expected;
        bit         written_allowed;
        written_allowed = 0;
        if (!entry_valid(k, i)) begin
          expected = CODE_OLD;
          if (first_access[k][i] >= 0) begin
            fail($sformatf("context %0d subpage %0d is not VALID but was copied", k, i));
          end
        end else if (attempt_error[k][i]) begin
          expected = CODE_ERROR;
        end else if (written_lines[k][i] == '1 || known_new[k][i]) begin
          expected = CODE_NEW;
          if (context_split[k] && zero_enable && !host_written[k][i]) begin
            bit all_zero;
            all_zero = 1;
            for (int line = 0; line < LINES; line++) begin
              if (logical_line[host_line(k, i, line)] != '0) begin
                all_zero = 0;
              end
            end
            if (all_zero) begin
              expected = CODE_SPARE;
            end
          end
        end else begin
          expected = CODE_OLD;
          if (!context_split[k] && zero_enable && gather[k][i][30] && host_written[k][i]) begin
            written_allowed = 1;
          end
        end
        if (subpage_busy(k, i)) begin
          fail($sformatf("context %0d subpage %0d still has mover traffic in state %0d", k, i, state));
        end
        if (codes[i] != expected && !(written_allowed && codes[i] == CODE_SPARE)) begin
          fail($sformatf("context %0d subpage %0d tracker code %0d, expected %0d", k, i, codes[i], expected));
        end
        if (expected_state == STATE_DONE && entry_valid(k, i) && expected == CODE_OLD) begin
          fail($sformatf("context %0d is DONE but subpage %0d was never copied", k, i));
        end
        if (exact_counts && entry_valid(k, i)
            && (read_count[k][i] != LINES || write_count[k][i] != LINES || response_count[k][i] != LINES)) begin
          fail($sformatf("context %0d subpage %0d took %0d reads, %0d writes, %0d responses, expected 64 each",
                         k, i, read_count[k][i], write_count[k][i], response_count[k][i]));
        end
        if (code_to_new(k, codes[i])) begin
          known_new[k][i] = 1;
        end
      end

      // Taken from a helper: a flag set inside the loop above compared as 0
      // here under Verilator, though it printed as 1.
      any_error = error_expected(k);
      if (status[8] != any_error) begin
        fail($sformatf("context %0d CTX_STATUS.ERROR is %b, expected %b", k, status[8], any_error));
      end
      finished_count = {22'd0, status[25:16]};
      if (fresh_run && finished_count != commits(k, codes)) begin
        fail($sformatf("context %0d expected FINISHED %0d, CTX_STATUS reads %h", k, commits(k, codes), status));
      end
      if ((status & ~32'h03FF_0107) != '0) begin
        fail($sformatf("context %0d CTX_STATUS reserved bits read %h", k, status));
      end
      void'(check_final_data(k, codes));
    endfunction

  endclass

endpackage
