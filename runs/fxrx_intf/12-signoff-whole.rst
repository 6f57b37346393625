Partition: release run of e8d5f84, SIGNOFF PASS
===============================================

``make signoff`` from a clean checkout of commit e8d5f84 (build folder
empty at the start, six flow threads), started at 22:29 on 2026-12-21;
partition run ``signoff run signoff/fxrx_intf.toml --record -j 12`` from
about 22:50 to 23:15. The partition's layout inputs differ from release 1.0
only in the declaration of ``part_count`` (commit 3331de2), so synthesis
names its registers ``u_corr.part_count[SLOT][BIT]``. Its final DEF (MD5
e193c0ca8e0a52a1d71546e8afc8547a) equals that of the trial build of the same
files.

.. code-block:: text

   PASS  placement, grid, design, size, structure, crossings, parasitics,
         electrical (13 of 13), slack (30 of 30), corners, bench (17 of 17),
         equiv, coverage, lvs, routing, exceptions, clocks (16 of 16),
         constrained, sdc (22 of 22), power, rtl (6 of 6), ir, drc,
         gatesim (24 of 24), mutants, goals
   N/A   lock (no locked limits beside the clean checkout), frozen, rebuilt,
         antenna, macros, levels, faults, record
   SIGNOFF PASS fxrx_intf: 26 passed

The rtl check passes. Its ``rtl/points.txt`` pairs every register by name:
the only lines that are not ``undecided`` are the two lockup latches that
scan inserts (``only in the final netlist: scan_lockup_0_0``,
``scan_lockup_1_1``). In release 1.0 the same file also held
``only in the RTL: u_corr.part_count[5][19]``, ``only in the final netlist:
u_corr.part_count[5][0][4]`` and ``unmatched registers u_corr.hit[5]``. The
840 ``undecided`` registers (800 of ``part_count``, 40 of ``hit``) are paired
by name and rest on the check's 20,000 random cycles, as its note says
("not a full proof: 840 of 15984 compare points rest on 20000 random
cycles"); in release 1.0 there were 838 of them plus the four unpaired. The
row ``fxrx_intf:rtl:registers`` left ``signoff/pending`` in commit 8dce8d6,
after the same verdict on the trial build. The command reads the pending
row's absence as nothing to excuse.

Figures (report.json of this run; ``--record`` wrote them to runs/signoff.csv):

===========================  ===============================================
figure                       value (release 1.0, record 11, in brackets)
===========================  ===============================================
setup slack                  +36.0 ps func SS (+37.7)
hold slack                   +2.8 ps func FF, ing_data[370] to
                             current_data[370] (+8.3)
power / IR drop              20.53 mW (20.93) / VDD 0.32%, VSS 0.37% (0.40%)
clock slew, TT               28.6 ps (27.3)
cells (synthesis)            22,722 (22,722)
cell area / outline          4,303.1 um2 (4,342.6) / 7,719.5 um2
wire length                  201,961 um (205,847)
===========================  ===============================================

The hold figure is a port path at FF, against the partition's 0 ps input
hold budget; flat timing of the hierarchy on this layout gives +2.8 ps at
worst at FF (record checks/25).
