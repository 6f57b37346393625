Release 1.4: make signoff from a clean checkout, and the release bars
=====================================================================

Both runs used one clean checkout on a new machine with an empty build
folder, with the locked limits beside the checkout.

make signoff at 7b6f203
-----------------------

``make signoff`` at 7b6f203 (release 1.4's sources, with one specification
sentence changed) ran from 20:56 to 22:12 on 2026-12-23 (75 min 29 s). It
built both levels from RTL to GDS, the top's ECO stage included, ran the
whole sign-off of both levels with ``--record`` and then ``make
checks-routed``.

.. code-block:: text

   SIGNOFF PASS fxrx_intf: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fxrx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   === floorplan-fxrx_intf: PASS        === flat-timing: PASS
   === floorplan-fxrx: PASS             === vt-share: PASS
   === scan-shift-fxrx_intf: PASS       === latency: PASS
   === scan-shift-fxrx: PASS            === ir: PASS
   === reset-fxrx_intf: PASS            === endpoint-slack: PASS
   === reset-fxrx: PASS                 === capture-hold: PASS
   === clocks-and-crossings: PASS

``--record`` wrote the same 36 figures that ``runs/signoff.csv`` already
held from records fxrx_intf/16 and fxrx/24, so the file did not change. The
project's checks gave the figures of record checks/39: flat hold +9.0 ps SS
and +3.2 ps FF on clk_div2, ingress setup +15.1 ps SS, egress hold +28.5 ps
FF, SLVT 14.5 %, latency 9 cycles in all 8 netlist runs, IR of the
hierarchy 0.676 % (VDD), top SRAM-pin setup +16.0 ps SS. The rebuild gives
release 1.4's layout with the figures that signed it off.

Release bars at 30586e0
-----------------------

30586e0 adds the hold test of record checks/40 to the bench and the model,
and changes no input of the layouts. ``signoff run --release`` on the
layouts above, each run alone with its own ``--out``:

.. code-block:: text

   signoff run signoff/fxrx_intf.toml --release -j 14   22:14 to 22:31
   PASS  lock, placement, grid, size, structure, design, crossings, equiv,
         parasitics, electrical, slack (30 of 30), corners, lvs,
         bench (17 of 17), routing, coverage, exceptions, clocks,
         constrained, sdc, drc, rtl, power, ir, mutants, gatesim, goals,
         record (20 of 20)
   N/A   frozen, rebuilt, macros, antenna, levels, faults
   SIGNOFF PASS fxrx_intf: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/fxrx.toml --release -j 12        22:31 to 23:05
   PASS  lock, size, structure, placement, design, crossings, grid,
         parasitics, electrical, slack (42 of 42), corners, bench (17 of 17),
         equiv, macros, rtl, lvs, coverage, power, clocks, constrained,
         exceptions, sdc, gatesim, ir, routing, drc, mutants, levels,
         goals (4 of 4), record (20 of 20)
   N/A   rebuilt, frozen, antenna, faults
   SIGNOFF PASS fxrx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` found all 20 figures of each level within 2 % of
``runs/signoff.csv``: partition setup +37.4 ps SS, hold +1.5 ps FF, power
20.91 mW; top hold +10.2 ps FF, IR 1.09 %, power 179.85 mW. ``levels`` read
the partition's run of ``make signoff`` above.

The partition's mutant check leaves one survivor, 16 (``core_reset_n``
stuck at 1 in the gearbox's hold gate enable, argued in record checks/12);
survivor 109 of records fxrx_intf/16 and 17 is caught by the new bench
test. Its control mutants score 100 % (95 % in the run at 7b6f203). The
top's survivors are those of the run at 7b6f203: 5, 7, 23 and 106, argued
equivalent in checks/12, and 4, which only ``make bench-mutant`` catches
(checks/18).

``make handoff`` ran on the rebuild after the release bars, 23:29 to 23:31,
and wrote the GDS, LEF, Liberty, netlist, SPEF and SDC views of both levels
without an error.

Not run
-------

* The final DEFs were not compared byte for byte with those of records
  fxrx_intf/16 and fxrx/24, whose build is not on this machine. The
  comparison rests on the recorded figures above.
