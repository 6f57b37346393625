Top: release run of e8d5f84, SIGNOFF PASS
=========================================

``make signoff`` from a clean checkout of commit e8d5f84 (build folder empty
at the start, six flow threads) started at 22:29 on 2026-12-21. It built
both layouts, and the partition's run ended SIGNOFF PASS (record
fxrx_intf/12). The top's run started at about 23:15; at 23:22, while CI ran
in a second clone on the same machine (record checks/26), the kernel ran out
of memory and killed the sign-off command after its ``corners`` check, so
that ``make signoff`` went on to the project's checks without the top's
report. The top's run was then made again alone, in the same checkout and on
the same layout: ``signoff run signoff/fxrx.toml --record -j 14``, 00:08 to
00:54 on 2026-12-22, followed by ``make checks-routed`` (record checks/25).
The top's final DEF (MD5 f8ef26246bcecc9ed1b87e3fd8e14f3e) equals that of
the trial build of the same files.

.. code-block:: text

   PASS  lock, size, structure, placement, design, bench (17 of 17),
         crossings (9 of 9), grid, coverage, parasitics, electrical (13 of 13),
         slack (42 of 42), corners, rtl (6 of 6), macros (11 of 11),
         equiv (6 of 6), gatesim (24 of 24), power, lvs, ir, routing,
         exceptions, clocks (16 of 16), constrained, sdc (22 of 22), mutants,
         drc, levels, goals (4 of 4)
   N/A   frozen, antenna, rebuilt, faults, record (18 figures written)
   SIGNOFF PASS fxrx: 29 passed

``levels`` reads the partition's run of the same checkout, which passed.
The IR check passes on both rails with each partition drawing its own run's
20.53 mW (record checks/23):

.. code-block:: text

   pass drop/VDD: 1.0656 % (at most 1.5), 7.46 mV at u_intf1 (80.538, 186.438)
   pass drop/VSS: 1.0706 % (at most 1.5), 7.49 mV at u_intf2 (80.538, 113.67)

Locked limits lay beside the checkout for this run, so ``lock`` compared
them and passed.

Timing
------

The func setup slack of 0 ps is a lockup latch that borrows, as in record
fxrx/15 (``u_intf0/scan_out[0]`` to ``scan_entry_1_0/D``). The worst hold in
shift at SS is now the ring's input ``ring_in[6]`` into ``u_ring.word[6]``
(+7.5 ps), since the ring registers take clk_scan at the mean arrival
instead of 200 ps before it; the worst output hold in shift is
``scan_out[0]`` at +220.8 ps, so ``ring_out`` no longer needs the shift
mode's 300 ps output allowance.

.. code-block:: text

   slack setup/func/SS 0 ns (at least 0), u_intf0/scan_out[0] to scan_entry_1_0/D
   slack hold/func/FF 0.009032 ns (at least 0), u_xbar.g_column[0].u_column.egress[7]$_DFF_P_/QN to u_xbar.g_column[0].u_column.egress[49]$_DFF_P_/SI
   slack hold/shift/SS 0.007474 ns (at least 0), ring_in[6] to u_ring.word[6]$_DFF_P_/D
   clocks slew/func/TT 39.57 ps (at most 60), u_xbar.g_column[1].u_column.hold[244]$_DFF_P_/CLK; 0 of 5106 pins over
   clocks port_skew/shift/SS/clk_scan 0.074479 ns (at most 0.5), u_oam.lost_count[0]$_DFF_P_/CLK at 0.3802, mean 0.4547

===========================  ===============================================
figure                       value (release 1.0, record fxrx/17, in brackets)
===========================  ===============================================
setup slack                  0 ps func SS (latch borrowing), +117.4 ps TT,
                             +177.3 ps FF, +1,460 ps shift SS (+1,530)
hold slack                   +9.0 ps func and shift FF (+2.5), +23.4 ps
                             func SS (+21.4), +7.5 ps shift SS (+21.4)
clock slew, TT               39.6 ps (39.3)
port skew, shift SS          74.5 ps clk_scan (201.9)
clock arrival, mean          clk_core 471.2 SS, 352.0 TT, 288.1 FF ps;
                             clk_scan 454.7 SS, 339.6 TT, 276.9 FF ps
power                        179.13 mW at TT (227.37), SRAMs and partitions
                             134.73 mW, leakage 2.38 mW
IR drop                      1.0656% VDD, 1.0706% VSS (2.6697%, 2.7573%)
mutants                      26 of 30 all, 19 of 20 control; survivors 4, 5,
                             7, 23, 106 (as before)
coverage                     100% lines, 98.2% branches
cells                        19,886 logic, 58,666 placed (58,476)
cell area / utilization      7,878.1 um2 (7,667.6) / 52.5% (52.3%)
die area                     125,062.7 um2 (goal at most 125,700)
exceptions                   14, 8,578 endpoints excepted
DRC / router violations      0 / 0
wire length                  1,639,750 um (1,630,201)
===========================  ===============================================

The power figure falls by 48 mW because the locked limits no longer add 3 mW
to each SRAM's Liberty power. The ``--record`` of this run wrote its figures
to runs/signoff.csv, committed with this record.
