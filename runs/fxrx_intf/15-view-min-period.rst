Partition view: clk_core minimum period after the mends
=======================================================

First run of the flow on the mended RTL (the lock flag of the counted beat,
the shift-mode check, the ring node's response under a clk_core reset, and
the errored-marker change of release 1.3), six flow threads, from an empty
build folder. The partition and the top reached GDS. ``signoff run --only
slack,electrical`` passed at the partition (setup +37.4 ps at SS, hold
+1.5 ps at FF) and failed at the top on one item:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 337 s
         fail min_period/func/SS: -0.092089 ns (at least 0), u_intf0/clk_core;
         4 of 4 endpoints miss, by 0.3684 ns in all

Cause
-----

The top checks each partition's clk_core pin against the
``minimum_period`` of the partition's timing view, 980.99 ps in this view
and 860.16 ps in the view of release 1.2's layout. The view is written in
functional mode, with ``scan_en`` held low. The router's timer then takes
the inputs of wide AND-OR cells as switching together and adds to their
delay, and a chain of ten such cells from ``u_corr.hit[38]`` to
``u_lock.offset[0]`` (the priority of the hits) misses by 92.1 ps:

.. code-block:: text

   Startpoint: u_corr.hit[38]$_DFF_P_
   Endpoint: u_lock.offset[0]$_DFFE_PP_
    76.5  528.2 v _26408_/Y (AO331x1_ASAP7_75t_R)
    78.2  606.4 v _26410_/Y (AO331x1_ASAP7_75t_R)
    ...
    74.3 1061.1 v _26422_/Y (AO331x1_ASAP7_75t_R)
          -92.1   slack (VIOLATED)

The flow leaves ``scan_en`` free from the clock tree on, so that shift paths
get hold repair, and with it free the same timer takes 56 ps a cell, as the
sign-off's own timing does in either mode (path slack +86.4 ps there). The
flow therefore saw nothing to repair. Release 1.2's synthesis had built the
chain from LVT OA331 cells at about 60 ps each, which left the path 35 ps
of slack in the view. The chain itself is unchanged RTL (``first_slot`` in
``fxrx_lock``).

Fix
---

``flow/fxrx_intf/swap_vt.tcl``, a stage between the stock flow's fill and
final report, times the routed partition with the functional constraints as
they stand (``scan_en`` low, extracted wires, SS for setup, FF for hold) and
moves each cell of a path under 15 ps of setup slack to the next faster
flavour. The flavours share footprint and pins, so no wire changes. It fails
if a path stays under the margin or if the worst hold drops.

.. code-block:: text

   swap: before, worst setup -92.1 ps at SS, worst hold 3.6 ps at FF.
   swap: round 1, 2 paths under 15.0 ps, 21 cells swapped, worst setup now 33.3 ps.
   swap: after, worst setup 33.3 ps at SS, worst hold 3.6 ps at FF, 21 cells swapped.

=================================  ===========  ==========
figure                             before       after
=================================  ===========  ==========
view's clk_core minimum period     980.99 ps    856.45 ps
functional setup, view's timing    -92.1 ps     +33.3 ps
sign-off setup at SS (partition)   +37.4 ps     +37.4 ps
sign-off hold at FF (partition)    +1.5 ps      +1.5 ps
cells swapped                      0            21 (18 RVT to LVT, 3 LVT to SLVT)
=================================  ===========  ==========

The sign-off's own figures do not move, since its worst paths lie
elsewhere. The hold figure of the stage (+3.6 ps) is the router's timer's,
with the functional constraints' driving cells.
