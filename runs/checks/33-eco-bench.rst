ECO bench after release 1.2: errored markers
============================================

``make eco-source``, ``make eco-bench``, ``make eco-bench-release`` and
``make eco-mutants`` (eco/bench.mk), one after the other in a checkout of
commit aa0ee0e, 18:11 to 19:43 on 2026-12-22, beside a layout build. The
bench is Verilator's build of the patched bench (eco/tb.patch) on two
threads; each run is on one.

Patched RTL
-----------

Every run of the sign-off list, then each directed run of the change alone.
All pass, and the workload and relock runs give release 1.2's figures.

.. code-block:: text

   +test=workload           0.336 s  BENCH PASS
                             FIGURE payload_bits_per_cycle 1599.038
   +test=relock             1.053 s  BENCH PASS
                             FIGURE latency_cycles 9
                             FIGURE latency_spread_cycles 0
   +test=lock_order         1.483 s  BENCH PASS
   +test=skew               0.943 s  BENCH PASS
   +test=member             0.940 s  BENCH PASS
   +test=fec                8.713 s  BENCH PASS
   +test=gaps               1.500 s  BENCH PASS
   +test=oam                1.388 s  BENCH PASS
   +test=ring               0.638 s  BENCH PASS
   +test=resets             1.233 s  BENCH PASS
   +test=relock +seed=2     1.854 s  BENCH PASS
                             FIGURE latency_cycles 9
                             FIGURE latency_spread_cycles 0
   +test=offsets            8.028 s  BENCH PASS
   +test=errored_held       2.107 s  BENCH PASS
   +test=errored_between    0.866 s  BENCH PASS
   +test=errored_lowered    1.096 s  BENCH PASS
   +test=errored_fec_lock   0.905 s  BENCH PASS
   +test=errored_verify     0.538 s  BENCH PASS
   +test=errored_beats      1.121 s  BENCH PASS
   +test=errored_hit        1.248 s  BENCH PASS
   +test=errored_offset0    0.746 s  BENCH PASS
   eco-bench: every run passed

The sign-off bench takes twelve runs at most, so the ``fec`` run ends with
the eight directed runs in turn; the ECO configurations' bench, netlist
simulation (``fec`` on the synthesized and the routed ECO netlist, from
three random starts and from ones) and coverage read them there.

Release 1.2's RTL
-----------------

The same bench on the unchanged RTL of release 1.2. Each run that the change
alters fails, and so does ``fec``, which holds them; the two runs of review
item E5 pass on both versions.

.. code-block:: text

   +test=errored_held       1.554 s  BENCH FAIL: 21 errors
       ERROR at 41809.704 ns: alignment lost at egress edge 47082 with no cause
   +test=errored_between    1.668 s  BENCH FAIL: 5 errors
       ERROR at 41809.704 ns: alignment lost at egress edge 47082 with no cause
   +test=errored_lowered    1.695 s  BENCH FAIL: 5 errors
       ERROR at 41809.704 ns: alignment lost at egress edge 47082 with no cause
   +test=errored_fec_lock   1.244 s  BENCH FAIL: 22 errors
       ERROR at 41809.704 ns: alignment lost at egress edge 47082 with no cause
   +test=errored_verify     1.319 s  BENCH FAIL: 12 errors
       ERROR at 25291.370 ns: errored misses in VERIFY, marker 1 (miss flagged
       on C) at offset 17: INTF_STATUS 0 reads 00000244, state 1 expected
   +test=errored_beats      1.166 s  BENCH FAIL: 9 errors
       ERROR at 24078.120 ns: alignment lost at egress edge 27114 with no cause
   +test=fec                5.602 s  BENCH FAIL: 40 errors
       ERROR at 124557.096 ns: alignment lost at egress edge 140266 with no cause
   +test=errored_hit        0.714 s  BENCH PASS
   +test=errored_offset0    0.781 s  BENCH PASS
   eco-bench-release: altered runs fail, kept runs pass

Mutants of the new logic
------------------------

Twelve one-line edits of the patched ``fxrx_lock`` and ``fxrx_intf``, each
built on its own and run with the directed runs and ``fec``. Every one is
caught.

.. code-block:: text

   judged_no_flag             caught by errored_held errored_between errored_lowered errored_fec_lock errored_verify errored_beats fec
   judged_inverted            caught by errored_held errored_between errored_lowered errored_fec_lock errored_verify errored_beats errored_hit errored_offset0 fec
   judged_gates_hits          caught by errored_fec_lock errored_hit fec
   verify_miss_marker_beat    caught by errored_verify fec
   verify_lock_marker_beat    caught by errored_verify fec
   locked_miss_marker_beat    caught by errored_held errored_lowered errored_beats fec
   count_miss_marker_beat     caught by errored_between fec
   flag_tied_low              caught by errored_held errored_between errored_lowered errored_fec_lock errored_verify errored_beats fec
   flag_tied_high             caught by errored_held errored_between errored_lowered errored_beats errored_hit errored_offset0 fec
   flag_previous              caught by errored_held errored_between errored_lowered errored_fec_lock errored_verify errored_beats fec
   flag_current               caught by errored_held errored_between errored_lowered errored_fec_lock errored_verify errored_beats fec
   flag_split                 caught by errored_held errored_between errored_lowered errored_verify errored_beats fec
   eco-mutants: every mutant caught

Marker judgement in the count block's hit branch has no mutant: there
``marker_judged && slot_hit`` equals ``marker_beat && slot_hit``, so no test
can tell the two apart.

The sign-off command's own coverage and mutant checks of the patched copy
ran in the partition's ECO configuration's run of ``make signoff`` (record
fxrx_intf/14).

Weaknesses
----------

* The hazard of review item E4 (a flag on ``C`` alone makes a miss errored
  at offsets 0 to 24, where the compare reads ``P`` alone) is run as a
  case (``errored_beats``), but no run shows a real offset that an errored
  ``C`` beat hides for longer than the specification states.
* The bench checks that egress stays aligned over the 40 egress edges after
  each errored marker, not over the whole run.
* The directed runs reach the netlists only inside ``fec`` in the sign-off's
  netlist simulation; no directed run is started alone on a netlist.
