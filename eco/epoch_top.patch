--- a/rtl/flc_flush_control.sv
+++ b/rtl/flc_flush_control.sv
@@ -4,6 +4,11 @@
 
   input  logic       flush_request,
   output logic       flush_ack,
+  input  logic       epoch_request,
+  input  logic [1:0] epoch_value,
+  output logic       epoch_ack,
+  output logic [1:0] epoch,
+  output logic       epoch_changing,
 
   input  logic       ingress_idle,
   input  logic [7:0] port_idle,
@@ -34,6 +39,14 @@
   logic [3:0] settle_count;
   logic       request_sync;
   logic       slices_busy;
+  logic       intake_stopped;
+  logic       epoch_request_sync;
+  logic       epoch_start;
+  logic       epoch_run;
+  logic       epoch_pass;
+  logic       epoch_done;
+  logic [1:0] requested_epoch;
+  logic [3:0] used;
 
   flc_sync u_request_sync (
     .clk      (clk),
@@ -42,14 +55,51 @@
     .sync_out (request_sync)
   );
 
+  flc_sync u_epoch_sync (
+    .clk      (clk),
+    .rst_n    (reset_n),
+    .async_in (epoch_request),
+    .sync_out (epoch_request_sync)
+  );
+
   assign slices_busy = ctl_busy != 8'd0;
 
+  // the ring holds epoch_value from the write until the acknowledge, so it is read only once the request is seen
+  assign epoch_start = (state == RUN) & epoch_request_sync & ~epoch_ack;
+
+  always_ff @(posedge clk) begin
+    if (epoch_start) begin
+      requested_epoch <= epoch_value;
+    end
+  end
+
+  // epochs in use since the last sweep
+  // a change back to one of them needs the sweep, so that no old entry is taken for a new one
+  always_ff @(posedge clk) begin
+    for (int e = 0; e < 4; e++) begin
+      if (epoch == e) begin
+        used[e] <= 1'b1;
+      end else if (state == SWEEP) begin
+        used[e] <= 1'b0;
+      end
+    end
+  end
+
+  assign epoch_pass = epoch_run & ~used[requested_epoch];
+
+  // key_ready follows intake_enable a cycle late, so a key can still be taken in the first cycle of the drain
+  always_ff @(posedge clk) begin
+    intake_stopped <= state != RUN;
+  end
+
   // ctl_busy rises a few cycles after the slice leaves reset or sees ctl_flush, so it is read only after the settle count
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       state <= SETTLE;
       settle_count <= 4'd0;
       core_ready <= 1'b0;
+      epoch_run <= 1'b0;
+      epoch_changing <= 1'b0;
     end else begin
       case (state)
         SETTLE: begin
@@ -62,15 +112,22 @@
           if (!slices_busy) begin
             state <= RUN;
             core_ready <= 1'b1;
+            epoch_changing <= 1'b0;
           end
         end
         RUN: begin
           if (request_sync & ~flush_ack) begin
             state <= DRAIN;
+            epoch_run <= 1'b0;
+          end else if (epoch_start) begin
+            state <= DRAIN;
+            epoch_run <= 1'b1;
+            // held until the change has ended, sweep included, so that the ring shows a change that its reset cut off
+            epoch_changing <= 1'b1;
           end
         end
         DRAIN: begin
-          if (ingress_idle & (&port_idle) & miss_idle) begin
+          if (intake_stopped & ingress_idle & (&port_idle) & miss_idle) begin
             state <= MARK;
           end
         end
@@ -83,8 +140,13 @@
           end
         end
         RELEASE: begin
-          state <= SETTLE;
           settle_count <= 4'd0;
+          if (epoch_pass) begin
+            state <= RUN;
+            epoch_changing <= 1'b0;
+          end else begin
+            state <= SETTLE;
+          end
         end
         default: begin
           state <= SETTLE;
@@ -95,20 +157,42 @@
 
   assign flush_done = (state == SWEEP) & ~slices_busy & core_ready;
 
+  // a sweep that ends with a flush pending serves it, since nothing was requested during the sweep
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       flush_ack <= 1'b0;
-    end else if (flush_done) begin
-      flush_ack <= 1'b1;
     end else if (!request_sync) begin
       flush_ack <= 1'b0;
+    end else if (flush_done) begin
+      flush_ack <= 1'b1;
+    end
+  end
+
+  // epoch change, taken at the release while no lookup or insert is in a slice
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      epoch <= 2'd0;
+    end else if ((state == RELEASE) & epoch_run) begin
+      epoch <= requested_epoch;
+    end
+  end
+
+  assign epoch_done = ((state == RELEASE) & epoch_pass) | (epoch_run & flush_done);
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      epoch_ack <= 1'b0;
+    end else if (!epoch_request_sync) begin
+      epoch_ack <= 1'b0;
+    end else if (epoch_done) begin
+      epoch_ack <= 1'b1;
     end
   end
 
   assign intake_enable = state == RUN;
   assign mark_stale = state == MARK;
   assign free_filled = state == RELEASE;
