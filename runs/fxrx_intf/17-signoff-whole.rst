Partition: whole sign-off at 99b9a84, SIGNOFF PASS
==================================================

``signoff run signoff/fxrx_intf.toml --record -j 12`` at commit ce18771
(the flow and sources of 99b9a84), 2026-12-23 from 18:05 to 18:39, on the
partition layout of record fxrx_intf/16, which the commits since c967335 do
not change.

.. code-block:: text

   SIGNOFF PASS fxrx_intf: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record
   figures: synth_cells=22788 die_area_um2=7726.2 cell_area_um2=4350
   power_mw=20.908 setup_slack_ns=0.037376 hold_slack_ns=0.001506

Every figure equals record fxrx_intf/16's: setup +37.4 ps at SS, hold
+1.5 ps at FF, mutants 96.7 %. The top's run of record fxrx/24 read the
partition's run of record fxrx_intf/16 in its ``levels`` check; it was not
run again after this one.
