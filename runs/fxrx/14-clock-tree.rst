Top: clock slew and clk_core skew at the clock tree stage
=========================================================

Record 13 left two clock items open on the layout of commit c0eb19a: 19
clock pins of the crossbar's hold registers at up to 61.318 ps of slew at
TT (limit 60), and the clk_core tree spanning 107.2 ps at SS (limit 100)
between the top's earliest registers (``u_deskew.crossbar_map``, 451.1 ps)
and the partitions' latest (558.3 ps). Both were fixed in the tree stage
and the stages that set the arrival order. Four trial layouts were built
in trial build folders at six and eight threads; the figures below are from
their logs and own reports.

Causes
------

* Slew. A session on the final database listed the hold registers' leaves:
  four clock gates (one a crossbar column), each with eight or nine leaves
  of 38 to 54 registers on BUFx12f and BUFx16f, 10 by 20 um each and 58 to
  109 um of wire. Leaves of that size are bound by their wires, so a larger
  buffer cannot help (record 12).
* Skew. On the extracted wires of the detailed route (``route_post.tcl``)
  the SRAMs arrived 22 ps after the top's register mean, and the partitions
  follow the SRAMs by the two steps of R5, words 40 to 55 ps and beats 20
  to 30 ps more. The top's early leaves were delayed only when more than
  20 ps ahead of the registers' mean, and the registers behind clock gates
  not at all.

Changes
-------

* Sink clusters of 30 registers at most (``CTS_ARGS``).
* Leaves and clock gates are units that can be delayed; a unit more than
  6 ps ahead of the later of the registers' and SRAMs' means gets delay
  buffers, with the last one swapped for faster cells where it overshoots.
  SRAMs are delayed to that same reference, and only when more than 6 ps
  early: one buffer at an SRAM pin added 35 ps in the first trial.
* On global-route parasitics the leaves are delayed against the registers'
  own mean: there the SRAM tree reads 15 to 20 ps later against the
  register tree than once extracted, and 136 leaves delayed to it
  overshot.
* On the extracted wires the word and beat steps are set to 45 and 24 ps
  by flavour swaps, not only when outside their windows. The global-route
  aim of the word step went from 6 to 12 ps, since two partitions' words
  came out 35.6 and 37.2 ps after the SRAMs in the third trial.
* The ECO stage mends endpoints under 4 ps of hold slack at SS or FF: the
  third trial left a crossbar scan hop at -1.0 ps at FF.

Trials
------

=========================  =========  ==========  ==========  ===========  ==========
extracted, SS              record 13  trial 2     trial 3     trial 4      final run
=========================  =========  ==========  ==========  ===========  ==========
clock pins over 57 ps, TT  19 (61.3)  0           0           0            see 15
SRAM arrivals, ps          432-471    451-493     448-461     465-476
word step, ps              41-43      52-56       36-50       43.0-47.4
beat step, ps              25-32      23-27       21-27       21.6-27.4
clk_core spread, ps        113.9      111.7       81.3        80.8
=========================  =========  ==========  ==========  ===========  ==========

Trial 1 was stopped after the tree: its leaves were delayed to the SRAMs,
which the SRAM pins then chased, and the estimated spread grew to 144 ps.
Trial 4 was built on the partition of runs/fxrx_intf/09. On it:

* ``make crossing-report`` (the flat hierarchy with each level's extracted
  parasitics): clk_core 495.3 to 583.9 ps at SS (88.6 ps), 70.5 ps at FF;
  clk_div2 45.9 ps, clk_div4 39.8 ps; every crossing within 55.2 ps of its
  partner at SS; the insertion delay of 583.9 ps is under the 595 ps limit.
* ``signoff run --only slack,electrical``: slack 42 of 42 (setup 0 ps with
  the lockup latch borrowing, hold +5.65 ps), electrical 13 of 13.

The insertion delay rose from 558.3 ps: one delay buffer at the clk_core
root (the divided clocks reached the partitions late against the new
reference) and the top's registers held up to the SRAMs move the whole
tree about 25 ps later.

Flat timing of trial 4
----------------------

``make flat-timing`` on trial 4 with the partition of runs/fxrx_intf/09
(its first rebuild, sign-off parasitics of ``--only slack,electrical``
runs): every register path and every port path met hold at SS and FF
(clk_core hold +5.6 ps at FF), and one ingress path missed setup:

.. code-block:: text

   FAIL func SS clk_core: -7.6 ps, ing3_data[134] to u_intf3/current_data[134]$_DFF_P_/D

The same path held by 37.8 ps in the top's own timing. Flat timing counts
the input budget from the mean arrival over the partitions' registers too,
564.8 ps at SS with the late derate against 523.3 ps for the top's
registers alone, and takes the capture clock early (502.6 ps). The
partition's part of the path is mostly the hold buffers that its -70 ps
ingress minimum calls for (351 ps at SS). The top's flow now repairs
ingress against 450 ps instead of 400 (``flow/fxrx/flat_margin.tcl``), so
that its own part of the path leaves 50 ps where it left 37.8; the
committed constraints keep 400 ps.

