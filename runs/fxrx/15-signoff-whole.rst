Top: release run, clock slew closed, IR open on the command's feed node
========================================================================

``make signoff`` from a clean checkout of commit f986959, top run
``signoff run signoff/fxrx.toml --record -j 12`` from 06:58 to 07:58, on
the layout that the same run built at six threads (the clock tree of
runs/fxrx/14, the ECO stage with its hold pass and the ingress buffers'
SLVT flavour).

.. code-block:: text

   PASS  lock, size, structure, design, placement, bench (17 of 17),
         crossings, coverage, grid, parasitics, equiv, electrical (13 of 13),
         slack (42 of 42), corners, macros, rtl (6 of 6), gatesim (24 of 24),
         power, lvs, routing, exceptions, clocks (16 of 16), constrained, sdc,
         mutants, drc, goals (4 of 4)
   OPEN  ir           0 of 2 items passed
   FAIL  levels       0 of 1 items passed
         fail fxrx_intf: /var/cache/fxrx/final/signoff/fxrx_intf/report.json says FAIL
   SIGNOFF FAIL fxrx (not signed off): 27 passed; failed: levels; open: ir

``levels`` failed on the partition's run of the same ``make signoff``,
which had ended in an error of its rtl check (runs/fxrx_intf/10). Once the
partition's run was repeated with the rtl check's ``tool:`` row (SIGNOFF
OPEN), ``signoff run signoff/fxrx.toml --only levels`` (08:30) gave:

.. code-block:: text

   OPEN  levels       0 of 1 items passed, 22 s
         fail fxrx_intf: build/signoff/fxrx_intf/report.json says OPEN [open: listed at the block's level]

The top's release figures therefore stand at 27 checks passed and two open,
both on faults of the command. The clock slew item of record 13 is closed:

.. code-block:: text

   clocks slew/func/TT 38.466 ps (at most 60), u_xbar.g_column[1].u_column.hold[66]$_DFF_P_/CLK; 0 of 5106 pins over

The IR item is the command's single feed node for each partition, as in
record 13 (``tool:`` row; runs/checks/14):

.. code-block:: text

   ir drop/VDD 2.6697 % (at most 1.5), 18.7 mV at u_intf0 (80.538, 258.774)
   ir drop/VSS 2.7573 % (at most 1.5), 19.3 mV at u_intf3 (80.538, 41.334)

Timing
------

The func setup slack of 0 ps is a lockup latch that borrows: the path from
``u_intf0/scan_out[2]`` (a partition's last scan flop, launched on the rising
clk_core edge) to ``scan_entry_1_2/D``, a latch on the top's clk_core tree
that is transparent while the clock is low. The timer lets the path take
time from the latch's open phase and reports slack 0 for it. The latch
feeds only the next chain segment's scan input, which scan_en deselects in
func mode, so nothing functional waits on it. The worst slack of each kind
of endpoint is in runs/checks/16.

===========================  ===============================================
figure                       value
===========================  ===============================================
setup slack                  0 ps func SS (latch borrowing), +1,527 ps shift
hold slack                   +2.5 ps func and shift FF, +21.4 ps func SS
recovery / removal, SS       +285 ps / +312 ps (divided_held's clears)
clock slew, TT               38.5 ps (record 13: 61.3 ps, 19 pins over)
port skew, SS                12.7 ps clk_core, 12.3 ps clk_div4
power                        227.28 mW (partitions and SRAMs 184.29 mW)
mutants                      26 of 30 all (4 more proved equivalent),
                             19 of 20 control
coverage                     100% lines, 98.2% branches
cells                        19,886 logic, 57,851 placed, 5,072 registers
cell area / utilization      7,622.1 um2 / 52.3%
die area                     125,062.7 um2 (goal at most 125,700)
exceptions                   14, 8,578 endpoints excepted
DRC / router violations      0 / 0
wire length                  1,633,258 um
===========================  ===============================================
