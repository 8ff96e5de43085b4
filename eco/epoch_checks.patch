diff -ruN a/tb/flc_tb_epoch_checks.sv b/tb/flc_tb_epoch_checks.sv
--- a/tb/flc_tb_epoch_checks.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/flc_tb_epoch_checks.sv	2026-12-23 22:16:01.997878959 +0000
@@ -0,0 +1,118 @@
+module flc_tb_epoch_checks (
+  input logic         clk,
+  input logic         reset_n,
+  input logic         moving_valid,
+  input logic [127:0] moving_word,
+  input logic [1:0]   epoch
+);
+
+  logic reset_seen = 1'b0;
+
+  always @(posedge clk) begin
+    if (!reset_n) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  // The moving entry has no epoch term in the hit rule, which is safe only while every
+  // displaced word carries the present epoch.
+  always @(posedge clk) begin
+    if (reset_seen && reset_n && moving_valid && moving_word[125:124] != epoch) begin
+      $fatal(1, "ERROR %m: moving entry of epoch %0d while the slice's epoch is %0d", moving_word[125:124], epoch);
+    end
+  end
+
+endmodule
+
+bind flc_slice flc_tb_epoch_checks u_epoch_checks (
+  .clk          (clk),
+  .reset_n      (reset_n),
+  .moving_valid (moving_valid),
+  .moving_word  (moving_word),
+  .epoch        (epoch)
+);
+
+module flc_tb_epoch_ring_checks (
+  input logic        ring_clk,
+  input logic        ring_rst_n,
+  input logic [3:0]  ring_node_id,
+  input logic        ring_in_valid,
+  input logic        ring_in_resp,
+  input logic        ring_in_write,
+  input logic [3:0]  ring_in_node,
+  input logic [7:0]  ring_in_addr,
+  input logic        ring_out_valid,
+  input logic        ring_out_resp,
+  input logic [7:0]  ring_out_addr,
+  input logic [31:0] ring_out_data,
+  input logic [1:0]  core_epoch,
+  input logic        core_changing
+);
+
+  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
+  localparam logic [7:0] ADDRESS_EPOCH = 8'h10;
+
+  logic reset_seen = 1'b0;
+  longint edges = 0;
+  bit read_taken [4];
+  logic [7:0] read_address [4];
+  logic [1:0] epoch_at [8];
+  bit changing_at [8];
+
+  always @(posedge ring_clk) begin
+    int older;
+    bit matched;
+    if (!ring_rst_n) begin
+      reset_seen <= 1'b1;
+    end
+
+    // The read value is registered one edge before it leaves, from EPOCH's filter, which
+    // follows the core within 4 ring cycles, so it must match the core at one of the 5
+    // edges up to that one. EPOCH_BUSY must hold until the core has left the change.
+    older = int'((edges - 2) & 3);
+    if (reset_seen && ring_rst_n && edges >= 8 && read_taken[older] && ring_out_valid === 1'b1
+        && ring_out_resp === 1'b1 && ring_out_addr === read_address[older]) begin
+      if (read_address[older] == ADDRESS_EPOCH) begin
+        matched = 0;
+        for (int back = 1; back <= 5; back++) begin
+          if (ring_out_data === {30'd0, epoch_at[(edges - back) & 7]}) begin
+            matched = 1;
+          end
+        end
+        if (!matched) begin
+          $fatal(1, "ERROR %m: EPOCH read returns %h, the core's epoch over the 5 ring edges before was %0d %0d %0d %0d %0d",
+                 ring_out_data, epoch_at[(edges - 5) & 7], epoch_at[(edges - 4) & 7], epoch_at[(edges - 3) & 7],
+                 epoch_at[(edges - 2) & 7], epoch_at[(edges - 1) & 7]);
+        end
+      end else if (ring_out_data[3] === 1'b0 && changing_at[(edges - 1) & 7]) begin
+        $fatal(1, "ERROR %m: STATUS read returns %h, EPOCH_BUSY clear while the core runs an epoch change", ring_out_data);
+      end
+    end
+
+    read_taken[edges & 3] = ring_in_valid === 1'b1 && ring_in_resp === 1'b0 && ring_in_write === 1'b0
+                            && ring_in_node === ring_node_id
+                            && (ring_in_addr === ADDRESS_EPOCH || ring_in_addr === ADDRESS_STATUS);
+    read_address[edges & 3] = ring_in_addr;
+    epoch_at[edges & 7] = core_epoch;
+    changing_at[edges & 7] = core_changing === 1'b1;
+    edges++;
+  end
+
+endmodule
+
+bind flc_top flc_tb_epoch_ring_checks u_epoch_ring_checks (
+  .ring_clk       (ring_clk),
+  .ring_rst_n     (ring_rst_n),
+  .ring_node_id   (ring_node_id),
+  .ring_in_valid  (ring_in_valid),
+  .ring_in_resp   (ring_in_resp),
+  .ring_in_write  (ring_in_write),
+  .ring_in_node   (ring_in_node),
+  .ring_in_addr   (ring_in_addr),
+  .ring_out_valid (ring_out_valid),
+  .ring_out_resp  (ring_out_resp),
+  .ring_out_addr  (ring_out_addr),
+  .ring_out_data  (ring_out_data),
+  .core_epoch     (u_flush_control.epoch),
+  .core_changing  (u_flush_control.epoch_run & ~u_flush_control.intake_enable)
+);
