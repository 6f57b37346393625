Own checks of the release layouts of 34d370c
============================================

``make checks-routed`` as the last step of the release run's own ``make
signoff`` (commit 34d370c, clean checkout), 13:22 to 13:31, on the layouts
of records fxrx_intf/11 and fxrx/17 and the sign-off runs' final netlists,
parasitics and netlist simulations. Every check passes.

=========================  ======  ==========================================================
check                      result  figures
=========================  ======  ==========================================================
floorplan, partition       pass    utilization 56.4% placed, pin sides, 8 chains of 627 or 628
floorplan, top             pass    aspect 1.363, channels 10.24 to 10.28 um, SRAM pin
                                   channels 16.16 to 70.21 um, pin sides
scan shift, partition      pass    5,018 scan flops on 8 chains, every SE pin follows scan_en
scan shift, top            pass    25,112 scan flops on 8 chains (3,138 to 3,142), 32 plain
                                   flops, every chain shifts its pattern
four-state reset           pass    6 partition and 35 top control outputs known after reset
clock and crossing report  pass    clk_core skew 82.5 ps SS, insertion 588.3 ps SS
flat timing                pass    worst hold +2.5 ps FF, egress hold +14.3 ps FF
IR drop of the hierarchy   pass    top 1.152%, with the partition 1.554% (VDD)
SLVT share                 pass    17.9% of all levels (top 20.8%, partition 16.4%)
latency over relocks       pass    9 cycles in every relock of the 8 netlist runs
endpoint slack             pass    below
=========================  ======  ==========================================================

Clock and crossing report
-------------------------

``make crossing-report``, the flat hierarchy with each level's extracted
parasitics (``build/handoff/crossings/crossings.rpt``):

.. code-block:: text

   clock      corner  sinks   min ps   max ps  skew ps  verdict
   clk_core   SS      20289    505.8    588.3     82.5  ok
   clk_core   FF      20289    285.6    355.3     69.7  ok
   clk_div2   SS       3228    522.2    560.1     37.9  ok
   clk_div2   FF       3228    302.1    326.8     24.7  ok
   clk_div4   SS       1415    502.3    570.8     68.5  ok
   clk_div4   FF       1415    294.4    329.1     34.7  ok
   ingress to gearbox: 6432 pairs, SS -32.0..  -17.8 ps, FF -32.0..  -17.3 ps, worst 32.0 ps of 100
   gearbox word to SRAM: 3264 pairs, SS -54.1..  -32.0 ps, FF -41.2..  -23.8 ps, worst 54.1 ps of 100
   overhead path: 576 pairs, SS -35.5..   31.4 ps, FF -33.8..   33.4 ps, worst 35.5 ps of 100
   deskew and egress: 8 pairs, SS -33.8..  -23.6 ps, FF -11.1..   -2.5 ps, worst 33.8 ps of 100
   clock generator: no data exchange; 8 asynchronous clears, listed below
   scan chain links: 22 pairs, SS -27.3..   41.5 ps, FF -16.0..   34.0 ps, worst 41.5 ps of 100
   clock report: skew, insertion and crossings within their limits

Against the release run of f986959 (record checks/16), the clk_core
insertion delay fell from 600.0 to 588.3 ps (limit 595) and its skew from
93.4 to 82.5 ps at SS. The flow's last arrival report of this build gives
the word registers 44.6 to 46.3 ps after the SRAMs and the beat registers
21.1 to 23.3 ps after the words at SS, inside R5's windows of 40 to 55 and
20 to 30 ps, as trial b of record fxrx/16 did. The latest clk_core register is still in ``u_intf1``
(``current_data[308]``).

Flat timing
-----------

``make flat-timing``, both netlists with each copy's sign-off parasitics:

.. code-block:: text

   mode   corner   flat setup    flat hold         fxrx setup          fxrx hold    fxrx_intf setup     fxrx_intf hold
   func   SS              0.0         21.4                0.0               21.4               37.7               26.7
   func   FF            171.2          2.5              175.1                2.5              224.4                8.3
   shift  SS           1497.8         21.4             1530.4               21.4             4011.9               26.7
   shift  FF           1574.3          2.5             1588.3                2.5             4116.5                9.4
   mode   corner ports       setup  worst setup port           hold  worst hold port
   func   SS     egr*        160.6  egr4_data[49]              31.8  egr8_data[76]
   func   SS     ing*          7.6  ing3_data[148]            126.2  ing0_data[119]
   func   FF     egr*        288.8  egr10_data[67]             14.3  egr8_data[8]
   func   FF     ing*        243.6  ing3_data[319]             48.6  ing2_data[389]

The egress hold that missed by 9.2 ps at FF in record checks/16 now holds
by 14.3 ps, after the ECO stage's 625 delay cells on 595 egress ports. The
worst ingress setup flat is +7.6 ps at SS (``ing3_data[148]``), where the
top's own timing gives the partition pins +51.4 ps; the flow's ingress
margin covers the gap between the two references with 7.6 ps to spare.
Trial b of record fxrx/16 read +19.3 ps there with the flow's parasitics in
place of the sign-off's.

Slack by kind of endpoint
-------------------------

``make endpoint-slack-fxrx`` on the routed top, func mode, ps:

======  ======  ==========  =========  ============  ===============  =======
corner  check   flip-flops  SRAM pins  latches       partition pins   ports
======  ======  ==========  =========  ============  ===============  =======
SS      setup   +24.2       +65.1      0.0 (borrow)  +51.4            +37.5
SS      hold    +24.3       +113.6     +116.7        +92.5            +87.1
FF      setup   +234.8      +388.7     +173.4        +228.9           +250.1
FF      hold    +4.0        +39.8      +59.4         +26.8            +55.1
======  ======  ==========  =========  ============  ===============  =======

The worst register hold at FF (+4.0 ps) is the scan input of a crossbar
egress register fed from the neighbouring column (``egress[88]`` to
``egress[77]``). In shift mode the worst partition pin holds by +5.7 ps at
FF (``ing2_data[330]``).

IR drop
-------

``make ir-fxrx`` with the top's workload power and the partition's 20.93 mW
and 0.401%:

=====  =========  ==============  ===============  ====================
rail   top cells  partition pins  top, limit 1.5%  with the partition
=====  =========  ==============  ===============  ====================
VDD    1.055%     1.152%          1.152%           1.554% (limit 3%)
VSS    0.862%     0.908%          0.908%           1.309% (limit 3%)
=====  =========  ==============  ===============  ====================

Shift-mode output hold without the allowance
--------------------------------------------

``make shift-output-hold`` (commit after the tag, on the same layout, the
top's own timing with each partition's view of the corner) takes the 300 ps
output hold allowance of the shift constraints out again and reports each
output group's worst hold slack, ps:

.. code-block:: text

   SS  egr*           118.6  egr8_data[76]      FF  egr*            63.9  egr8_data[70]
   SS  oam_valid      411.9  oam_valid          FF  oam_valid      216.2  oam_valid
   SS  oam_instance*  387.0  oam_instance[1]    FF  oam_instance*  204.3  oam_instance[3]
   SS  oam_data*      378.8  oam_data[62]       FF  oam_data*      201.6  oam_data[62]
   SS  ring_out*      -51.7  ring_out[10]       FF  ring_out*      -43.1  ring_out[10]
   SS  clk_oam         70.1  clk_oam            FF  clk_oam         54.1  clk_oam

Only ``ring_out`` needs the allowance. The script stops with an error when
the constraints set no port reference, as it did on a copy of the shift
constraints without one.
