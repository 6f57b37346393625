Capture hold at the divided clocks, and the arrival order traced
================================================================

Both items left open by release 1.1 (records checks/24 and checks/25) were
traced on the release layout of e8d5f84 and tried on trial builds in the
working folder, each a whole top layout from the floorplan to GDS (the
stages before the clock tree repeat those of release 1.1), with the
partition of release 1.1 unchanged. Early checks of those builds read the
flow's extraction of the top, or the sign-off's extraction from
``signoff run signoff/fxrx.toml --only parasitics`` in a folder of its own,
with the partition's sign-off extraction of release 1.1.

Capture hold: the cause
-----------------------

A session on the routed top of release 1.1 (the flow's extraction, the
partition's views) read the clock arrivals at the partitions' clock pins in
func (``constraints/fxrx.func.sdc``) and in a capture cycle
(``constraints/fxrx.capture.sdc``), early rise in ps:

.. code-block:: text

   corner  pin (four partitions)   func           capture
   SS      clk_core                319.5..320.6   327.3..328.4
   SS      clk_div2                316.7..320.5   239.4..243.2
   SS      clk_div4                315.8..320.1   238.5..242.7
   FF      clk_core                185.8..191.2   189.8..195.2
   FF      clk_div2                172.8..176.1   139.6..142.9
   FF      clk_div4                174.2..177.6   140.6..144.1

In func the divided clocks reach each partition within 4.4 ps of clk_core
at SS and 8.2 to 15.8 ps ahead of it at FF; in a capture cycle they came
84.3 to 89.5 ps ahead at SS and 45.7 to 53.4 ps ahead at FF. At the clock muxes the functional inputs differ: the divided muxes' A1
inputs see the edge 145.1 to 145.3 ps after the port at SS (69.1 to 69.5 ps
at FF), through the dividers' buffer and register, and the clk_core mux's
A1 61.1 ps (31.7 ps) after it, through the matched delay. The tree below
the muxes is built on that lead of 84 ps at SS and 38 ps at FF. The scan
inputs B1 of all three muxes hang on one net and see clk_scan within
0.2 ps of each other, so under ``scan_mode`` the lead is lost, and with it
37.6 ps of hold at FF on ``u_intf2/u_ohx.taken_toggle`` (clk_div4) to
``u_ohx.taken_seen`` (clk_core), the one path that then missed, by 0.15 ps.
The matched delay and the divider differ by a whole tree level here, not by
the few picoseconds that record checks/24 supposed.

Capture hold: the change
------------------------

The tree hook (``flow/fxrx/cts_post.tcl``) now measures that lead at each
divided mux and puts delay buffers in front of its scan input B1, on the
scan branch alone, until the scan input trails the clk_core mux's by the
lead less ``FXRX_SCAN_DIVIDED_EARLY`` (10 ps) at FF.

* Trial of 9f99b03 (chain matched at SS with ``delay_to``, four buffers):
  the chain overshot by 13 ps at SS on estimates and came 9.8 ps late
  against the functional lead at FF once routed. ``make capture-hold`` with
  the flow's extraction of the top and the partition's sign-off extraction:
  SS met (+7.4 ps), FF 722 misses down to -5.61 ps, all of them
  ``u_gearbox.first_data`` (clk_core) to ``u_gearbox.wrd_data`` (clk_div2)
  inside three partitions. Those paths hold by only a few ps at FF in func,
  so the chain must not make the divided clocks later than in func.
* Trial of c5820c1 (chain tuned at FF to the lead less 10 ps, two buffers
  each, flavours stepped along the whole chain): on estimates 29.6 ps
  against a lead of 38.9 ps at FF (57.4 against 87.1 ps at SS). With the
  flow's extraction: SS +21.8 ps, FF +3.8 ps at ``u_ring.reg_address[6]``,
  +8.9 ps at worst inside the partitions. With the sign-off extraction of
  the top (``signoff run --only parasitics``): SS +24.0 ps, FF +1.3 ps at
  the same ring register; no miss at either corner.

Arrival order: the cause
------------------------

The partitions' word registers came 27.7 to 31.4 ps after the SRAMs on the
release layout. In its final database no partition's ``clk_div2`` pin has a
delay buffer in front of it. The tree hook puts one there, and the tuning on
global-route parasitics (``flow/fxrx/global_route_post.tcl``) takes the
buffer out wherever its fastest flavour still overshoots the aim of 12 ps
and never puts one back. Without a buffer a ``clk_div2`` pin reads 27 to
32 ps after the SRAMs once extracted, and the flavour swaps after detailed
routing, aimed at 45 ps, have no cell left to slow. One buffer at its
fastest flavour adds about 15 ps at SS, more than the 2 ps tolerance of
the tuning, so no aim between the two settings can be met.

Arrival order: the trials
-------------------------

* Trial of 9f99b03 (word aim at global route raised from 12 to 32 ps): the
  tuning still took every buffer out, and the words came 27.0 to 31.9 ps
  after the SRAMs.
* Trial of c5820c1 (the divided clocks' chains keep their last buffer at
  global route, aim 32 ps): the words came 49.9 to 54.0 ps after the SRAMs,
  inside the window, and the beats 20.7 to 22.5 ps after the words at SS.
  At FF, though, the beats followed the words by 19.1 ps (25.7 ps on the
  release layout), and flat timing of the hierarchy on the sign-off
  extraction missed hold at FF by 3.93 ps on 413 clk_core to clk_div2 word
  registers (``u_intf3/u_gearbox.first_data[279]`` to ``wrd_data[479]``).
  The clk_core skew was 87.6 ps at SS, the insertion 563.9 ps and ingress
  setup +11.1 ps at SS (flow extraction for the clock report, sign-off
  extraction for flat timing).

* Trial of c5820c1 with the beat aim after routing raised from 23 to 27 ps
  (``FXRX_BEAT_AIM``, in a separate working tree, not committed): the words
  came 49.9 to 54.0 ps after the SRAMs and the beats 21.2 to 31.0 ps after
  the words at SS; u_intf1's clk_core chain could not be slowed past
  21.2 ps. Flat timing on the sign-off extraction missed hold at FF by
  3.24 ps on 174 word registers of u_intf1 (``u_gearbox.first_data[279]``
  to ``wrd_data[479]``), and the clk_core tree spanned 98.0 ps at SS against
  the 100 ps limit, with 574.3 ps of insertion (flow extraction).

With the words inside their window, the beats must follow them by about
25 ps at FF for the partitions' clk_core to clk_div2 hold, and the clk_core
tree then spans 98 ps of its 100 ps, from the top's earliest registers
(476.3 ps at SS, near the SRAMs) to the partitions' latest. The change to the arrival order was taken back
(de2ccf3); the release keeps the tuning of release 1.1 and the capture
change alone.
