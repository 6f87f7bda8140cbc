# ==============================================================================
# 10-mover-zero.patch  Zero-line jobs and zero detection in the mover
# ==============================================================================

diff -ru a/rtl/hpe_mover.sv b/rtl/hpe_mover.sv
--- a/rtl/hpe_mover.sv
+++ b/rtl/hpe_mover.sv
@@ -22,11 +22,7 @@
   input  logic [29:0]  job_src,
   input  logic [29:0]  job_dst,
   input  logic [15:0]  job_mask,
-
-  // Zero jobs are a final-revision feature
-  // verilator lint_off UNUSEDSIGNAL
   input  logic         job_zero,
-  // verilator lint_on UNUSEDSIGNAL
 
   output logic         done_valid,
   output logic [2:0]   done_entry,
@@ -68,6 +64,7 @@
   logic [29:0] head_source;
   logic [29:0] head_destination;
   logic [15:0] head_mask;
+  logic        head_zero;
   logic        head_pop;
   logic        queue_busy;
 
@@ -80,12 +77,14 @@
     .job_src          (job_src),
     .job_dst          (job_dst),
     .job_mask         (job_mask),
+    .job_zero         (job_zero),
     .head_valid       (head_valid),
     .head_new         (head_new),
     .head_entry       (head_entry),
     .head_source      (head_source),
     .head_destination (head_destination),
     .head_mask        (head_mask),
+    .head_zero        (head_zero),
     .head_pop         (head_pop),
     .queue_busy       (queue_busy)
   );
@@ -100,6 +99,7 @@
   logic [6:0] record_slot;
   logic [2:0] record_entry;
   logic [3:0] record_line;
+  logic       record_zero;
 
   hpe_mover_reader #(
     .READ_SLOTS (READ_SLOTS)
@@ -110,6 +110,7 @@
     .head_entry   (head_entry),
     .head_source  (head_source),
     .head_mask    (head_mask),
+    .head_zero    (head_zero),
     .head_pop     (head_pop),
     .slot_release (slot_release),
     .read_valid   (read_valid),
@@ -119,7 +120,8 @@
     .record_valid (record_valid),
     .record_slot  (record_slot),
     .record_entry (record_entry),
-    .record_line  (record_line)
+    .record_line  (record_line),
+    .record_zero  (record_zero)
   );
 
   // ---------------------------------------------------------------------------
@@ -130,24 +132,26 @@
   logic         fill_valid;
   logic [6:0]   fill_slot;
   logic         fill_error;
+  logic         fill_nonzero;
   logic         send_take;
   logic [6:0]   send_slot;
   logic [511:0] staged_data;
 
   hpe_mover_staging u_staging (
-    .core_clk    (core_clk),
-    .core_rst_n  (core_rst_n),
-    .axi_rvalid  (axi_rvalid),
-    .data_ready  (data_ready),
-    .axi_rdata   (axi_rdata),
-    .axi_rid     (axi_rid),
-    .axi_rresp   (axi_rresp),
-    .fill_valid  (fill_valid),
-    .fill_slot   (fill_slot),
-    .fill_error  (fill_error),
-    .read_enable (send_take),
-    .read_slot   (send_slot),
-    .read_data   (staged_data)
+    .core_clk     (core_clk),
+    .core_rst_n   (core_rst_n),
+    .axi_rvalid   (axi_rvalid),
+    .data_ready   (data_ready),
+    .axi_rdata    (axi_rdata),
+    .axi_rid      (axi_rid),
+    .axi_rresp    (axi_rresp),
+    .fill_valid   (fill_valid),
+    .fill_slot    (fill_slot),
+    .fill_error   (fill_error),
+    .fill_nonzero (fill_nonzero),
+    .read_enable  (send_take),
+    .read_slot    (send_slot),
+    .read_data    (staged_data)
   );
 
   // ---------------------------------------------------------------------------
@@ -158,6 +162,7 @@
   logic [2:0] send_entry;
   logic [3:0] send_line;
   logic       send_error;
