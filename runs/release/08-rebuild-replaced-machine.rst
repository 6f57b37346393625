Release 1.5: make signoff on a replaced machine
===============================================

``make signoff SIGNOFF_JOBS=12`` in a clean clone of a84a1c4 (release 1.5's
layout inputs, ba11ff8, with the later records, documents and model tests)
with an empty build folder and the locked limits beside the checkout, from
07:23 to 09:12 on 2026-12-24 (109 min, against 69 min for release/07 on the
previous machine). It built both levels from RTL to GDS, ran the whole
sign-off of both levels with ``--record`` and then ``make checks-routed``.

.. code-block:: text

   SIGNOFF PASS fxrx_intf: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fxrx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own checks: 13 of 13 passed

``--record`` left ``runs/signoff.csv`` unchanged. The project's checks give
record checks/43's figures:

==========================================  =================
figure                                      this build
==========================================  =================
flat hold, func SS / FF                     +6.84 / +3.22 ps
flat ingress setup, func SS                 +20.48 ps
clk_core skew SS / FF, insertion SS         77.7 / 58.9 ps, 554.3 ps
top SRAM-pin setup, flops setup, port setup +31.9, +37.6, +11.0 ps
capture hold SS / FF                        +20.32 / +5.87 ps
SLVT share of all levels                    14.5 %
latency over relocks                        9 cycles in 8 runs
==========================================  =================

The build folder of release/07 is not on this machine, so the final DEFs
were not compared byte for byte with it. Their SHA-256 sums, for a later
comparison:

.. code-block:: text

   7bd2938daea1504e9e6cdafcb60da1eb086692ef952b3015e362605138c00b05  fxrx_intf/6_final.def
   2f499dd6f2b6d47ae4c930ea9f9065419b3912c189a229fd84af72deedb1d397  fxrx/6_final.def
