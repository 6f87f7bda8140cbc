# ==============================================================================
# 20-top-zero.patch  Zero-subpage handling in the top level
# ==============================================================================

diff -ru a/rtl/hpe.sv b/rtl/hpe.sv
--- a/rtl/hpe.sv
+++ b/rtl/hpe.sv
@@ -160,6 +160,8 @@
   logic [7:0]       cfg_split;
   logic [7:0][18:0] cfg_host_base;
   logic [7:0][18:0] cfg_frame_base;
+  logic             zero_enable;
+  logic             zero_codes;
   logic             cmd_valid;
   logic [2:0]       cmd_context;
   logic [1:0]       cmd_code;
@@ -194,7 +196,8 @@
     .cfg_split       (cfg_split),
     .cfg_host_base   (cfg_host_base),
     .cfg_frame_base  (cfg_frame_base),
-    .cfg_zero_enable (),
+    .cfg_zero_enable (zero_enable),
+    .cfg_zero_codes  (zero_codes),
     .cmd_valid       (cmd_valid),
     .cmd_context     (cmd_context),
     .cmd_code        (cmd_code),
@@ -227,6 +230,7 @@
   logic [MOVERS-1:0]       done_valid;
   logic [MOVERS-1:0][2:0]  done_entry;
   logic [MOVERS-1:0]       done_error;
+  logic [MOVERS-1:0]       done_zero;
   logic [MOVERS-1:0]       mover_busy;
 
   hpe_engine u_engine (
@@ -246,6 +250,8 @@
     .cfg_split       (cfg_split),
     .cfg_host_base   (cfg_host_base),
     .cfg_frame_base  (cfg_frame_base),
+    .zero_enable     (zero_enable),
+    .zero_codes      (zero_codes),
     .cmd_valid       (cmd_valid),
     .cmd_context     (cmd_context),
     .cmd_code        (cmd_code),
@@ -272,6 +278,7 @@
     .done_valid      (done_valid),
     .done_entry      (done_entry),
     .done_error      (done_error),
+    .done_zero       (done_zero),
     .mover_busy      (mover_busy)
   );
 
@@ -296,7 +303,7 @@
     .done_valid  (done_valid[0]),
     .done_entry  (done_entry[0]),
     .done_error  (done_error[0]),
-    .done_zero   (),
+    .done_zero   (done_zero[0]),
     .busy        (mover_busy[0]),
     .axi_arvalid  (axi0_arvalid),
     .axi_arready  (axi0_arready),
@@ -341,7 +348,7 @@
     .done_valid  (done_valid[1]),
     .done_entry  (done_entry[1]),
     .done_error  (done_error[1]),
-    .done_zero   (),
+    .done_zero   (done_zero[1]),
     .busy        (mover_busy[1]),
     .axi_arvalid  (axi1_arvalid),
     .axi_arready  (axi1_arready),
@@ -386,7 +393,7 @@
     .done_valid  (done_valid[2]),
     .done_entry  (done_entry[2]),
     .done_error  (done_error[2]),
-    .done_zero   (),
+    .done_zero   (done_zero[2]),
     .busy        (mover_busy[2]),
     .axi_arvalid  (axi2_arvalid),
     .axi_arready  (axi2_arready),
@@ -431,7 +438,7 @@
     .done_valid  (done_valid[3]),
     .done_entry  (done_entry[3]),
     .done_error  (done_error[3]),
-    .done_zero   (),
+    .done_zero   (done_zero[3]),
     .busy        (mover_busy[3]),
     .axi_arvalid  (axi3_arvalid),
     .axi_arready  (axi3_arready),
diff -ru a/rtl/hpe_control.sv b/rtl/hpe_control.sv
--- a/rtl/hpe_control.sv
+++ b/rtl/hpe_control.sv
@@ -26,6 +26,7 @@
   output logic [7:0][18:0] cfg_host_base,
   output logic [7:0][18:0] cfg_frame_base,
   output logic             cfg_zero_enable,
+  output logic             cfg_zero_codes,
 
   // Commands
   output logic             cmd_valid,
@@ -148,6 +149,7 @@
     .cfg_host_base     (cfg_host_base),
     .cfg_frame_base    (cfg_frame_base),
     .cfg_zero_enable   (cfg_zero_enable),
+    .cfg_zero_codes    (cfg_zero_codes),
     .cmd_valid         (cmd_valid),
     .cmd_context       (cmd_context),
     .cmd_code          (cmd_code),
diff -ru a/rtl/hpe_dispatcher.sv b/rtl/hpe_dispatcher.sv
--- a/rtl/hpe_dispatcher.sv
+++ b/rtl/hpe_dispatcher.sv
@@ -16,6 +16,8 @@
   input  logic [CONTEXTS-1:0]       cfg_split,
   input  logic [CONTEXTS-1:0][18:0] cfg_host_base,
   input  logic [CONTEXTS-1:0][18:0] cfg_frame_base,
