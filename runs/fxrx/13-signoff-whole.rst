Top: whole sign-off run on the rebuilt layout, SIGNOFF OPEN
==========================================================

``signoff run signoff/fxrx.toml --record -j 10`` on the top of commit
c0eb19a's layout (placed, clocked and routed on the partition with its hold
budget between clocks, then the ECO stage), with the pending list of commit
d9c777f's rows, after the partition's whole run had passed (record
fxrx_intf/08). 01:42 to 02:50.

.. code-block:: text

   PASS  lock, size, design, structure, placement, crossings, grid, coverage,
         bench, macros, parasitics, electrical (13 of 13), slack (42 of 42),
         corners, equiv, rtl, power, gatesim (24 of 24), lvs, exceptions,
         constrained, sdc, routing, mutants, drc, levels, goals
   OPEN  ir           0 of 2 items passed, 1563 s
           fail drop/VDD: 2.6821 % (at most 1.5), 18.8 mV at u_intf0 (80.538, 258.774) [open: tool: ...]
           fail drop/VSS: 2.77 % (at most 1.5), 19.4 mV at u_intf3 (80.538, 41.334) [open: tool: ...]
   OPEN  clocks       14 of 16 items passed, 1777 s
           fail slew/func/TT: 61.318 ps (at most 60), u_xbar.g_column[0].u_column.hold[350]$_DFF_P_/CLK; 19 of 5106 pins over
           fail slew/shift/TT: 61.318 ps (at most 60), u_xbar.g_column[0].u_column.hold[350]$_DFF_P_/CLK; 19 of 5090 pins over
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN fxrx (not signed off): 27 passed; open: ir, clocks; not applicable: frozen, antenna, rebuilt, faults, record

The run's pending text for the clock slew row still gave the earlier layout's
three pins; the row now gives these figures.

Figures (report.json of this run):

===========================  ==========================================
figure                       value
===========================  ==========================================
setup slack, func            0 ps SS (latch borrowing), +174.9 ps FF
hold slack                   +10.0 ps (func and shift, FF)
clock slew at registers      61.318 ps at TT (limit 60), 19 pins over
power                        227.15 mW (leakage 2.36 mW)
IR drop                      2.77% at a partition's feed node
mutants                      26 of 30 all (86.7%), 19 of 20 control (95%)
coverage                     100% lines, 98.2% branches
cells                        19,886 logic, 58,640 placed; 110,738 all levels
utilization                  52.2%
DRC / router violations      0 / 0
wire length                  1,645,379 um
===========================  ==========================================

The run's ``ir/VDD.voltage.csv`` gives the top's own cells at worst
0.693707 V (0.90%, ``rebuffer33132``) and VSS 6.0 mV (0.86%), and lists each
partition once, at the M6 strap nearest its centre (0.681225 V at
``u_intf0``): the pending ``tool:`` row. With the partition's own 0.35%, the
stand-in is 1.25% against 1.5%.

Latency over relocks on this run's routed netlist (``make latency-fxrx``):

.. code-block:: text

   final/run.test=relock,seed=2.*  (4 starts)   0/17/39    9/9/9  pass
   final/run.test=relock.*         (4 starts)   0/17/39    9/9/9  pass
   logs 8, failed 0; worst latency 9 cycles (limit 12)
