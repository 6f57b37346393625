Top: clk_core insertion and flat egress hold
============================================

The release run of f986959 (records fxrx/15 and checks/16) left two of the
project's own targets missed: the clk_core insertion delay of the flat
hierarchy at 600.0 ps at SS (limit 595), and one egress port at -9.2 ps of
hold at FF in flat timing. Both were traced on the release layout and fixed
in the top's flow (commit 969a13f); the partition was not changed. Two
trial layouts were built at six threads in a trial build folder on the
release partition. The figures below are from their stage logs, the
crossing report (``make crossing-report``) and flat timing (``make
flat-timing``, with the flow's own extraction of the top standing in for the
sign-off command's, and the partition's sign-off parasitics of record
fxrx_intf/10).

Causes
------

* Insertion. The latest clk_core register of the hierarchy is a partition's
  beat register, so the insertion delay is the SRAMs' arrival plus the word
  step, the beat step and the partition's own spread. On the release layout
  ``u_intf1``'s and ``u_intf3``'s beats came 35.2 and 32.0 ps after their
  words once extracted, over R5's window of 20 to 30 ps. Their clk_core
  delay chains had been 12.4 and 8.8 ps late at the tree already, and the
  global-route stage's tuning stopped 13.6 and 11.1 ps late: it changes one
  flavour per step, the chains held four BUFx2 at RVT and one BUFx4 at SLVT,
  twelve swaps make them all SLVT, and the tuning stopped after twelve
  steps, before it could take the buffer nearest the pin out. After
  detailed routing every chain cell was at SLVT, so the flavour swaps there
  had nothing faster.
* Egress hold. The top's timing takes the egress budget from a reference
  register near the top's own mean clock arrival; flat timing takes it near
  the mean over the partitions' registers as well, about 45 ps later. The
  egress ports were held by 35.9 ps or more at FF in the top's timing and
  therefore missed flat; every one had at least 122 ps of setup slack at SS.

Changes (969a13f)
-----------------

* ``global_route_post.tcl``: the chain tuning takes up to 40 steps, and a
  chain that lost a buffer gets none back (and one that gained a buffer
  loses none), so that a step cannot swing between the two.
* ``route_post.tcl`` and ``config.mk``: on extracted wires the beat step is
  aimed at 23 +/- 2 ps (was 24 +/- 3); the word step stays at 45 +/- 3 ps.
* ``eco.tcl``: each egress port held by less than 55 ps at FF in the top's
  own timing gets BUFx2 cells at RVT in front of it, one for each 14 ps
  lacking, where its setup slack at SS leaves 40 ps plus 30 ps a cell. The
  stage reports the egress ports' worst hold before and after.

Trials
------

=================================  ==============  ==============  ==============
extracted, SS unless named         release f986959 trial a         trial b (969a13f)
=================================  ==============  ==============  ==============
chains at global route, late by    13.6, 11.1 ps   within 3 ps     within 3 ps
beat steps u_intf0..3, ps          21.5 35.2 22.8  21.9 23.3 23.0  21.9 23.3 22.9
                                   32.0            27.0            21.1
word steps u_intf0..3, ps          46.0 46.3 47.5  46.0 46.3 47.7  46.0 46.3 44.6
                                   45.4            45.3            45.3
clk_core insertion, flat           600.0           591.0           588.3
clk_core skew, flat, SS / FF       93.4 / 81.9     85.3 / 70.8     82.5 / 69.7
egress ports under 55 ps hold, FF  --              595 (33.7 ps)   595 (33.7 ps)
ECO delay cells at egress ports    0               625             625
egress hold at FF, top's timing    35.9            52.3            52.3
flat timing, worst hold at FF      -9.2 (egress)   +2.5            +4.0
flat egress hold at FF             -9.2            --              +16.8
flat ingress setup at SS           --              --              +19.3
=================================  ==============  ==============  ==============

Trial a had the tuning fix and the ECO's egress pass; trial b added the
tighter beat aim, which took ``u_intf3``'s beat step from 27.0 to 21.1 ps
and the insertion delay from 591.0 to 588.3 ps. The clk_div4 chains of
``u_intf1`` to ``u_intf3`` now end 6.7 to 10.2 ps late at global route (they
had ended 10.4 to 11.5 ps early), which moves the overhead registers and
leaves every overhead crossing within 35.5 ps of its partner. The flat
worst hold of trial b, +4.0 ps at FF, is the scan input of a crossbar
column's egress register fed from the neighbouring column
(``egress[88]`` to ``egress[77]``).

On trial a the sign-off command's timing groups (``signoff run --only
timing``) passed parasitics 3 of 3, electrical 13 of 13, slack 42 of 42 and
corners 11 of 11; the run was stopped in its constraint audit once trial b
had replaced the layout.

Flat port figures
-----------------

``flat_timing.tcl`` now reports the worst path from the ingress ports and
to the egress ports, and ``flat_compare.py`` fails on a negative one or a
group with no path (commit 062cbd6; seen to fail on a report with the
egress hold set to -3.1 ps, and on one without an egress hold path). On
trial b:

.. code-block:: text

   mode   corner ports       setup  worst setup port           hold  worst hold port
   func   SS     egr*        137.8  egr4_data[49]              28.5  egr8_data[76]
   func   SS     ing*         19.3  ing2_data[5]              126.4  ing3_data[119]
   func   FF     egr*        285.4  egr10_data[67]             16.8  egr8_data[70]
   func   FF     ing*        244.0  ing3_data[319]             49.6  ing2_data[389]

The release run of this flow is record fxrx/17.
