Top: whole sign-off of 99b9a84, SIGNOFF PASS
============================================

``signoff run signoff/fxrx.toml --record -j 12`` from 15:28 to about 16:30
on 2026-12-23, on the top of record fxrx/23 (the layout of c967335 with the
ECO stage's beat pass). The partition's layout is that of record
fxrx_intf/16 (its GDS has the same checksum as the one that run signed off),
and the ``levels`` check reads that run.

.. code-block:: text

   SIGNOFF PASS fxrx: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record
   figures: synth_cells=19901 die_area_um2=1.251e+05 cell_area_um2=7656.8
   power_mw=179.85 setup_slack_ns=0 hold_slack_ns=0.010159

=========================  =======================  ==================
figure                     c967335 (fxrx/22)        this run
=========================  =======================  ==================
setup at SS                0 ps (latch borrows)     0 ps (latch borrows)
hold at SS / FF            +24.8 / +10.2 ps         +24.8 / +10.2 ps
shift hold at SS           +11.7 ps                 +11.7 ps
clk_core minimum period    +32.5 ps at SS           +32.5 ps at SS
IR drop (sign-off)         passed                   1.09 %
mutants                    passed                   86.7 % (control 95 %)
top cells (synthesis)      19,901                   19,901
=========================  =======================  ==================

The top's own timing reads the partitions through their views, so it does
not see the beat A to word paths that the beat pass mends; flat timing does
(record checks/39).
