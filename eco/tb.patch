diff --git a/tb/fde_tb.sv b/tb/fde_tb.sv
index b1162f7..e4d8f74 100644
--- a/tb/fde_tb.sv
+++ b/tb/fde_tb.sv
@@ -354,6 +354,8 @@ module fde_tb;
   int          tap_pending = 0;
   int          pause_left = -1;
   int          beats_taken = 0;
+  longint      taken_edge[$];
+  int          taps_refused = 0;
 
   ready_mode_t ready_mode = READY_HIGH;
   bit [255:0]  ready_history = '0;
@@ -380,7 +382,10 @@ module fde_tb;
       void'(tap_pause.pop_front());
       tap_pending--;
       beats_taken++;
+      taken_edge.push_back(core_cycle);
       pause_left = -1;
+    end else if (tap_valid && core_rst_n) begin
+      taps_refused++;
     end
 
     #1ns;
@@ -521,6 +526,12 @@ module fde_tb;
     if (tap_pending > 0) fail($sformatf("%0d tap beats still not taken", tap_pending));
   endtask
 
+  // taps that follow a header
+  task automatic wait_updates(int count);
+    while (updates_taken < count) @(posedge core_clk);
+    #2ns;
+  endtask
+
   // chip checks
   check_mode_t check_mode = CHECK_ORDERED;
   int          expected_index = 0;
@@ -643,7 +654,15 @@ module fde_tb;
   int edges_after_release = 1000;
   int core_samples = 0;
 
-  always @(posedge core_rst_n) edges_after_release = 0;
+  longint release_cycle = 0;
+
+  // core_clk cycles from the core reset's release to the control set sent again, with margin
+  localparam int SET_RESEND_CYCLES = 40;
+
+  always @(posedge core_rst_n) begin
+    edges_after_release = 0;
+    release_cycle = core_cycle;
+  end
   always @(negedge core_rst_n) core_samples = 0;
 
   always @(posedge core_clk) begin
@@ -1567,9 +1586,36 @@ module fde_tb;
     case_in_order();
   endtask
 
-  // bursts of a disabled user among those of the enabled users
+  // a case burst sent under another user's number
+  function automatic void queue_burst_as(int index, int user, int block);
+    logic [63:0] beat;
+    for (int i = 0; i < BURST_BEATS; i++) begin
+      beat = beats[BURST_BEATS * index + i];
+      beat[62:60] = 3'(user);
+      push_beat(beat, (i == 0 && block >= 0) ? block * BLOCK_CHIPS + 255 : -1, 0);
+    end
+  endfunction
+
+  function automatic int spare_user();
+    for (int u = 0; u < USERS; u++) begin
+      if (!case_users[u]) return u;
+    end
+    return -1;
+  endfunction
+
+  // next burst of an enabled user
+  function automatic int next_enabled(int index, logic [7:0] users);
+    for (int j = index + 1; j < burst_block.size(); j++) begin
+      if (users[burst_user[j]]) return j;
+    end
+    return -1;
+  endfunction
+
+  // Each burst of the disabled user goes just ahead of the next enabled user's burst, in that
+  // burst's block. A disabled burst that took the block would push every later update back.
   task automatic test_tap_disabled();
     int user;
+    int next;
     logic [7:0] users;
 
     user = burst_user[0];
