Bench and model: the hold at the start of a hunt that follows VERIFY or LOCKED
==============================================================================

Mutant survivor 109 of the partition's sign-off (bit 1 of ``hunt_age + 1``
inverted in ``fxrx_lock``) was argued in record checks/36 to change nothing
at the ports. The argument is wrong. ``hunt_age`` holds off every hit in
the first three clk_core cycles of a hunt that follows VERIFY or LOCKED,
and that hold is seen at ``sts_state``: the mutant ends it after one cycle.
Neither the specification nor the reference model had the hold, so the
model took hits that the RTL does not take. The RTL is unchanged. The
specification, the model and the bench now state and check the hold.

What the RTL does
-----------------

``take_hit`` needs ``hunt_age`` at 3. ``hunt_age`` is 0 while the state is
not HUNT and counts clk_core cycles in HUNT, so the hits that leave the
correlator at the three edges after the state turns to HUNT are not taken.
The hold exists because the correlator's registers load only around the
expected markers outside HUNT, and after a fall of ``ing_fec_lock`` in the
middle of a frame its hit register still holds a count from the last
marker window. In frame beats, with every beat valid:

* after a missed marker (``C`` sampled at edge M) the frame beats whose
  ``C`` is sampled at M+1, M+2 and M+3 are not tested;
* after a fall of ``ing_fec_lock`` in VERIFY or LOCKED sampled at edge F
  alone, the frame beat whose ``C`` is sampled at F+1 is not tested. The
  frame beats with ``C`` at F-1 and F fall in the hold too, and at F
  the lock is low anyway. With a longer fall the hold ends before the
  first beat sampled high.

A first directed run (a probe, not kept) moved the stream of each interface
in VERIFY so that its next marker came 2 beats early to 7 beats late, at
another offset. Interfaces with the marker early, on time or 1 to 3 beats
late stayed in HUNT until the next frame, and those 4 to 7 beats late went
to VERIFY at the new offset at once. The model, given such a stream (the
unit test construction below), took the marker at every step from 1 beat
late on.

Changes
-------

* Specification, lock machine, HUNT row: the hold, as above, in two
  sentences and its reason. The (reset) row's sentence on the lock at a
  hit's ``C`` and two edges later now says "only when", since the hold is
  a further condition.
* Model: a hunt that follows VERIFY or LOCKED tests no frame beat in the
  three cycles after a missed marker and in the cycle after a fall.
* Model unit tests ``test_hunt_after_a_miss_skips_three_beats`` (marker
  moved 1 to 4 beats, offset 0 to 7) and
  ``test_hunt_after_a_fall_skips_one_beat`` (one-cycle fall in VERIFY,
  marker copy with ``C`` one cycle before to two cycles after it). On the
  model before the change, four of the eight cases fail (moved by 1, 2 and
  3, ``C`` one cycle after the fall).
* Bench: ``hunt_hold``, appended to the ``offsets`` run of the sign-off
  bench (so the mutant check runs it). Round 0 moves each interface's
  next marker 1 to 4 beats late, round 1 gives a one-edge fall in VERIFY
  with the moved marker's ``C`` at F-1 to F+2. The steps rotate over the
  four interfaces with a random start, and the offsets are random. Each
  interface must read HUNT at its old offset or VERIFY at the moved offset
  150 edges after the moved marker, as the hold decides, and VERIFY at the
  moved offset one frame later.

Runs
----

The bench of this change, built in Verilator as ``make bench`` builds it,
``+test=offsets``:

============================  ==============================================
RTL                           result
============================  ==============================================
``rtl/`` as it is             BENCH PASS, 5.7 s of processor time
mutant 109 (``hunt_age``      BENCH FAIL, 3 errors
incremented with bit 1
inverted), applied by hand
to a copy
============================  ==============================================

.. code-block:: text

   ERROR at 317341.370 ns: marker moved by 2 beats: INTF_STATUS 1 reads
         00000051, HUNT at the old offset expected
   ERROR at 317341.370 ns: marker moved by 3 beats: INTF_STATUS 2 reads
         00000051, HUNT at the old offset expected
   ERROR at 324741.370 ns: fec_lock low at edge F alone, moved marker's C
         at F + 1: INTF_STATUS 1 reads 00000089, HUNT at the old offset
         expected

The sign-off's own mutant check of the partition with this bench is in the
release record of the commit that carries it.

Not covered
-----------

* The harness that compares the RTL's egress with the model has no case
  with a marker in the hold. The model's hold rests on the unit tests
  above and the bench run.
* The model still judges a marker whose ``C`` comes one or two cycles
  before a fall, where the RTL leaves it unjudged (specification, (reset)
  row), and it takes a hit whose lock falls two edges after its ``C``.
  Both are as before this change.
* With ``CORR_OFFSETS`` below 40 no run places a marker in the hold.
