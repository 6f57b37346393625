--- a/model/fxrx_model.py
+++ b/model/fxrx_model.py
@@ -242,7 +242,9 @@
             frame_beat = (frame_beat + 1) % FRAME_BEATS
             if frame_beat == 0:
                 marker = hits[beat - 1, offset]
-                if state == VERIFY:
+                # A miss in a frame beat with fec_err leaves the state and the counts as they are.
+                errored_miss = not marker and (errors[beat - 1] or (offset != 0 and errors[beat]))
+                if state == VERIFY and not errored_miss:
                     if marker:
                         verified += 1
                         if verified >= verify_frames:
@@ -251,7 +253,7 @@
                             trace.lock_cycles.append(cycle)
                     else:
                         state = HUNT
-                else:
+                elif state == LOCKED and not errored_miss:
                     if marker:
                         misses = 0
                     else:
@@ -504,6 +506,10 @@
                 instance[k, OH_BEAT, :] = oh_beat(word, setup["member"], f)
             stream.append(instance.transpose(1, 2, 0).reshape(-1))
         symbols = np.concatenate(stream)[:valid_beats * BEAT_SYMBOLS]
+        for miss in case.get("marker_misses", []):
+            if miss["interface"] == p:
+                start = prefix + miss["frame"] * FRAME_BEATS * BEAT_SYMBOLS
+                symbols[start:start + PATTERN_SYMBOLS] ^= (1 << SYMBOL_BITS) - 1
 
         data = rng.integers(0, 1 << SYMBOL_BITS, (cycles, BEAT_SYMBOLS), dtype=np.uint16)
         data[valid_cycles] = symbols.reshape(valid_beats, BEAT_SYMBOLS)
--- /dev/null
+++ b/tests/cases/errored_markers.json
@@ -0,0 +1,37 @@
+{
+  "name": "errored_markers",
+  "seed": 5310,
+  "frames": 10,
+  "lead_cycles": 64,
+  "base_beats": 180,
+  "interfaces": [
+    {"skew": 0, "offset": 0, "member": 1},
+    {"skew": 30, "offset": 12, "member": 3},
+    {"skew": 60, "offset": 30, "member": 0},
+    {"skew": 90, "offset": 39, "member": 2}
+  ],
+  "gaps": [],
+  "errors": [
+    {"interface": 0, "frame": 4, "beat": 0}, {"interface": 0, "frame": 5, "beat": 0},
+    {"interface": 0, "frame": 6, "beat": 0}, {"interface": 0, "frame": 7, "beat": 0},
+    {"interface": 0, "frame": 8, "beat": 0},
+    {"interface": 1, "frame": 3, "beat": 1}, {"interface": 1, "frame": 4, "beat": 0},
+    {"interface": 1, "frame": 5, "beat": 1}, {"interface": 1, "frame": 6, "beat": 0},
+    {"interface": 1, "frame": 7, "beat": 1},
+    {"interface": 2, "frame": 4, "beat": 0}, {"interface": 2, "frame": 5, "beat": 1},
+    {"interface": 2, "frame": 6, "beat": 0}, {"interface": 2, "frame": 7, "beat": 1},
+    {"interface": 3, "frame": 3, "beat": 1}, {"interface": 3, "frame": 4, "beat": 1},
+    {"interface": 3, "frame": 5, "beat": 1}, {"interface": 3, "frame": 6, "beat": 1},
+    {"interface": 3, "frame": 7, "beat": 1}, {"interface": 3, "frame": 8, "beat": 0}
+  ],
+  "marker_misses": [
+    {"interface": 0, "frame": 4}, {"interface": 0, "frame": 5}, {"interface": 0, "frame": 6},
+    {"interface": 0, "frame": 7}, {"interface": 0, "frame": 8},
+    {"interface": 1, "frame": 3}, {"interface": 1, "frame": 4}, {"interface": 1, "frame": 5},
+    {"interface": 1, "frame": 6}, {"interface": 1, "frame": 7},
+    {"interface": 2, "frame": 3}, {"interface": 2, "frame": 4}, {"interface": 2, "frame": 5},
+    {"interface": 2, "frame": 6}, {"interface": 2, "frame": 7},
+    {"interface": 3, "frame": 3}, {"interface": 3, "frame": 4}, {"interface": 3, "frame": 5},
+    {"interface": 3, "frame": 6}, {"interface": 3, "frame": 7}, {"interface": 3, "frame": 8}
+  ]
+}
--- a/tests/test_model_unit.py
+++ b/tests/test_model_unit.py
@@ -79,6 +79,49 @@
     assert trace.lock_cycles[1] == frame_beat_cycle(case, ingress, 0, 9, 1)
 
 
+
+def errored_case(misses, flags, frames=12, offsets=(0, 17, 39, 5)):
+    # misses and flags are (frame, beat) pairs of interface 0; beat 0 flags P and beat 1 flags C
+    errors = [{"interface": 0, "frame": f, "beat": b} for f, b in flags]
+    case = make_case(offsets=offsets, frames=frames, errors=errors,
+                     marker_misses=[{"interface": 0, "frame": f} for f in misses])
+    ingress, _ = fm.build_ingress(case)
+    return case, ingress, fm.run_interface(ingress[0], fm.LockConfig())
+
+
+def test_errored_misses_hold_the_count():
+    case, ingress, trace = errored_case(range(3, 10), [(f, f % 2) for f in range(6, 9)], offsets=(17, 0, 39, 5))
+    assert trace.state[frame_beat_cycle(case, ingress, 0, 8, 4)] == fm.LOCKED
+    assert trace.state[frame_beat_cycle(case, ingress, 0, 9, 4)] == fm.HUNT
+    assert trace.relocks == 1
+
+
+def test_flag_on_c_alone():
+    flags = [(f, 1) for f in range(3, 7)]
+    case, ingress, trace = errored_case(range(3, 7), flags, offsets=(10, 0, 39, 5))
+    assert trace.relocks == 0
+    assert trace.state[frame_beat_cycle(case, ingress, 0, 7, 4)] == fm.LOCKED
+    # at offset 0 the frame beat takes P's flag alone, so these misses are clean
+    case, ingress, trace = errored_case(range(3, 7), flags, offsets=(0, 17, 39, 5))
+    assert trace.relocks == 1
+    assert trace.state[frame_beat_cycle(case, ingress, 0, 5, 4)] == fm.LOCKED
+    assert trace.state[frame_beat_cycle(case, ingress, 0, 6, 4)] == fm.HUNT
+
+
+def test_errored_miss_in_verify():
+    case, ingress, trace = errored_case([1], [(1, 0)], frames=6)
+    assert trace.relocks == 0
+    assert trace.state[frame_beat_cycle(case, ingress, 0, 1, 4)] == fm.VERIFY
+    assert trace.lock_cycles == [frame_beat_cycle(case, ingress, 0, 3, 1)]
+
+
+def test_errored_hit_clears_the_count():
+    case, ingress, trace = errored_case([3, 4, 5, 7, 8, 9, 10], [(6, 0)])
+    assert trace.state[frame_beat_cycle(case, ingress, 0, 9, 4)] == fm.LOCKED
+    assert trace.state[frame_beat_cycle(case, ingress, 0, 10, 4)] == fm.HUNT
+    assert trace.relocks == 1
+
+
 # WINDOW RULE
 def deskew_events(starts, lock_cycles, frames=3, origin=1000):
     cycles = origin + frames * FRAME
