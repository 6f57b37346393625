Top: whole sign-off of c967335, SIGNOFF PASS
============================================

Same ``make signoff`` as record fxrx_intf/16, ``signoff run
signoff/fxrx.toml --record -j 12`` from 09:58 to about 11:00 on
2026-12-23, with the shift-mode input hold pass of record fxrx/21 in the
layout.

.. code-block:: text

   SIGNOFF PASS fxrx: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record
   figures: synth_cells=19901 die_area_um2=1.251e+05 cell_area_um2=7656.6
   power_mw=179.84 setup_slack_ns=0 hold_slack_ns=0.010159

=========================  =======================  ==================
figure                     release 1.3 (fxrx/20)    this run
=========================  =======================  ==================
setup at SS                0 ps (latch borrows)     0 ps (latch borrows)
hold at FF                 +9.1 ps                  +10.2 ps
shift hold at SS           passed                   +11.7 ps
clk_core minimum period    passed                   +32.5 ps at SS
top cells (synthesis)      19,886                   19,901
=========================  =======================  ==================

The ``levels`` check reads the partition's run of record fxrx_intf/16. The
project's flat timing of the hierarchy fails (record checks/37), so the
layout is not signed off.
