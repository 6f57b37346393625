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
