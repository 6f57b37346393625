Top: release run of 8edf17f, SIGNOFF PASS
=========================================

``make signoff`` from a clean checkout of commit 8edf17f (build folder empty
at the start, six flow threads, locked limits beside the checkout) started
at 03:36 on 2026-12-22. It built both layouts (the top's from 03:39 to
03:51), the partition's run ended SIGNOFF PASS (record fxrx_intf/13), and the
top's run ``signoff run signoff/fxrx.toml --record -j 12`` went from about
04:08 to 04:55, followed by ``make checks-routed`` (record checks/29), which
ended at 04:57. Beside it ran only timing sessions of up to three threads
(the early checks of records checks/28 and checks/29). The top's final DEF
has MD5
12c348b0488f1ea8e38cd548c90c0388.

The top's layout differs from release 1.1 (record fxrx/18) in the clock
tree hook alone: two BUFx2 cells in front of the scan input of each divided
clock mux (record checks/28). The flow's report of the hook:

.. code-block:: text

   [INFO FLW-0998] div2 at slow: functional input 87.1 ps after the clk_core mux's, scan input 57.4 ps after it with 2 delay buffers.
   [INFO FLW-0998] div2 at fast: functional input 38.9 ps after the clk_core mux's, scan input 29.6 ps after it with 2 delay buffers.
   [INFO FLW-0998] div4 at slow: functional input 87.4 ps after the clk_core mux's, scan input 57.4 ps after it with 2 delay buffers.
   [INFO FLW-0998] div4 at fast: functional input 39.2 ps after the clk_core mux's, scan input 29.6 ps after it with 2 delay buffers.
   [INFO FLW-0912] ECO: 52 registers under 10 ps of capture hold slack (worst -32.6 ps at u_ring.reg_address[7]$_DFFE_PP_/D (fast)), 115 delay cells.
   [INFO FLW-0913] ECO: after the change, capture hold 3.0 ps at worst, at u_ring.reg_address[6]$_DFFE_PP_/D (fast); 0 top registers miss.

On the routed layout (the flow's extraction, the partition's views) the
divided clocks reach the partitions' pins 11.6 to 12.5 ps earlier against
clk_core in a capture cycle than in func at FF, and 35.0 to 36.6 ps earlier
at SS; on release 1.1 they came 37.6 ps earlier at FF on the path that
missed.

.. code-block:: text

   PASS  lock, size, structure, placement, design, bench (17 of 17),
         crossings (9 of 9), coverage, grid, parasitics, electrical (13 of 13),
         slack (42 of 42), corners, rtl (6 of 6), equiv (6 of 6),
         macros (11 of 11), gatesim (24 of 24), power, lvs, ir, routing,
         clocks (16 of 16), exceptions, constrained, sdc (22 of 22), mutants,
         drc, levels, goals (4 of 4)
   N/A   rebuilt, frozen, antenna, faults, record (18 figures written)
   SIGNOFF PASS fxrx: 29 passed

``levels`` reads the partition's run of the same checkout, which passed.

.. code-block:: text

   pass drop/VDD: 1.0656 % (at most 1.5), 7.46 mV at u_intf1 (80.538, 186.438)
   pass drop/VSS: 1.0706 % (at most 1.5), 7.49 mV at u_intf2 (80.538, 113.67)
   slack setup/func/SS 0 ns (at least 0), u_intf0/scan_out[0] to scan_entry_1_0/D
   slack hold/func/FF 0.009105 ns (at least 0), u_xbar.g_column[1].u_column.egress[113]$_DFF_P_/QN to u_xbar.g_column[2].u_column.egress[104]$_DFF_P_/SI
   slack hold/shift/SS 0.017151 ns (at least 0), u_xbar.g_column[0].u_column.egress[391]$_DFF_P_/QN to u_xbar.g_column[0].u_column.egress[298]$_DFF_P_/SI
   slack output_hold/shift/SS 0.21636 ns (at least 0), u_intf3/scan_out[2] to scan_out[2]
   clocks slew/func/TT 42.403 ps (at most 60), u_xbar.g_column[2].u_column.hold[251]$_DFF_P_/CLK; 0 of 5106 pins over
   clocks port_skew/shift/SS/clk_scan 0.033339 ns (at most 0.5), u_oam.lost_count[5]$_DFF_P_/CLK at 0.4347, mean 0.4681

The func setup slack of 0 ps is a lockup latch that borrows, as before. The
shift mode's port skew fell from 74.5 to 33.3 ps, because the clk_div4
registers of the OAM block now take clk_scan about as late as in func
against the clk_core registers.

===========================  ===============================================
figure                       value (release 1.1, record fxrx/18, in brackets)
===========================  ===============================================
setup slack                  0 ps func SS (latch borrowing), +107.5 ps TT
                             (+117.4), +178.4 ps FF (+177.3), +1,401 ps
                             shift SS (+1,460)
hold slack                   +9.1 ps func and shift FF (+9.0), +17.2 ps
                             func SS (+23.4), +17.2 ps shift SS (+7.5)
clock slew, TT               42.4 ps (39.6)
port skew, shift SS          33.3 ps clk_scan (74.5)
clock arrival, mean          clk_core 473.3 SS, 353.1 TT, 288.6 FF ps;
                             clk_scan 468.1 SS, 348.9 TT, 283.9 FF ps
                             (clk_scan 454.7, 339.6, 276.9)
power                        179.20 mW at TT (179.13), SRAMs and partitions
                             134.74 mW, leakage 2.38 mW
IR drop                      1.0656% VDD, 1.0706% VSS (the same)
mutants                      26 of 30 all, 19 of 20 control; survivors 4, 5,
                             7, 23, 106 (as before)
coverage                     100% lines, 98.2% branches
cells                        19,886 logic, 58,606 placed (58,666)
cell area / utilization      7,885.7 um2 (7,878.1) / 52.5%
die area                     125,062.7 um2 (goal at most 125,700)
exceptions                   14, 8,578 endpoints excepted
DRC / router violations      0 / 0
wire length                  1,636,143 um (1,639,750)
===========================  ===============================================

The ``--record`` of this run wrote its figures to runs/signoff.csv,
committed with this record. Placed cells are counted as the SLVT tally
counts them (record checks/29).
