Four-state reset check of the routed top
========================================

``make reset-xcheck-fxrx`` (record 05 describes the bench) on the routed
netlists of both levels, as the sign-off exported them for the layouts of
commit c0eb19a:

.. code-block:: text

   make reset-xcheck-fxrx FXRX_RESET_NETLIST=build/signoff/fxrx-timing2/layout/final.v \
     INTF_RESET_NETLIST=build/signoff/intf-timing2/layout/final.v

The routed netlists carry the clock trees, the hold and repair buffers, the
scan chains (held in functional mode) and the ECO stage's buffers.

.. code-block:: text

   output                 held  unknown  released  unknown  last value
   egr0_valid              192        0       512        0  0  ok
   ...
   egr15_sof               192        0       512        0  0  ok
   oam_valid                 0        0       124        0  0  ok
   oam_instance              0        0       124        0  0000  ok
   ring_out                 34        0        91        0  0000000000000000  ok
   reset check: 35 control outputs known after reset

Every control output is known from the first sample after reset on. The OAM
outputs are judged on clk_oam, which stays closed under the full reset (P1),
so they have no sample while it is held.
