Own checks of the release 1.2 layouts (8edf17f)
===============================================

``make checks-routed`` as the last step of ``make signoff`` in the clean
checkout of 8edf17f, 04:55 to 04:57 on 2026-12-22, on the layouts of records
fxrx_intf/13 and fxrx/19 and the sign-off runs' final netlists, parasitics
and netlist simulations. Every check passes, capture hold included.

=========================  ======  ==========================================================
check                      result  figures (release 1.1, record checks/25, in brackets)
=========================  ======  ==========================================================
floorplan, partition       pass    utilization 55.4% placed (55.4%), pin sides, 8 chains
                                   of 627 or 628
floorplan, top             pass    aspect 1.363, channels 10.24 to 10.28 um, SRAM pin
                                   channels 16.16 to 70.21 um, pin sides
scan shift, partition      pass    5,018 scan flops on 8 chains, every SE pin follows scan_en
scan shift, top            pass    25,112 scan flops on 8 chains, 32 plain flops, every
                                   chain shifts its pattern
four-state reset           pass    6 partition and 35 top control outputs known after reset
clock and crossing report  pass    clk_core skew 69.4 ps SS (69.5), 51.8 ps FF (51.0);
                                   insertion 545.9 ps SS (545.8); crossings 58.8 ps at most
                                   (58.6)
flat timing                pass    worst hold +3.6 ps FF (+2.8), egress hold +28.8 ps FF
                                   (+30.2), ingress setup +15.1 ps SS (+20.2)
IR drop of the hierarchy   pass    top 0.984% (0.994%), at the partition pins 0.213%
                                   (0.213%), with the partition 0.585% (0.585%), VDD
SLVT share                 pass    15.2% of all levels (15.2%): top 22.2%, partition 11.7%
latency over relocks       pass    9 cycles in every relock of the 8 netlist runs
endpoint slack             pass    registers +7.1 ps (+42.9), SRAM pins +36.8 ps (+82.6) at
                                   SS; a lockup latch borrows (0 ps)
capture hold               pass    SS +17.12 ps, FF +2.10 ps, no miss (FF: -0.15 ps in
                                   u_intf2)
=========================  ======  ==========================================================

Clock and crossing report
-------------------------

.. code-block:: text

   clock      corner  sinks   min ps   max ps  skew ps  verdict
   clk_core   SS      20289    476.5    545.9     69.4  ok
   clk_core   FF      20289    278.3    330.1     51.8  ok
   clk_div2   SS       3228    523.1    538.1     15.0  ok
   clk_div2   FF       3228    295.2    307.6     12.4  ok
   clk_div4   SS       1415    492.9    539.6     46.8  ok
   clk_div4   FF       1415    283.9    306.6     22.7  ok

   ingress to gearbox: 6432 pairs, SS -15.4..    5.0 ps, FF -28.4..  -11.1 ps, worst 28.4 ps of 100
   gearbox word to SRAM: 3264 pairs, SS -39.6..  -20.3 ps, FF -23.7..   -8.0 ps, worst 39.6 ps of 100
   overhead path: 576 pairs, SS -5.3..    5.1 ps, FF -24.7..   24.4 ps, worst 24.7 ps of 100
   deskew and egress: 8 pairs, SS -37.0..  -30.4 ps, FF -0.8..    6.3 ps, worst 37.0 ps of 100
   scan chain links: 22 pairs, SS -57.8..   58.8 ps, FF -14.6..   32.7 ps, worst 58.8 ps of 100

The clk_core insertion at SS is 545.9 ps, 49.1 ps under the 595 ps limit;
the divided clocks reach 539.6 ps against 714 ps.

Flat timing
-----------

.. code-block:: text

   mode   corner   flat setup    flat hold         fxrx setup          fxrx hold    fxrx_intf setup     fxrx_intf hold
   func   SS              0.0          5.4                0.0               17.2               36.0               26.1
   func   FF            174.6          3.6              178.4                9.1              233.9                2.8
   shift  SS           1365.7         17.1             1401.4               17.2             4018.9               26.1
   shift  FF           1515.8          8.9             1535.1                9.1             4115.2                6.4

   func   SS     ing*         15.1  ing0_data[239]            126.2  ing1_data[39]
   func   FF     egr*        280.8  egr0_data[49]              28.8  egr8_data[63]
   flat timing: no negative slack in either mode at SS or FF

The worst flat hold, +3.6 ps at FF, lies inside a partition (clk_div2,
``u_intf0/u_gearbox.first_data[279]`` to ``wrd_data[479]``).

IR drop of the hierarchy
------------------------

.. code-block:: text

   ir: partition 20.529452769635746 mW, own drop 0.37185714285714283 %
   ir VDD top_cells 0.984 % at clkbuf_leaf_1_sram_clock65837
   ir VDD partition_pins 0.213 % at u_intf0
   ir VDD sum 0.585 % (partition own 0.372 %) limit 3.00 %
   ir VSS top_cells 0.928 % at clkbuf_leaf_1_sram_clock65837
   ir VSS partition_pins 0.196 % at u_intf2
   ir VSS sum 0.568 % (partition own 0.372 %) limit 3.00 %

Capture hold
------------

.. code-block:: text

   SS: worst hold 17.12 ps (u_xbar.g_column[0].u_column.egress[391]$_DFF_P_/QN -> u_xbar.g_column[0].u_column.egress[298]$_DFF_P_/SI), worst setup 1365.04 ps; 0 hold misses
   FF: worst hold 2.10 ps (u_ring.request_address[6]$_DFFE_PP_/QN -> u_ring.reg_address[6]$_DFFE_PP_/D), worst setup 1515.52 ps; 0 hold misses
   capture hold: no miss at any corner

A capture cycle now holds at every register of both levels and at
``ring_out``, with no register to mask. The worst capture hold lies on the
ring's request handshake at FF, which the ECO stage mends to 3.0 ps on the
flow's extraction (record fxrx/19).

Thin margins
------------

The endpoint report of the top's own timing puts the worst flop at +7.1 ps
of setup at SS (``u_skew`` SRAM ``rd_out[64]`` to
``u_xbar.g_column[0].u_column.egress[268]``), against +42.9 ps on release
1.1, and the worst SRAM pin at +36.8 ps (+82.6); the top's sign-off setup
slack is 0 ps on a borrowing lockup latch in both releases. Flat ingress
setup fell from +20.2 to +15.1 ps at SS. The layout below the clock tree
differs from release 1.1 by the legalization and repair that followed the
four new clock cells; no setting of timing repair changed.

Not met outside the checks
--------------------------

The flow's report of the arrival order (``5_2_route.log``, FLW-0996) puts
the partitions' word registers 27.3 to 31.0 ps after the SRAMs at SS, under
the 40 to 55 ps that the specification's arrival order plans (27.7 to 31.4
ps in release 1.1); the beats follow the words by 23.3 to 27.6 ps, inside 20
to 30 ps. The cause and the trials are in record checks/28 and
``signoff/pending``.
