diff --git a/rtl/fde.sv b/rtl/fde.sv
index 1515c69..833e6b2 100644
--- a/rtl/fde.sv
+++ b/rtl/fde.sv
@@ -164,6 +164,7 @@ module fde
   logic        load_done;
   logic        hdr_waiting;
   logic [2:0]  hdr_user;
+  logic        hdr_claimed;
   logic        update_start;
   logic [15:0] sigma2;
   logic        taps_done;
@@ -219,6 +220,7 @@ module fde
     .load_done      (load_done),
     .hdr_waiting    (hdr_waiting),
     .hdr_user       (hdr_user),
+    .hdr_claimed    (hdr_claimed),
     .update_start   (update_start),
     .taps_done      (taps_done),
     .taps_abandon   (taps_abandon),
@@ -370,6 +372,8 @@ module fde
     .tap_data     (tap_data),
     .tap_ready    (tap_ready),
     .tap_limit    (control.tap_limit),
+    .user_en      (control.user_en),
+    .hdr_claimed  (hdr_claimed),
     .hdr_waiting  (hdr_waiting),
     .hdr_user     (hdr_user),
     .update_start (update_start),
diff --git a/rtl/fde_scheduler.sv b/rtl/fde_scheduler.sv
index 7c852e7..d15ecee 100644
--- a/rtl/fde_scheduler.sv
+++ b/rtl/fde_scheduler.sv
@@ -22,6 +22,7 @@ module fde_scheduler
 
   input  logic        hdr_waiting,
   input  logic [2:0]  hdr_user,
+  output logic        hdr_claimed,
   output logic        update_start,
   input  logic        taps_done,
   input  logic        taps_abandon,
@@ -208,6 +209,7 @@ module fde_scheduler
   end
 
   assign block_over = finished && step != IDLE && next_step == IDLE;
+  assign hdr_claimed = step == UPDATE && !launched;
   assign output_launch = hand_valid && (launch_at[COMBINE] || block_over);
 
   // sequence
diff --git a/rtl/fde_tap_input.sv b/rtl/fde_tap_input.sv
index 0a2269e..799b4c2 100644
--- a/rtl/fde_tap_input.sv
+++ b/rtl/fde_tap_input.sv
@@ -11,6 +11,8 @@ module fde_tap_input
   /* verilator lint_on UNUSEDSIGNAL */
   output logic            tap_ready,
   input  logic [7:0]      tap_limit,
+  input  logic [7:0]      user_en,
+  input  logic            hdr_claimed,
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
@@ -80,21 +84,27 @@ module fde_tap_input
   assign last_tap = tap_count_q[4:0] == 5'd31;
   assign late = remaining_q == '0 && !(tap_match && last_tap);
   assign abandon = in_burst && ((head_valid_q && !tap_match) || late);
+  assign user_enabled = user_en[head_user_q];
   assign rejected = !in_burst && head_valid_q && head_header_q && !user_known;
-  assign hdr_waiting = !stepping_q && head_valid_q && head_header_q && user_known;
+  assign hdr_waiting = !stepping_q && head_valid_q && head_header_q && user_known && user_enabled;
   assign hdr_user = head_user_q;
   assign take_header = update_start && head_valid_q && head_header_q && !stepping_q;
 
+  // A disabled user's header is dropped without an error, unless a block has
+  // already chosen it: the scheduler reads hdr_user until its update starts.
+  assign discarded = !in_burst && head_valid_q && head_header_q && user_known && !user_enabled
+                     && !hdr_claimed && !update_start;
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
