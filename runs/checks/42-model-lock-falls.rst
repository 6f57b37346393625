Model and harness: falls of the lock near a count, the hunt hold, and four offset groups
========================================================================================

Record checks/40 left three gaps between the reference model and the RTL's
lock machine: the model judged a marker whose ``C`` came one or two cycles
before a fall of ``ing_fec_lock`` and took a hunt hit whose lock fell two
edges after its ``C``, where the specification's (reset) row and the RTL do
neither; no harness case placed a marker in the hold at the start of a hunt;
and no run compared the model with the RTL at ``CORR_OFFSETS`` below 40. The
RTL and the specification are unchanged. The model, its unit tests and the
harness change.

What changed
------------

* Model (``model/fxrx_model.py``). It decides a hit or a marker at the
  cycle that samples its ``C``, and the RTL two edges later, when the count
  leaves the correlator. The model now looks at the lock flag of those two
  edges: a marker is judged only when the lock is high at both; a hunt hit
  is taken only when the lock is high two edges after ``C``; and a one-edge
  fall between a hunt hit's ``C`` and that edge comes while the machine
  still hunts, so it neither ends the new VERIFY nor starts a hold.
  ``build_ingress`` takes two new case keys: ``lock_falls`` (the lock low
  for some edges, counted in cycles from the ``C`` of a frame's marker) and
  ``marker_copies`` (the marker pattern at another offset, its ``C`` some
  valid beats after a frame's marker).
* Model unit tests (``tests/test_model_unit.py``): a fall one edge, two
  edges and one edge for two cycles after the marker that would end VERIFY
  (not judged, no relock, lock three frames later), a fall three edges
  after it (judged, one relock: the boundary), a one-edge fall one edge
  after a hunt hit (hit taken, lock at frame 2) and two edges after it (hit
  not taken, lock at frame 3).
* Harness (``tests/harness/fxrx_harness.sv``, ``tests/test_model.py``).
  With ``+status`` the harness dumps the four partitions' ``sts_state`` and
  relock counts at every edge. The test now compares, for each interface,
  the edges at which the RTL enters VERIFY and LOCKED with the model's hits
  and locks three rows later (``STATE_LATENCY``), and the relock counts,
  before it compares egress and OAM words. It runs each case twice: on the
  RTL as it stands (``CORR_OFFSETS`` 40) and on a copy of ``fxrx_intf.sv``
  in the build folder whose ``CORR_OFFSETS`` default is 10, the fewest
  that the RTL allows, with the model set alike. Errors and misses that a
  case places after the lock move by the three extra hunt frames at 10;
  cases whose offsets all lie in group 0 keep them in place
  (``group_shift``).
* Two harness cases. ``lock_falls``: interface 0 falls one edge after the
  marker that ends VERIFY, interface 1 one edge after its first hunt hit,
  interface 2 two edges after it, interface 3 two edges after the marker
  that ends VERIFY. ``hunt_hold``: interfaces 0 and 1 miss the marker of
  frame 1 in VERIFY and get a marker copy whose ``C`` is 2 and 4 beats
  later (in and after the hold); interfaces 2 and 3 fall for one edge in
  the middle of frame 1 in VERIFY and get a copy whose ``C`` is 1 and 2
  beats after the fall (in and after the hold). All offsets lie in group
  0, so both settings run the same scenarios.

Runs
----

``python3 -m pytest -q tests/test_model_unit.py``: 31 passed. With the
model of 30586e0 (only the new case keys added), 5 of the 6 new tests fail;
the boundary test passes on both.

``python3 -m pytest -q tests/test_model.py``: 10 passed in 84 s (five
cases, each at ``CORR_OFFSETS`` 40 and 10; each harness build takes about
20 s). In every case the hits taken, the locks and the relocks of all four
interfaces equal the model's at a latency of three rows, at both settings,
and egress and OAM words compare as before. From ``compare.txt``:

.. code-block:: text

   corr40/lock_falls  interface 0: 2 hits taken, 1 locks and 0 relocks as the model
                      interface 3: 2 hits taken, 1 locks and 0 relocks as the model
   corr40/hunt_hold   interface 1: 3 hits taken, 1 locks and 0 relocks as the model
                      interface 3: 3 hits taken, 1 locks and 0 relocks as the model
   corr10/skew_gaps_errors: model reference 3, delay [56, 36, 16, 0],
                      crossbar [2, 1, 3, 0], egress from edge 40236

The new comparison was seen to fail on bad inputs:

* the model of 30586e0: ``lock_falls`` fails at 40 with "interface 0 locks
  at rtl rows [33528], model [13560, 33528]";
* the model without the hunt hold: ``hunt_hold`` fails at both settings
  with "interface 0 hits taken at rtl rows [248, 13560], model [248, 6906,
  20216]";
* the harness built without the ``CORR_OFFSETS`` change (the RTL at 40,
  the model at 10): all four earlier cases fail on the hits taken, for
  example "r1_lock_order: interface 1 hits taken at rtl rows [6964], model
  [13620]".

Not covered
-----------

* The harness compares the entries into VERIFY and LOCKED and the relock
  counts, not the state at every edge: a fall reaches the RTL's state two
  cycles before the model's, so their state traces differ around falls by
  construction.
* The offset groups are compared at 10 alone, not at the other values
  between 10 and 40 (20 and 30 give two groups, 14 gives three with a
  short last group).
* The sign-off bench (``tb/``) runs at ``CORR_OFFSETS`` 40 only.
