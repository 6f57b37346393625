Partition: whole sign-off run on the frozen RTL
===============================================

``signoff run signoff/fxrx_intf.toml --record -j 10`` at commit 2e8f55a plus
the pending list of the next commit (the routed partition of record 03; its
synthesized netlist is byte-identical to the one that the assertion guard of
commit 642c06a left), 23:37 to 00:02, 25 minutes on 10 cores.

.. code-block:: text

   PASS  lock, placement, grid, size, structure, design, crossings, parasitics,
         equiv, electrical, slack (30 of 30), corners, lvs, routing,
         exceptions, constrained, clocks, sdc, bench, coverage, drc, gatesim,
         power, ir, mutants
   OPEN  rtl          4 of 5 items passed, 957 s
           fail registers: 1 of 5017 registers' next states differ from the RTL:
           u_corr.hit[29] [open: tool: the RTL reader names one correlator
           register u_corr.part_count[29][14] where the netlist keeps
           u_corr.part_count[29][1][4] ...]
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN fxrx_intf (not signed off): 25 passed; open: rtl

Figures (report.json of this run):

===========================  ==========================================
figure                       value
===========================  ==========================================
setup slack, func SS         +25.3 ps (FF +239.6, TT +165.1)
hold slack, all              +8.4 ps (shift FF); func FF +8.9 ps
clock skew / latency         33.5 ps / 173.9 ps (clk_core, SS)
clock slew                   26.7 ps (limit 60 at TT)
power / IR drop              20.23 mW / 0.36% (2.5 mV)
mutants                      28 of 30 all (93.3%), 17 of 20 control (85%)
coverage                     100% lines, 96.8% branches
cells                        22,713 logic, 28,288 placed, 5,018 registers
utilization                  57.4%
DRC / router violations      0 / 0
===========================  ==========================================

The only open item is the command's RTL reader (pending, ``tool:``); it was
tried again with signoff 1.6d with the same result. The routed netlist's own
equivalence proof against the RTL (``make fxrx_intf-equiv-final``) stands in.
Mutant survivors, all listed in the run's ``mutants/mutants.csv``: the
gearbox hold gate's reset term (16), ``verify_count[0]`` inverted (22), and
in control logic ``take_hit``'s FEC-lock and hunt-age terms (91, 108) and the
hunt-age counter's bit 1 (109).