+  logic       send_nonzero;
 
   hpe_mover_slots #(
     .READ_SLOTS (READ_SLOTS)
@@ -169,15 +174,18 @@
     .record_slot  (record_slot),
     .record_entry (record_entry),
     .record_line  (record_line),
+    .record_zero  (record_zero),
     .fill_valid   (fill_valid),
     .fill_slot    (fill_slot),
     .fill_error   (fill_error),
+    .fill_nonzero (fill_nonzero),
     .send_take    (send_take),
     .send_slot    (send_slot),
     .send_ready   (send_ready),
     .send_entry   (send_entry),
     .send_line    (send_line),
-    .send_error   (send_error)
+    .send_error   (send_error),
+    .send_nonzero (send_nonzero)
   );
 
   // ---------------------------------------------------------------------------
@@ -187,6 +195,7 @@
   logic       address_valid;
   logic       data_valid;
   logic       line_failed;
+  logic       line_nonzero;
   logic [2:0] line_entry;
 
   hpe_mover_writer #(
@@ -198,10 +207,12 @@
     .head_new         (head_new),
     .head_entry       (head_entry),
     .head_destination (head_destination),
+    .head_zero        (head_zero),
     .send_ready       (send_ready),
     .send_entry       (send_entry),
     .send_line        (send_line),
     .send_error       (send_error),
+    .send_nonzero     (send_nonzero),
     .send_take        (send_take),
     .send_slot        (send_slot),
     .staged_data      (staged_data),
@@ -214,6 +225,7 @@
     .data             (axi_wdata),
     .slot_release     (slot_release),
     .line_failed      (line_failed),
+    .line_nonzero     (line_nonzero),
     .line_entry       (line_entry)
   );
 
@@ -232,6 +244,7 @@
     .head_mask      (head_mask),
     .queue_busy     (queue_busy),
     .line_failed    (line_failed),
+    .line_nonzero   (line_nonzero),
     .line_entry     (line_entry),
     .axi_bvalid     (axi_bvalid),
     .response_ready (response_ready),
@@ -240,11 +253,10 @@
     .done_valid     (done_register),
     .done_entry     (done_entry),
     .done_error     (done_error),
+    .done_zero      (done_zero),
     .busy           (busy)
   );
 
-  assign done_zero = 1'b0;
-
   // ---------------------------------------------------------------------------
   // Handshake outputs
   // ---------------------------------------------------------------------------
diff -ru a/rtl/hpe_mover_entries.sv b/rtl/hpe_mover_entries.sv
--- a/rtl/hpe_mover_entries.sv
+++ b/rtl/hpe_mover_entries.sv
@@ -12,6 +12,7 @@
   input  logic        queue_busy,
 
   input  logic        line_failed,
+  input  logic        line_nonzero,
   input  logic [2:0]  line_entry,
 
   input  logic        axi_bvalid,
@@ -22,6 +23,7 @@
   output logic        done_valid,
   output logic [2:0]  done_entry,
   output logic        done_error,
+  output logic        done_zero,
   output logic        busy
 );
 
@@ -69,6 +71,7 @@
   logic [7:0] active;
   logic [7:0] active_next;
   logic [7:0] failed;
