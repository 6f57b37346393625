Partition: whole sign-off run, SIGNOFF PASS
===========================================

``signoff run signoff/fxrx_intf.toml --record -j 12`` at commit 6279a4a's
files (the partition rebuilt at commit c0eb19a with 60 ps of hold
uncertainty between its clocks; the RTL reader's row removed), 01:01 to
01:29.

.. code-block:: text

   PASS  lock, placement, grid, size, design, structure, crossings, equiv,
         parasitics, electrical, slack (30 of 30), corners, routing, lvs, bench,
         coverage, exceptions, constrained, clocks, sdc, drc, power, ir,
         gatesim (24 of 24), mutants, rtl (6 of 6)
   N/A   frozen, rebuilt, antenna, macros, levels, goals, faults
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fxrx_intf: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

A run stopped at 01:00 on the same layout had shown ``rtl`` passing 6 of 6,
so the row that blamed the command's RTL reader for one correlator register
was stale and was removed; with the rebuilt netlist the reader and synthesis
name that register alike.

Figures (report.json of this run):

===========================  ==========================================
figure                       value
===========================  ==========================================
setup slack, func            +32.5 ps SS, +204.2 ps FF
hold slack                   +7.9 ps (func FF), with 60 ps between clocks
clock skew / latency         30.8 ps / 168.7 ps (SS); slew 26.0 ps
port skew                    24.2 ps
power / IR drop              21.03 mW / 0.35% (2.4 mV)
mutants                      28 of 30 all (93.3%), 17 of 20 control (85%)
coverage                     100% lines, 96.8% branches
cells                        22,713 logic, 31,257 placed, 5,018 registers
cell area / utilization      4,407.4 um2 / 60.6%
DRC / router violations      0 / 0
wire length                  206,568 um
===========================  ==========================================

Mutant survivors: the gearbox hold gate's reset term (16),
``verify_count[0]`` inverted (22), and in control logic ``take_hit``'s
FEC-lock and hunt-age terms (91, 108) and the hunt-age counter's bit 1 (109).
