// =============================================================================
// hpe_engine.sv  Core-domain copy engine and host request redirect
// =============================================================================

module hpe_engine
  import hpe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Host requests
  input  logic                      host_req_valid,
  output logic                      host_req_ready,
  input  logic [39:0]               host_req_addr,
  input  logic [3:0]                host_req_opcode,
  input  logic [15:0]               host_req_tag,
  output logic                      host_fwd_valid,
  input  logic                      host_fwd_ready,
  output logic [39:0]               host_fwd_addr,
  output logic [3:0]                host_fwd_opcode,
  output logic [15:0]               host_fwd_tag,

  // Register block
  input  logic [CONTEXTS-1:0]       cfg_split,
  input  logic [CONTEXTS-1:0][18:0] cfg_host_base,
  input  logic [CONTEXTS-1:0][18:0] cfg_frame_base,
  input  logic                      cmd_valid,
  input  logic [2:0]                cmd_context,
  input  logic [1:0]                cmd_code,
  input  logic                      mem_valid,
  input  logic [1:0]                mem_kind,
  input  logic [2:0]                mem_context,
  input  logic [8:0]                mem_index,
  input  logic [31:0]               mem_write_data,
  output logic                      mem_done,
  output logic [31:0]               mem_read_data,
  output logic [CONTEXTS-1:0][2:0]  ctx_state,
  output logic [CONTEXTS-1:0]       ctx_error,
  output logic [CONTEXTS-1:0][9:0]  ctx_finished,
  output logic [CONTEXTS-1:0]       ctx_event,

  // Movers
  output logic [MOVERS-1:0]         mover_clk,
  output logic [MOVERS-1:0]         mover_rst_n,
  output logic [MOVERS-1:0]         job_valid,
  input  logic [MOVERS-1:0]         job_ready,
  output logic [2:0]                job_entry,
  output logic [MOVERS-1:0][29:0]   job_src,
  output logic [MOVERS-1:0][29:0]   job_dst,
  output logic [MOVERS-1:0][15:0]   job_mask,
  output logic                      job_zero,
  input  logic [MOVERS-1:0]         done_valid,
  input  logic [MOVERS-1:0][2:0]    done_entry,
  input  logic [MOVERS-1:0]         done_error,
  input  logic [MOVERS-1:0]         mover_busy
);

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------

  logic                      redirect_clk;
  logic                      dispatch_clk;

  // Contexts
  logic [CONTEXTS-1:0]       steering;
  logic [CONTEXTS-1:0]       active;
  logic [CONTEXTS-1:0]       copying;
  logic [CONTEXTS-1:0]       fresh_start;
  logic [CONTEXTS-1:0]       walk_restart;
  logic [CONTEXTS-1:0]       walk_done;
  logic [CONTEXTS-1:0]       clearing;
  logic [CONTEXTS-1:0]       context_busy;
  logic                      fence_set;
  logic                      fence_pending;

  // Redirect pipeline
  logic [CONTEXTS+1:0]       advance;
  logic                      r1_write;
  logic [27:0]               r1_page;
  logic                      r1_hold;
  logic                      r2_hit;
  logic [2:0]                r2_context;
  logic [7:0]                r2_word;
  logic [CONTEXTS-1:0]       r2_select;
  logic                      r3_hit;
  logic [2:0]                r3_context;
  logic [8:0]                r3_subpage;
  logic [CONTEXTS-1:0]       r3_half;
  logic [CONTEXTS-1:0]       r3_select;
  logic                      r4_hit;
  logic                      r4_write;
  logic [2:0]                r4_context;
  logic [8:0]                r4_subpage;
  logic [5:0]                r4_line;
  logic                      r4_in_flight;
  logic                      r4_committed;
  logic [1:0]                r4_committed_code;
  logic                      r5_write_hit;
  logic [2:0]                r5_context;
  logic [8:0]                r5_subpage;
  logic [5:0]                r5_line;
  logic                      skid_write_hit;
  logic [2:0]                skid_context;
  logic [8:0]                skid_subpage;
  logic [5:0]                skid_line;
  logic                      forwarded_write_hit;
  logic                      forwarded_unmatched;
  logic                      forwarded_fence;
  logic [2:0]                forwarded_context;
  logic [8:0]                forwarded_subpage;
  logic [5:0]                forwarded_line;
  logic                      redirect_busy;
  logic                      redirect_fence;
  logic                      bubble_request;

  // Table ports
  logic [CONTEXTS-1:0][28:0] gather_entry;
  logic [CONTEXTS-1:0][63:0] gather_word;
  logic [CONTEXTS-1:0]       gather_bubble;
  logic [CONTEXTS-1:0]       gather_dispatch_request;
  logic [CONTEXTS-1:0][7:0]  gather_dispatch_word;
  logic [CONTEXTS-1:0]       gather_dispatch_grant;
  logic [CONTEXTS-1:0]       gather_access_read;
  logic [CONTEXTS-1:0]       gather_access_write;
  logic [CONTEXTS-1:0]       gather_access_grant;
  logic [7:0]                gather_access_word;
  logic                      gather_access_half;
  logic [31:0]               gather_access_data;
  logic [1:0]                tracker_code;
  logic [CONTEXTS-1:0]       tracker_dispatch_request;
  logic [CONTEXTS-1:0][3:0]  tracker_dispatch_word;
  logic [CONTEXTS-1:0]       tracker_dispatch_grant;
  logic [63:0]               tracker_dispatch_data;
  logic                      tracker_access_request;
  logic [6:0]                tracker_access_word;
  logic                      tracker_access_grant;
  logic [63:0]               tracker_read_data;
  logic                      tracker_write_valid;
  logic [6:0]                tracker_write_word;
  logic [63:0]               tracker_write_mask;
  logic [63:0]               tracker_write_data;
  logic                      tracker_busy;
  logic                      tracker_bubble;
  logic                      access_busy;

  // In-flight table and window
  logic                      free_available;
  logic [2:0]                free_entry;
  logic                      allocate;
  logic [2:0]                allocate_context;
  logic [8:0]                allocate_subpage;
  logic [8:0]                window_subpage;
  logic [18:0]               allocate_host_base;
  logic [27:0]               allocate_pfn;
  logic [63:0]               allocate_dirty;
  logic [5:0]                allocate_recent;
  logic                      recopy_valid;
  logic [2:0]                recopy_entry;
  logic [2:0]                recopy_context;
  logic [8:0]                recopy_subpage;
  logic [27:0]               recopy_pfn;
  logic [63:0]               recopy_lines;
  logic                      recopy_take;
  logic                      commit_request;
  logic [2:0]                commit_context;
  logic [8:0]                commit_subpage;
  logic [1:0]                commit_code;
  logic                      commit_grant;
  logic                      committed_valid;
  logic [2:0]                committed_context;
  logic                      committed_error;
  logic                      inflight_busy;
  logic                      window_fence;
  logic                      window_busy;

  // Dispatcher
  logic [MOVERS-1:0]         job_valid_next;
  logic                      dispatch_busy;

  // ---------------------------------------------------------------------------
  // Mover resets
  // ---------------------------------------------------------------------------

  // Each mover takes its reset from a release stage of its own, so that the
  // reset reaches its pin from a flop beside it rather than across the top.
  // Assertion stays asynchronous, and release comes two edges after the
  // engine's. The stage runs on the mover's own gated clock, which keeps the
  // four stages apart in synthesis, and that gate is held open until the
  // release.
  for (genvar m = 0; m < MOVERS; m++) begin : g_mover_reset
    hpe_reset_sync u_mover_reset (
      .clk       (mover_clk[m]),
      .rst_n_in  (rst_n),
      .rst_n_out (mover_rst_n[m])
    );
  end

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  logic              redirect_activity;
  logic              dispatch_activity;
  logic [MOVERS-1:0] mover_activity;

  assign redirect_activity = redirect_busy | window_busy | (|steering) | cmd_valid | mem_valid
                           | access_busy | inflight_busy | tracker_busy;
  assign dispatch_activity = (|active) | cmd_valid | dispatch_busy | inflight_busy;
  assign mover_activity    = mover_busy | job_valid | job_valid_next | done_valid | ~mover_rst_n;

  hpe_clock_control u_clock_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .redirect_activity (redirect_activity),
    .dispatch_activity (dispatch_activity),
    .mover_activity    (mover_activity),
    .redirect_clk      (redirect_clk),
    .dispatch_clk      (dispatch_clk),
    .mover_clk         (mover_clk)
  );

  // ---------------------------------------------------------------------------
  // Contexts
  // ---------------------------------------------------------------------------

  assign fence_set     = |fresh_start;
  assign fence_pending = redirect_fence | window_fence;

  hpe_contexts u_contexts (
    .clk            (clk),
    .rst_n          (rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_context    (cmd_context),
    .cmd_code       (cmd_code),
    .commit_valid   (committed_valid),
    .commit_context (committed_context),
    .commit_error   (committed_error),
    .entries_busy   (context_busy),
    .walk_done      (walk_done),
    .clearing       (clearing),
    .fence_pending  (fence_pending),
    .ctx_state      (ctx_state),
    .ctx_error      (ctx_error),
    .ctx_finished   (ctx_finished),
    .ctx_event      (ctx_event),
    .steering       (steering),
    .active         (active),
    .copying        (copying),
    .fresh_start    (fresh_start),
    .walk_restart   (walk_restart)
  );

  // ---------------------------------------------------------------------------
  // Redirect
  // ---------------------------------------------------------------------------

  assign bubble_request = (|gather_bubble) | tracker_bubble;

  hpe_redirect u_redirect (
    .clk                 (clk),
    .gated_clk           (redirect_clk),
    .rst_n               (rst_n),
    .host_req_valid      (host_req_valid),
    .host_req_ready      (host_req_ready),
    .host_req_addr       (host_req_addr),
    .host_req_opcode     (host_req_opcode),
    .host_req_tag        (host_req_tag),
    .host_fwd_valid      (host_fwd_valid),
    .host_fwd_ready      (host_fwd_ready),
    .host_fwd_addr       (host_fwd_addr),
    .host_fwd_opcode     (host_fwd_opcode),
    .host_fwd_tag        (host_fwd_tag),
    .steering            (steering),
    .cfg_split           (cfg_split),
    .cfg_host_base       (cfg_host_base),
    .cfg_frame_base      (cfg_frame_base),
    .clearing            (clearing),
    .fence_set           (fence_set),
    .bubble_request      (bubble_request),
    .r1_write            (r1_write),
    .r1_page             (r1_page),
    .r1_hold             (r1_hold),
    .advance             (advance),
    .r2_hit              (r2_hit),
    .r2_context          (r2_context),
    .r2_word             (r2_word),
    .r2_select           (r2_select),
    .r3_hit              (r3_hit),
    .r3_context          (r3_context),
    .r3_subpage          (r3_subpage),
    .r3_half             (r3_half),
    .r3_select           (r3_select),
    .gather_entry        (gather_entry),
    .tracker_code        (tracker_code),
    .r4_hit              (r4_hit),
    .r4_write            (r4_write),
    .r4_context          (r4_context),
    .r4_subpage          (r4_subpage),
    .r4_line             (r4_line),
    .r4_in_flight        (r4_in_flight),
    .r4_committed        (r4_committed),
    .r4_committed_code   (r4_committed_code),
    .r5_write_hit        (r5_write_hit),
    .r5_context          (r5_context),
    .r5_subpage          (r5_subpage),
    .r5_line             (r5_line),
    .skid_write_hit      (skid_write_hit),
    .skid_context        (skid_context),
    .skid_subpage        (skid_subpage),
    .skid_line           (skid_line),
    .forwarded_write_hit (forwarded_write_hit),
    .forwarded_unmatched (forwarded_unmatched),
    .forwarded_fence     (forwarded_fence),
    .forwarded_context   (forwarded_context),
    .forwarded_subpage   (forwarded_subpage),
    .forwarded_line      (forwarded_line),
    .busy                (redirect_busy),
    .fence_pending       (redirect_fence)
  );

  // ---------------------------------------------------------------------------
  // Gather tables
  // ---------------------------------------------------------------------------

  for (genvar k = 0; k < CONTEXTS; k++) begin : g_gather
    hpe_gather_port u_gather_port (
      .clk              (redirect_clk),
      .rst_n            (rst_n),
      .advance          (advance[k]),
      .redirect_read    (r2_select[k]),
      .redirect_word    (r2_word),
      .redirect_hold    (r3_select[k]),
      .redirect_half    (r3_half[k]),
      .captured_entry   (gather_entry[k]),
      .dispatch_request (gather_dispatch_request[k]),
      .dispatch_word    (gather_dispatch_word[k]),
      .dispatch_grant   (gather_dispatch_grant[k]),
      .access_read      (gather_access_read[k]),
      .access_write     (gather_access_write[k]),
      .access_word      (gather_access_word),
      .access_half      (gather_access_half),
      .access_data      (gather_access_data),
      .access_grant     (gather_access_grant[k]),
      .word             (gather_word[k]),
      .bubble_request   (gather_bubble[k])
    );
  end

  // ---------------------------------------------------------------------------
  // Tracker
  // ---------------------------------------------------------------------------

  hpe_tracker_port u_tracker_port (
    .clk               (redirect_clk),
    .rst_n             (rst_n),
    .advance           (advance[CONTEXTS]),
    .redirect_read     (r2_hit),
    .redirect_word     ({r2_context, r2_word[7:4]}),
    .redirect_hold     (r3_hit),
    .redirect_field    (r3_subpage[4:0]),
    .captured_code     (tracker_code),
    .dispatch_request  (tracker_dispatch_request),
    .dispatch_word     (tracker_dispatch_word),
    .dispatch_grant    (tracker_dispatch_grant),
    .dispatch_data     (tracker_dispatch_data),
    .access_request    (tracker_access_request),
    .access_word       (tracker_access_word),
    .access_grant      (tracker_access_grant),
    .read_data         (tracker_read_data),
    .fresh_start       (fresh_start),
    .clearing          (clearing),
    .commit_request    (commit_request),
    .commit_context    (commit_context),
    .commit_subpage    (commit_subpage),
    .commit_code       (commit_code),
    .commit_grant      (commit_grant),
    .committed_valid   (committed_valid),
    .committed_context (committed_context),
    .committed_error   (committed_error),
    .write_valid       (tracker_write_valid),
    .write_word        (tracker_write_word),
    .write_mask        (tracker_write_mask),
    .write_data        (tracker_write_data),
    .busy              (tracker_busy),
    .bubble_request    (tracker_bubble)
  );

  // ---------------------------------------------------------------------------
  // Register-block accesses
  // ---------------------------------------------------------------------------

  hpe_table_access u_table_access (
    .clk                (redirect_clk),
    .rst_n              (rst_n),
    .mem_valid          (mem_valid),
    .mem_kind           (mem_kind),
    .mem_context        (mem_context),
    .mem_index          (mem_index),
    .mem_write_data     (mem_write_data),
    .mem_done           (mem_done),
    .mem_read_data      (mem_read_data),
    .gather_read        (gather_access_read),
    .gather_write       (gather_access_write),
    .gather_word_index  (gather_access_word),
    .gather_half        (gather_access_half),
    .gather_data        (gather_access_data),
    .gather_grant       (gather_access_grant),
    .gather_word        (gather_word),
    .tracker_request    (tracker_access_request),
    .tracker_word_index (tracker_access_word),
    .tracker_grant      (tracker_access_grant),
    .tracker_data       (tracker_read_data),
    .clearing           (clearing),
    .busy               (access_busy)
  );

  // ---------------------------------------------------------------------------
  // In-flight table
  // ---------------------------------------------------------------------------

  hpe_inflight u_inflight (
    .clk                 (redirect_clk),
    .rst_n               (rst_n),
    .advance             (advance[CONTEXTS+1]),
    .r1_write            (r1_write),
    .r1_page             (r1_page),
    .r1_hold             (r1_hold),
    .r3_hit              (r3_hit),
    .r3_context          (r3_context),
    .r3_subpage          (r3_subpage),
    .r4_hit              (r4_hit),
    .r4_write            (r4_write),
    .r4_context          (r4_context),
    .r4_subpage          (r4_subpage),
    .r4_line             (r4_line),
    .r4_in_flight        (r4_in_flight),
    .r4_committed        (r4_committed),
    .r4_committed_code   (r4_committed_code),
    .r5_write_hit        (r5_write_hit),
    .r5_context          (r5_context),
    .r5_subpage          (r5_subpage),
    .skid_write_hit      (skid_write_hit),
    .skid_context        (skid_context),
    .skid_subpage        (skid_subpage),
    .forwarded_write_hit (forwarded_write_hit),
    .forwarded_context   (forwarded_context),
    .forwarded_subpage   (forwarded_subpage),
    .free_available      (free_available),
    .free_entry          (free_entry),
    .allocate            (allocate),
    .allocate_context    (allocate_context),
    .allocate_subpage    (allocate_subpage),
    .allocate_host_base  (allocate_host_base),
    .allocate_pfn        (allocate_pfn),
    .allocate_dirty      (allocate_dirty),
    .allocate_recent     (allocate_recent),
    .recopy_valid        (recopy_valid),
    .recopy_entry        (recopy_entry),
    .recopy_context      (recopy_context),
    .recopy_subpage      (recopy_subpage),
    .recopy_pfn          (recopy_pfn),
    .recopy_lines        (recopy_lines),
    .recopy_take         (recopy_take),
    .done_valid          (done_valid),
    .done_entry          (done_entry),
    .done_error          (done_error),
    .commit_request      (commit_request),
    .commit_context      (commit_context),
    .commit_subpage      (commit_subpage),
    .commit_code         (commit_code),
    .commit_grant        (commit_grant),
    .context_busy        (context_busy),
    .busy                (inflight_busy)
  );

  hpe_window u_window (
    .clk                 (redirect_clk),
    .rst_n               (rst_n),
    .r4_hit              (r4_hit),
    .r4_write            (r4_write),
    .r4_context          (r4_context),
    .r4_subpage          (r4_subpage),
    .r4_line             (r4_line),
    .r5_write_hit        (r5_write_hit),
    .r5_context          (r5_context),
    .r5_subpage          (r5_subpage),
    .r5_line             (r5_line),
    .skid_write_hit      (skid_write_hit),
    .skid_context        (skid_context),
    .skid_subpage        (skid_subpage),
    .skid_line           (skid_line),
    .forwarded_write_hit (forwarded_write_hit),
    .forwarded_unmatched (forwarded_unmatched),
    .forwarded_fence     (forwarded_fence),
    .forwarded_context   (forwarded_context),
    .forwarded_subpage   (forwarded_subpage),
    .forwarded_line      (forwarded_line),
    .fence_set           (fence_set),
    .lookup_context      (allocate_context),
    .lookup_subpage      (allocate_subpage),
    .ahead_subpage       (window_subpage),
    .lookup_lines        (allocate_dirty),
    .lookup_recent       (allocate_recent),
    .fence_pending       (window_fence),
    .busy                (window_busy)
  );

  // ---------------------------------------------------------------------------
  // Dispatcher
  // ---------------------------------------------------------------------------

  hpe_dispatcher u_dispatcher (
    .clk                 (dispatch_clk),
    .rst_n               (rst_n),
    .active              (active),
    .copying             (copying),
    .fresh_start         (fresh_start),
    .walk_restart        (walk_restart),
    .cfg_split           (cfg_split),
    .cfg_host_base       (cfg_host_base),
    .cfg_frame_base      (cfg_frame_base),
    .walk_done           (walk_done),
    .gather_request      (gather_dispatch_request),
    .gather_word_index   (gather_dispatch_word),
    .gather_grant        (gather_dispatch_grant),
    .gather_word         (gather_word),
    .tracker_request     (tracker_dispatch_request),
    .tracker_word_index  (tracker_dispatch_word),
    .tracker_grant       (tracker_dispatch_grant),
    .tracker_data        (tracker_dispatch_data),
    .tracker_write_valid (tracker_write_valid),
    .tracker_write_word  (tracker_write_word),
    .tracker_write_mask  (tracker_write_mask),
    .tracker_write_data  (tracker_write_data),
    .free_available      (free_available),
    .free_entry          (free_entry),
    .allocate            (allocate),
    .allocate_context    (allocate_context),
    .window_subpage      (window_subpage),
    .allocate_subpage    (allocate_subpage),
    .allocate_host_base  (allocate_host_base),
    .allocate_pfn        (allocate_pfn),
    .recopy_valid        (recopy_valid),
    .recopy_entry        (recopy_entry),
    .recopy_context      (recopy_context),
    .recopy_subpage      (recopy_subpage),
    .recopy_pfn          (recopy_pfn),
    .recopy_lines        (recopy_lines),
    .recopy_take         (recopy_take),
    .job_valid           (job_valid),
    .job_ready           (job_ready),
    .job_entry           (job_entry),
    .job_src             (job_src),
    .job_dst             (job_dst),
    .job_mask            (job_mask),
    .job_valid_next      (job_valid_next),
    .busy                (dispatch_busy)
  );

  // Zero jobs belong to the final revision
  assign job_zero = 1'b0;

endmodule
