Capture hold after the ring's scan clock balance and the capture ECO
====================================================================

``make capture-hold`` (record checks/22) times a capture cycle under
``scan_mode`` flat, with each partition copy in place, against
``constraints/fxrx.capture.sdc``, at SS and FF. On the release 1.0 layout it
found 42 registers of the ring's request handshake (``clk_ring`` to
``clk_core``) missing hold by up to 215.1 ps at SS and 148.4 ps at FF,
because clk_scan reached the short ring tree about 300 ps before the
``clk_core`` leaves, and ``ring_out`` missing at the capture strobe. Two
changes of the top's flow address the cause.

Clock: the ring mux's scan input
--------------------------------

The tree hook (``flow/fxrx/cts_post.tcl``, commit ea556b5) measures clk_scan
at the clk_ring and clk_core registers at SS after the arrival order, with
``scan_mode`` held at 1 for the measurement only, and puts delay buffers in
front of ``u_clkgen.u_mux_ring.u_cell/B1`` until the ring reaches the
clk_core registers' mean. The buffers lie on the scan branch alone, so
functional timing does not see them. On the layout of 8dce8d6 (trial build,
whose final DEFs equal those of a clean checkout of the same commit, MD5
510441f13fb704d5a23432f893e67fb8 for the top):

.. code-block:: text

   [INFO FLW-0995] clk_scan at the clk_ring registers 256.6 ps, at the clk_core registers 484.8 ps;
     10 delay buffers at u_clkgen.u_mux_ring.u_cell/B1 bring the ring to 484.7 ps.

``make capture-hold`` on that layout (sign-off extraction of the top,
``signoff run --only parasitics``, and the partition's whole run), at 22:22:

.. code-block:: text

   SS: worst hold 23.15 ps (u_ring.core_running$_SDFF_PP1_/QN -> u_ring.u_core_running_sync.stage1$_DFF_P_/D), worst setup 1429.48 ps; 0 hold misses
   FF: worst hold -34.24 ps (u_ring.request_address[7]$_DFFE_PP_/QN -> u_ring.reg_address[7]$_DFFE_PP_/D), worst setup 1541.55 ps; 40 hold misses
     launching unit               capturing unit               endpoint     misses  worst ps
     u_ring                       u_ring                       register         39    -34.24
     u_intf2/u_ohx                u_intf2/u_ohx                register          1     -0.15

SS is met everywhere, ``ring_out`` included. At FF the chain of ten BUFx2
adds 10.9 ps a cell against about 24 ps at SS, while the deep clk_core tree
shrinks less, so the ring leads again: on the worst path the ring register
is clocked at 244.3 ps and the clk_core register at 316.6 ps, with the
derates. The opposite direction holds by only 23.2 ps at SS (clk_core to
the ring's synchronizer), so no single clock delay serves both corners.

Data: the capture ECO
---------------------

The ECO stage on the routed top (``flow/fxrx/eco.tcl``, commit e8d5f84) now
times the capture cycle beside func and puts delay cells in front of each
top register under 10 ps of capture hold slack at SS or FF, where its
functional setup leaves room. These endpoints are clk_ring to clk_core
crossings, which the functional constraints bound by 888.9 ps of maximum
delay. On the same routed database:

.. code-block:: text

   [INFO FLW-0912] ECO: 55 registers under 10 ps of capture hold slack (worst -32.3 ps at u_ring.reg_address[7]$_DFFE_PP_/D (fast)), 116 delay cells.
   [INFO FLW-0980] ECO: after the change, worst setup slack -0.0 ps at SS.
   [INFO FLW-0990] ECO: after the change, worst hold slack 0.0 ps.
   [INFO FLW-0913] ECO: after the change, capture hold 3.1 ps at worst, at u_ring.reg_address[5]$_DFFE_PP_/D (fast); 0 top registers miss.

``make capture-hold`` on the new extraction, at 22:39:

.. code-block:: text

   SS: worst hold 23.15 ps (u_ring.core_running$_SDFF_PP1_/QN -> u_ring.u_core_running_sync.stage1$_DFF_P_/D), worst setup 1429.48 ps; 0 hold misses
   FF: worst hold -0.15 ps (u_intf2/u_ohx.taken_toggle$_DFFE_PP_/QN -> u_intf2/u_ohx.taken_seen$_DFF_P_/D), worst setup 1541.55 ps; 1 hold misses
   capture hold: 1 endpoint misses over the corners

No register of the top misses any more, and ``ring_out`` holds.

What is left
------------

One path inside ``u_intf2`` misses by 0.15 ps at FF: ``u_ohx.taken_toggle``
on clk_div4 to ``u_ohx.taken_seen`` on clk_core, a crossing between the
partition's divided and core clocks that its own flow repairs for func. In
func the clk_div4 edge comes from the divider's register and clk_core's from
the matched delay ``u_delay_core``; under ``scan_mode`` both muxes pass
clk_scan and both sources are bypassed. The two match at SS by design and
differ by a few picoseconds at FF, so the partition's overhead-to-capture
step is a little shorter in capture than in func. The top's ECO cannot reach
the path, since it lies inside the hardened block. A later layout can add
the dividers' clock-to-output at FF to the divided muxes' scan inputs, or
give the partition's own hold repair a few picoseconds more on its
clk_div4 to clk_core crossings. Until then a test program masks the captured
value of ``u_intf2/u_ohx.taken_seen`` (integration notes).
