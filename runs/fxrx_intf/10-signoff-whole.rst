Partition: release run, SIGNOFF OPEN on the rtl check's register pairing
==========================================================================

``make signoff`` from a clean checkout of commit f986959 (build folder empty
at the start), partition run ``signoff run signoff/fxrx_intf.toml --record
-j 12`` from 06:31 to 06:58, on the layout that the same run built at six
threads (the partition of runs/fxrx_intf/09, with scan_in's minimums from
the lockup latches).

.. code-block:: text

   PASS  lock, size, structure, design, placement, grid, crossings, equiv,
         parasitics, electrical (13 of 13), slack (30 of 30), corners, routing,
         lvs, exceptions, clocks (16 of 16), constrained, sdc, power, bench
         (17 of 17), ir, coverage, drc, gatesim (24 of 24), mutants, goals
   ERROR rtl    nothing behind [[retimed]] changed in the random cycles (u_corr.hit[5])
   SIGNOFF FAIL fxrx_intf (not signed off): 26 passed; failed: rtl

The first attempt of the same commit's files (06:08, stopped after the
partition's run) had no ``[[retimed]]`` entry, and rtl failed there:

.. code-block:: text

   FAIL  rtl          4 of 5 items passed, 813 s
         fail registers: 1 of 5017 registers' next states differ from the RTL: u_corr.hit[5]
         note: 1 registers of the RTL have no partner: u_corr.part_count[5][19]
         note: 3 registers of the final netlist have no partner: scan_lockup_0_0, scan_lockup_1_1, u_corr.part_count[5][0][4]

The netlist holds all twenty registers of ``part_count[5]`` under their RTL
names (``[5][part][bit]``), and the routed netlist is proved equal to the RTL
by ``make fxrx_intf-equiv-final`` (06:59, EQUIVALENT, registers free,
``scan_en`` held at 0), beside the command's own ``equiv`` of the final
netlist against the synthesized one (5 of 5). The ``[[retimed]]`` entry that
the check suggests cannot serve, since its random runs never move
``u_corr.hit[5]``. The entry was removed and the check stands as a
``tool:`` row in ``signoff/pending`` (commit e8bf7fa). The record of that
row's run (``--only rtl``) is below.

Figures (report.json of the 06:31 run; recorded in runs/signoff.csv):

===========================  ===============================================
figure                       value
===========================  ===============================================
setup slack                  +37.7 ps func SS (ing_data[5]), +224 ps FF
hold slack                   +8.3 ps func FF (ing_data[389]), +26.7 ps SS
clock slew / port skew       27.3 ps TT / 5.0 ps clk_core (SS)
clock arrival (mean, SS)     168.7 ps clk_core, 150.1 clk_div2, 142.8 clk_div4
power / IR drop              20.93 mW / 0.40% (2.81 mV, VSS)
mutants                      29 of 30 all (one more proved equivalent),
                             20 of 20 control
coverage                     100% lines, 96.8% branches
cells                        22,713 logic, 30,323 placed, 5,018 registers
cell area / utilization      4,342.6 um2 / 59.7% (record 08: 60.6%)
die area                     7,719.5 um2 (goal at most 7,760)
exceptions                   5, one multicycle, 402 endpoints excepted
DRC / router violations      0 / 0
wire length                  205,847 um
===========================  ===============================================

With the ``tool:`` row (commit e8bf7fa), ``signoff run
signoff/fxrx_intf.toml --only rtl`` on the same layout (07:02, 386 s)
ends as the row says:

.. code-block:: text

   OPEN  rtl          4 of 5 items passed, 386 s
         fail registers: 1 of 5017 registers' next states differ from the RTL: u_corr.hit[5] [open: tool: ...]
         note: 3 registers of the final netlist have no partner: scan_lockup_0_0, scan_lockup_1_1, u_corr.part_count[5][0][4]
   SIGNOFF PARTIAL fxrx_intf (not signed off): 0 passed; open: rtl

The whole run was then repeated at commit e8bf7fa on the same layout
(``signoff run signoff/fxrx_intf.toml --record -j 12``, 08:02 to 08:29), so
that the top's ``levels`` check reads a run with the row:

.. code-block:: text

   OPEN  rtl          4 of 5 items passed, 1165 s
   PASS  mutants      2 of 2 items passed, 1490 s
   SIGNOFF OPEN fxrx_intf (not signed off): 26 passed; open: rtl

Its 18 recorded figures equal those of the 06:31 run.

Release bars
------------

``signoff run signoff/fxrx_intf.toml --release`` on the same layout (commit
e8bf7fa's files, 08:41 to 09:05), where nothing may be open:

.. code-block:: text

   FAIL  rtl          4 of 5 items passed, 1075 s
         fail registers: 1 of 5017 registers' next states differ from the RTL: u_corr.hit[5] [open: tool: ...]
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL fxrx_intf (not signed off): 27 passed; failed: rtl

The record check compared the run's figures with runs/signoff.csv and found
all 20 within their bounds. The top's release run was not made: its IR row
is open on the same kind of fault and its ``levels`` check follows the
partition, so its verdict cannot be PASS either.
