Top with the ECO partition: release run of 7cc77e8, SIGNOFF PASS
================================================================

``make signoff`` from a clean checkout of commit 7cc77e8 (release 1.3; the
build of the layouts is described in record fxrx_intf/14), 19:44 to 21:08
on 2026-12-22. After the partition's ECO configuration passed, ``signoff run
signoff/fxrx_eco.toml --record -j 12`` ran from about 20:14 to 21:07, then
``make eco-checks-routed`` (record checks/34). Nothing else ran beside it.

The top keeps release 1.2's layout: its DEF is byte-equal to the release's
(``make eco-fxrx-kept``; MD5 12c348b0488f1ea8e38cd548c90c0388, record
fxrx/19), its netlist synthesized from the patched copy equals the
release's (``cmp``), and only its GDS is streamed again with the ECO
partition's GDS merged in. The partition's LEF is the release's (empty
diff), and the top reads the ECO partition's timing views, written one
corner a session.

.. code-block:: text

   PASS  lock, size, placement, structure, frozen (4 of 4), design,
         crossings, grid, bench (17 of 17), macros (11 of 11), coverage,
         equiv, parasitics, electrical, slack, corners, rtl, gatesim, power,
         lvs, routing, ir, exceptions, clocks, constrained, sdc, mutants,
         drc, levels, goals (7 of 7)
   N/A   rebuilt, antenna, faults, record (18 figures written)
   SIGNOFF PASS fxrx_eco: 30 passed

``levels`` reads the partition's ECO run of the same checkout
(``build/signoff/fxrx_intf_eco/report.json says PASS``). The frozen table
keeps ports, netlist, clock tree and logic (0 changes each); the command
takes no start DEF equal to the final one, so ``make eco-fxrx-kept`` stands
in for the placement (record checks/32). Goals: cells added, removed and
resized 0, outline 125,062.7 um2 (at most 125,700), payload 1,599.038 bits
per cycle, latency 9 cycles, spread 0.

Figures against release 1.2
---------------------------

=========================  =============================  =============================
figure                     release 1.2 (fxrx/19)          ECO (this run)
=========================  =============================  =============================
setup slack, func SS       0 ps (a lockup latch borrows)  0 ps (a lockup latch borrows)
hold slack, func FF        +9.105 ps                      +9.105 ps
IR drop (VDD, VSS)         1.0656%, 1.0706%               1.0656%, 1.0706%
clock slew, TT             42.4 ps                        42.4 ps
power, workload TT         179.196 mW                     179.196 mW
cell area (top's own)      7,885.71 um2                   7,885.71 um2
wire length                1.63614e6 um                   1.63614e6 um
cells, top's own logic     19,886                         19,886
router and DRC violations  0                              0
=========================  =============================  =============================

Coverage of the patched copy at the top is 100% of lines and 98.2% of
branches; the mutant check gives 86.7% (26 of 30, three proved equivalent)
and 95% of control mutants.
