Partition: hold budget per crossing and beat A's multicycle
============================================================

The partition was rebuilt twice in a trial build folder, at commits
95805e8 and 168207a's constraints (layouts of 04:50 and, for the second,
the release run). This record covers what the hold budget between the
partition's three clocks cost and what replaced it.

Cause
-----

Routed, the partition of record 08 reached 60.6% utilization against the
51.8% of its floorplan. The cells added after the floorplan, by area on
its final database:

===============  ========  ==========  =============
group            cells     area um2    utilization
===============  ========  ==========  =============
flip-flops       5,020     1,837.5     25.1 points
logic            17,490    1,899.7     25.9 points
design repair    3,199     203.2       2.8 points
clock tree       260       44.8        0.6 points
hold buffers     5,288     422.1       5.8 points
===============  ========  ==========  =============

Traced forward to the register they feed, the hold buffers went to the
ingress registers ``current_data`` (1,619, against the ingress port's
-70 ps minimum), the word registers ``u_gearbox.wrd_data`` (1,581) and
the rest (2,088). The word registers' chains came from the single 60 ps
hold uncertainty that every crossing between the clocks carried. A timing
session on the partition's final database without it
(``FXRX_TIMING_VIEW`` set) listed the crossings at FF: 805 endpoints from
clk_core into clk_div2 (400 from beat A, ``first_*``, 392 from the slip
register, 8 from the deinterleaver), 69 from clk_core into clk_div4
(``transfer_data`` into ``oh_data``), and a handful the other way.

Fix
---

* Beat A loads only at clk_core edges between clk_div2 edges, and its
  clock gate is closed at each clk_div2 edge. The word register's hold
  check against beat A now lies against the next clk_core edge
  (``set_multicycle_path 1 -hold -start``). The assertion
  ``beat_a_still_at_word_edge`` in ``fxrx_gearbox`` holds this in the
  bench (``signoff run --only bench`` passed at 04:41), and fails on a
  gearbox whose phase register is inverted: ``Assertion failed in
  fxrx_tb.dut.u_intf0.u_gearbox.beat_a_still_at_word_edge`` in run
  ``test=offsets`` of a copy with ``phase_after_word <= !phase_div2``.
* The other crossings take a figure each, from the pin arrivals of the
  routed top of the clock-tree trial (runs/fxrx/14), capture late less
  launch early:

  ==========================  ============  ============  ==========
  launch to capture           FF, pins      SS, pins      budget
  ==========================  ============  ============  ==========
  clk_core to clk_div2        up to 21.5    up to 45.9    40 ps
  clk_core to clk_div4        up to 17.8    up to 45.9    40 ps
  clk_div2 to clk_core        up to 39.7    up to 61.6    58 ps
  clk_div4 to clk_core        up to 40      up to 61.9    58 ps
  ==========================  ============  ============  ==========

  Hold binds at FF. Each budget is the FF figure, the clock's 10 ps and
  8 ps for the difference between this level's timing and flat timing.
  At SS every crossing holds by more than 100 ps without any budget.
* ``scan_in`` counts from the top's lockup latches, which change only while
  their clock is low: -max 500 ps and -min 300 ps in func mode, -max
  5.5 ns and -min 4 ns in shift mode. The first rebuild, with the latch's
  maximum but a minimum of 0, missed hold by 0.6 ps (func) and 2.2 ps
  (shift) at FF from ``scan_in[2]`` into ``u_gearbox.first_data[264]``
  (``signoff run --only slack,electrical``, 05:27); nothing drives the pin
  that early.

Result
------

====================================  ============  =====================
figure                                record 08     rebuild at 95805e8
====================================  ============  =====================
hold buffers                          5,288         4,330
into ``u_gearbox.wrd_data``           1,581         465
hold buffer area                      422.1 um2     348.7 um2
cell area (flow report)               4,433 um2     4,368 um2
routed utilization                    60.6%         60.0%
clk_core hold at FF, flow             +10.2 ps      +0.3 ps
====================================  ============  =====================

The saving is 958 hold buffers but only 0.6 points of utilization, since
most hold buffers are BUFx2 cells of 0.07 um2. The largest group left is
the ingress registers' 1,602, which the ingress port's -70 ps minimum calls
for: the top's registers, against whose mean the ingress budget counts,
take clk_core about 70 ps ahead of the partition's at SS, a consequence of
the arrival order of finding R5. The outline (7,719.5 um2) stays within its
die-area goal of 7,760 um2; routed utilization stays above the 52% of the
plan, which is the placement figure that set the outline.
