Release 1.5: make signoff from a clean checkout
===============================================

``make signoff SIGNOFF_JOBS=12`` in a clean clone of 84e5f4b (release 1.5's
sources, ba11ff8, with its records) with an empty build folder and the
locked limits beside the checkout, from 04:26 to 05:35 on 2026-12-24
(69 min). It built both levels from RTL to GDS, ran the whole sign-off of
both levels with ``--record`` and then ``make checks-routed``.

.. code-block:: text

   SIGNOFF PASS fxrx_intf: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fxrx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own checks: all passed (the 13 checks of record checks/43)

Both final DEFs are byte-equal to those of the build that records
fxrx_intf/18 and fxrx/26 signed off; the GDS files differ in their header's
time stamp. ``--record`` left ``runs/signoff.csv`` unchanged, and the flat
timing table, the endpoint slack table, the capture-hold summary and the
clock skew lines of the crossing report equal record checks/43's.

CI on a clean clone of 84e5f4b with an empty environment: 15 passed,
0 failed in 1054 s (17 min 34 s).
