07 Clock tree of the top (review finding R5)
============================================

``make fxrx-cts`` on the placed top of record 03, with the routed views of the
partition (``fxrx_intf.lef`` and the SS and FF Liberty written from its
``6_final``) and its own register latencies from its clock report (word
152.8 ps, beat 174.3 ps, overhead 155.7 ps at SS). Figures here are
placement estimates at SS unless marked; the routed ones are in record 09.

The arrival order to build is that of R5: the SRAMs take clk_core first, the
partitions' clk_div2 word registers 40 to 55 ps later, their clk_core beat
registers 20 to 30 ps after that, and the whole clk_core spread stays within
100 ps.

Stock tree
----------

The tree builder, given the generator's clock sources, built all four trees
from the ports. Its first tree spent skew on timing (clk_core latency 232 to
512 ps). With ``-max_skew 20`` it balanced the dividers with every other
clk_core register, so clk_div2 left the generator a whole tree late::

  pin slow u_intf0/clk_core 274.8
  pin slow u_intf0/clk_div2 767.4
  arrival word  slow  mean  912.7 ps
  arrival beat  slow  mean  446.3 ps

The RTL's matched delay behind clk_core (three BUFx2) had also been taken out
at global placement by the stock buffer removal, so nothing held clk_core
back at the generator.

Building the trees only from the clock muxes (``-clk_nets``) kept the
dividers on the raw clock but left the four crossbar hold-register clock
gates (408 registers each) without a tree, at a slew of 4.9 ns. That was
dropped.

What the flow does now
----------------------

``cts_pre.tcl`` takes the sixteen SRAM clock pins off the net and fixes the
four clock muxes in place beside the generator (record 09 tells why). The
tree is built by the tree builder with ``-max_skew 20 -no_tree_balance`` and SLVT
buffers. ``cts_post.tcl`` then:

- moves the three dividers, and the inverters between them and their muxes,
  beside their clock muxes and clocks them from a buffer of their own on the
  port's net, then removes the branch that had clocked them;
- gives the SRAMs a tree of their own from the clk_core mux. Hanging them on
  the register tree's leaves or on nets above them added wire to those nets:
  at global route the SRAMs then spread over 492 to 572 ps and the register
  mean moved 37 ps;
- delays clk_core at its root until the divided clocks can reach the word
  step (two BUFx2), and delays register leaves more than 20 ps ahead of the
  mean. The early leaves were the generator's reset synchronizers, which the
  root delay does not move, and groups that the tree builder's own wire
  estimate had placed early;
- delays the SRAM tree to the registers' mean, and each partition clock pin
  to its step, with chains of BUFx2 and BUFx4 in front of the pin;
- sizes the clock muxes' scan_mode inverters up to INVx3, since they are held
  constant in both modes, no repair sizes them, and sign-off found 413 ps of
  slew at ``u_clkgen.u_mux_core.u_cell/A2``;
- reads the SDC again, frees scan_en so that it gets a buffer tree, and
  repairs setup and hold at SS and FF.

Results
-------

=============================  ======================  ===============
figure (SS, placement)         stock, -max_skew        final
=============================  ======================  ===============
clk_core top registers (ps)    422 to 446              465 to 497
SRAM clock pins (ps)           off the net             478 to 497
partition word registers (ps)  913                     527
SRAM to word step (ps)         n/a                     42.5
word to beat step (ps)         -466                    39.5
clk_core spread (ps)           n/a                     103.9
setup / hold worst (ps)        n/a                     0.0 / +7.1
cells                          n/a                     62,054
=============================  ======================  ===============

The beat step after the repair lies above its window on purpose: global
routing and extraction move the steps again, and they are set on those
figures (records 08 and 09). The setup worst of 0.0 ps is time borrowed at the
lockup latches.
