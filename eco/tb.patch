--- a/tb/fxrx_tb.sv
+++ b/tb/fxrx_tb.sv
@@ -770,6 +770,10 @@
     reg_write(REG_CONTROL, 32'h0000_0005);
     for (int p = 0; p < 4; p++)
       reg_expect(REG_INTF_COUNTS + 8'(p), '1, '0, "fec, INTF_COUNTS after clear_counters");
+
+    // errored markers on the aligned group
+    errored_latency = first_latency;
+    errored_sequence();
   endtask
 
   task automatic test_gaps();
@@ -1605,6 +1609,350 @@
       reg_expect(REG_INTF_COUNTS + 8'(p), '1, '0, "oh_count, INTF_COUNTS after clear_counters");
   endtask
 
+  // ERRORED MARKERS
+  localparam int MARKER_MISS = 1;                      // bit errors past the threshold
+  localparam int MARKER_FLAG_P = 2;                    // fec_err on the ingress beat that starts the marker
+  localparam int MARKER_FLAG_C = 4;                    // fec_err on the ingress beat after it
+  localparam int STATE_HUNT = 0;
+  localparam int STATE_VERIFY = 1;
+  localparam int PLAN_MARKERS = 12;
+
+  int plan_kind [4][PLAN_MARKERS];
+  int plan_state [4][PLAN_MARKERS];                    // lock state expected after each marker
+  int plan_before [4];
+  longint plan_edge [4];                               // edge sampling the start of the first planned marker
+  longint plan_frame [4];
+  int relocks_before [4];
+  int errored_latency = -1;
+
+  // An errored marker takes fec_err on P, on C or on both, in turn over interfaces and markers. At offset 0 the
+  // frame beat is P alone, so a flag on C alone is replaced there.
+  function automatic int errored_flags(int p, int m);
+    int choice;
+    choice = (p + m) % 3;
+    if (choice == 1 && rotation[p] == 0)
+      choice = 2;
+    return choice == 0 ? MARKER_FLAG_P : choice == 1 ? MARKER_FLAG_C : MARKER_FLAG_P | MARKER_FLAG_C;
+  endfunction
+
+  function automatic string marker_name(int kind);
+    string flags;
+    flags = (kind & MARKER_FLAG_P) != 0 && (kind & MARKER_FLAG_C) != 0 ? " flagged on P and C"
+          : (kind & MARKER_FLAG_P) != 0 ? " flagged on P" : (kind & MARKER_FLAG_C) != 0 ? " flagged on C" : "";
+    return {(kind & MARKER_MISS) != 0 ? "miss" : "hit", flags};
+  endfunction
+
+  // Bit errors and flags of the next markers of every interface, from plan_kind.
+  task automatic plan_markers(int count);
+    for (int p = 0; p < 4; p++) begin
+      plan_edge[p] = next_marker(p);
+      plan_frame[p] = next_marker_frame(p);
+      if (plan_edge[p] - cycle < 400) begin
+        plan_edge[p] += FRAME_BEATS;
+        plan_frame[p]++;
+      end
+      for (int m = 0; m < count; m++) begin
+        marker_errors[p][plan_frame[p] + m] = (plan_kind[p][m] & MARKER_MISS) != 0 ? 7 : 0;
+        marker_flags[p][plan_frame[p] + m] = {(plan_kind[p][m] & MARKER_FLAG_C) != 0,
+                                              (plan_kind[p][m] & MARKER_FLAG_P) != 0};
+      end
+    end
+  endtask
+
+  // Lock state and offset after each planned marker from first to last - 1, read 150 edges after the latest
+  // interface's marker. A marker that ends LOCKED on an aligned group must end the alignment within 40 edges;
+  // through every other marker the scoreboard keeps the group aligned.
+  task automatic expect_markers(int first, int last, string what);
+    logic [31:0] status [4];
+    for (int m = first; m < last; m++) begin
+      longint latest;
+      longint earliest_drop;
+      bit was_aligned;
+      latest = 0;
+      earliest_drop = -1;
+      for (int p = 0; p < 4; p++) begin
+        longint edge_index;
+        int previous_state;
+        edge_index = plan_edge[p] + longint'(m) * FRAME_BEATS;
+        previous_state = m == 0 ? plan_before[p] : plan_state[p][m - 1];
+        latest = edge_index > latest ? edge_index : latest;
+        if (previous_state == STATE_LOCKED && plan_state[p][m] != STATE_LOCKED
+            && (earliest_drop < 0 || edge_index < earliest_drop))
+          earliest_drop = edge_index;
+      end
+      wait_until(latest - 200);
+      was_aligned = u_egress.aligned;
+      if (earliest_drop >= 0)
+        u_egress.allow_unalign = 1;
+      wait_until(latest + 40);
+      if (earliest_drop >= 0 && was_aligned && (u_egress.aligned || u_egress.unaligned_edge < earliest_drop))
+        error($sformatf("%s, marker %0d: group %s", what, m, u_egress.aligned
+                        ? "still aligned 40 edges after the marker that ended LOCKED"
+                        : "unaligned ahead of the marker that ended LOCKED"));
+      wait_until(latest + 150);
+      read_status(status);
+      for (int p = 0; p < 4; p++)
+        if (status[p][7:0] != {6'(rotation[p]), 2'(plan_state[p][m])})
+          error($sformatf("%s, marker %0d (%s) at offset %0d: INTF_STATUS %0d reads %08h, state %0d expected", what,
+                          m, marker_name(plan_kind[p][m]), rotation[p], p, status[p], plan_state[p][m]));
+    end
+  endtask
+
+  task automatic count_relocks();
+    logic [31:0] value;
+    for (int p = 0; p < 4; p++) begin
+      reg_read(REG_INTF_COUNTS + 8'(p), value);
+      relocks_before[p] = int'(value[15:0]);
+    end
+  endtask
+
+  task automatic expect_relocks(int added [4], string what);
+    for (int p = 0; p < 4; p++)
+      reg_expect(REG_INTF_COUNTS + 8'(p), 32'h0000_ffff, 32'(relocks_before[p] + added[p]),
+                 {what, ", relock count"});
+  endtask
+
+  // Every interface locks again and the group realigns with its first latency.
+  task automatic relock_group(string what);
+    longint seen_edge;
+    int latency;
+    for (int p = 0; p < 4; p++)
+      wait_state(p, STATE_LOCKED, 4, seen_edge);
+    wait_aligned(4, what);
+    u_egress.allow_unalign = 0;
+    latency_after_alignment(latency);
+    if (latency != errored_latency)
+      error($sformatf("%s: latency %0d cycles after the relock, %0d before", what, latency, errored_latency));
+  endtask
+
+  // Offsets below 25, where the compare reads P alone, on interfaces 0 and 1, and above on 2 and 3.
+  task automatic split_offsets(output int offsets [4]);
+    offsets[0] = $urandom_range(24, 1);
+    offsets[1] = $urandom_range(24, 1);
+    offsets[2] = $urandom_range(39, 25);
+    offsets[3] = $urandom_range(39, 25);
+  endtask
+
+  task automatic errored_start(int offsets [4]);
+    int skew [4];
+    int unused [4];
+    bit late [4];
+    lock_config();
+    random_group(skew, unused, 0);
+    distinct_skews(skew, 3);
+    late = '{0, 0, 0, 0};
+    bring_up(skew, offsets, late);
+    wait_aligned(12, "errored markers");
+    latency_after_alignment(errored_latency);
+  endtask
+
+  task automatic errored_random_start();
+    int offsets [4];
+    for (int p = 0; p < 4; p++)
+      offsets[p] = $urandom_range(39, 0);
+    errored_start(offsets);
+  endtask
+
+  // Every decoder restarts at its offset, its next marker 600 to 700 edges on.
+  task automatic errored_restart(int offsets [4]);
+    longint marker [4];
+    longint first;
+    u_egress.allow_unalign = 1;
+    first = cycle + 600;
+    for (int p = 0; p < 4; p++)
+      marker[p] = first + $urandom_range(100, 0);
+    restart_all(offsets, marker);
+  endtask
+
+  // Three clean misses, five errored ones past miss_limit 4 with no relock, then one clean miss that relocks on
+  // the count of three held through them.
+  task automatic errored_held();
+    for (int p = 0; p < 4; p++) begin
+      plan_before[p] = STATE_LOCKED;
+      for (int m = 0; m < 9; m++) begin
+        plan_kind[p][m] = m < 3 || m == 8 ? MARKER_MISS : MARKER_MISS | errored_flags(p, m);
+        plan_state[p][m] = m == 8 ? STATE_HUNT : STATE_LOCKED;
+      end
+    end
+    count_relocks();
+    plan_markers(9);
+    expect_markers(0, 9, "errored misses past miss_limit");
+    expect_relocks('{1, 1, 1, 1}, "errored misses past miss_limit");
+    relock_group("errored misses past miss_limit");
+  endtask
+
+  // An errored miss between two clean misses adds nothing, so the fourth clean miss ends LOCKED.
+  task automatic errored_between();
+    for (int p = 0; p < 4; p++) begin
+      plan_before[p] = STATE_LOCKED;
+      for (int m = 0; m < 5; m++) begin
+        plan_kind[p][m] = m == 1 ? MARKER_MISS | errored_flags(p, m) : MARKER_MISS;
+        plan_state[p][m] = m == 4 ? STATE_HUNT : STATE_LOCKED;
+      end
+    end
+    count_relocks();
+    plan_markers(5);
+    expect_markers(0, 5, "errored miss between clean misses");
+    expect_relocks('{1, 1, 1, 1}, "errored miss between clean misses");
+    relock_group("errored miss between clean misses");
+  endtask
+
+  // Three clean misses, then miss_limit 2: the errored miss that follows keeps LOCKED, and the clean miss after
+  // it ends LOCKED.
+  task automatic errored_lowered();
+    for (int p = 0; p < 4; p++) begin
+      plan_before[p] = STATE_LOCKED;
+      for (int m = 0; m < 5; m++) begin
+        plan_kind[p][m] = m == 3 ? MARKER_MISS | errored_flags(p, m) : MARKER_MISS;
+        plan_state[p][m] = m == 4 ? STATE_HUNT : STATE_LOCKED;
+      end
+    end
+    count_relocks();
+    plan_markers(5);
+    expect_markers(0, 3, "miss_limit lowered below the miss count");
+    reg_write(REG_LOCK_CONFIG, lock_setting(6, 2, 1));
+    expect_markers(3, 5, "miss_limit lowered below the miss count");
+    expect_relocks('{1, 1, 1, 1}, "miss_limit lowered below the miss count");
+    lock_config();
+    relock_group("miss_limit lowered below the miss count");
+  endtask
+
+  // At miss_limit 2 an errored hit clears the count of one clean miss, as any hit does, so the second clean miss
+  // after it ends LOCKED.
+  task automatic errored_hit();
+    reg_write(REG_LOCK_CONFIG, lock_setting(6, 2, 1));
+    for (int p = 0; p < 4; p++) begin
+      plan_before[p] = STATE_LOCKED;
+      for (int m = 0; m < 4; m++) begin
+        plan_kind[p][m] = m == 1 ? errored_flags(p, m) : MARKER_MISS;
+        plan_state[p][m] = m == 3 ? STATE_HUNT : STATE_LOCKED;
+      end
+    end
+    count_relocks();
+    plan_markers(4);
+    expect_markers(0, 4, "errored hit");
+    expect_relocks('{1, 1, 1, 1}, "errored hit");
+    lock_config();
+    relock_group("errored hit");
+  endtask
+
+  // Errored misses on every interface, and fec_lock falls on one of them between two of its markers. That one is
+  // in HUNT at once, and when fec_lock returns it hunts and verifies on errored hits. The others stay LOCKED.
+  task automatic errored_fec_lock();
+    int fallen;
+    int added [4];
+    longint fall_edge;
+    logic [31:0] status [4];
+    fallen = $urandom_range(3, 0);
+    for (int p = 0; p < 4; p++) begin
+      plan_before[p] = STATE_LOCKED;
+      for (int m = 0; m < 7; m++) begin
+        plan_kind[p][m] = m >= 5 && p == fallen ? errored_flags(p, m) : MARKER_MISS | errored_flags(p, m);
+        plan_state[p][m] = p != fallen || m < 5 ? STATE_LOCKED : m == 5 ? STATE_VERIFY : STATE_LOCKED;
+      end
+      added[p] = int'(p == fallen);
+    end
+    count_relocks();
+    plan_markers(7);
+    expect_markers(0, 5, "errored misses ahead of a fall of fec_lock");
+    wait_until(plan_edge[fallen] + 4 * FRAME_BEATS + FRAME_BEATS / 2);
+    u_egress.allow_unalign = 1;
+    fall_edge = cycle;
+    lock_level[fallen] = 0;
+    wait_edges(8);
+    read_status(status);
+    for (int p = 0; p < 4; p++)
+      if (status[p][7:0] != {6'(rotation[p]), 2'(p == fallen ? STATE_HUNT : STATE_LOCKED)})
+        error($sformatf("fec_lock of interface %0d fell during errored markers: INTF_STATUS %0d reads %08h", fallen, p,
+                        status[p]));
+    wait_edges(100);
+    if (u_egress.aligned || u_egress.unaligned_edge < fall_edge)
+      error($sformatf("fec_lock fell during errored markers: group %s", u_egress.aligned
+                      ? "still aligned 100 edges later" : "unaligned ahead of the fall"));
+    lock_level[fallen] = 1;
+    expect_markers(5, 7, "errored markers after fec_lock returned");
+    expect_relocks(added, "fall of fec_lock during errored markers");
+    relock_group("fall of fec_lock during errored markers");
+  endtask
+
+  // At verify_frames 2, errored misses leave VERIFY and its count of one hit as they are, and the second hit
+  // after the hunt's marker locks.
+  task automatic errored_verify(int offsets [4]);
+    count_relocks();
+    reg_write(REG_LOCK_CONFIG, lock_setting(6, 4, 2));
+    errored_restart(offsets);
+    for (int p = 0; p < 4; p++) begin
+      plan_before[p] = STATE_HUNT;
+      for (int m = 0; m < 5; m++) begin
+        plan_kind[p][m] = m % 2 == 1 ? MARKER_MISS | errored_flags(p, m) : 0;
+        plan_state[p][m] = m == 4 ? STATE_LOCKED : STATE_VERIFY;
+      end
+    end
+    plan_markers(5);
+    expect_markers(0, 5, "errored misses in VERIFY");
+    expect_relocks('{1, 1, 1, 1}, "errored misses in VERIFY");
+    lock_config();
+    relock_group("errored misses in VERIFY");
+  endtask
+
+  // At miss_limit 1 an errored miss flagged on P alone or on C alone keeps LOCKED below offset 25 and above it.
+  // Below 25 the compare reads P alone, and a flag on C alone still makes the miss errored.
+  task automatic errored_beats();
+    int flags [4];
+    flags = '{MARKER_FLAG_P, MARKER_FLAG_C, MARKER_FLAG_P, MARKER_FLAG_C};
+    reg_write(REG_LOCK_CONFIG, lock_setting(6, 1, 1));
+    for (int p = 0; p < 4; p++) begin
+      if (p < 2 ? rotation[p] == 0 || rotation[p] > 24 : rotation[p] < 25)
+        error($sformatf("errored beats: interface %0d at offset %0d", p, rotation[p]));
+      plan_before[p] = STATE_LOCKED;
+      for (int m = 0; m < 3; m++) begin
+        plan_kind[p][m] = m < 2 ? MARKER_MISS | flags[p] : MARKER_MISS;
+        plan_state[p][m] = m == 2 ? STATE_HUNT : STATE_LOCKED;
+      end
+    end
+    count_relocks();
+    plan_markers(3);
+    expect_markers(0, 3, "errored misses flagged on one beat");
+    expect_relocks('{1, 1, 1, 1}, "errored misses flagged on one beat");
+    lock_config();
+    relock_group("errored misses flagged on one beat");
+  endtask
+
+  // At offset 0 the frame beat takes P's flag alone, so misses flagged on C alone are clean and the second one
+  // ends LOCKED at miss_limit 2.
+  task automatic errored_offset0();
+    int offsets [4];
+    offsets = '{0, 0, 0, 0};
+    count_relocks();
+    reg_write(REG_LOCK_CONFIG, lock_setting(6, 2, 1));
+    errored_restart(offsets);
+    for (int p = 0; p < 4; p++) begin
+      plan_before[p] = STATE_HUNT;
+      for (int m = 0; m < 4; m++) begin
+        plan_kind[p][m] = m < 2 ? 0 : MARKER_MISS | MARKER_FLAG_C;
+        plan_state[p][m] = m == 0 ? STATE_VERIFY : m == 3 ? STATE_HUNT : STATE_LOCKED;
+      end
+    end
+    plan_markers(4);
+    expect_markers(0, 4, "misses flagged on C at offset 0");
+    expect_relocks('{2, 2, 2, 2}, "misses flagged on C at offset 0");
+    lock_config();
+  endtask
+
+  // Every case above in turn, on a group that is aligned at the fast lock setting.
+  task automatic errored_sequence();
+    int offsets [4];
+    errored_held();
+    errored_between();
+    errored_lowered();
+    errored_hit();
+    errored_fec_lock();
+    split_offsets(offsets);
+    errored_verify(offsets);
+    errored_beats();
+    errored_offset0();
+  endtask
+
   initial begin : run
     string test;
     int unsigned seed_value;
@@ -1632,6 +1980,24 @@
       "resets": test_resets();
       "offsets": test_offsets();
       "oh_count": test_oh_count();
+      "errored_held": begin errored_random_start(); errored_held(); end
+      "errored_between": begin errored_random_start(); errored_between(); end
+      "errored_lowered": begin errored_random_start(); errored_lowered(); end
+      "errored_hit": begin errored_random_start(); errored_hit(); end
+      "errored_fec_lock": begin errored_random_start(); errored_fec_lock(); end
+      "errored_verify": begin
+        int offsets [4];
+        split_offsets(offsets);
+        errored_random_start();
+        errored_verify(offsets);
+      end
+      "errored_beats": begin
+        int offsets [4];
+        split_offsets(offsets);
+        errored_start(offsets);
+        errored_beats();
+      end
+      "errored_offset0": begin errored_random_start(); errored_offset0(); end
       default: error($sformatf("unknown test %s", test));
     endcase
     u_ring.wait_idle();
--- a/tb/fxrx_tb_pkg.sv
+++ b/tb/fxrx_tb_pkg.sv
@@ -46,6 +46,7 @@
   logic [1:0] bad_member [4];
   int marker_errors [4][MAX_FRAMES];       // bits inverted in the compared marker symbols
   logic [159:0] marker_flips [4][MAX_FRAMES];  // further bits inverted in the compared marker symbols
+  logic [1:0] marker_flags [4][MAX_FRAMES];    // fec_err on the ingress beats that start frame beats 0 and 1
 
   // DECODER STATE
   longint beat_next [4];                   // frame beat that starts in the next valid ingress beat
--- a/tb/fxrx_tb_source.sv
+++ b/tb/fxrx_tb_source.sv
@@ -43,6 +43,7 @@
     for (int f = 0; f < MAX_FRAMES; f++) begin
       marker_errors[INTERFACE][f] = 0;
       marker_flips[INTERFACE][f] = '0;
+      marker_flags[INTERFACE][f] = '0;
       lead_edge[INTERFACE][f] = -1;
       oh_edge[INTERFACE][f] = -1;
       oh_errored[INTERFACE][f] = 0;
@@ -105,7 +106,8 @@
       pair = {current, previous};
       data = pair[(40 - rotation[INTERFACE]) * 10 +: 400];
       valid = 1;
-      fec_err = frame == error_frame[INTERFACE] && position == error_beat[INTERFACE];
+      fec_err = frame == error_frame[INTERFACE] && position == error_beat[INTERFACE]
+                || position < 2 && marker_flags[INTERFACE][frame][position];
       sent_beat[INTERFACE][slot] = have_previous ? beat_next[INTERFACE] - 1 : -1;
       if (position == FIRST_PAYLOAD)
         lead_edge[INTERFACE][frame] = edge_index;
