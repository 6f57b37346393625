Own checks of the release 1.1 layouts (e8d5f84)
===============================================

``make checks-routed`` in the clean checkout of e8d5f84, 00:55 to 01:00 on
2026-12-22, after the top's whole run of record fxrx/18, on the layouts of
records fxrx_intf/12 and fxrx/18 and the sign-off runs' final netlists,
parasitics and netlist simulations. (The same target had run at 23:22 as the
last step of that checkout's ``make signoff``; there flat timing, the IR drop
of the hierarchy and capture hold failed for want of the top's report, which
the killed top run had not written, and the other checks passed.) Every check passes except capture hold, by 0.15 ps on one
partition register.

=========================  ======  ==========================================================
check                      result  figures (release 1.0, record checks/19, in brackets)
=========================  ======  ==========================================================
floorplan, partition       pass    utilization 55.4% placed (56.4%), pin sides, 8 chains
                                   of 627 or 628
floorplan, top             pass    aspect 1.363, channels 10.24 to 10.28 um, SRAM pin
                                   channels 16.16 to 70.21 um, pin sides
scan shift, partition      pass    5,018 scan flops on 8 chains, every SE pin follows scan_en
scan shift, top            pass    25,112 scan flops on 8 chains, 32 plain flops, every
                                   chain shifts its pattern
four-state reset           pass    6 partition and 35 top control outputs known after reset
clock and crossing report  pass    clk_core skew 69.5 ps SS (82.5), 51.0 ps FF (69.7);
                                   insertion 545.8 ps SS (588.3); crossings 58.6 ps at most
                                   (54.1)
flat timing                pass    worst hold +2.8 ps FF (+2.5), egress hold +30.2 ps FF
                                   (+14.3), ingress setup +20.2 ps SS (+7.6)
IR drop of the hierarchy   pass    top 0.994% (1.055%), at the partition pins 0.213%
                                   (1.152%), with the partition 0.585% (1.554%), VDD
SLVT share                 pass    15.2% of all levels (17.9%): top 22.1%, partition 11.7%
latency over relocks       pass    9 cycles in every relock of the 8 netlist runs
endpoint slack             pass    registers +42.9 ps (+24.2), SRAM pins +82.6 ps (+65.1) at
                                   SS; a lockup latch borrows (0 ps)
capture hold               FAIL    SS met (worst +23.15 ps); FF: 1 miss, -0.15 ps in u_intf2
=========================  ======  ==========================================================

Clock and crossing report
-------------------------

.. code-block:: text

   clock      corner  sinks   min ps   max ps  skew ps  verdict
   clk_core   SS      20289    476.4    545.8     69.5  ok
   clk_core   FF      20289    278.1    329.1     51.0  ok
   clk_div2   SS       3228    521.6    536.0     14.4  ok
   clk_div2   FF       3228    294.7    306.6     12.0  ok
   clk_div4   SS       1415    492.9    539.1     46.2  ok
   clk_div4   FF       1415    283.6    306.2     22.7  ok

   ingress to gearbox: 6432 pairs, SS -17.0..    4.4 ps, FF -27.8..   -9.9 ps, worst 27.8 ps of 100
   gearbox word to SRAM: 3264 pairs, SS -39.0..  -23.0 ps, FF -23.9..  -10.5 ps, worst 39.0 ps of 100
   overhead path: 576 pairs, SS -4.4..    4.2 ps, FF -24.9..   24.6 ps, worst 24.9 ps of 100
   deskew and egress: 8 pairs, SS -39.3..  -30.6 ps, FF -4.3..    6.1 ps, worst 39.3 ps of 100
   scan chain links: 22 pairs, SS -56.6..   58.6 ps, FF -14.1..   32.1 ps, worst 58.6 ps of 100

The clk_core insertion at SS is 545.8 ps, 49.2 ps under the 595 ps limit
(6.7 ps in release 1.0); the divided clocks reach 539.1 ps against 714 ps.

Flat timing
-----------

.. code-block:: text

   mode   corner   flat setup    flat hold         fxrx setup          fxrx hold    fxrx_intf setup     fxrx_intf hold
   func   SS              0.0          7.7                0.0               23.4               36.0               26.1
   func   FF            173.4          2.8              177.3                9.0              233.9                2.8
   shift  SS           1430.1         23.4             1460.2                7.5             4018.9               26.1
   shift  FF           1541.8          8.9             1560.7                9.0             4115.2                6.4

   func   SS     ing*         20.2  ing0_data[239]            130.2  ing1_data[39]
   func   FF     egr*        279.1  egr0_data[49]              30.2  egr11_data[42]
   flat timing: no negative slack in either mode at SS or FF

The worst flat hold, +2.8 ps at FF, lies inside a partition (clk_div2,
``u_intf3/u_gearbox.first_data[279]`` to ``wrd_data[479]``); it equals the
partition's own worst hold at FF.

IR drop of the hierarchy
------------------------

.. code-block:: text

   ir: partition 20.529452769635746 mW, own drop 0.37185714285714283 %
   ir VDD top_cells 0.994 % at clkbuf_leaf_1_sram_clock65837
   ir VDD partition_pins 0.213 % at u_intf0
   ir VDD top 0.994 % limit 1.50 %
   ir VDD sum 0.585 % (partition own 0.372 %) limit 3.00 %
   ir VSS top_cells 0.942 % at clkbuf_leaf_1_sram_clock65837
   ir VSS partition_pins 0.196 % at u_intf2
   ir VSS top 0.942 % limit 1.50 %
   ir VSS sum 0.568 % (partition own 0.372 %) limit 3.00 %

Capture hold
------------

.. code-block:: text

   SS: worst hold 23.15 ps (u_ring.core_running$_SDFF_PP1_/QN -> u_ring.u_core_running_sync.stage1$_DFF_P_/D), worst setup 1429.48 ps; 0 hold misses
   FF: worst hold -0.15 ps (u_intf2/u_ohx.taken_toggle$_DFFE_PP_/QN -> u_intf2/u_ohx.taken_seen$_DFF_P_/D), worst setup 1541.55 ps; 1 hold misses
   capture hold: 1 endpoint misses over the corners

The same figures as on the trial build of record checks/24, whose layout is
the same. The miss and its cause are in that record and in
``signoff/pending``.

Not met outside the checks
--------------------------

The flow's own report of the arrival order (``5_2_route.log``, FLW-0996)
puts the partitions' word registers 27.7 to 31.4 ps after the SRAMs at SS,
under the 40 to 55 ps that the specification's arrival order plans (44.6 to
46.3 ps in release 1.0); the beats follow the words by 24.2 to 27.6 ps,
inside 20 to 30 ps. The checks that this order serves pass: clk_core skew
69.5 ps, gearbox word to SRAM within 39.0 ps at both corners, flat hold at
SS and FF. At global route the flow's estimate put the step at 20.2 ps (13.2
ps in release 1.0, against the routed aim of 12 ps); extraction added about
10 ps this time and about 32 ps in release 1.0. The cause of that difference
was not traced in this session.
