diff -ru a/rtl/lsq_drain_seq.sv b/rtl/lsq_drain_seq.sv
--- a/rtl/lsq_drain_seq.sv
+++ b/rtl/lsq_drain_seq.sv
@@ -15,6 +15,7 @@
     input  logic                     rst_n,
     input  logic                     scan_en,
     input  logic                     ready_enable,
+    input  logic                     drain_single,
 
     // commit reports
     /* verilator lint_off UNUSEDSIGNAL */
@@ -84,6 +85,7 @@
     logic                          tag_available;
     logic [3:0]                    free_tag;
     logic                          issue;
+    logic                          single_hold_q;
 
     // reorder slots
     logic [SLOTS-1:0]              slot_busy;
@@ -218,7 +220,15 @@
     assign queue_empty = write_position == head_position;
     assign gate_hit = gate_valid && (head_position == gate_position);
     assign tag_available = tag_busy != {TAGS{1'b1}};
-    assign issue = rst_n && !queue_empty && !gate_hit && tag_available && !slot_busy[slot_tail];
+    assign issue = rst_n && !queue_empty && !gate_hit && tag_available && !slot_busy[slot_tail] &&
+                   !(drain_single && single_hold_q);
+
+    // Single drain mode holds issue while a drain is outstanding. A drain is outstanding in this cycle only if one
+    // was outstanding or issued in the last, so a register of the two covers it, and holds issue for at most one
+    // cycle more. The tag registers lie too far from the issue logic for a term taken in the same cycle.
+    always_ff @(posedge clk) begin
+        single_hold_q <= drains_outstanding || issue;
+    end
 
     always_comb begin
         free_tag = 4'd0;
diff -ru a/rtl/lsq_handshake.sv b/rtl/lsq_handshake.sv
--- a/rtl/lsq_handshake.sv
+++ b/rtl/lsq_handshake.sv
@@ -1,7 +1,8 @@
 // One direction of a four-phase handshake crossing with held data
 
 module lsq_handshake #(
-    parameter int WIDTH = 1
+    parameter int WIDTH = 1,
+    parameter bit DESTINATION_RESET = 1'b1
 ) (
     input  logic             source_clk,
     input  logic             source_rst_n,
@@ -16,6 +17,7 @@
     logic             acknowledge;
     logic             acknowledge_synced;
     logic [WIDTH-1:0] held_data;
+    logic             destination_reset;
 
     // source side: sample a new word each time the previous one is acknowledged
     always_ff @(posedge source_clk) begin
@@ -44,19 +46,22 @@
         .q   (request_synced)
     );
 
-    // destination side
+    // Destination side. Without DESTINATION_RESET the word and the acknowledgement run on
+    // through a destination reset, so the last word stays valid and the handshake never stalls.
+    // The acknowledgement follows the synchronized request, which also lets an unknown
+    // power-up value clear in four-state simulation.
+    assign destination_reset = DESTINATION_RESET && !destination_rst_n;
+
     always_ff @(posedge destination_clk) begin
-        if (!destination_rst_n) begin
-            acknowledge <= 1'b0;
-        end else if (request_synced && !acknowledge) begin
-            acknowledge <= 1'b1;
-        end else if (!request_synced && acknowledge) begin
+        if (destination_reset) begin
             acknowledge <= 1'b0;
+        end else begin
+            acknowledge <= request_synced;
         end
     end
 
     always_ff @(posedge destination_clk) begin
-        if (!destination_rst_n) begin
+        if (destination_reset) begin
             destination_data <= '0;
         end else if (request_synced && !acknowledge) begin
             destination_data <= held_data;
diff -ru a/rtl/lsq_ring_node.sv b/rtl/lsq_ring_node.sv
--- a/rtl/lsq_ring_node.sv
+++ b/rtl/lsq_ring_node.sv
@@ -4,7 +4,8 @@
 // count is zero reads or writes a register here and turns into a response; other
 // requests go on with the count decreased, and responses go on unchanged. CTRL is
 // kept on the ring clock and STATUS on the core clock, and each is copied to the
-// other side by a handshake crossing that runs all the time.
+// other side by a handshake crossing that runs all the time. The core side's copy
+// of CTRL is kept through a core reset.
 
 module lsq_ring_node (
     input  logic       ring_clock,
@@ -22,7 +23,8 @@
     input  logic [7:0] bank_parity_error,
     input  logic       poison_sent,
     output logic       inject_parity,
-    output logic       forward_disable
+    output logic       forward_disable,
+    output logic       drain_single
 );
 
     localparam logic [6:0] CTRL_ADDRESS   = 7'h00;
@@ -31,7 +33,7 @@
     localparam logic [7:0] ID_VALUE       = 8'h4C;
 
     logic       ring_reset_q;
-    logic [2:0] control;
+    logic [3:0] control;
     logic [4:0] ring_status;
 
     logic [1:0] in_count;
@@ -54,7 +56,7 @@
     logic [7:0] response_hop;
     logic [7:0] response_value;
 
-    logic [2:0] core_control;
+    logic [3:0] core_control;
     logic       clear_error;
     logic [7:0] parity_error_q;
     logic       poison_q;
@@ -110,7 +112,7 @@
 
     always_comb begin
         case (in_command[6:0])
-            CTRL_ADDRESS:   register_value = {5'd0, in_command[7] ? in_value[2:0] : control};
+            CTRL_ADDRESS:   register_value = {4'd0, in_command[7] ? in_value[3:0] : control};
             STATUS_ADDRESS: register_value = {3'd0, ring_status};
             ID_ADDRESS:     register_value = ID_VALUE;
             default:        register_value = 8'd0;
@@ -119,9 +121,9 @@
 
     always_ff @(posedge ring_clock) begin
         if (!ring_reset_q) begin
-            control <= 3'd0;
+            control <= 4'd0;
         end else if (control_write) begin
-            control <= in_value[2:0];
+            control <= in_value[3:0];
         end
     end
 
@@ -173,9 +175,11 @@
         end
     end
 
-    // CTRL to the core side
+    // CTRL to the core side. The core reset stays off the destination, so every bit
+    // holds from the first cycle after a core reset.
     lsq_handshake #(
-        .WIDTH (3)
+        .WIDTH             (4),
+        .DESTINATION_RESET (1'b0)
     ) u_control_crossing (
         .source_clk        (ring_clock),
         .source_rst_n      (ring_reset_q),
@@ -188,6 +192,7 @@
     assign inject_parity = core_control[0];
     assign forward_disable = core_control[1];
     assign clear_error = core_control[2];
+    assign drain_single = core_control[3];
 
     // sticky status on the core side
     always_comb begin
diff -ru a/rtl/lsq_top.sv b/rtl/lsq_top.sv
--- a/rtl/lsq_top.sv
+++ b/rtl/lsq_top.sv
@@ -140,6 +140,7 @@
     logic [8:0]                  bank_squash_id;
     logic                        cfg_inject_parity;
     logic                        cfg_forward_disable;
+    logic                        cfg_drain_single;
     logic [BANKS-1:0]            bank_drq_valid;
     logic [2:0]                  bank_drq_slot;
     logic [BANKS-1:0]            bank_fre_valid;
@@ -290,6 +291,7 @@
         .rst_n              (rst_q1),
         .scan_en            (scan_en),
         .ready_enable       (ready_enable),
+        .drain_single       (cfg_drain_single),
         .bank_cmt_mask      (bank_cmt_mask),
         .write_position     (write_position),
         .pushes_before      (pushes_before),
@@ -379,7 +381,8 @@
         .bank_parity_error (bank_err_parity),
         .poison_sent       (poison_sent),
         .inject_parity     (cfg_inject_parity),
-        .forward_disable   (cfg_forward_disable)
+        .forward_disable   (cfg_forward_disable),
+        .drain_single      (cfg_drain_single)
     );
 
     // banks