+  logic [7:0] zero;
   logic       finish;
 
   assign finish = response_valid & (outstanding[response_entry] == 5'd1);
@@ -98,6 +101,7 @@
       if (head_new && head_entry == 3'(entry)) begin
         outstanding[entry] <= line_count;
         failed[entry]      <= 1'b0;
+        zero[entry]        <= 1'b1;
       end else begin
         if (response_valid && response_entry == 3'(entry)) begin
           outstanding[entry] <= outstanding[entry] - 5'd1;
@@ -108,6 +112,9 @@
         if (line_failed && line_entry == 3'(entry)) begin
           failed[entry] <= 1'b1;
         end
+        if (line_nonzero && line_entry == 3'(entry)) begin
+          zero[entry] <= 1'b0;
+        end
       end
     end
   end
@@ -133,6 +140,7 @@
     if (finish) begin
       done_entry <= response_entry;
       done_error <= failed[response_entry] | response_error;
+      done_zero  <= zero[response_entry];
     end
   end
 
diff -ru a/rtl/hpe_mover_jobs.sv b/rtl/hpe_mover_jobs.sv
--- a/rtl/hpe_mover_jobs.sv
+++ b/rtl/hpe_mover_jobs.sv
@@ -12,6 +12,7 @@
   input  logic [29:0] job_src,
   input  logic [29:0] job_dst,
   input  logic [15:0] job_mask,
+  input  logic        job_zero,
 
   output logic        head_valid,
   output logic        head_new,
@@ -19,6 +20,7 @@
   output logic [29:0] head_source,
   output logic [29:0] head_destination,
   output logic [15:0] head_mask,
+  output logic        head_zero,
   input  logic        head_pop,
 
   output logic        queue_busy
@@ -81,6 +83,7 @@
   logic [29:0] stored_source      [2];
   logic [29:0] stored_destination [2];
   logic [15:0] stored_mask        [2];
+  logic        stored_zero        [2];
 
   // The free slot follows the job ports until a job is taken, so the
   // storage enables do not depend on job_valid.
@@ -90,6 +93,7 @@
       stored_source[write_pointer]      <= job_src;
       stored_destination[write_pointer] <= job_dst;
       stored_mask[write_pointer]        <= job_mask;
+      stored_zero[write_pointer]        <= job_zero;
     end
   end
 
@@ -103,5 +107,6 @@
   assign head_source      = stored_source[read_pointer];
   assign head_destination = stored_destination[read_pointer];
   assign head_mask        = stored_mask[read_pointer];
+  assign head_zero        = stored_zero[read_pointer];
 
 endmodule
diff -ru a/rtl/hpe_mover_reader.sv b/rtl/hpe_mover_reader.sv
--- a/rtl/hpe_mover_reader.sv
+++ b/rtl/hpe_mover_reader.sv
@@ -12,6 +12,7 @@
   input  logic [2:0]  head_entry,
   input  logic [29:0] head_source,
   input  logic [15:0] head_mask,
+  input  logic        head_zero,
   output logic        head_pop,
 
   input  logic        slot_release,
@@ -24,7 +25,8 @@
   output logic        record_valid,
   output logic [6:0]  record_slot,
   output logic [2:0]  record_entry,
-  output logic [3:0]  record_line
+  output logic [3:0]  record_line,
+  output logic        record_zero
 );
 
   // ---------------------------------------------------------------------------
@@ -103,29 +105,32 @@
   logic [33:0] skid_line_address;
   logic [6:0]  skid_slot;
   logic        port_free;
+  logic        read_request;
 
+  // A zero line takes its slot in ring order but issues no read
   assign new_line_address = {head_source, line};
   assign port_free        = ~read_valid | read_ready;
+  assign read_request     = allocate & ~head_zero;
 
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
       skid_valid <= 1'b0;
       read_valid <= 1'b0;
     end else begin
-      if (allocate && !port_free) begin
+      if (read_request && !port_free) begin
         skid_valid <= 1'b1;
       end else if (port_free) begin
         skid_valid <= 1'b0;
       end
 
       if (port_free) begin
-        read_valid <= skid_valid | allocate;
+        read_valid <= skid_valid | read_request;
       end
     end
   end
 
   always_ff @(posedge core_clk) begin
-    if (allocate && !port_free) begin
+    if (read_request && !port_free) begin
       skid_line_address <= new_line_address;
       skid_slot         <= tail;
     end
@@ -157,6 +162,7 @@
       record_slot  <= tail;
       record_entry <= head_entry;
       record_line  <= line;
+      record_zero  <= head_zero;
     end
   end
 
diff -ru a/rtl/hpe_mover_slots.sv b/rtl/hpe_mover_slots.sv
--- a/rtl/hpe_mover_slots.sv
+++ b/rtl/hpe_mover_slots.sv
@@ -13,17 +13,20 @@
   input  logic [6:0] record_slot,
   input  logic [2:0] record_entry,
   input  logic [3:0] record_line,
+  input  logic       record_zero,
 
   input  logic       fill_valid,
   input  logic [6:0] fill_slot,
   input  logic       fill_error,
+  input  logic       fill_nonzero,
 
   input  logic       send_take,
   input  logic [6:0] send_slot,
   output logic       send_ready,
   output logic [2:0] send_entry,
   output logic [3:0] send_line,
-  output logic       send_error
+  output logic       send_error,
+  output logic       send_nonzero
 );
 
   // ---------------------------------------------------------------------------
@@ -46,6 +49,7 @@
 
   logic [READ_SLOTS-1:0] filled;
   logic [READ_SLOTS-1:0] failed;
+  logic [READ_SLOTS-1:0] nonzero;
   logic                  taken_valid;
   logic [6:0]            taken_slot;
 
@@ -66,7 +70,8 @@
 
   // A slot is set on the edge its data enters the staging buffer, so the
   // writer reads it one edge later and never meets the read-before-write
-  // behaviour of the macro.
+  // behaviour of the macro. A zero line has no data to wait for, so its slot
+  // is set by the allocation record.
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
       filled <= '0;
@@ -74,6 +79,9 @@
       if (fill_valid) begin
         filled[fill_slot] <= 1'b1;
       end
+      if (record_valid && record_zero) begin
+        filled[record_slot] <= 1'b1;
+      end
       if (taken_valid) begin
         filled[taken_slot] <= 1'b0;
       end
@@ -82,7 +90,8 @@
 
   always_ff @(posedge core_clk) begin
     if (fill_valid) begin
-      failed[fill_slot] <= fill_error;
+      failed[fill_slot]  <= fill_error;
+      nonzero[fill_slot] <= fill_nonzero;
     end
   end
 
@@ -112,15 +121,17 @@
   end
 
   always_comb begin
-    send_ready = 1'b0;
-    send_entry = 3'd0;
-    send_line  = 4'd0;
-    send_error = 1'b0;
+    send_ready   = 1'b0;
+    send_entry   = 3'd0;
+    send_line    = 4'd0;
+    send_error   = 1'b0;
+    send_nonzero = 1'b0;
     for (int slot = 0; slot < READ_SLOTS; slot++) begin
-      send_ready = send_ready | (send_select[slot] & filled[slot]);
-      send_entry = send_entry | ({3{send_select[slot]}} & slot_entry[slot]);
-      send_line  = send_line | ({4{send_select[slot]}} & slot_line[slot]);
-      send_error = send_error | (send_select[slot] & failed[slot]);
+      send_ready   = send_ready | (send_select[slot] & filled[slot]);
+      send_entry   = send_entry | ({3{send_select[slot]}} & slot_entry[slot]);
+      send_line    = send_line | ({4{send_select[slot]}} & slot_line[slot]);
+      send_error   = send_error | (send_select[slot] & failed[slot]);
+      send_nonzero = send_nonzero | (send_select[slot] & nonzero[slot]);
     end
   end
 
diff -ru a/rtl/hpe_mover_staging.sv b/rtl/hpe_mover_staging.sv
--- a/rtl/hpe_mover_staging.sv
+++ b/rtl/hpe_mover_staging.sv
@@ -15,6 +15,7 @@
   output logic         fill_valid,
   output logic [6:0]   fill_slot,
   output logic         fill_error,
+  output logic         fill_nonzero,
 
   input  logic         read_enable,
   input  logic [6:0]   read_slot,
@@ -45,6 +46,18 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Zero detection
+  // ---------------------------------------------------------------------------
+
+  logic [7:0] lane_zero;
+
+  for (genvar lane = 0; lane < 8; lane++) begin : g_zero
+    assign lane_zero[lane] = ~|fill_data[64*lane +: 64];
+  end
+
+  assign fill_nonzero = ~&lane_zero;
+
+  // ---------------------------------------------------------------------------
   // Staging lanes
   // ---------------------------------------------------------------------------
 
diff -ru a/rtl/hpe_mover_writer.sv b/rtl/hpe_mover_writer.sv
--- a/rtl/hpe_mover_writer.sv
+++ b/rtl/hpe_mover_writer.sv
@@ -12,11 +12,13 @@
   input  logic         head_new,
   input  logic [2:0]   head_entry,
   input  logic [29:0]  head_destination,
+  input  logic         head_zero,
 
   input  logic         send_ready,
   input  logic [2:0]   send_entry,
   input  logic [3:0]   send_line,
   input  logic         send_error,
+  input  logic         send_nonzero,
   output logic         send_take,
   output logic [6:0]   send_slot,
 
@@ -32,18 +34,22 @@
 
   output logic         slot_release,
   output logic         line_failed,
+  output logic         line_nonzero,
   output logic [2:0]   line_entry
 );
 
   // ---------------------------------------------------------------------------
-  // Destination of each entry
+  // Destination and zero flag of each entry
   // ---------------------------------------------------------------------------
 
   logic [29:0] destination [8];
+  logic [7:0]  zero_job;
 
+  // An entry runs one job at a time, so its flag holds until the job is done
   always_ff @(posedge core_clk) begin
     if (head_new) begin
       destination[head_entry] <= head_destination;
+      zero_job[head_entry]    <= head_zero;
     end
   end
 
@@ -55,6 +61,8 @@
   logic [2:0] staged_entry;
   logic [3:0] staged_line;
   logic       staged_error;
+  logic       staged_nonzero;
+  logic       staged_zero;
   logic       skid_valid;
   logic       staged_leave;
   logic       port_free;
@@ -94,9 +102,11 @@
 
   always_ff @(posedge core_clk) begin
     if (send_take) begin
-      staged_entry <= send_entry;
-      staged_line  <= send_line;
-      staged_error <= send_error;
+      staged_entry   <= send_entry;
+      staged_line    <= send_line;
+      staged_error   <= send_error;
+      staged_nonzero <= send_nonzero;
+      staged_zero    <= zero_job[send_entry];
     end
   end
 
@@ -178,6 +188,7 @@
     logic        port_clock;
     logic [63:0] skid_data;
     logic [63:0] port_data;
+    logic [63:0] lane_data;
 
     hpe_clock_gate u_skid_gate (
       .clk         (core_clk),
@@ -193,25 +204,30 @@
       .gated_clk   (port_clock)
     );
 
+    // Zero lines are cleared within each lane
+    assign lane_data = staged_data[64*lane +: 64] & ~{64{staged_zero}};
+
     always_ff @(posedge skid_clock) begin
-      skid_data <= staged_data[64*lane +: 64];
+      skid_data <= lane_data;
     end
 
     always_ff @(posedge port_clock) begin
-      port_data <= skid_valid ? skid_data : staged_data[64*lane +: 64];
+      port_data <= skid_valid ? skid_data : lane_data;
     end
 
     assign data[64*lane +: 64] = port_data;
   end
 
   // ---------------------------------------------------------------------------
-  // Slot release and read errors
+  // Slot release and read results
   // ---------------------------------------------------------------------------
 
   assign slot_release = data_valid & data_ready;
 
-  // Repeated while the line stays staged, which does no harm
-  assign line_failed = staged_valid & staged_error;
-  assign line_entry  = staged_entry;
+  // Repeated while the line stays staged, which does no harm. A zero line
+  // reads a stale slot, so its error and data flags are dropped here.
+  assign line_failed  = staged_valid & staged_error & ~staged_zero;
+  assign line_nonzero = staged_valid & staged_nonzero & ~staged_zero;
+  assign line_entry   = staged_entry;
 
 endmodule
