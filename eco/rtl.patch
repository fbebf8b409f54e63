diff --git a/rtl/fde.sv b/rtl/fde.sv
index 1515c69..fed808d 100644
--- a/rtl/fde.sv
+++ b/rtl/fde.sv
@@ -370,6 +370,8 @@ module fde
     .tap_data     (tap_data),
     .tap_ready    (tap_ready),
     .tap_limit    (control.tap_limit),
+    .enable       (control.enable),
+    .user_en      (control.user_en),
     .hdr_waiting  (hdr_waiting),
     .hdr_user     (hdr_user),
     .update_start (update_start),
diff --git a/rtl/fde_tap_input.sv b/rtl/fde_tap_input.sv
index 0a2269e..301e39f 100644
--- a/rtl/fde_tap_input.sv
+++ b/rtl/fde_tap_input.sv
@@ -11,6 +11,8 @@ module fde_tap_input
   /* verilator lint_on UNUSEDSIGNAL */
   output logic            tap_ready,
   input  logic [7:0]      tap_limit,
+  input  logic            enable,
+  input  logic [7:0]      user_en,
   output logic            hdr_waiting,
   output logic [2:0]      hdr_user,
   input  logic            update_start,
@@ -45,12 +47,14 @@ module fde_tap_input
   logic [4:0]  next_index;
   logic        beat_match;
   logic        user_known;
+  logic        user_enabled;
   logic        in_burst;
   logic        tap_match;
   logic        last_tap;
   logic        late;
   logic        abandon;
   logic        rejected;
+  logic        discarded;
   logic        take_header;
   logic        accept;
   logic        pop;
@@ -80,21 +84,28 @@ module fde_tap_input
   assign last_tap = tap_count_q[4:0] == 5'd31;
   assign late = remaining_q == '0 && !(tap_match && last_tap);
   assign abandon = in_burst && ((head_valid_q && !tap_match) || late);
+  assign user_enabled = user_en[head_user_q];
   assign rejected = !in_burst && head_valid_q && head_header_q && !user_known;
-  assign hdr_waiting = !stepping_q && head_valid_q && head_header_q && user_known;
+  assign hdr_waiting = !stepping_q && head_valid_q && head_header_q && user_known && user_enabled;
   assign hdr_user = head_user_q;
   assign take_header = update_start && head_valid_q && head_header_q && !stepping_q;
 
+  // A disabled user's header is dropped without an error. It is held while the
+  // core is disabled, since the enables read 0 from a core reset until the
+  // register file sends them again. A header taken on by a block is not dropped.
+  assign discarded = !in_burst && head_valid_q && head_header_q && user_known && !user_enabled
+                     && enable && !update_start;
+
   // A header that abandons a burst is not popped, so it is judged again as a
   // new header in the next cycle. Every tap beat leaves the head at once.
-  assign tap_ready = alive_q && (!head_valid_q || !head_header_q || rejected);
+  assign tap_ready = alive_q && (!head_valid_q || !head_header_q || rejected || discarded);
   assign accept = tap_valid && tap_ready;
 
   // A tap beat is matched against the burst as it is accepted, so that its
   // bank write in the next cycle starts from a register.
   assign next_index = tap_count_q[4:0] + 5'(tap_write);
   assign beat_match = !tap_data[63] && tap_data[62:60] == user_q && tap_data[59:55] == next_index;
-  assign pop = head_valid_q && (!head_header_q || rejected || take_header);
+  assign pop = head_valid_q && (!head_header_q || rejected || discarded || take_header);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