+  input  logic [CONTEXTS-1:0]       context_zero,
+  input  logic                      zero_codes,
   output logic [CONTEXTS-1:0]       walk_done,
 
   // Gather words
@@ -43,6 +45,7 @@
   output logic [8:0]                allocate_subpage,
   output logic [18:0]               allocate_host_base,
   output logic [27:0]               allocate_pfn,
+  input  logic                      allocate_clean,
   input  logic                      recopy_valid,
   input  logic [2:0]                recopy_entry,
   input  logic [2:0]                recopy_context,
@@ -58,11 +61,14 @@
   output logic [MOVERS-1:0][29:0]   job_src,
   output logic [MOVERS-1:0][29:0]   job_dst,
   output logic [MOVERS-1:0][15:0]   job_mask,
+  output logic                      job_zero,
   output logic [MOVERS-1:0]         job_valid_next,
 
   output logic                      busy
 );
 
+  localparam logic [1:0] CODE_ZERO = 2'd3;
+
   // ---------------------------------------------------------------------------
   // Walk state
   // ---------------------------------------------------------------------------
@@ -92,21 +98,25 @@
   logic [CONTEXTS-1:0]       tracker_hit;
   logic [CONTEXTS-1:0][8:0]  walk_subpage;
   logic [CONTEXTS-1:0][27:0] entry_pfn;
+  logic [CONTEXTS-1:0]       entry_zero;
 
   for (genvar k = 0; k < CONTEXTS; k++) begin : g_walk
     logic [9:0]  position;
     logic [63:0] word;
     logic [63:0] codes;
+    logic [1:0]  code;
 
     assign position = pointer[k];
     assign word     = gather_word[k];
     assign codes    = tracker_copy[k];
+    assign code     = codes[2 * position[4:0] +: 2];
 
     assign entry[k]        = position[0] ? word[63:32] : word[31:0];
     assign entry_pfn[k]    = position[0] ? word[59:32] : word[27:0];
+    assign entry_zero[k]   = entry[k][30];
     assign walk_subpage[k] = position[8:0];
     assign looking[k] = active[k] && !position[9] && tracker_valid[k];
-    assign copied[k]  = (codes[2 * position[4:0] +: 2] == CODE_NEW);
+    assign copied[k]  = (code == CODE_NEW) || (zero_codes && cfg_split[k] && (code == CODE_ZERO));
 
     // Words are fetched while a fresh start waits, subpages taken after it.
     // A gather word is asked for together with its tracker word, not after
@@ -175,6 +185,7 @@
   logic [2:0]          candidate_context;
   logic [8:0]          candidate_subpage;
   logic [27:0]         candidate_pfn;
+  logic                candidate_zero;
 
   assign candidate_copying = |(candidate_select & copying);
   assign candidate_load    = !candidate_valid & found;
@@ -201,6 +212,7 @@
       candidate_select  <= CONTEXTS'(1) << chosen;
       candidate_context <= chosen;
       candidate_subpage <= walk_subpage[chosen];
+      candidate_zero    <= entry_zero[chosen];
     end
   end
 
@@ -262,6 +274,25 @@
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Zero jobs
+  // ---------------------------------------------------------------------------
+
+  // The code is read again at the allocation, because the candidate was
+  // chosen a cycle or more earlier and a host write may have marked it
+  // WRITTEN since. A mark still on the write port belongs to a write in R5 or
+  // the skid register, which already makes the allocation unclean.
+  logic [63:0] candidate_codes;
+  logic [1:0]  candidate_code;
+  logic        zero_job;
+
+  always_comb begin
+    candidate_codes = tracker_copy[candidate_context];
+    candidate_code  = candidate_codes[2 * candidate_subpage[4:0] +: 2];
+    zero_job = context_zero[candidate_context] && !cfg_split[candidate_context] && candidate_zero && (candidate_code == CODE_OLD)
+             && allocate_clean;
+  end
+
   // A skip, and whether a context offers its subpage, are decided a cycle
   // ahead, because the pointer, the gather word and the tracker copy of a
   // context lie apart. Each still holds a cycle later, since only a step or
@@ -410,13 +441,16 @@
     end
   end
 
+  // Recopy rounds always read
   always_ff @(posedge clk) begin
     if (recopy_take) begin
       job_entry <= recopy_entry;
       job_mask  <= recopy_masks;
+      job_zero  <= 1'b0;
     end else if (allocate) begin
       job_entry <= free_entry;
       job_mask  <= '1;
+      job_zero  <= zero_job;
     end
   end
 
