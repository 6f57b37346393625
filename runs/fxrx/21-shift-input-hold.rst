Top: hold from ring_in in shift mode after the mends
=====================================================

Second run of the flow on the mended RTL, with the partition's flavour swap
(record fxrx_intf/15), six flow threads. The top was placed and routed
again on the new partition views. ``signoff run signoff/fxrx.toml --only
slack,electrical`` passed the clk_core minimum period at each partition pin
(+32.5 ps) and failed on hold in shift mode:

.. code-block:: text

   hold/shift/SS -0.018359 ns (at least 0), ring_in[7] to u_ring.word[7]$_DFF_P_/D;
                 2 of 6909 endpoints miss, by 0.03211 ns in all
   hold/shift/TT -0.005748 ns (at least 0), ring_in[7] to u_ring.word[7]$_DFF_P_/D;
                 2 of 6909 endpoints miss, by 0.007665 ns in all

Cause
-----

In shift mode the tester changes the functional inputs from the mean
clk_scan arrival on (min 0 ps, constraints/fxrx.shift.sdc), and the sign-off
keeps these port hold checks. The ring's registers sit behind the ring mux's
scan delay chain, which the tree hook sets so that they reach the clk_core
registers' mean in a capture cycle, about 70 ps after the mean of all
clk_scan sinks at SS. ``ring_in[7]`` reaches ``u_ring.word[7]`` through one
buffer and one AND2 (64 ps), too little for that lead:

.. code-block:: text

   0.4291   input external delay (mean clk_scan arrival)
   0.4968 v u_ring.word[7]$_DFF_P_/D      data arrival
   -0.0184  slack (VIOLATED)

The flow times functional mode and the capture cycle, not shift mode, so no
stage saw it. On release 1.2's layout the same paths held because of longer
wires.

Fix
---

The top's ECO stage (``flow/fxrx/eco.tcl``) gains a shift pass: a clock on
clk_scan's port with ``scan_mode`` and ``scan_en`` at 1, the inputs' shift
budget against its mean arrival, and every path from ``ing*``,
``oam_ready`` and ``ring_in*`` judged at SS, TT and FF. A top register under
5 ps gets delay cells in front of it where its functional setup leaves room,
and the stage fails if one still misses after the change.

.. code-block:: text

   ECO: 2 registers under 5 ps of shift hold slack from the inputs
        (worst -10.7 ps at u_ring.word[7]$_DFF_P_/D (slow)), 3 delay cells.
   ECO: after the change, shift hold from the inputs 19.3 ps at worst,
        at u_ring.word[0]$_DFF_P_/D (typical); 0 registers miss.

A first version also judged the paths from the func constraints' input
delays, which end at the partitions' pins under another clock, and stopped
with 1,612 misses of up to -316.5 ps; the pass now keeps only paths
launched by its own clock.

``signoff run --only slack,electrical`` on the layout with the pass:

=============================  ==============  ==================================
figure (sign-off, top)         before          after
=============================  ==============  ==================================
shift hold at SS               -18.4 ps        +11.7 ps (ring_in[0] to word[0])
shift hold at TT               -5.7 ps         +14.5 ps
func setup at SS               0 ps (latch)    0 ps (latch)
func hold at FF                +10.1 ps        +10.2 ps
clk_core minimum period, SS    +32.5 ps        +32.5 ps
=============================  ==============  ==================================

The stage's own timing (-10.7 ps) reads the miss smaller than the sign-off
(-18.4 ps), so the 5 ps aim leaves 19.3 ps in the stage's figures.
