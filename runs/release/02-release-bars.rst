Release 1.1: release bars at both levels
========================================

``signoff run --release`` in the clean checkout of the release commit
e8d5f84 (the checkout of records fxrx_intf/12 and fxrx/18, with its build
folder and the runs/signoff.csv that those runs' ``--record`` wrote), with
the locked limits beside the checkout, each run alone with its own
``--out``.

Top
---

``signoff run signoff/fxrx.toml --release -j 12``, 00:55 to 01:47 on
2026-12-22:

.. code-block:: text

   PASS  lock, size, structure, placement, design, bench (17 of 17),
         crossings, coverage, grid, parasitics, electrical, slack (42 of 42),
         corners, macros, equiv, rtl, gatesim, power, lvs, ir, exceptions,
         clocks, constrained, sdc, routing, mutants, drc, levels, goals,
         record (20 of 20)
   N/A   frozen, antenna, rebuilt, faults
   SIGNOFF PASS fxrx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` compared this run's figures with those of record fxrx/18 and
found all 20 within 2%. ``levels`` read the partition's run of record
fxrx_intf/12.

Partition
---------

``signoff run signoff/fxrx_intf.toml --release -j 14``, 01:47 to 02:05 on
2026-12-22:

.. code-block:: text

   PASS  lock, placement, grid, size, structure, design, crossings, equiv,
         parasitics, electrical, slack, corners, lvs, routing, coverage,
         bench, exceptions, clocks, constrained, sdc, power, ir, drc,
         gatesim, rtl (6 of 6), mutants, goals, record (20 of 20)
   N/A   frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fxrx_intf: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Both levels pass the release bars: nothing is open. The pending list's two
rows (``capture-hold``, ``arrival-order``) name project figures outside the
command's checks, and no check of either run fails under them.
