Model and harness: state at every edge, and egress over relocks
===============================================================

Record checks/42 left the harness comparing only the edges at which the RTL
enters VERIFY and LOCKED, and no harness case had a relock: every case kept
one alignment to its end, and the egress comparison took the model's first
alignment as lasting to the end of the run. The RTL is unchanged. The
model, its unit tests, the harness and the specification change.

What changed
------------

* Model (``model/fxrx_model.py``). ``shown_states`` gives the state that the
  partition's ``sts_state`` holds after each edge: a hit or a marker decision
  three edges after the edge that samples its ``C`` (``STATE_LATENCY``), a
  fall of ``ing_fec_lock`` one edge after the edge that samples the low
  (``FALL_LATENCY``). The deskew model ends an alignment at a relock with
  egress gaps from the first beat A three or more edges after the edge at
  which ``sts_state`` leaves LOCKED (``LEAVE_TO_GAP``). Before, it ended
  egress as for a lone frame start, from the word after the one holding the
  fall's beat, five to six edges later than the RTL.
* Harness test (``tests/test_model.py``). The lock comparison now also
  compares the RTL's state with ``shown_states`` at every dumped edge. The
  egress comparison splits the RTL's egress into stretches and pairs each
  with one of the model's alignments: its first edge must equal the model's
  (so the model runs at the harness's word phase, beat A sampled at odd
  edges), and valid, frame start and data must equal the model's up to the
  next stretch, including where the alignment ends. The reference latency
  is checked in each alignment.
* The harness's stimulus memory holds 262,144 cycles (was 131,072), and
  its status dump adds the group's ``aligned`` flag, realign count and
  failed attempt count. The test compares the number of alignments and the
  final counts with the model's.
* The deskew model now counts a lone frame start read before the
  read-side confirmation as a failed attempt with ``skew_error``, as the
  specification's deskew controller says. It had returned to the search
  without counting, and ``relocks`` at ``CORR_OFFSETS`` 14 showed it: the
  RTL's failed attempt count was 1, the model's 0, at the gap at ingress
  beat 120,000. A unit test places such a frame start; it fails on the
  earlier model.
* New case ``tests/cases/relocks.json``: interface 0 misses four markers in
  LOCKED; interface 2 misses three, hits one and misses four more; interface
  3 has a one-edge fall and interface 1 a 40-edge fall in LOCKED later on;
  ingress gaps at three points. Offsets 13, 39, 27 and 5 put the interfaces
  in four different groups at ``CORR_OFFSETS`` 10, so each relock there
  hunts through the groups again.
* Model unit tests: the shown state of a fall and of the fourth missed
  marker, and the egress end after a fall at both word phases and both
  parities of the fall's edge.
* Specification: the ``sts_state`` latencies under the lock machine's table,
  and the egress end after a relock in the deskew controller's list.

Runs
----

``python3 -m pytest -q tests/test_model.py tests/test_model_unit.py``: 48
passed (12 harness runs: six cases at ``CORR_OFFSETS`` 40 and 10). The
harness then also runs every case at 14, three groups of which the last
holds 12 offsets, and compares the group's counts. With the model's
failed-attempt count mended, ``python3 -m pytest -q tests/test_model.py
tests/test_model_unit.py`` gives 55 passed in 310 s.

In ``relocks`` the RTL's state equals the model's at every one of 200,087
edges at 40 and 220,055 at 10, with one relock on each interface. At 40 the
first alignment ends at interface 0's fourth missed marker and the second at
a lone frame start that the gap at ingress beat 120,000 puts between the
interfaces' frame starts; at 10 the second ends at interface 3's one-edge
fall. At 14 that gap comes while the controller waits for the confirmation,
so the attempt fails, and the second alignment ends at the fall. Each of the three alignments starts at the model's edge, and the
reference latency is 9 cycles at every frame start in each. From
``compare.txt`` at 40:

.. code-block:: text

   alignment 0: ... egress edges 26995 to 46844; rtl 26995 to 46844
   alignment 1: ... egress edges 100211 to 120178; rtl 100211 to 120178
   alignment 2: ... egress edges 166773 to 199936; rtl 166773 to 199927
   reference latency 9 at edge 160115
   reference latency 9 at edge 166771

The last alignment runs to the end of the stimulus, so the RTL's last beat
precedes the model's open end.

The comparisons were seen to fail on bad inputs, run on copies of the
sources with one line changed:

* The lock machine acting on the fall one edge later (``counted_lock[0]``
  in place of ``fec_lock`` in the (reset) branch): ``lock_falls`` and
  ``relocks`` fail at both settings, for example "relocks: interface 1
  state differs at 1 rows, first at row 135415: rtl 2, model 0". The
  harness of checks/42 also fails it, on interface 1's hits in
  ``lock_falls``.
* Egress not gated at once when the group leaves (``!leave`` taken out of
  ``pass_next`` in ``fxrx_deskew``): ``relocks`` fails at both settings,
  "edge 46845 stream 0 valid rtl 1 model 0" at 40 and "edge 149795 ...
  valid rtl 1 model 0" at 10. ``lock_falls`` passes, since no alignment
  ends in it. No earlier case ends an alignment.
* During development the model ended egress at the next word after the
  fall's beat: ``relocks`` failed with "edge 29985 stream 0 valid rtl 0
  model 1", which set ``LEAVE_TO_GAP``; at word phase 0 the model's
  egress started one edge ahead of the RTL's in ``relocks``, which set the
  harness's word phase.

Not covered
-----------

* GROUP_STATUS's slips, delays and error flags are not dumped, and the
  ``aligned`` flag is compared by its number of rises, not edge by edge.
* The offset groups are compared at 10 and 14, not at the other values
  between 10 and 40, and the sign-off bench (``tb/``) runs at
  ``CORR_OFFSETS`` 40 only.
* A relock through ``realign`` in CONTROL or a ``rst_core_n`` reset is not
  in the harness; the bench runs both.
