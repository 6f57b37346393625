Own checks of the ECO hierarchy (release 1.3, 7cc77e8)
======================================================

``make eco-checks-routed`` as the last step of ``make signoff`` in the clean
checkout of 7cc77e8, ending at 21:08 on 2026-12-22: the ECO partition
(``build/eco/fxrx_intf``) under release 1.2's top, with the final netlists,
parasitics and netlist simulations of the two ECO sign-off runs (records
fxrx_intf/14 and fxrx/20). Every check passes. The figures before the ECO
are those of release 1.2's run (record checks/29).

=========================  ======  ================================  ================================
check                      result  release 1.2 (checks/29)           ECO (this run)
=========================  ======  ================================  ================================
floorplan, partition       pass    55.4% placed, pin sides, 8        59.1% on the final layout, pin
                                   chains of 627 or 628              sides, 8 chains of 627 or 628
floorplan, top             pass    aspect 1.363, channels 10.24 to   the same (the top's placed
                                   10.28 um, SRAM pin channels       layout is release 1.2's)
                                   16.16 to 70.21 um
scan shift, partition      pass    5,018 flops, 8 chains             5,018 flops, 8 chains, every
                                                                     chain shifts its pattern
scan shift, top            pass    25,112 scan flops, 32 plain       25,112 scan flops, 32 plain,
                                                                     every chain shifts
four-state reset           pass    6 partition and 35 top outputs    6 partition and 35 top outputs
                                   known after reset                 known after reset
clock and crossing report  pass    clk_core skew 69.4 ps SS, 51.8    69.4 ps SS, 51.8 ps FF;
                                   ps FF; insertion 545.9 ps SS;     545.9 ps; 58.8 ps
                                   crossings 58.8 ps at most
flat timing, worst hold    pass    +3.6 ps FF                        +3.6 ps FF
flat ingress setup         pass    +15.1 ps SS                       +15.1 ps SS
flat egress hold           pass    +28.8 ps FF                       +28.4 ps FF
capture hold               pass    +17.12 ps SS, +2.10 ps FF         +17.12 ps SS, +2.10 ps FF
IR drop of the hierarchy   pass    top 0.984%, with the partition    top 0.984%, with the partition
                                   0.585% (VDD)                      0.585% (VDD)
SLVT share                 pass    15.2% (partition 11.7%)           15.2% (partition 11.8%)
latency over relocks       pass    9 cycles, 8 netlist runs          9 cycles in all 3 relocks of
                                                                     each of the 8 netlist runs
endpoint slack, SS         pass    registers +7.1 ps, SRAM pins      registers +7.1 ps, SRAM pins
                                   +36.8 ps                          +36.8 ps
top kept                   pass    (not a release 1.2 check)         top DEF byte-equal to release
                                                                     1.2's
=========================  ======  ================================  ================================

Flat timing
-----------

.. code-block:: text

   mode   corner   flat setup    flat hold         fxrx setup          fxrx hold    fxrx_intf setup     fxrx_intf hold
   func   SS              0.0          5.4                0.0               17.2               36.0               26.1
   func   FF            174.6          3.6              178.4                9.1              233.9                2.8
   shift  SS           1365.7         17.1             1401.4               17.2             4018.9               26.1
   shift  FF           1515.7          8.9             1535.1                9.1             4115.1                6.3

   func   SS     ing*         15.1  ing0_data[239]            126.2  ing1_data[39]
   func   FF     egr*        280.5  egr0_data[49]              28.4  egr8_data[63]
   flat timing: no negative slack in either mode at SS or FF

Against release 1.2, the egress hold at FF moved from +28.8 to +28.4 ps and
egress setup at FF from +280.8 to +280.5 ps on the same ports, the shift
mode's flat setup at FF from 1515.8 to 1515.7 ps, and the partition's own
shift figures at FF from 4115.2 to 4115.1 ps (setup) and 6.4 to 6.3 ps
(hold). Every other figure of the table is
unchanged. The ECO partition's parasitics differ from the release's on the
six rerouted nets and the refilled gap; the cause of the egress figure's
move was not traced further.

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

The ECO keeps the partition's clock tree (frozen ``clock_tree``, 0
changes), and every arrival figure equals release 1.2's.

SLVT share
----------

.. code-block:: text

   level        copies    cells     LVT     RVT    SLVT  SLVT %   cell um2  macro um2   core um2  util %
   fxrx              1    58606    9912   35707   12987    22.2     8268.8    55775.7   121989.3    52.5
   fxrx_intf         4    29759    5368   20894    3497    11.8     4329.3        0.0     7321.6    59.1
   all levels            177642   31384  119283   26975    15.2    25586.1    24897.6   121989.3    41.4
   SLVT share of all levels 15.2% (limit 35%)

Both runs count every placed cell of the final layouts, physical cells
included.

Arrival order
-------------

The ECO does not touch a clock pin or a clock net, so the arrival-order row
of ``signoff/pending`` (words 27.3 to 31.0 ps after the SRAMs at SS) stands
unchanged.

Not run on the ECO hierarchy
----------------------------

``make handoff`` (the hand-off views of both levels) and the flow's own
arrival-order report were not run on the ECO hierarchy.
