Scan shift of the routed top
============================

``make scan-shift-fxrx FXRX_SCAN_DB=build/fxrx/6_final.odb
INTF_SCAN_DB=build/fxrx_intf/6_final.odb``: the netlists of the routed top
(with its clock trees, hold buffers and lockup latches in place) and of the
routed partition, traced and shifted as in record 04. The trace now also
proves that every scan flop's SE pin, and each partition copy's
``scan_en`` pin, follows the ``scan_en`` port through buffers and an even
number of inverters: the ground for the shift mode's dropped hold checks into
scan flops' data pins (``constraints/fxrx.shift.sdc``).

First run: chain 7 unknown
--------------------------

On the routed top of 23:12 (commit 96e733b), chain 7 returned only unknown
bits:

.. code-block:: text

   SCAN chain 7 length 3143 parity 1 compared 3159 mismatches 0 unknown 3159
   SCAN FAIL

A probe of every tenth flop along chain 7 found the first unknown at
``u_clkgen.restart_count[0]``, the 630th flop. ``restart_count`` (added with
the clk_oam hold of commit 3a8cbc5) runs on clk_core at the port, which the
tester holds low while shifting, so it never shifts. It is now left out of
the chains with the dividers (commit 774bc32), and the top was rebuilt.

The trace's new enable proof was seen to fail once, on a copy of the partition
netlist with one SE pin moved to ``scan_mode``:

.. code-block:: text

   fxrx_intf: \am_threshold[1]$_DFF_P_/SE follows scan_mode
   scan_shift: fxrx_intf: 1 scan enable pins do not follow the scan_en port

Second run, routed top after the ECO stage (commit da68a06)
----------------------------------------------------------

.. code-block:: text

   chain 0  flops  3138  lockup latches 9  inversions even
   chain 7  flops  3142  lockup latches 4  inversions even
   scan flops 25112, all on chains, every SE pin following scan_en; plain flops 32
   chain 0  flops  3138  bits compared  3162  mismatches 0  unknown 0  ok
   ...
   chain 7  flops  3142  bits compared  3158  mismatches 0  unknown 0  ok
   scan shift: every chain shifts its pattern

All eight chains shift through the routed netlists of both levels. The 32
plain flops are the reset synchronizers, the dividers, ``divided_held`` and
``restart_count``. Not covered: the simulation has no cell or wire delays, so
the lockup latches' timing rests on the shift mode's hold checks at sign-off.
