Release 1.5: the release bars
=============================

``signoff run --release`` on the layouts that ``make signoff`` built at
ba11ff8 (records fxrx_intf/18, fxrx/26), from the checkout at 8368b36,
which adds records and documents and changes no input of the layouts. Each
run alone, with its own ``--out``, on 2026-12-24:

.. code-block:: text

   signoff run signoff/fxrx_intf.toml --release -j 14   03:22 to 03:38
   PASS  lock, placement, grid, size, structure, design, equiv, electrical,
         parasitics, slack, corners, lvs, crossings, routing,
         bench (17 of 17), coverage, drc, exceptions, clocks, constrained,
         sdc, rtl, power, ir, mutants, gatesim, goals, record (20 of 20)
   N/A   frozen, rebuilt, macros, antenna, levels, faults
   note: survivor 16 (all): rtl/fxrx_gearbox.sv:88: core_reset_n stuck at 1
   SIGNOFF PASS fxrx_intf: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/fxrx.toml --release -j 14        03:38 to 04:06
   PASS  lock, size, structure, placement, design, crossings, grid,
         bench (17 of 17), rtl, parasitics, electrical, slack (42 of 42),
         corners, macros, equiv, coverage, power, lvs, exceptions, clocks,
         constrained, sdc, ir, routing, gatesim, drc, mutants, levels,
         goals (4 of 4), record (20 of 20)
   N/A   rebuilt, frozen, antenna, faults
   SIGNOFF PASS fxrx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's one mutant survivor is the one argued in record checks/12.
``make handoff`` then ran on these layouts without an error (1 min 8 s;
OAM port: hold to ``oam_valid`` against ``clk_oam`` +149.6 ps, ``clk_oam``
latency from ``clk_core`` 479.5 ps). Not run: ``make signoff`` from a clean
checkout of ba11ff8.