-  assign flush_pulse = state == RELEASE;
+  assign flush_pulse = (state == RELEASE) & ~epoch_pass;
   assign sweep_hold = (state == SETTLE) | (state == SWEEP);
 
 endmodule
--- a/rtl/flc_ring_node.sv
+++ b/rtl/flc_ring_node.sv
@@ -20,6 +20,11 @@
   output logic             snapshot_request,
   input  logic             flush_ack,
   input  logic             snapshot_ack,
+  output logic             epoch_request,
+  output logic [1:0]       epoch_value,
+  input  logic             epoch_ack,
+  input  logic [1:0]       epoch,
+  input  logic             epoch_changing,
   input  logic             core_ready,
   input  logic [6:0][31:0] snapshot
 );
@@ -28,6 +33,7 @@
   localparam logic [7:0]  ADDRESS_CTRL = 8'h01;
   localparam logic [7:0]  ADDRESS_STATUS = 8'h02;
   localparam logic [7:0]  ADDRESS_SCRATCH = 8'h03;
+  localparam logic [7:0]  ADDRESS_EPOCH = 8'h10;
   localparam logic [31:0] ID_VALUE = 32'h464C4301;
 
   logic        in_valid;
@@ -44,6 +50,17 @@
   logic        core_ready_sync;
   logic        flush_busy;
   logic        snapshot_busy;
+  logic        epoch_ack_sync;
+  logic        epoch_busy;
+  logic        epoch_write;
+  logic [1:0]  epoch_sync;
+  logic        changing_sync;
+  logic [1:0]  epoch_sample;
+  logic        changing_sample;
+  logic        samples_agree;
+  logic [1:0]  epoch_mirror;
+  logic        changing_mirror;
+  logic        epoch_shown;
   logic        addressed;
   logic        control_write;
   logic [31:0] read_value;
@@ -77,9 +94,47 @@
     .sync_out ({core_ready_sync, snapshot_ack_sync, flush_ack_sync})
   );
 