diff -ru a/rtl/hpe_engine.sv b/rtl/hpe_engine.sv
--- a/rtl/hpe_engine.sv
+++ b/rtl/hpe_engine.sv
@@ -25,6 +25,8 @@
   input  logic [CONTEXTS-1:0]       cfg_split,
   input  logic [CONTEXTS-1:0][18:0] cfg_host_base,
   input  logic [CONTEXTS-1:0][18:0] cfg_frame_base,
+  input  logic                      zero_enable,
+  input  logic                      zero_codes,
   input  logic                      cmd_valid,
   input  logic [2:0]                cmd_context,
   input  logic [1:0]                cmd_code,
@@ -53,6 +55,7 @@
   input  logic [MOVERS-1:0]         done_valid,
   input  logic [MOVERS-1:0][2:0]    done_entry,
   input  logic [MOVERS-1:0]         done_error,
+  input  logic [MOVERS-1:0]         done_zero,
   input  logic [MOVERS-1:0]         mover_busy
 );
 
@@ -85,6 +88,7 @@
   logic [7:0]                r2_word;
   logic [CONTEXTS-1:0]       r2_select;
   logic                      r3_hit;
+  logic                      r3_write;
   logic [2:0]                r3_context;
   logic [8:0]                r3_subpage;
   logic [CONTEXTS-1:0]       r3_half;
@@ -97,6 +101,10 @@
   logic                      r4_in_flight;
   logic                      r4_committed;
   logic [1:0]                r4_committed_code;
+  logic                      mark_valid;
+  logic [6:0]                mark_word;
+  logic [4:0]                mark_field;
+  logic [1:0]                mark_code;
   logic                      r5_write_hit;
   logic [2:0]                r5_context;
   logic [8:0]                r5_subpage;
@@ -117,6 +125,7 @@
 
   // Table ports
   logic [CONTEXTS-1:0][28:0] gather_entry;
+  logic [CONTEXTS-1:0]       gather_zero;
   logic [CONTEXTS-1:0][63:0] gather_word;
   logic [CONTEXTS-1:0]       gather_bubble;
   logic [CONTEXTS-1:0]       gather_dispatch_request;
@@ -156,6 +165,7 @@
   logic [27:0]               allocate_pfn;
   logic [63:0]               allocate_dirty;
   logic [5:0]                allocate_recent;
+  logic                      allocate_clean;
   logic                      recopy_valid;
   logic [2:0]                recopy_entry;
   logic [2:0]                recopy_context;
@@ -229,6 +239,22 @@
   assign fence_set     = |fresh_start;
   assign fence_pending = redirect_fence | window_fence;
 
