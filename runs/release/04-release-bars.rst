Release 1.3: release bars of both ECO configurations
====================================================

``signoff run --release`` in the clean checkout of the release commit
7cc77e8 (the checkout of records fxrx_intf/14 and fxrx/20, with its build
folder and the runs/signoff.csv that those runs' ``--record`` wrote), with
the locked limits beside the checkout, each run alone with its own
``--out``.

Partition
---------

``signoff run signoff/fxrx_intf_eco.toml --release -j 14``, 21:10 to 21:30
on 2026-12-22:

.. code-block:: text

   PASS  lock, placement, grid, size, structure, design, crossings,
         frozen (6 of 6), parasitics, electrical, slack, corners, equiv,
         routing, bench, lvs, exceptions, clocks, constrained, sdc,
         coverage, drc, power, ir, gatesim, mutants, rtl, goals (7 of 7),
         record (20 of 20)
   N/A   rebuilt, antenna, macros, levels, faults
   SIGNOFF PASS fxrx_intf_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

``record`` compared this run's figures with those of record fxrx_intf/14
and found all 20 within 2%: setup +35.985 ps, hold +2.794 ps, power 20.529
mW, wire length 2.0202e5 um, 22,546 synthesized cells.

Top
---

``signoff run signoff/fxrx_eco.toml --release -j 12``, 21:30 to 22:26 on
2026-12-22:

.. code-block:: text

   PASS  lock, size, placement, structure, frozen (4 of 4), design, grid,
         crossings, parasitics, electrical, slack, corners, bench, coverage,
         macros, rtl, equiv, power, lvs, gatesim, routing, exceptions,
         clocks, constrained, sdc, ir, mutants, drc, levels, goals (7 of 7),
         record (20 of 20)
   N/A   rebuilt, antenna, faults
   SIGNOFF PASS fxrx_eco: 31 passed; not applicable: antenna, rebuilt, faults

``record`` compared this run's figures with those of record fxrx/20 and
found all 20 within 2%. ``levels`` read the partition's ECO run of record
fxrx_intf/14.

Both ECO configurations pass the release bars, and nothing of release 1.3
is open under the command's checks. The pending list's one remaining
design row (``arrival-order``) names a project figure outside the command's
checks, which the ECO does not change.
