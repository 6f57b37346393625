ECO after release 1.2: errored markers in the lock machine
============================================================

Runs of 2026-12-22 in the working tree of commit 405e03f, on the layouts of
release 1.2 as ``make layouts`` rebuilt them from that commit (final DEFs
byte-equal to records fxrx_intf/13 and fxrx/19: MD5 e193c0ca... and
12c348b0...).

The gates
---------

The RTL patch replaces ``marker_beat`` by ``marker_judged = marker_beat &
(slot_hit | !beat_error)`` at the three places where the lock machine judges
a marker. The resynthesized netlist is laid out quite differently from the
release's, so the ECO takes no cone from it. Instead ``scripts/eco_nets.py``
simulates the 355 nets in the fan-in of the lock machine's 45 registers on
16,384 random states and finds the nets by function:

.. code-block:: text

   marker_beat: rewired at net2960, driven by HB1xp67_ASAP7_75t_R, 6 loads
   slot_hit: rewired at net4201, driven by BUFx3_ASAP7_75t_SL, 4 loads
   clean flag: _05010_, output QN of \u_rotate.beat_error$_DFF_P_ (SDFHx2_ASAP7_75t_R)
   reference: 14 of 45 registers change their next state
   load remap4014/A keeps marker_beat; the OA21 gates _05224_, output of remap4015, which reads slot_hit
   loads on keep: 3 _26506_/B remap4005/A remap4014/A
   loads on clean: 3 _33536_/A2 remap4017/B remap4021/B
   gated output _05224_: 1 loads _26508_/B

We tried three patches in turn on the ECO stage's extracted timing, without
derate:

=========================================  ===========================  ===============
patch                                      setup through the new gates  outcome
=========================================  ===========================  ===============
one OA21 on every load of marker_beat      +0.8 ps SS                   taken back
AND2 on three loads, OA21 on remap4014     +25.0 ps SS                  taken back
AND2 on three loads, OA21 after remap4015  +81.3 ps SS                  taken
=========================================  ===========================  ===============

The first patch put slot_hit, which arrives late from the correlator, in
front of the deep frame-beat logic that marker_beat feeds (the release's
path through slot_hit had +88.5 ps). Three loads cannot tell ``marker_beat
& clean`` from ``marker_judged``, because slot_hit masks them further on, so
they take the AND2 of two early signals. The last load needs the OA21, and
the gate goes one cell further, after ``remap4015``, which reads slot_hit
itself. Slot_hit then passes one gate more than before. A first placement of
that gate 25 um away, pulled by the beat_error flop, gave -57.4 ps, so each
gate now goes beside the net that it splices.

``make eco-fxrx_intf-equiv-final`` proved the routed ECO netlist equal to the
patched RTL (EQUIVALENT, exit 0). The release's routed netlist against the
patched RTL ended INCONCLUSIVE (exit 2), so that check does not pass an
unpatched netlist.

The stage
---------

``flow/fxrx_intf/eco_lock.tcl`` (reports/eco_lock.rpt):

.. code-block:: text

   gate eco_marker_clean AND2x2_ASAP7_75t_R at 18.954 59.13 MX
   gate eco_gated_judge OA21x2_ASAP7_75t_SL at 22.518 59.67 MX
   fillers removed: 2 (FILLER_215_331 FILLER_217_397)
   fillers added: 2 (FILLER_217_404 FILLER_ASAP7_75t_SL, FILLER_217_406 FILLERxp5_ASAP7_75t_SL)
   start cells moved: 0
   router violations: 0
   release: worst setup 29.1 ps at SS, worst hold 4.1 ps at FF
   after the change: worst setup 29.1 ps at SS, worst hold 4.10 ps at FF;
     through the new gates, setup 81.3 ps at SS and hold 82.8 ps at FF

The stage takes 16 s, detailed routing included. The LEF written from the ECO
database equals the release's (``reports/lef.diff`` is empty).

Partition sign-off
------------------

``signoff run signoff/fxrx_intf_eco.toml -j 8``, 11:13 to 11:28, without
``--record``: 28 checks pass, and ``record`` fails because the configuration
has no recorded figures yet (no row in runs/signoff.csv).

========================  =======================  ==========================
figure                    release 1.2 (fxrx_intf)  ECO (fxrx_intf_eco)
========================  =======================  ==========================
setup slack, SS           +35.985 ps               +35.985 ps
hold slack, FF            +2.794 ps                +2.794 ps
power                     20.5295 mW               20.529 mW
cell area                 4,303.11 um2             4,303.30 um2
wire length               201,961 um               202,023 um
IR drop                   0.37%                    0.372%
frozen                    (none)                   6 of 6 kept, 0 changes
cells added / removed     (none)                   2 / 0, moved 0, resized 0
nets rerouted             (none)                   6
bench                     workload 1,599.038,      1,599.038 bits per cycle,
                          latency 9, spread 0      latency 9, spread 0
mutants                   (record fxrx_intf/13)    96.7%, control 100%
========================  =======================  ==========================

The frozen check counts no filler among the placed cells. Listed under
``frozen.except``, the two removed fillers failed it ("2 frozen.except names
that match no change"), so they stand in the configuration's comment.

The top
-------

The top's DEF is release 1.2's (``make eco-fxrx-kept`` compares it byte for
byte, and fails on a copy with one instance renamed). Its netlist,
synthesized again from the patched copy, equals the release's (``cmp`` in
the ECO top's synthesis rule). The frozen check refused a start DEF equal
to the final one ("frozen.start is the final layout itself"), so the top's
table starts from the release's routed netlist and keeps ports, netlist,
clock tree and logic (4 of 4 items, 0 changes).

Not run here
------------

* The top's whole sign-off on the ECO configuration ran after this record was
  written; its outcome is in the closing lines of the session's record.
* ``make eco-checks-routed`` (the project's checks of the ECO hierarchy),
  the release run of ``make signoff`` from a clean checkout and
  ``signoff run --release`` on both ECO configurations.
* CI on a clean clone with the ECO step, and the command's mutant check of
  the ECO configuration in CI.

Top sign-off
------------

``signoff run signoff/fxrx_eco.toml -j 10``, 14:15 to 15:05, without
``--record``: 29 checks pass (frozen 4 of 4, goals, equiv, rtl, slack,
power, ir, drc, lvs, gatesim, mutants among them). ``levels`` fails, because
it reads the partition's ECO run, whose verdict is FAIL on ``record`` alone,
and ``record`` fails because the configuration has no recorded row yet.
