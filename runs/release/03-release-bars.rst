Release 1.2: release bars at both levels
========================================

``signoff run --release`` in the clean checkout of the release commit
8edf17f (the checkout of records fxrx_intf/13 and fxrx/19, with its build
folder and the runs/signoff.csv that those runs' ``--record`` wrote), with
the locked limits beside the checkout, each run alone with its own
``--out``.

Top
---

``signoff run signoff/fxrx.toml --release -j 12``, 05:03 to 05:57 on
2026-12-22; the picture, hand-off views, pin map and shift output hold of
record checks/30 ran beside it on up to three threads from 05:07 to 05:11:

.. code-block:: text

   PASS  lock, size, design, structure, placement, bench (17 of 17),
         crossings, grid, coverage, parasitics, electrical, slack (42 of 42),
         corners, rtl, equiv, macros, power, gatesim, lvs, ir, routing,
         clocks, constrained, exceptions, sdc, mutants, drc, levels, goals,
         record (20 of 20)
   N/A   rebuilt, frozen, antenna, faults
   SIGNOFF PASS fxrx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` compared this run's figures with those of record fxrx/19 and
found all 20 within 2%. ``levels`` read the partition's run of record
fxrx_intf/13.

Partition
---------

``signoff run signoff/fxrx_intf.toml --release -j 14``, 06:01 to 06:20 on
2026-12-22:

.. code-block:: text

   PASS  lock, placement, grid, size, structure, design, crossings, equiv,
         parasitics, electrical, slack, corners, coverage, routing, lvs,
         bench, exceptions, clocks, constrained, sdc, gatesim, drc, power, ir,
         rtl, mutants, goals, record (20 of 20)
   N/A   rebuilt, frozen, antenna, macros, levels, faults
   SIGNOFF PASS fxrx_intf: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Both levels pass the release bars: nothing is open. The pending list's one
row (``arrival-order``) names a project figure outside the command's
checks, and no check of either run fails under it.
