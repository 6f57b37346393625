Top: release run of 34d370c, open only on the command's IR feed node and the partition's row
============================================================================================

``make signoff`` from a clean checkout of commit 34d370c (build folder empty
at the start, six flow threads), top run ``signoff run signoff/fxrx.toml
--record -j 12`` from 12:18 to 13:22, on the layout that the same run built
(the ECO stage of record fxrx/16, with the egress hold pass, and the clock
delay chains tuned to the end at global route). Its layout has the clock
report of trial b in record fxrx/16.

.. code-block:: text

   PASS  lock, size, placement, structure, design, bench (17 of 17), grid,
         crossings (9 of 9), coverage, parasitics, electrical (13 of 13),
         slack (42 of 42), corners, macros, rtl (6 of 6), equiv (6 of 6),
         gatesim (24 of 24), power, lvs, routing, exceptions,
         clocks (16 of 16), constrained, sdc (22 of 22), mutants, drc,
         goals (4 of 4)
   OPEN  ir           0 of 2 items passed, 1940 s
   OPEN  levels       0 of 1 items passed, 0 s
         fail fxrx_intf /var/cache/fxrx/rel/signoff/fxrx_intf/report.json says OPEN
   SIGNOFF OPEN fxrx (not signed off): 27 passed; open: ir, levels

Both open checks rest on ``tool:`` rows. ``levels`` reads the partition's
run of the same ``make signoff`` (record fxrx_intf/11), which is open on its
rtl check alone. The IR check was tried again and still feeds each
partition's current into one node:

.. code-block:: text

   fail drop/VDD 2.6697 % (at most 1.5), 18.7 mV at u_intf0 (80.538, 258.774)
   fail drop/VSS 2.7573 % (at most 1.5), 19.3 mV at u_intf3 (80.538, 41.334)
   note static, with ideal supplies: VDD over its 19 pin shapes on M9; VSS over its 19 pin shapes on M9

``make ir-fxrx`` stands in for it (record checks/19): 1.152% in the top's
grid and 1.554% with the partition's own drop, against 1.5% and 3%.

Timing
------

The func setup slack of 0 ps is again a lockup latch that borrows
(``u_intf0/scan_out[2]`` to ``scan_entry_1_2/D``, see record fxrx/15). The
worst register and SRAM paths are in record checks/19 (+24.2 ps and +65.1
ps at SS).

.. code-block:: text

   slack setup/func/SS 0 ns (at least 0), u_intf0/scan_out[2] to scan_entry_1_2/D
   slack hold/func/SS 0.021428 ns (at least 0), u_xbar.g_column[0].u_column.egress[88]$_DFF_P_/QN to u_xbar.g_column[1].u_column.egress[77]$_DFF_P_/SI
   slack output_hold/func/SS 0.12499 ns (at least 0), u_xbar.g_column[0].u_column.egress[280]$_DFF_P_/QN to egr8_data[76]
   clocks slew/func/TT 39.317 ps (at most 60), u_xbar.g_column[1].u_column.hold[66]$_DFF_P_/CLK; 0 of 5106 pins over

===========================  ===============================================
figure                       value (record fxrx/15 in brackets)
===========================  ===============================================
setup slack                  0 ps func SS (latch borrowing), +97.5 ps TT,
                             +175.1 ps FF, +1,530 ps shift SS
hold slack                   +2.5 ps func and shift FF (+2.5), +21.4 ps SS
recovery / removal, SS       +284.7 ps / +311.3 ps (divided_held's clears)
clock slew, TT               39.3 ps (38.5)
port skew, SS                13.7 ps clk_core (12.7), 12.6 ps clk_div4
clock arrival, mean          clk_core 491.4 SS, 368.0 TT, 301.1 FF ps;
                             clk_scan 482.4 SS, 295.5 FF ps
power                        227.37 mW at TT (227.28), SRAMs and partitions
                             184.28 mW, leakage 2.34 mW
mutants                      26 of 30 all (4 more proved equivalent),
                             19 of 20 control; survivors 4, 5, 7, 23, 106
coverage                     100% lines, 98.2% branches
cells                        19,886 logic, 58,476 placed (57,851), 625 of
                             them egress hold cells of the ECO stage
cell area / utilization      7,667.6 um2 (7,622.1) / 52.3%
die area                     125,062.7 um2 (goal at most 125,700)
exceptions                   14, 8,578 endpoints excepted
DRC / router violations      0 / 0
wire length                  1,630,201 um (1,633,258)
===========================  ===============================================

The ``--record`` of this run wrote four changed figures to runs/signoff.csv
(cell area, hold slack, power and wire length), committed with this record.
Survivor 4 is caught by ``make bench-mutant`` (record checks/18), whose run
is too long for the command's bench.
