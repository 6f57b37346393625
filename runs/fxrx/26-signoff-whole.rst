Top: whole sign-off of ba11ff8, SIGNOFF PASS
============================================

``make signoff SIGNOFF_JOBS=12`` at ba11ff8 in the main folder, from 02:20
to 03:22 on 2026-12-24: ``make layouts`` (the partition unchanged, the top
rebuilt from its floorplan, record fxrx/25), the partition's run (record
fxrx_intf/18), this run with ``--record``, then ``make checks-routed``
(record checks/43).

.. code-block:: text

   SIGNOFF PASS fxrx: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record
   figures: synth_cells=19901 cell_area_um2=7661.98 power_mw=179.25
   setup_slack_ns=0 hold_slack_ns=0.009734 ir_drop_pct=1.09
   clock_slew_ps=38.98 wire_length_um=1618410.8

=========================  =======================  ==================
figure                     99b9a84 (fxrx/24)        this run
=========================  =======================  ==================
setup at SS                0 ps (latch borrows)     0 ps (latch borrows)
hold at SS / FF            +24.8 / +10.2 ps         +24.6 / +9.7 ps
shift hold at SS           +11.7 ps                 +15.5 ps
clock slew at TT           39.2 ps                  39.0 ps
IR drop (sign-off)         1.09 %                   1.09 %
power                      179.85 mW                179.25 mW
cell area                  7,656.8 um2              7,662.0 um2
mutants                    86.7 % (control 95 %)    86.7 % (control 95 %)
top cells (synthesis)      19,901                   19,901
=========================  =======================  ==================

``runs/signoff.csv`` takes the new hold, cell area, power and wire length
(commit fc58317); the other recorded figures are unchanged.
