Top: beat step set in the ECO stage on extracted wires
======================================================

Run of the top's ECO stage and the stages after it at commit 99b9a84, on
the routed top of c967335 (record fxrx/22), six flow threads; the
partition's layout and views are those of record fxrx_intf/16, unchanged.

Cause of the flat hold miss
---------------------------

Flat timing of c967335 missed hold on clk_div2 inside u_intf1 to u_intf3
(record checks/37). The tree hook set each partition's beat step on
placement estimates (29.4 ps mean at SS, ``4_1_cts.log``, FLW-0985). At
global route (``global_route_post.tcl``) the partitions' clk_core pins read
later against their clk_div2 pins, and the hook's tuning swapped the
clk_core chains' buffers to the fastest cells and then took them out one by
one; with the last one gone it may add none back, so u_intf1 to u_intf3
were left with no delay buffer at clk_core and 18.1, 19.0 and 9.8 ps short
of their global-route targets (``5_1_grt.log``, FLW-0990):

.. code-block:: text

   u_intf1/clk_core: 301.8 ps for 319.9 ps.
   u_intf2/clk_core: 303.8 ps for 322.8 ps.
   u_intf3/clk_core: 311.3 ps for 321.1 ps.

The route hook can only swap flavours of existing delay buffers, so once
extracted the three beats stayed 1.8 to 5.5 ps after their words. Of the
sixteen delay buffers that the tree hook put at partition pins, one
(u_intf0's clk_core) is left in the routed top.

Fix
---

The ECO stage (``flow/fxrx/eco.tcl``, BEAT STEP) extracts the routed top
and, for a partition whose beats come less than 20 ps after its words at SS,
puts one BUFx2 at RVT for each 35 ps lacking (rounded, at least one) in
front of the partition's clk_core pin, places and routes it alone, extracts
again and swaps the cell's flavour towards 25 +/- 2 ps. The stage fails if
a step ends outside 20 to 30 ps or setup gets worse. Log ``5_4_eco.log``:

.. code-block:: text

   before the beat pass, u_intf0: beats 24.3 ps after the words at SS, 29.3 ps at FF
   before the beat pass, u_intf1: beats  3.2 ps after the words at SS, 15.8 ps at FF
   before the beat pass, u_intf2: beats  1.8 ps after the words at SS, 14.8 ps at FF
   before the beat pass, u_intf3: beats  5.5 ps after the words at SS, 11.4 ps at FF
   round 1, routed,      u_intf1: beats 38.4 ps (SS), 32.6 ps (FF); 1 delay cell
   round 1, routed,      u_intf2: beats 36.3 ps (SS), 31.4 ps (FF); 1 delay cell
   round 1, routed,      u_intf3: beats 39.6 ps (SS), 27.6 ps (FF); 1 delay cell
   after the beat pass,  u_intf1: beats 25.2 ps after the words at SS, 28.2 ps at FF
   after the beat pass,  u_intf2: beats 23.4 ps after the words at SS, 27.1 ps at FF
   after the beat pass,  u_intf3: beats 25.9 ps after the words at SS, 22.9 ps at FF
   worst setup slack -0.0 ps at SS before the beat pass, -0.0 ps after.

One BUFx2 at RVT moved a step by 33 to 35 ps at SS (a first trial of the
stage counted 18 ps a cell and also added one; the setting now says 35).
The rest of the stage then ran as before: 488 buffers, egress ports held by
52.4 ps or more at FF, capture hold +4.6 ps, shift hold from the inputs
+19.3 ps, no router violation.

Quick judge
-----------

``signoff run signoff/fxrx.toml --only slack`` (own folder, 6 min 22 s):
PASS, setup 0 ps (latch), hold +10.2 ps. ``make flat-timing`` on that run
and the partition's run of record fxrx_intf/16: no negative slack; clk_div2
hold +9.0 ps at SS and +3.2 ps at FF, where c967335 had -10.7 and -7.4 ps.

Not done
--------

The global-route hook's tuning that empties the chains is left as it is;
the ECO pass mends its result on extracted wires. The words still follow the
SRAMs by less than the planned 40 to 55 ps (pending row ``arrival-order``).