@@ -1578,7 +1624,11 @@ module fde_tb;
     checker_restart();
     setup_core(users, 8'd64);
     stream_start();
-    queue_model_bursts();
+    foreach (burst_block[i]) begin
+      next = next_enabled(i, users);
+      if (burst_user[i] == user && next >= 0) queue_burst(i, burst_block[next], BURST_GOOD);
+      else queue_burst(i, burst_block[i], BURST_GOOD);
+    end
     wait_stream_end();
     if (tap_pending != 0) fail($sformatf("%0d tap beats not taken", tap_pending));
 
@@ -1589,6 +1639,424 @@ module fde_tb;
     check_end_status(model_users() & users, case_blocks, 0, 1'b0);
   endtask
 
+  // Two users are disabled. The bursts of one follow the next burst at once and reach the head
+  // during that burst's taps step, and those of the other go just ahead of the next burst.
+  task automatic test_tap_disabled_mixed();
+    int after;
+    int ahead;
+    int waiting;
+    int next;
+    logic [7:0] users;
+    logic [31:0] status;
+
+    after = burst_user[2];
+    ahead = burst_user[5];
+    users = case_users & ~(8'd1 << after) & ~(8'd1 << ahead);
+    check_mode = CHECK_KEYED;
+    checker_restart();
+    setup_core(users, 8'd64);
+    stream_start();
+    waiting = -1;
+    foreach (burst_block[i]) begin
+      next = next_enabled(i, users);
+      if (burst_user[i] == after && next >= 0) begin
+        waiting = i;
+      end else if (burst_user[i] == ahead && next >= 0) begin
+        queue_burst(i, burst_block[next], BURST_GOOD);
+      end else begin
+        queue_burst(i, burst_block[i], BURST_GOOD);
+        if (waiting >= 0) queue_burst(waiting, -1, BURST_GOOD);
+        waiting = -1;
+      end
+    end
+
+    while (next_sample < samples.size()) begin
+      fab_cycles(1500);
+      read_status(status);
+      if (status[2:0] != 3'd0 || (status[15:8] & ~users) != 8'd0) fail($sformatf("STATUS %08h under traffic", status));
+    end
+    wait_quiet(8000);
+    if (tap_pending != 0) fail($sformatf("%0d tap beats not taken", tap_pending));
+
+    for (int u = 0; u < USERS; u++) expect_blocks(u, 0, case_blocks - 1, users[u]);
+    check_end_status(model_users() & users, case_blocks, 0, 1'b0);
+  endtask
+
+  // enable cleared under a held header
+  task automatic test_enable_held();
+    int user;
+    int other;
+    logic [31:0] status;
+
+    user = burst_user[0];
+    other = burst_user[1];
+    if (case_blocks < 6) fail("the case is too short for the held header");
+    check_mode = CHECK_KEYED;
+    checker_restart();
+    setup_core(case_users, 8'd64);
+    stream_start();
+    queue_burst(0, 0, BURST_GOOD);
+    queue_burst(0, 1, BURST_GOOD);
+    queue_burst(1, 1, BURST_GOOD);
+
+    // some 150 cycles after the header, long before the take-on
+    wait_sample(BLOCK_CHIPS + 255 + 5);
+    control_write(REG_USER_EN, {24'd0, case_users & ~(8'd1 << user)});
+    core_cycles(100);
+    if (tap_pending != BURST_BEATS - 1) fail($sformatf("%0d tap beats waiting after the enable was cleared, expected %0d", tap_pending, BURST_BEATS - 1));
+    status_settle();
+    read_status(status);
+    if (status[8 + user] !== 1'b0 || status[2] !== 1'b0) fail($sformatf("STATUS %08h after the held header's user was disabled", status));
+
+    // enabled again before block 2
+    wait_sample(2 * BLOCK_CHIPS + 100);
+    control_write(REG_USER_EN, {24'd0, case_users});
+    wait_sample(3 * BLOCK_CHIPS + 100);
+    read_status(status);
+    if (status[8 + user] !== 1'b0) fail($sformatf("STATUS %08h: user %0d valid before its next burst", status, user));
+    queue_burst(0, 3, BURST_GOOD);
+    wait_stream_end();
+
+    expect_blocks(user, 1, 1, 1'b1);
+    expect_blocks(user, 2, 3, 1'b0);
+    expect_blocks(user, 4, case_blocks - 1, 1'b1);
+    expect_blocks(other, 0, 1, 1'b0);
+    expect_blocks(other, 2, case_blocks - 1, 1'b1);
+    check_end_status(model_users(), case_blocks, 0, 1'b0);
+  endtask
+
+  // USER_EN written a few cycles either side of the cycle in which a block claims a header. Tap 0
+  // follows a header that was discarded at once, and one taken on two cycles after the claim, so
+  // its time tells the outcome. A user whose update ran is valid from the next block.
+  localparam int NO_WRITE = -1000;
+
+  int     clear_leads[9] = '{9, 8, 6, 6, 5, 5, 5, 4, 3};
+  int     set_leads[7] = '{8, 6, 6, 5, 6, 5, 3};
+  int     claim_outcomes[2][2] = '{'{0, 0}, '{0, 0}};
+  int     claim_cycle_clears = 0;
+  longint take_on_delay = 0;
+  bit     user_valid_from[16];
+
+  // Each pass starts its samples at a core_clk edge with fab_clk in one exact phase, which
+  // recurs because both periods are whole picoseconds. Each write then reaches the core in the
+  // same cycle of its block, whatever ran before.
+  function automatic longint picoseconds();
+    return longint'($realtime / 1ps);
+  endfunction
+
+  task automatic clocks_aligned();
+    longint period;
+    longint step;
+    longint rest;
+    longint divisor;
+
+    @(posedge core_clk);
+    period = picoseconds();
+    @(posedge core_clk);
+    period = picoseconds() - period;
+    step = period;
+    divisor = 10000;
+    while (divisor != 0) begin
+      rest = step % divisor;
+      step = divisor;
+      divisor = rest;
+    end
+    while ((picoseconds() - 3000) % 10000 >= step) @(posedge core_clk);
+  endtask
+
+  task automatic claim_trial(int pass, int block, bit set, int lead);
+    int user;
+    int first;
+    int id;
+    longint block_edge;
+    longint claim;
+    longint delay;
+    bit pushed;
+    bit taken;
+    logic [7:0] users;
+    logic [31:0] status;
+
+    user = burst_user[0];
+    users = set ? case_users : case_users & ~(8'd1 << user);
+    first = updates_taken;
+    if (!set) queue_burst(0, block, BURST_GOOD);
+    wait_sample(BLOCK_CHIPS * block + 255);
+    block_edge = block_last_edge;
+    claim = block_edge + take_on_delay - 3;
+
+    // For a set, the user is disabled once the block has started, and its header reaches the
+    // head in the claim cycle itself.
+    if (set) begin
+      core_cycles(200);
+      control_write(REG_USER_EN, {24'd0, case_users & ~(8'd1 << user)});
+    end
+    id = -1;
+    pushed = !set;
+    while ((lead != NO_WRITE && id < 0) || !pushed) begin
+      @(posedge core_clk);
+      #0.5ns;
+      if (lead != NO_WRITE && id < 0 && core_cycle >= claim - lead) id = ahb_post(1'b1, REG_USER_EN, {24'd0, users});
+      if (!pushed && core_cycle >= claim - 1) begin
+        if (core_cycle != claim - 1) fail($sformatf("header of block %0d placed %0d cycles late", block, core_cycle - claim + 1));
+        queue_burst(0, -1, BURST_GOOD);
+        pushed = 1'b1;
+      end
+    end
+
+    wait_updates(first + 1);
+    delay = update_cycle - block_edge;
+    taken = delay == take_on_delay;
+    if (!taken && (delay > take_on_delay - 2 || (set && delay != take_on_delay - 2))) begin
+      fail($sformatf("block %0d: tap 0 taken %0d cycles after the block, take-on at %0d", block, delay, take_on_delay));
+    end
+    if (!set && !taken && delay == take_on_delay - 2) claim_cycle_clears++;
+    if (id >= 0) begin
+      ahb_wait(id);
+      if (ahb_waits[id] < 4 || ahb_waits[id] > 40) fail($sformatf("USER_EN write took %0d wait states", ahb_waits[id]));
+      claim_outcomes[set][taken]++;
+    end else if (taken) begin
+      fail($sformatf("block %0d took on a disabled user's header placed in its claim cycle", block));
+    end
+    if (lead == NO_WRITE) begin
+      $display("pass %0d block %0d: user disabled, tap 0 %0d cycles after the block, header %0s",
+               pass, block, delay, taken ? "taken on" : "discarded");
+    end else begin
+      $display("pass %0d block %0d: USER_EN %0s %0d cycles ahead of the claim, tap 0 %0d cycles after the block, header %0s",
+               pass, block, set ? "set" : "cleared", lead, delay, taken ? "taken on" : "discarded");
+    end
+
+    // enabled again while the update runs
+    if (!set) begin
+      control_write(REG_USER_EN, {24'd0, case_users});
+      read_status(status);
+      if (status[8 + user] !== 1'b0) fail($sformatf("STATUS %08h: user %0d valid after it was disabled", status, user));
+    end
+    user_valid_from[block + 1] = taken;
+  endtask
+
+  // the first user takes an update in block 0 and the other in block 1, whose header may be
+  // placed so that it reaches the head in the claim cycle or one cycle after it; then trials for
+  // the first user, each with the next lead of its direction
+  task automatic claim_pass(int pass, bit set, int other_at, int first_trial, bit idle_first, int lead_first);
+    int user;
+    int other;
+    int first;
+    int lead;
+    int other_block;
+    longint block_edge;
+    longint delay;
+    logic [7:0] valid;
+
+    user = burst_user[0];
+    other = burst_user[1];
+    core_reset_idle(40);
+    check_mode = CHECK_KEYED;
+    checker_restart();
+    setup_core(case_users, 8'd64);
+    first = updates_taken;
+    foreach (user_valid_from[b]) user_valid_from[b] = 1'b0;
+    clocks_aligned();
+    #0.5ns;
+    stream_start();
+    queue_burst(0, 0, BURST_GOOD);
+    if (other_at == NO_WRITE) queue_burst(1, 1, BURST_GOOD);
+    wait_sample(255);
+    block_edge = block_last_edge;
+    wait_updates(first + 1);
+    delay = update_cycle - block_edge;
+    if (take_on_delay == 0) take_on_delay = delay;
+    if (delay != take_on_delay) fail($sformatf("take-on %0d cycles after the block, earlier %0d", delay, take_on_delay));
+
+    other_block = 1;
+    wait_sample(BLOCK_CHIPS + 255);
+    block_edge = block_last_edge;
+    if (other_at != NO_WRITE) begin
+      while (core_cycle < block_edge + take_on_delay - 4 + other_at) begin
+        @(posedge core_clk);
+        #0.5ns;
+      end
+      queue_burst(1, -1, BURST_GOOD);
+      if (other_at > 0) other_block = 2;
+    end
+    wait_updates(first + 2);
+    delay = update_cycle - block_last_edge;
+    if (delay != take_on_delay || (block_last_edge == block_edge) != (other_block == 1)) begin
+      fail($sformatf("header placed %0d cycles after the claim cycle taken on %0d cycles after block %0d", other_at, delay, other_block));
+    end
+
+    user_valid_from[1] = 1'b1;
+    user_valid_from[2] = 1'b1;
+    lead = lead_first;
+    for (int b = 2; b < case_blocks - 1; b++) begin
+      if (b < first_trial || b == other_block) begin
+        user_valid_from[b + 1] = user_valid_from[b];
+      end else if (idle_first && b == first_trial) begin
+        claim_trial(pass, b, set, NO_WRITE);
+      end else begin
+        claim_trial(pass, b, set, set ? set_leads[lead] : clear_leads[lead]);
+        lead++;
+      end
+    end
+    wait_stream_end();
+
+    for (int b = 1; b < case_blocks; b++) expect_blocks(user, b, b, user_valid_from[b]);
+    expect_blocks(other, 0, other_block, 1'b0);
+    expect_blocks(other, other_block + 1, case_blocks - 1, 1'b1);
+    valid = 8'd1 << other;
+    if (user_valid_from[case_blocks - 1]) valid[user] = 1'b1;
+    check_end_status(valid, case_blocks, 0, 1'b0);
+  endtask
+
+  task automatic test_enable_claimed();
+    claim_pass(0, 1'b0, NO_WRITE, 2, 1'b0, 0);
+    claim_pass(1, 1'b0, NO_WRITE, 2, 1'b0, 3);
+    claim_pass(2, 1'b0, NO_WRITE, 2, 1'b0, 6);
+    claim_pass(3, 1'b1, 0, 2, 1'b1, 0);
+    claim_pass(4, 1'b1, 1, 3, 1'b0, 2);
+    claim_pass(5, 1'b1, 0, 2, 1'b0, 4);
+    $display("USER_EN cleared around the claim: %0d discarded (%0d in the claim cycle), %0d taken on",
+             claim_outcomes[0][0], claim_cycle_clears, claim_outcomes[0][1]);
+    $display("USER_EN set around the claim: %0d discarded, %0d taken on", claim_outcomes[1][0], claim_outcomes[1][1]);
+    if (claim_outcomes[0][0] == 0 || claim_outcomes[0][1] == 0) fail("the cleared enables did not straddle the claim");
+    if (claim_outcomes[1][0] == 0 || claim_outcomes[1][1] == 0) fail("the set enables did not straddle the claim");
+    if (claim_cycle_clears == 0) fail("no cleared enable reached the core in the claim cycle");
+  endtask
+
+  // disabled header after an abandon, by itself or by a missing tap
+  task automatic abandon_then_disabled(bit order);
+    int user;
+    int other;
+
+    user = burst_user[0];
+    other = burst_user[1];
+    core_reset_idle(40);
+    check_mode = CHECK_KEYED;
+    checker_restart();
+    setup_core(case_users, 8'd64);
+    stream_start();
+    queue_burst(0, 0, BURST_GOOD);
+    queue_burst(0, 1, order ? BURST_ORDER : BURST_SHORT, 10);
+    queue_burst_as(1, spare_user(), -1);
+    queue_burst(1, -1, BURST_GOOD);
+
+    wait_sample(2 * BLOCK_CHIPS + 100);
+    if (tap_pending != BURST_BEATS - 1) fail($sformatf("%0d tap beats waiting after the abandon, expected %0d", tap_pending, BURST_BEATS - 1));
+    reg_check(REG_TAP_ERRORS, 32'd1, "TAP_ERRORS after the abandon");
+    wait_stream_end();
+
+    expect_blocks(user, 1, case_blocks - 1, 1'b1);
+    expect_blocks(other, 0, 2, 1'b0);
+    expect_blocks(other, 3, case_blocks - 1, 1'b1);
+    check_end_status(model_users(), case_blocks, 1, 1'b0);
+  endtask
+
+  task automatic test_disabled_after_abandon();
+    if (spare_user() < 0) fail("the case has no disabled user");
+    abandon_then_disabled(1'b0);
+    abandon_then_disabled(1'b1);
+  endtask
+
+  // A disabled user's burst waits at the tap port through a core reset. Its header must be taken
+  // as tap_ready rises and dropped at once, with its taps back to back.
+  task automatic reset_then_disabled(bit traffic);
+    int first;
+
+    if (traffic) begin
+      core_reset_idle(40);
+      check_mode = CHECK_ORDERED;
+      checker_restart();
+      stream_start();
+      queue_model_bursts();
+      wait_chips(2 * BLOCK_CHIPS + 50);
+    end
+    core_reset_assert();
+    taps_clear();
+    first = beats_taken;
+    queue_burst_as(0, spare_user(), -1);
+    core_cycles(300);
+    if (traffic) release_after_sample(1);
+    else core_release();
+    wait_taps_taken(200);
+
+    if (taken_edge.size() != first + BURST_BEATS) begin
+      fail($sformatf("%0d of the disabled burst's %0d beats taken after the core reset", taken_edge.size() - first, BURST_BEATS));
+    end else begin
+      $display("%0s: header taken %0d core_clk edges after the release, its last tap %0d edges later",
+               traffic ? "under traffic" : "reset alone", taken_edge[first] - release_cycle,
+               taken_edge[first + BURST_BEATS - 1] - taken_edge[first]);
+      if (taken_edge[first] - release_cycle > 4) fail("the disabled header was not taken as the core reset ended");
+      // the core is disabled until the register file sends the control set again, and the header
+      // waits for it at the head
+      if (taken_edge[first + BURST_BEATS - 1] - taken_edge[first] <= BURST_BEATS - 1) fail("the disabled header was discarded before the control set reached the core");
+      if (taken_edge[first + BURST_BEATS - 1] - taken_edge[first] > BURST_BEATS - 1 + SET_RESEND_CYCLES) fail("the disabled burst was held after the control set reached the core");
+    end
+    check_mode = CHECK_ORDERED;
+    checker_restart();
+    if (!traffic) stream_start();
+    queue_model_bursts();
+    wait_stream_end();
+    if (expected_index != expected.size()) fail($sformatf("%0d of %0d chips after the core reset", expected_index, expected.size()));
+    check_end_status(model_users(), case_blocks, 0, 1'b0);
+  endtask
+
+  // an enabled user's header offered as the core reset ends waits for the first block, although the
+  // control set reads 0 at the core until the register file sends it again
+  task automatic reset_then_enabled();
+    if (burst_block[0] != 0) fail("the case needs its first burst in block 0");
+    core_reset_assert();
+    taps_clear();
+    queue_burst(0, -1, BURST_GOOD);
+    for (int i = 1; i < burst_block.size(); i++) queue_burst(i, burst_block[i], BURST_GOOD);
+    core_cycles(300);
+    core_release();
+    check_mode = CHECK_ORDERED;
+    checker_restart();
+    stream_start();
+    wait_stream_end();
+    if (expected_index != expected.size()) fail($sformatf("%0d of %0d chips after the core reset", expected_index, expected.size()));
+    check_end_status(model_users(), case_blocks, 0, 1'b0);
+  endtask
+
+  task automatic test_disabled_after_reset();
+    if (spare_user() < 0) fail("the case has no disabled user");
+    setup_core(case_users, 8'd64);
+    reset_then_disabled(1'b0);
+    reset_then_disabled(1'b1);
+    reset_then_enabled();
+  endtask
+
+  // With every user disabled, each beat is taken as it comes and no block takes an update, so no
+  // block runs longer than its load, transforms and copy.
+  localparam int NO_UPDATE_CYCLES = 1500;
+
+  task automatic test_all_disabled();
+    int refused;
+    int first;
+    logic [31:0] cycles;
+
+    check_mode = CHECK_KEYED;
+    checker_restart();
+    setup_core(8'd0, 8'd64);
+    refused = taps_refused;
+    first = beats_taken;
+    stream_start();
+    queue_model_bursts();
+
+    // a burst of each user, back to back
+    wait_sample(BLOCK_CHIPS * (case_blocks - 2) + 100);
+    for (int i = 0; i < burst_block.size() && i < USERS; i++) queue_burst(i, -1, BURST_GOOD);
+    wait_stream_end();
+    core_cycles(2000);
+
+    if (tap_pending != 0) fail($sformatf("%0d tap beats not taken", tap_pending));
+    if (taps_refused != refused) fail($sformatf("tap_ready low in %0d cycles with a beat waiting", taps_refused - refused));
+    if (chips_taken != chips_at_restart) fail($sformatf("%0d chips with every user disabled", chips_taken - chips_at_restart));
+    check_end_status(8'd0, case_blocks, 0, 1'b0);
+    reg_read(REG_CYCLES, cycles);
+    $display("every user disabled: %0d tap beats taken, block cycles %0d", beats_taken - first, cycles[15:0]);
+    if (cycles[15:0] > 16'(NO_UPDATE_CYCLES)) fail($sformatf("block cycles %0d: a block took an update", cycles[15:0]));
+  endtask
+
   // the rest of an abandoned burst, each time followed at once by another user's header
   task automatic tap_remainder_phase();
     int first;
@@ -1701,11 +2169,6 @@ module fde_tb;
     if (status[23:16] !== words_waiting) fail($sformatf("STATUS %08h %s, expected words waiting %02h", status, when, words_waiting));
   endtask
 
-  task automatic wait_updates(int count);
-    while (updates_taken < count) @(posedge core_clk);
-    #2ns;
-  endtask
-
   // take-on pairs the staged word
   function automatic void taken_on(int user, int block, bit completes);
     words_waiting[user] = 1'b0;
@@ -2097,33 +2560,111 @@ module fde_tb;
     reset_clears_words();
     fab_reset_keeps_words();
   endtask
+
+  // a disabled user's word stays staged through its discarded burst, and goes with the update of
+  // its next burst once it is enabled
+  task automatic test_offset_disabled();
+    int user;
+    int other;
+    int first;
+
+    user = burst_user[0];
+    other = burst_user[1];
+    check_mode = CHECK_KEYED;
+    derive = 1'b1;
+    checker_restart();
+    words_restart();
+    setup_core(case_users & ~(8'd1 << user), 8'd64);
+    offset_write(user, offset_of(3300, 150));
+    offset_write(other, offset_of(-2600, 400));
+    check_waiting("after the writes");
+    first = updates_taken;
+    stream_start();
+    queue_burst(0, 0, BURST_GOOD);
+    queue_burst(1, 1, BURST_GOOD);
+
+    // past the take-on of block 0
+    wait_updates(first + 1);
+    wait_sample(BLOCK_CHIPS + 100);
+    check_waiting("after the disabled user's burst");
+    wait_updates(first + 2);
+    taken_on(other, 1, 1'b1);
+    check_waiting("after the update of block 1");
+
+    control_write(REG_USER_EN, {24'd0, case_users});
+    check_waiting("after the user was enabled");
+    queue_burst(0, 2, BURST_GOOD);
+    wait_updates(first + 3);
+    taken_on(user, 2, 1'b1);
+    check_waiting("after the update of block 2");
+    wait_stream_end();
+
+    expect_blocks(user, 0, 2, 1'b0);
+    expect_blocks(user, 3, case_blocks - 1, 1'b1);
+    expect_blocks(other, 0, 1, 1'b0);
+    expect_blocks(other, 2, case_blocks - 1, 1'b1);
+    check_end_status(model_users(), case_blocks, 0, 1'b0);
+    derive = 1'b0;
+  endtask
 `endif
 
-  initial begin : main
-    void'($value$plusargs("test=%s", test_name));
-    case (test_name)
-      "workload", "backpressure", "tap_disabled": case_name = "workload";
-      "delay31": case_name = "delay31";
+  // runs of one simulation, comma separated
+  string tests[$];
+
+  function automatic void split_tests(string text);
+    int first;
+    first = 0;
+    for (int i = 0; i <= text.len(); i++) begin
+      if (i == text.len() || text[i] == ",") begin
+        tests.push_back(text.substr(first, i - 1));
+        first = i + 1;
+      end
+    end
+  endfunction
+
+  function automatic string case_of(string name);
+    case (name)
+      "workload", "backpressure", "tap_disabled", "tap_disabled_mixed", "all_disabled": return "workload";
+      "delay31": return "delay31";
 `ifdef FDE_FINAL
-      "offsets": case_name = "derotation";
-      "offset_overrun": case_name = "derotation_overrun";
+      "offsets": return "derotation";
+      "offset_overrun": return "derotation_overrun";
 `endif
-      default: case_name = "short";
+      default: return "short";
     endcase
-    void'($value$plusargs("case=%s", case_name));
-    case (test_name)
-      "workload", "backpressure", "tap_disabled": watchdog_us = 1600.0;
-      "fab_reset", "tap_order": watchdog_us = 2000.0;
-      "core_reset", "reset_release", "offset_update": watchdog_us = 2500.0;
-      "offsets": watchdog_us = 3000.0;
-      "offset_reset", "offset_overrun": watchdog_us = 2000.0;
-      default: watchdog_us = 1000.0;
+  endfunction
+
+  function automatic real watchdog_of(string name);
+    case (name)
+      "workload", "backpressure", "tap_disabled", "tap_disabled_mixed", "all_disabled": return 1600.0;
+      "fab_reset", "tap_order": return 2000.0;
+      "core_reset", "reset_release", "offset_update": return 2500.0;
+      "offsets", "enable_claimed": return 3000.0;
+      "offset_reset", "offset_overrun", "disabled_after_abandon", "disabled_after_reset": return 2000.0;
+      default: return 1000.0;
     endcase
-    checker_restart();
-    load_case();
-    reset_both();
+  endfunction
 
-    case (test_name)
+  // fresh core between runs
+  task automatic between_tests();
+    stream_stop();
+    taps_clear();
+    ready_mode = READY_HIGH;
+    injected = 0;
+    core_cycles(100);
+    core_reset_idle(40);
+    header_taken = 1'b0;
+    update_delay = 0;
+    last_blocks = 0;
+    block_base = 0;
+`ifdef FDE_FINAL
+    derive = 1'b0;
+    words_restart();
+`endif
+  endtask
+
+  task automatic run_test(string name);
+    case (name)
       "workload": test_stream(1'b0, 1'b1);
       "delay31": test_stream(1'b0, 1'b0);
       "backpressure": test_stream(1'b1, 1'b0);
@@ -2138,18 +2679,47 @@ module fde_tb;
       "fab_reset": test_fab_reset();
       "user_toggle": test_user_toggle();
       "tap_disabled": test_tap_disabled();
+      "tap_disabled_mixed": test_tap_disabled_mixed();
+      "enable_held": test_enable_held();
+      "enable_claimed": test_enable_claimed();
+      "disabled_after_abandon": test_disabled_after_abandon();
+      "disabled_after_reset": test_disabled_after_reset();
+      "all_disabled": test_all_disabled();
       "reset_release": test_reset_release();
 `ifdef FDE_FINAL
       "offsets": test_offsets();
       "offset_update": test_offset_update();
       "offset_overrun": test_overrun();
       "offset_reset": test_offset_reset();
+      "offset_disabled": test_offset_disabled();
 `endif
-      default: fail($sformatf("unknown test %s", test_name));
+      default: fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  initial begin : main
+    int chips_before;
+    int errors_before;
+
+    void'($value$plusargs("test=%s", test_name));
+    split_tests(test_name);
+    watchdog_us = 0.0;
+    foreach (tests[i]) watchdog_us += watchdog_of(tests[i]);
+
+    foreach (tests[i]) begin
+      if (i > 0) between_tests();
+      case_name = case_of(tests[i]);
+      void'($value$plusargs("case=%s", case_name));
+      checker_restart();
+      load_case();
+      if (i == 0) reset_both();
+      chips_before = chips_taken;
+      errors_before = errors;
+      run_test(tests[i]);
+      $display("%s: %0d chips taken, %0d errors", tests[i], chips_taken - chips_before, errors - errors_before);
+    end
 
     if (most_waits > 0) $display("core-side writes took %0d to %0d wait states", fewest_waits, most_waits);
-    $display("%s: %0d chips taken, %0d errors", test_name, chips_taken, errors);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
     $finish;
