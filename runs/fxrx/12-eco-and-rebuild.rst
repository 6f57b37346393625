Top: ECO stage, sign-off timing, and the rebuild on the budgeted partition
=========================================================================

Slew: repair on global-route parasitics, dropped
------------------------------------------------

Record 10's layout missed the 320 ps slew limit on two partition output
nets. The first try kept slews 10% under the limit through the flow
(``SLEW_MARGIN = 10``) and repaired design again on global-route parasitics
with a 20% margin. That found 19,346 slew violations, resized 36,801 cells,
and left the global-route stage at -431.7 ps setup and a 230.9 ps clk_core
spread; it was dropped at once. ``SLEW_MARGIN = 10`` stayed.

ECO stage (``flow/fxrx/eco.tcl``, commit da68a06)
-------------------------------------------------

The routed and filled database (``5_3_routed.odb``) is extracted in the
stage's own session, and each net whose slew at SS is within 10% of the
limit gets one ``BUFx4f`` next to its driver, on the side away from the
driver's cell or partition. Only the new buffers are legalized (every other
cell locked), only the split nets lose their wires and are routed again,
and the fill is rebuilt. On the layout of commit 774bc32:

.. code-block:: text

   ECO: before the change, worst setup slack -0.0 ps at SS.
   ECO: 38 pins above 288 ps on 20 nets.
   ECO: 20 buffers inserted; 42 nets to route again.
   [INFO DRT-0199]   Number of violations = 0.
   ECO: after the change 0 pins over 320 ps, 0 above 288 ps at SS.
   ECO: after the change, worst setup slack -0.0 ps at SS.

Sign-off (``--only slack,electrical,clocks,equiv,structure,crossings``):

.. code-block:: text

   PASS  structure    7 of 7, equiv 6 of 6, crossings 9 of 9
   PASS  electrical   13 of 13 (the pending slew row removed)
   PASS  slack        42 of 42    setup 0 ps (latch borrowing), hold +3.8 ps FF
   FAIL  clocks       14 of 16 items passed, 1787 s
           fail slew/func/TT: 60.139 ps (at most 60), u_xbar.g_column[0].u_column.hold[385]$_DFF_P_/CLK; 3 of 5106 pins over

The stage also reports register clock pins above 57 ps at TT. One size up on
the three leaf buffers (already BUFx16f) put 108 pins over the limit, so the
stage changes nothing there; the three pins are pending.

Whole run on that layout, stopped
---------------------------------

A whole run with ``--record`` passed lock, size, structure, placement,
design, bench, crossings, grid, coverage, macros, rtl, parasitics,
electrical, slack (42 of 42), corners, power, equiv, gatesim (24 of 24) and
lvs, and failed IR drop:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1246 s
           fail drop/VDD: 2.5807 % (at most 1.5), 18.1 mV at u_intf0 (80.538, 258.774)
           fail drop/VSS: 2.6651 % (at most 1.5), 18.7 mV at u_intf3 (80.538, 41.334)

Its ``ir/VDD.voltage.csv`` lists each partition once, at the M6 supply strap
nearest the block's centre; the top's own cells reach at worst 0.692455 V
(1.07%). The whole current of each partition is fed into that one node. This
is the command's model of a hardened block, not the grid's (pending,
``tool:``). The run was stopped when flat timing (runs/checks/09) showed hold
misses inside the partitions, which called for a new partition.

Rebuild on the budgeted partition (commit c0eb19a)
--------------------------------------------------

The top was placed again on the partition's new views (its placement stages
now follow the views' content), clocked, routed and taken through the ECO
stage:

.. code-block:: text

   [INFO FLW-0996] u_intf0: words 42.6 ps after the SRAMs, beats 25.2 ps after the words.
   [INFO FLW-0996] u_intf1: words 41.8 ps after the SRAMs, beats 24.5 ps after the words.
   [INFO FLW-0996] u_intf2: words 43.0 ps after the SRAMs, beats 31.9 ps after the words.
   [INFO FLW-0996] u_intf3: words 41.2 ps after the SRAMs, beats 26.3 ps after the words.
   ECO: 46 pins above 288 ps on 23 nets.  23 buffers inserted; 48 nets to route again.
   ECO: after the change 0 pins over 320 ps, 0 above 288 ps at SS.

Placement alone was worse than before (-141.5 ps on SRAM reads into the
egress registers at the placement estimate, against +43 ps), and the tree's
setup repair recovered it: global route -9.9 ps, routed and extracted 0.0 ps
(latch borrowing). ``u_intf2``'s beats sit 31.9 ps after its words, 1.9 ps
over the 20 to 30 ps window of R5.

Sign-off timing of the rebuilt top (``build/signoff/fxrx-timing2``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 574 s
   PASS  parasitics   3 of 3 items passed, 577 s
   PASS  slack        42 of 42 items passed, 578 s
   figures: period_ns=0.8889 setup_slack_ns=0 hold_slack_ns=0.01
