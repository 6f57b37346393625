Release bars on the layouts of v1.0
===================================

``signoff run NAME.toml --release -j 12 --out FOLDER`` in the checkout of
the release run, on the layouts and sign-off files that ``make signoff`` of
commit 34d370c (tag ``v1.0``) built, one level at a time. The release bars
fail every item that is open, ``tool:`` rows included, and compare the
run's figures with ``runs/signoff.csv``.

Partition
---------

13:33 to 14:01, with the files of commit 21d082a (the tag's flow, the
records of the release run and the ``oh_count`` bench run, which the
command's bench list does not call):

.. code-block:: text

   PASS  lock, placement, grid, design, size, structure, crossings,
         parasitics, electrical (13 of 13), slack (30 of 30), corners,
         equiv, lvs, routing, bench (17 of 17), coverage, exceptions,
         clocks, constrained, sdc (22 of 22), ir, drc, gatesim (24 of 24),
         power, mutants, goals
   FAIL  rtl          4 of 5 items passed, 1238 s
         fail registers: 1 of 5017 registers' next states differ from the RTL: u_corr.hit[5] [open: tool: ...]
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL fxrx_intf (not signed off): 27 passed; failed: rtl

The record check found all 20 figures within their bounds of
runs/signoff.csv. The only failing item is the rtl check's ``tool:`` row.

Top
---

The top's run under the release bars, started at 14:01 on the first build,
was cut off with its machine before its verdict. It ran again on the
rebuild below, 16:54 to 17:49 on 2026-12-21, with the files of commit
eca1f19 (the tag's flow and constraints, and the records of the release
run):

.. code-block:: text

   PASS  lock, size, structure, placement, design, bench (17 of 17), crossings,
         coverage, grid, parasitics, electrical (13 of 13), slack (42 of 42),
         corners, equiv, rtl (6 of 6), macros, gatesim (24 of 24), power, lvs,
         routing, exceptions, clocks, constrained, sdc (22 of 22), mutants,
         drc, goals
   FAIL  ir           0 of 2 items passed, 1543 s
         fail drop/VDD: 2.6697 % (at most 1.5), 18.7 mV at u_intf0 (80.538, 258.774) [open: tool: ...]
         fail drop/VSS: 2.7573 % (at most 1.5), 19.3 mV at u_intf3 (80.538, 41.334) [open: tool: ...]
   FAIL  levels       0 of 1 items passed, 0 s
         fail fxrx_intf: build/signoff/fxrx_intf/report.json says OPEN [open: listed at the block's level]
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL fxrx (not signed off): 28 passed; failed: ir, levels

The record check found all 20 figures within their bounds of
runs/signoff.csv. The two failing items are the IR check's ``tool:`` row and
the levels check, which fails because the partition's own run is open on its
``tool:`` row.

Rebuild of the release on a replaced machine
--------------------------------------------

The build folder of the release run was lost with its machine, so
``make signoff`` ran again from a clean checkout of commit 34d370c (tag
``v1.0``), 15:19 to 16:52 on 2026-12-21 (1 h 33 min), at the Makefile's
thread counts (layouts on 6, sign-off with 12 jobs), with nothing else
running. Its result:

.. code-block:: text

   SIGNOFF OPEN fxrx_intf (not signed off): 26 passed; open: rtl
   SIGNOFF OPEN fxrx (not signed off): 27 passed; open: ir, levels
   make checks-routed: every check passes

The figures that ``--record`` wrote into ``runs/signoff.csv`` equal the
committed ones of the release run in every line, and the project's checks
gave the figures of record checks/19 again (clk_core insertion 588.3 ps and
skew 82.5 ps at SS, 69.7 ps at FF; crossings within 54.1 ps; flat hold
+2.5 ps at FF; IR 1.152% for the top and 1.554% with the partition; SLVT
17.9%; latency 9 cycles in all eight relock runs). ``make handoff`` on
the rebuild, 18:45 to 18:50, built every view again (exit 0) with the
figures of record checks/20 (clk_core to clk_oam 626.0 to 651.1 ps at SS and
374.0 to 395.0 ps at FF; OAM hold to ``oam_valid`` 172.2 ps at FF). The final
DEFs of this rebuild have the MD5 sums below, for comparison by later
rebuilds:

.. code-block:: text

   79b8c12ebdf14277cf1298ad0c91efe1  build/fxrx_intf/6_final.def
   fc68b0eb01ef4f728e8a835c5017ac1b  build/fxrx/6_final.def

The partition's run under the release bars, repeated on this rebuild with
the files of commit eca1f19, 17:56 to 18:18, gave the verdict of the first
build again:

.. code-block:: text

   FAIL  rtl          4 of 5 items passed, 1023 s
         fail registers: 1 of 5017 registers' next states differ from the RTL: u_corr.hit[5] [open: tool: ...]
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL fxrx_intf (not signed off): 27 passed; failed: rtl
