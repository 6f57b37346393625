Partition: whole sign-off at ba11ff8, SIGNOFF PASS
==================================================

``signoff run signoff/fxrx_intf.toml --record -j 12`` inside ``make
signoff`` at ba11ff8, 2026-12-24, on the partition layout of record
fxrx_intf/16, which the commits since do not change.

.. code-block:: text

   SIGNOFF PASS fxrx_intf: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record
   figures: synth_cells=22788 cell_area_um2=4350.03 power_mw=20.908
   setup_slack_ns=0.037376 hold_slack_ns=0.001506

Every recorded figure equals record fxrx_intf/16's (``--record`` left
``runs/signoff.csv`` unchanged for the partition): setup +37.4 ps at SS,
hold +1.5 ps at FF, mutants 96.7 % (control 100 %), IR drop 0.46 %.