+  flc_sync u_epoch_sync (
+    .clk      (ring_clk),
+    .rst_n    (1'b1),
+    .async_in (epoch_ack),
+    .sync_out (epoch_ack_sync)
+  );
+
+  // the core's epoch and its change level
+  flc_sync #(.WIDTH(2)) u_core_epoch_sync (
+    .clk      (ring_clk),
+    .rst_n    (1'b1),
+    .async_in (epoch),
+    .sync_out (epoch_sync)
+  );
+
+  flc_sync u_changing_sync (
+    .clk      (ring_clk),
+    .rst_n    (1'b1),
+    .async_in (epoch_changing),
+    .sync_out (changing_sync)
+  );
+
+  // the mirror takes the three bits only when two samples in a row agree, so it never shows bits that their
+  // synchronizers resolved in different cycles
+  // the core changes its epoch at most once per EPOCH transfer, many ring cycles apart, so one cycle of
+  // agreement is enough
+  assign samples_agree = {changing_sync, epoch_sync} == {changing_sample, epoch_sample};
+
+  always_ff @(posedge ring_clk) begin
+    epoch_sample <= epoch_sync;
+    changing_sample <= changing_sync;
+    if (samples_agree) begin
+      epoch_mirror <= epoch_sync;
+      changing_mirror <= changing_sync;
+    end
+  end
+
   // an acknowledge left over from a core reset is ignored, so busy falls with the core's ready
   assign flush_busy = flush_request | (flush_ack_sync & core_ready_sync);
   assign snapshot_busy = snapshot_request | (snapshot_ack_sync & core_ready_sync);
+  assign epoch_busy = epoch_request | ((epoch_ack_sync | changing_mirror) & core_ready_sync);
 
   assign addressed = in_valid & ~in_resp & (in_node == node_id);
   assign control_write = addressed & in_write & (in_addr == ADDRESS_CTRL) & core_ready_sync;
@@ -102,6 +157,31 @@
     end
   end
 
+  // epoch value, held from the write until the core's acknowledge, since the core reads it across the boundary
+  assign epoch_write = addressed & in_write & (in_addr == ADDRESS_EPOCH) & core_ready_sync & ~epoch_busy;
+
+  // the request stays up until the mirror shows the value, so that EPOCH_BUSY never falls ahead of EPOCH
+  assign epoch_shown = epoch_mirror == epoch_value;
+
+  always_ff @(posedge ring_clk) begin
+    if (!reset_n) begin
+      epoch_request <= 1'b0;
+    end else if (!core_ready_sync | (epoch_ack_sync & epoch_shown)) begin
+      epoch_request <= 1'b0;
+    end else if (epoch_write) begin
+      epoch_request <= 1'b1;
+    end
+  end
+
+  // the ring reset leaves the value alone, because the core can still take it for a few cycles of clk
+  always_ff @(posedge ring_clk) begin
+    if (!core_ready_sync) begin
+      epoch_value <= 2'd0;
+    end else if (epoch_write) begin
+      epoch_value <= in_data[1:0];
+    end
+  end
+
   always_ff @(posedge ring_clk) begin
     if (!reset_n) begin
       scratch <= 32'd0;
@@ -128,8 +208,9 @@
   always_comb begin
     case (in_addr)
       ADDRESS_ID:      read_value = ID_VALUE;
-      ADDRESS_STATUS:  read_value = {29'd0, core_ready_sync, snapshot_busy, flush_busy};
+      ADDRESS_STATUS:  read_value = {28'd0, epoch_busy, core_ready_sync, snapshot_busy, flush_busy};
       ADDRESS_SCRATCH: read_value = scratch;
+      ADDRESS_EPOCH:   read_value = {30'd0, epoch_mirror & {2{core_ready_sync}}};
       default:         read_value = (core_ready_sync & ~snapshot_busy) ? counter_value : 32'd0;
     endcase
   end
--- a/rtl/flc_top.sv
+++ b/rtl/flc_top.sv
@@ -138,6 +138,11 @@
   logic              flush_done;
   logic              flush_request;
   logic              flush_ack;
+  logic              epoch_request;
+  logic [1:0]        epoch_value;
+  logic              epoch_ack;
+  logic [1:0]        epoch;
+  logic              epoch_changing;
   logic              snapshot_request;
   logic              snapshot_ack;
   logic [6:0][31:0]  snapshot;
@@ -293,7 +298,7 @@
     .done_tag   (done_tag[0]),
     .ctl_flush  (ctl_flush[0]),
     .ctl_busy   (ctl_busy[0]),
-    .ctl_spare  (4'd0)
+    .ctl_spare  ({2'd0, epoch})
   );
 
   flc_slice u_slice_1 (
@@ -322,7 +327,7 @@
     .done_tag   (done_tag[1]),
     .ctl_flush  (ctl_flush[1]),
     .ctl_busy   (ctl_busy[1]),
-    .ctl_spare  (4'd0)
+    .ctl_spare  ({2'd0, epoch})
   );
 
   flc_slice u_slice_2 (
@@ -351,7 +356,7 @@
     .done_tag   (done_tag[2]),
     .ctl_flush  (ctl_flush[2]),
     .ctl_busy   (ctl_busy[2]),
-    .ctl_spare  (4'd0)
+    .ctl_spare  ({2'd0, epoch})
   );
 
   flc_slice u_slice_3 (
@@ -380,7 +385,7 @@
     .done_tag   (done_tag[3]),
     .ctl_flush  (ctl_flush[3]),
     .ctl_busy   (ctl_busy[3]),
-    .ctl_spare  (4'd0)
+    .ctl_spare  ({2'd0, epoch})
   );
 
   flc_slice u_slice_4 (
@@ -409,7 +414,7 @@
     .done_tag   (done_tag[4]),
     .ctl_flush  (ctl_flush[4]),
     .ctl_busy   (ctl_busy[4]),
-    .ctl_spare  (4'd0)
+    .ctl_spare  ({2'd0, epoch})
   );
 
   flc_slice u_slice_5 (
@@ -438,7 +443,7 @@
     .done_tag   (done_tag[5]),
     .ctl_flush  (ctl_flush[5]),
     .ctl_busy   (ctl_busy[5]),
-    .ctl_spare  (4'd0)
+    .ctl_spare  ({2'd0, epoch})
   );
 
   flc_slice u_slice_6 (
@@ -467,7 +472,7 @@
     .done_tag   (done_tag[6]),
     .ctl_flush  (ctl_flush[6]),
     .ctl_busy   (ctl_busy[6]),
-    .ctl_spare  (4'd0)
+    .ctl_spare  ({2'd0, epoch})
   );
 
   flc_slice u_slice_7 (
@@ -496,7 +501,7 @@
     .done_tag   (done_tag[7]),
     .ctl_flush  (ctl_flush[7]),
     .ctl_busy   (ctl_busy[7]),
-    .ctl_spare  (4'd0)
+    .ctl_spare  ({2'd0, epoch})
   );
 
   // the top's own chains are stitched after synthesis
@@ -585,6 +590,11 @@
     .reset_n       (reset_stage),
     .flush_request (flush_request),
     .flush_ack     (flush_ack),
+    .epoch_request (epoch_request),
+    .epoch_value   (epoch_value),
+    .epoch_ack     (epoch_ack),
+    .epoch         (epoch),
+    .epoch_changing (epoch_changing),
     .ingress_idle  (ingress_idle),
     .port_idle     (port_idle),
     .miss_idle     (miss_idle),
@@ -642,6 +652,11 @@
     .snapshot_request (snapshot_request),
     .flush_ack        (flush_ack),
     .snapshot_ack     (snapshot_ack),
+    .epoch_request    (epoch_request),
+    .epoch_value      (epoch_value),
+    .epoch_ack        (epoch_ack),
+    .epoch            (epoch),
+    .epoch_changing   (epoch_changing),
     .core_ready       (core_ready),
     .snapshot         (snapshot)
   );
