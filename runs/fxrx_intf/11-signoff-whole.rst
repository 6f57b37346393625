Partition: release run of 34d370c, SIGNOFF OPEN on the rtl check's register pairing
===================================================================================

``make signoff`` from a clean checkout of commit 34d370c (build folder empty
at the start, six flow threads), partition run ``signoff run
signoff/fxrx_intf.toml --record -j 12`` from 11:58 to 12:18. The partition's
flow inputs are those of commit f986959, and its layout came out with the
figures of record fxrx_intf/10.

.. code-block:: text

   PASS  lock, grid, size, structure, design, crossings, equiv, parasitics,
         electrical (13 of 13), slack (30 of 30), corners, lvs, routing,
         bench (17 of 17), coverage, exceptions, clocks (16 of 16),
         constrained, sdc (22 of 22), drc, gatesim (24 of 24), power, ir,
         mutants, goals
   OPEN  rtl          4 of 5 items passed, 849 s
   SIGNOFF OPEN fxrx_intf (not signed off): 26 passed; open: rtl

The rtl check was tried again under the same command (signoff 1.6d) and
fails as the ``tool:`` row in ``signoff/pending`` says. Its stand-in,
``make fxrx_intf-equiv-final`` (the routed netlist against the RTL, with
``scan_en`` held at 0 and registers free), ran on this layout at 13:38 and
proved the two equal in 82 s.

.. code-block:: text

   fail registers: 1 of 5017 registers' next states differ from the RTL: u_corr.hit[5]
   note: 1 registers of the RTL have no partner: u_corr.part_count[5][19]
   note: 3 registers of the final netlist have no partner: scan_lockup_0_0, scan_lockup_1_1, u_corr.part_count[5][0][4]

Figures (report.json of this run; ``--record`` left runs/signoff.csv
unchanged, since every figure equals record fxrx_intf/10's):

===========================  ===============================================
figure                       value
===========================  ===============================================
setup slack                  +37.7 ps func SS
hold slack                   +8.3 ps func FF
power / IR drop              20.93 mW / 0.40% (2.81 mV)
mutants                      96.7% all, 100% control
coverage                     100% lines, 96.8% branches
cells                        22,722 synthesized, 30,323 placed, 5,018 registers
cell area / utilization      4,342.6 um2 / 59.7%
die area                     7,719.5 um2 (goal at most 7,760)
DRC / router violations      0 / 0
wire length                  205,847 um
bench                        1,599.038 payload bits per cycle, latency 9 cycles,
                             spread 0
===========================  ===============================================