+  // A context takes ZERO_EN at its fresh start and keeps it for its whole
+  // migration, so that the WRITTEN marks and the zero jobs follow one value
+  logic [CONTEXTS-1:0] context_zero;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      context_zero <= '0;
+    end else begin
+      for (int k = 0; k < CONTEXTS; k++) begin
+        if (fresh_start[k]) begin
+          context_zero[k] <= zero_enable;
+        end
+      end
+    end
+  end
+
   hpe_contexts u_contexts (
     .clk            (clk),
     .rst_n          (rst_n),
@@ -278,6 +304,8 @@
     .cfg_host_base       (cfg_host_base),
     .cfg_frame_base      (cfg_frame_base),
     .clearing            (clearing),
+    .context_zero        (context_zero),
+    .zero_codes          (zero_codes),
     .fence_set           (fence_set),
     .bubble_request      (bubble_request),
     .r1_write            (r1_write),
@@ -289,11 +317,13 @@
     .r2_word             (r2_word),
     .r2_select           (r2_select),
     .r3_hit              (r3_hit),
+    .r3_write            (r3_write),
     .r3_context          (r3_context),
     .r3_subpage          (r3_subpage),
     .r3_half             (r3_half),
     .r3_select           (r3_select),
     .gather_entry        (gather_entry),
+    .gather_zero         (gather_zero),
     .tracker_code        (tracker_code),
     .r4_hit              (r4_hit),
     .r4_write            (r4_write),
@@ -303,6 +333,10 @@
     .r4_in_flight        (r4_in_flight),
     .r4_committed        (r4_committed),
     .r4_committed_code   (r4_committed_code),
+    .mark_valid          (mark_valid),
+    .mark_word           (mark_word),
+    .mark_field          (mark_field),
+    .mark_code           (mark_code),
     .r5_write_hit        (r5_write_hit),
     .r5_context          (r5_context),
     .r5_subpage          (r5_subpage),
@@ -335,6 +369,7 @@
       .redirect_hold    (r3_select[k]),
       .redirect_half    (r3_half[k]),
       .captured_entry   (gather_entry[k]),
+      .captured_zero    (gather_zero[k]),
       .dispatch_request (gather_dispatch_request[k]),
       .dispatch_word    (gather_dispatch_word[k]),
       .dispatch_grant   (gather_dispatch_grant[k]),
@@ -370,6 +405,10 @@
     .access_word       (tracker_access_word),
     .access_grant      (tracker_access_grant),
     .read_data         (tracker_read_data),
+    .mark_valid        (mark_valid),
+    .mark_word         (mark_word),
+    .mark_field        (mark_field),
+    .mark_code         (mark_code),
     .fresh_start       (fresh_start),
     .clearing          (clearing),
     .commit_request    (commit_request),
@@ -425,6 +464,8 @@
     .clk                 (redirect_clk),
     .rst_n               (rst_n),
     .advance             (advance[CONTEXTS+1]),
+    .zero_enable         (zero_enable),
+    .cfg_split           (cfg_split),
     .r1_write            (r1_write),
     .r1_page             (r1_page),
     .r1_hold             (r1_hold),
@@ -467,6 +508,7 @@
     .done_valid          (done_valid),
     .done_entry          (done_entry),
     .done_error          (done_error),
+    .done_zero           (done_zero),
     .commit_request      (commit_request),
     .commit_context      (commit_context),
     .commit_subpage      (commit_subpage),
@@ -512,6 +554,11 @@
   // Dispatcher
   // ---------------------------------------------------------------------------
 
+  // A write in R3 at the allocation starts its line dirty too, as it will
+  // mark the new entry from R4
+  assign allocate_clean = (allocate_dirty == '0)
+                        && !(r3_hit && r3_write && (r3_context == allocate_context) && (r3_subpage == allocate_subpage));
+
   hpe_dispatcher u_dispatcher (
     .clk                 (dispatch_clk),
     .rst_n               (rst_n),
@@ -522,6 +569,8 @@
     .cfg_split           (cfg_split),
     .cfg_host_base       (cfg_host_base),
     .cfg_frame_base      (cfg_frame_base),
+    .context_zero        (context_zero),
+    .zero_codes          (zero_codes),
     .walk_done           (walk_done),
     .gather_request      (gather_dispatch_request),
     .gather_word_index   (gather_dispatch_word),
@@ -543,6 +592,7 @@
     .allocate_subpage    (allocate_subpage),
     .allocate_host_base  (allocate_host_base),
     .allocate_pfn        (allocate_pfn),
+    .allocate_clean      (allocate_clean),
     .recopy_valid        (recopy_valid),
     .recopy_entry        (recopy_entry),
     .recopy_context      (recopy_context),
@@ -556,11 +606,9 @@
     .job_src             (job_src),
     .job_dst             (job_dst),
     .job_mask            (job_mask),
+    .job_zero            (job_zero),
     .job_valid_next      (job_valid_next),
     .busy                (dispatch_busy)
   );
 
-  // Zero jobs belong to the final revision
-  assign job_zero = 1'b0;
-
 endmodule
diff -ru a/rtl/hpe_gather_port.sv b/rtl/hpe_gather_port.sv
--- a/rtl/hpe_gather_port.sv
+++ b/rtl/hpe_gather_port.sv
@@ -13,6 +13,7 @@
   input  logic        redirect_hold,
   input  logic        redirect_half,
   output logic [28:0] captured_entry,
+  output logic        captured_zero,
 
   // Dispatcher
   input  logic        dispatch_request,
@@ -138,16 +139,20 @@
     if (word_load) begin
       word <= table_data;
     end
-    // VALID and PFN are all that steering needs. A port that does not hold
-    // the request leaving R3 captures zero, so that the redirect takes the R4
-    // request's entry as the OR of the ports' entries, with no select.
+    // VALID and PFN are all that steering needs, and ZERO for the marks. A
+    // port that does not hold the request leaving R3 captures zero, so that
+    // the redirect takes the R4 request's entry as the OR of the ports'
+    // entries, with no select.
     if (advance) begin
       if (!redirect_hold) begin
         captured_entry <= '0;
+        captured_zero  <= 1'b0;
       end else if (redirect_half) begin
         captured_entry <= {ram_read_data[63], ram_read_data[59:32]};
+        captured_zero  <= ram_read_data[62];
       end else begin
         captured_entry <= {ram_read_data[31], ram_read_data[27:0]};
+        captured_zero  <= ram_read_data[30];
       end
     end
   end
diff -ru a/rtl/hpe_inflight.sv b/rtl/hpe_inflight.sv
--- a/rtl/hpe_inflight.sv
+++ b/rtl/hpe_inflight.sv
@@ -8,6 +8,8 @@
   input  logic                      clk,
   input  logic                      rst_n,
   input  logic                      advance,
+  input  logic                      zero_enable,
+  input  logic [CONTEXTS-1:0]       cfg_split,
 
   // Recopy hold at R1
   input  logic                      r1_write,
@@ -64,6 +66,7 @@
   input  logic [MOVERS-1:0]         done_valid,
   input  logic [MOVERS-1:0][2:0]    done_entry,
   input  logic [MOVERS-1:0]         done_error,
+  input  logic [MOVERS-1:0]         done_zero,
 
   // Commit
   output logic                      commit_request,
@@ -80,6 +83,8 @@
   localparam logic [1:0] ENTRY_COPY      = 2'd1;
   localparam logic [1:0] ENTRY_COMMITTED = 2'd2;
 
+  localparam logic [1:0] CODE_ZERO = 2'd3;
+
   // ---------------------------------------------------------------------------
   // Entries
   // ---------------------------------------------------------------------------
@@ -93,6 +98,7 @@
   logic [ENTRIES-1:0][MOVERS-1:0] pending;
   logic [ENTRIES-1:0][63:0]       dirty;
   logic [ENTRIES-1:0]             error;
+  logic [ENTRIES-1:0]             nonzero;
   logic [ENTRIES-1:0]             hold;
   logic [ENTRIES-1:0][27:0]       hold_page;
   logic [ENTRIES-1:0][7:0]        wait_count;
@@ -119,6 +125,8 @@
   logic [ENTRIES-1:0]             mark;
   logic [ENTRIES-1:0][MOVERS-1:0] done_bits;
   logic [ENTRIES-1:0]             done_fault;
+  logic [ENTRIES-1:0]             done_nonzero;
+  logic [ENTRIES-1:0][1:0]        commit_codes;
   logic [ENTRIES-1:0][MOVERS-1:0] pending_next;
   logic [ENTRIES-1:0]             dirty_any;
   logic [ENTRIES-1:0]             scheduled;
@@ -176,6 +184,7 @@
       mark[e] = r4_match[e] && copying[e] && r4_hit && r4_write;
 
       done_fault[e]   = |(done_bits[e] & done_error);
+      done_nonzero[e] = |(done_bits[e] & ~done_zero);
       pending_next[e] = pending[e] & ~done_bits[e];
       dirty_any[e]    = |dirty[e];
 
@@ -193,6 +202,20 @@
 
   assign r1_hold = |hold_match;
 
+  // An error of any round wins. A split subpage commits ZERO when every line
+  // that every round read was zero.
+  always_comb begin
+    for (int e = 0; e < ENTRIES; e++) begin
+      if (error[e]) begin
+        commit_codes[e] = CODE_ERROR;
+      end else if (zero_enable && cfg_split[context_id[e]] && !nonzero[e]) begin
+        commit_codes[e] = CODE_ZERO;
+      end else begin
+        commit_codes[e] = CODE_NEW;
+      end
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Selections
   // ---------------------------------------------------------------------------
@@ -224,7 +247,7 @@
 
   assign commit_context = context_id[commit_entry];
   assign commit_subpage = subpage[commit_entry];
-  assign commit_code    = error[commit_entry] ? CODE_ERROR : CODE_NEW;
+  assign commit_code    = commit_codes[commit_entry];
 
   assign recopy_context = context_id[recopy_entry];
   assign recopy_subpage = subpage[recopy_entry];
@@ -290,6 +313,7 @@
         pending[e]    <= '1;
         dirty[e]      <= allocate_dirty;
         error[e]      <= 1'b0;
+        nonzero[e]    <= 1'b0;
         hold[e]       <= 1'b0;
         wait_count[e] <= 8'd0;
         recent[e]     <= allocate_recent;
@@ -312,7 +336,8 @@
             wait_count[e] <= wait_count[e] + 8'd1;
           end
         end
-        error[e] <= error[e] | done_fault[e];
+        error[e]   <= error[e] | done_fault[e];
+        nonzero[e] <= nonzero[e] | done_nonzero[e];
 
         // Recopy bound
         if (commit_now[e]) begin
@@ -333,7 +358,7 @@
 
       // Commit and retention
       if (commit_now[e]) begin
-        code[e]   <= error[e] ? CODE_ERROR : CODE_NEW;
+        code[e]   <= commit_codes[e];
         retain[e] <= 2'd3;
       end else if (committed[e] && ((retain[e] == 2'd3) || advance)) begin
         retain[e] <= retain[e] - 2'd1;
diff -ru a/rtl/hpe_redirect.sv b/rtl/hpe_redirect.sv
--- a/rtl/hpe_redirect.sv
+++ b/rtl/hpe_redirect.sv
@@ -27,6 +27,8 @@
   input  logic [CONTEXTS-1:0][18:0] cfg_host_base,
   input  logic [CONTEXTS-1:0][18:0] cfg_frame_base,
   input  logic [CONTEXTS-1:0]       clearing,
+  input  logic [CONTEXTS-1:0]       context_zero,
+  input  logic                      zero_codes,
   input  logic                      fence_set,
   input  logic                      bubble_request,
 
@@ -43,11 +45,13 @@
   output logic [7:0]                r2_word,
   output logic [CONTEXTS-1:0]       r2_select,
   output logic                      r3_hit,
+  output logic                      r3_write,
   output logic [2:0]                r3_context,
   output logic [8:0]                r3_subpage,
   output logic [CONTEXTS-1:0]       r3_half,
   output logic [CONTEXTS-1:0]       r3_select,
   input  logic [CONTEXTS-1:0][28:0] gather_entry,
+  input  logic [CONTEXTS-1:0]       gather_zero,
   input  logic [1:0]                tracker_code,
 
   // In-flight table
@@ -60,6 +64,12 @@
   input  logic                      r4_committed,
   input  logic [1:0]                r4_committed_code,
 
+  // Tracker marks
+  output logic                      mark_valid,
+  output logic [6:0]                mark_word,
+  output logic [4:0]                mark_field,
+  output logic [1:0]                mark_code,
+
   // Writes past R4
   output logic                      r5_write_hit,
   output logic [2:0]                r5_context,
@@ -497,11 +507,16 @@
   // R4 select
   // ---------------------------------------------------------------------------
 
+  localparam logic [1:0] CODE_ZERO    = 2'd3;
+  localparam logic [1:0] CODE_WRITTEN = 2'd3;
+
   logic [28:0] entry;
+  logic        split;
   logic [27:0] frame_page;
   logic [27:0] old_page;
   logic [27:0] new_page;
   logic        steer;
+  logic        zero_steer;
   logic        tracker_new;
   logic        committed_new;
   logic        steer_new;
@@ -532,9 +547,10 @@
 
   always_comb begin
     entry      = selected_entry;
+    split      = selected_split;
     frame_page = {selected_frame_base, r4_address[20:12]};
 
-    if (selected_split) begin
+    if (split) begin
       old_page = frame_page;
       new_page = entry[27:0];
     end else begin
@@ -545,8 +561,9 @@
     // In flight first, then a kept commit, then the tracker word. The
     // in-flight results come from across the top, so they select last.
     steer         = r4_hit_flag & entry[28];
-    tracker_new   = !r4_force_old & (tracker_code == CODE_NEW);
-    committed_new = (r4_committed_code == CODE_NEW);
+    zero_steer    = zero_codes & split;
+    tracker_new   = !r4_force_old & ((tracker_code == CODE_NEW) | (zero_steer & (tracker_code == CODE_ZERO)));
+    committed_new = (r4_committed_code == CODE_NEW) | (zero_steer & (r4_committed_code == CODE_ZERO));
     steer_new     = steer & !r4_in_flight & (r4_committed ? committed_new : tracker_new);
 
     if (steer_new) begin
@@ -559,6 +576,36 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Tracker marks
+  // ---------------------------------------------------------------------------
+
+  // A write to a ZERO-flagged collapse subpage that has not committed marks
+  // it WRITTEN, and a write steered to a ZERO split subpage rewrites it NEW.
+  // A mark is sent once, in the last cycle that the request spends in R4.
+  logic [1:0] held_code;
+  logic       written_mark;
+  logic       new_mark;
+
+  always_comb begin
+    if (r4_committed) begin
+      held_code = r4_committed_code;
+    end else if (r4_force_old) begin
+      held_code = CODE_OLD;
+    end else begin
+      held_code = tracker_code;
+    end
+
+    written_mark = context_zero[r4_context_q] & !split & steer & r4_write & gather_zero[r4_context_q] & !r4_committed
+                 & (held_code == CODE_OLD);
+    new_mark     = zero_steer & steer & r4_write & !r4_in_flight & (held_code == CODE_ZERO);
+  end
+
+  assign mark_valid = advance_control & r4_valid & (written_mark | new_mark);
+  assign mark_word  = {r4_context_q, r4_address[20:17]};
+  assign mark_field = r4_address[16:12];
+  assign mark_code  = split ? CODE_NEW : CODE_WRITTEN;
+
+  // ---------------------------------------------------------------------------
   // Outputs
   // ---------------------------------------------------------------------------
 
@@ -573,6 +620,7 @@
   assign r2_select  = r2_select_q;
 
   assign r3_hit     = r3_valid & r3_hit_flag;
+  assign r3_write   = r3_opcode[3];
   assign r3_context = r3_context_q;
   assign r3_subpage = r3_address[20:12];
   assign r3_select  = r3_select_q;
diff -ru a/rtl/hpe_regs.sv b/rtl/hpe_regs.sv
--- a/rtl/hpe_regs.sv
+++ b/rtl/hpe_regs.sv
@@ -24,6 +24,7 @@
   output logic [7:0][18:0] cfg_host_base,
   output logic [7:0][18:0] cfg_frame_base,
   output logic             cfg_zero_enable,
+  output logic             cfg_zero_codes,
 
   // Commands
   output logic             cmd_valid,
@@ -114,6 +115,7 @@
   logic        legal;
   logic        table_access;
   logic [31:0] register_data;
+  logic        write_control;
   logic        write_irq_status;
   logic        write_irq_enable;
   logic        write_mode;
@@ -139,6 +141,7 @@
     legal            = 1'b0;
     table_access     = 1'b0;
     register_data    = 32'd0;
+    write_control    = 1'b0;
     write_irq_status = 1'b0;
     write_irq_enable = 1'b0;
     write_mode       = 1'b0;
@@ -151,6 +154,7 @@
         2'd0: begin
           legal         = 1'b1;
           register_data = {31'd0, cfg_zero_enable};
+          write_control = access_write;
         end
         2'd1: begin
           legal            = 1'b1;
@@ -279,8 +283,34 @@
     end
   end
 
-  // Zero-subpage enable, held at 0 in the base revision
-  assign cfg_zero_enable = 1'b0;
+  // ---------------------------------------------------------------------------
+  // Zero-subpage handling
+  // ---------------------------------------------------------------------------
+
+  logic zero_enable;
+  logic zero_codes;
+
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      zero_enable <= 1'b0;
+    end else if (access_valid && write_control) begin
+      zero_enable <= access_write_data[0];
+    end
+  end
+
+  // Code 3 can mean ZERO only once ZERO_EN has been set since the core reset.
+  // The flag keeps ZERO codes in force after ZERO_EN clears, and it lets the
+  // equivalence proof hold ZERO_EN alone while the tracker contents are free.
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      zero_codes <= 1'b0;
+    end else if (zero_enable) begin
+      zero_codes <= 1'b1;
+    end
+  end
+
+  assign cfg_zero_enable = zero_enable;
+  assign cfg_zero_codes  = zero_codes;
 
   // ---------------------------------------------------------------------------
   // Context commands
diff -ru a/rtl/hpe_tracker_port.sv b/rtl/hpe_tracker_port.sv
--- a/rtl/hpe_tracker_port.sv
+++ b/rtl/hpe_tracker_port.sv
@@ -28,6 +28,12 @@
   output logic                     access_grant,
   output logic [63:0]              read_data,
 
+  // Marks from R4
+  input  logic                     mark_valid,
+  input  logic [6:0]               mark_word,
+  input  logic [4:0]               mark_field,
+  input  logic [1:0]               mark_code,
+
   // Fresh-start clear
   input  logic [CONTEXTS-1:0]      fresh_start,
   output logic [CONTEXTS-1:0]      clearing,
@@ -119,19 +125,66 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Marks ahead of the clear
+  // ---------------------------------------------------------------------------
+
+  // A mark can reach a word that its fresh start has not cleared yet. It then
+  // writes the whole word, OLD but for its own field, and the clear leaves
+  // that word untouched, so that the clear does not erase the mark.
+  // The flags are one flat vector indexed by the word number, because Icarus
+  // cannot take a variable index into both dimensions of a packed array.
+  logic [CONTEXTS*16-1:0] premarked;
+  logic [2:0]             mark_context;
+  logic [3:0]             mark_index;
+  logic                   mark_uncleared;
+  logic                   mark_whole;
+
+  assign mark_context = mark_word[6:4];
+  assign mark_index   = mark_word[3:0];
+
+  always_comb begin
+    if (clear_active && (clear_context == mark_context)) begin
+      mark_uncleared = (mark_index >= clear_index);
+    end else begin
+      mark_uncleared = clear_waiting[mark_context];
+    end
+  end
+
+  assign mark_whole = mark_valid & mark_uncleared & !premarked[{mark_context, mark_index}];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      premarked <= '0;
+    end else begin
+      for (int k = 0; k < CONTEXTS; k++) begin
+        if (fresh_start[k]) begin
+          premarked[16 * k +: 16] <= '0;
+        end
+      end
+      if (mark_whole) begin
+        premarked[{mark_context, mark_index}] <= 1'b1;
+      end
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Write port
   // ---------------------------------------------------------------------------
 
-  // The clear of a fresh start goes before commits. A commit that is not
-  // granted stays in its entry and is offered again.
+  // Marks from R4 go first, then the clear of a fresh start, then commits. A
+  // clear word or commit that is not granted is offered again.
+  logic       clear_go;
   logic       write_clear;
   logic       write_commit;
   logic       write_last;
+  logic       write_whole;
+  logic       write_skip;
   logic [4:0] write_field;
   logic [1:0] write_code;
   logic       write_error;
 
-  assign commit_grant = commit_request & !clear_issue;
+  assign clear_go     = clear_issue & !mark_valid;
+  assign commit_grant = commit_request & !clear_issue & !mark_valid;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -143,16 +196,16 @@
       clearing_q   <= '0;
       clear_active <= 1'b0;
     end else begin
-      write_valid  <= clear_issue | commit_grant;
-      write_clear  <= clear_issue;
+      write_valid  <= mark_valid | clear_issue | commit_grant;
+      write_clear  <= clear_go;
       write_commit <= commit_grant;
-      write_last   <= clear_issue & (issue_index == 4'd15);
+      write_last   <= clear_go & (issue_index == 4'd15);
 
       clear_queued <= clear_waiting;
-      if (clear_issue && !clear_active) begin
+      if (clear_go && !clear_active) begin
         clear_queued[issue_context] <= 1'b0;
       end
-      clear_active <= clear_issue & (issue_index != 4'd15);
+      clear_active <= (clear_go & (issue_index != 4'd15)) | (clear_active & mark_valid);
 
       // Every subpage reads as OLD until the last clear write has landed
       for (int k = 0; k < CONTEXTS; k++) begin
@@ -166,7 +219,14 @@
   end
 
   always_ff @(posedge clk) begin
-    if (clear_issue) begin
+    write_whole <= mark_whole;
+    write_skip  <= clear_go & premarked[{issue_context, issue_index}];
+    if (mark_valid) begin
+      write_word  <= mark_word;
+      write_field <= mark_field;
+      write_code  <= mark_code;
+      write_error <= 1'b0;
+    end else if (clear_issue) begin
       clear_context <= issue_context;
       clear_index   <= issue_index + 4'd1;
       write_word    <= {issue_context, issue_index};
@@ -184,13 +244,20 @@
   // Build the field mask with a shift, not a part-select write. Yosys writes
   // the latter out as a select at a negative offset, which Verilator reads
   // wrongly.
+  // A skipped clear word is written with an empty mask, so the clear keeps
+  // its timing.
+  logic [63:0] field_mask;
+
   always_comb begin
+    field_mask = 64'd3 << (2 * write_field);
     if (write_clear) begin
+      write_mask = write_skip ? '0 : '1;
+    end else if (write_whole) begin
       write_mask = '1;
     end else begin
-      write_mask = 64'd3 << (2 * write_field);
+      write_mask = field_mask;
     end
-    write_data = {32{write_code}};
+    write_data = {32{write_code}} & (write_whole ? field_mask : '1);
   end
 
   assign clearing = clearing_q | fresh_start;
@@ -248,6 +315,9 @@
   logic [6:0]  landed_word;
   logic [63:0] landed_mask;
   logic [1:0]  landed_code;
+  logic        landed_whole;
+  logic [4:0]  landed_field;
+  logic [63:0] landed_data;
   logic [6:0]  other_word_q;
   logic [63:0] replayed;
 
@@ -263,13 +333,17 @@
     landed_word  <= write_word;
     landed_mask  <= write_mask;
     landed_code  <= write_code;
+    landed_whole <= write_whole;
+    landed_field <= write_field;
     other_word_q <= other_word;
   end
 
+  assign landed_data = {32{landed_code}} & (landed_whole ? (64'd3 << (2 * landed_field)) : '1);
+
   always_comb begin
     replayed = read_data;
     if (landed_valid && (landed_word == other_word_q)) begin
-      replayed = (replayed & ~landed_mask) | ({32{landed_code}} & landed_mask);
+      replayed = (replayed & ~landed_mask) | (landed_data & landed_mask);
     end
     if (write_valid && (write_word == other_word_q)) begin
       replayed = (replayed & ~write_mask) | (write_data & write_mask);
@@ -288,9 +362,10 @@
   logic       waiting;
   logic [4:0] wait_count;
   logic       bubble_sent;
+  logic       mark_bubble;
 
   assign waiting        = (access_request | (|dispatch_request)) & !other_grant;
-  assign bubble_request = waiting & (wait_count == 5'd31) & !bubble_sent;
+  assign bubble_request = (waiting & (wait_count == 5'd31) & !bubble_sent) | mark_bubble;
 
   always_ff @(posedge clk) begin
     if (!rst_n || !waiting) begin
@@ -306,6 +381,23 @@
     end
   end
 
+  // Marks go ahead of the clear and commits, so host writes that mark in
+  // every cycle could hold those off for good. After 32 such cycles a bubble
+  // leaves R4 empty for a cycle, and another follows every 32 cycles.
+  logic       mark_blocking;
+  logic [4:0] mark_wait_count;
+
+  assign mark_blocking = mark_valid & (clear_issue | commit_request);
+  assign mark_bubble   = mark_blocking & (mark_wait_count == 5'd31);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || !mark_blocking) begin
+      mark_wait_count <= 5'd0;
+    end else begin
+      mark_wait_count <= mark_wait_count + 5'd1;
+    end
+  end
+
   assign busy = write_valid | clear_active | (|clear_queued) | (|clearing_q);
 
 endmodule
