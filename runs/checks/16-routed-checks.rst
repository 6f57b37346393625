Own checks of the released layouts
==================================

``make checks-routed`` on the layouts of the release run (records
fxrx_intf/10 and fxrx/15), with the sign-off runs' final netlists,
parasitics and netlist simulations, 08:03 to 08:10; flat timing and IR drop
were run again at 08:30, once the partition's repeated run had written its
figures.

The release run's own ``make signoff`` did not reach this target: after its
two sign-off runs had read their inputs, a picture target started in a
second checkout at two threads rebuilt both levels' flow stages in the same
build folder (its stamps take the thread count). The sign-off runs read only
their own copies (``build/NAME/signoff``, the partition's views), which it
left alone. The checks ran instead on a rebuild of commit f986959 at six
threads in a folder of its own, whose final DEFs equal the signed ones byte
for byte (sha256 5380f77b... for the top, f60bcf34... for the partition).

=========================  ======  ==========================================================
check                      result  figures
=========================  ======  ==========================================================
floorplan, partition       pass    utilization, keep-outs, pin sides and chains as planned
floorplan, top             pass    macro orientation, pin sides, regions
scan shift, partition      pass    5,018 scan flops on 8 chains (627 or 628), every SE pin
                                   follows scan_en
scan shift, top            pass    25,112 scan flops on all chains, 32 plain flops (generator
                                   and reset synchronizers), every chain shifts its pattern
four-state reset           pass    6 partition and 35 top control outputs known after reset
clock and crossing report  fail    clk_core insertion 600.0 ps at SS (limit 595), see below
flat timing                fail    egress hold -9.2 ps at FF, see below
IR drop of the hierarchy   pass    top 1.152%, with the partition 1.554% (VDD), see below
SLVT share                 pass    17.9% of all levels (top 21.1%, partition 16.4%)
latency over relocks       pass    9 cycles in every relock of the 8 netlist runs
endpoint slack             report  below
=========================  ======  ==========================================================

Clock and crossing report
-------------------------

``make crossing-report``, the flat hierarchy with each level's extracted
parasitics:

.. code-block:: text

   clock      corner  sinks   min ps   max ps  skew ps  verdict
   clk_core   SS      20289    506.7    600.0     93.4  insertion over 595
   clk_core   FF      20289    286.2    368.1     81.9  ok
   clk_div2   SS       3228    522.7    562.0     39.3  ok
   clk_div2   FF       3228    302.2    327.0     24.8  ok
   clk_div4   SS       1415    502.1    561.4     59.3  ok
   clk_div4   FF       1415    294.3    319.0     24.7  ok
     clk_core SS: earliest u_skew.g_intf[1].g_inst[2].u_sram.u_macro, latest u_intf1/current_data[308]$_DFF_P_

   ingress to gearbox: 6432 pairs, worst 43.1 ps of 100
   gearbox word to SRAM: 3264 pairs, worst 53.8 ps of 100
   overhead path: 576 pairs, worst 47.4 ps of 100
   deskew and egress: 8 pairs, worst 35.1 ps of 100
   clock generator: no data exchange; 8 asynchronous clears, listed below
   scan chain links: 22 pairs, worst 46.5 ps of 100

The skew of 93.4 ps at SS is within its limit, and every crossing within
53.8 ps of its partner. The insertion delay misses by 5.0 ps at the latest
register of ``u_intf1``. On the extracted wires of the detailed route its
beat registers came 35.2 ps after its word registers, and ``u_intf3``'s
32.0 ps after, against R5's window of 20 to 30 ps; ``route_post.tcl`` found
no faster flavour left in those delay chains. The same scripts gave 580.2
ps on the trial layout of record fxrx/14, whose partition differed only in
its scan_in minimums. The miss stands in ``signoff/pending`` (key
``clock-report``).

Slack by kind of endpoint
-------------------------

``make endpoint-slack-fxrx`` on the routed top, func mode:

======  ======  ==========  =========  ============  ===============  =======
corner  check   flip-flops  SRAM pins  latches       partition pins   ports
======  ======  ==========  =========  ============  ===============  =======
SS      setup   +23.0       +65.6      0.0 (borrow)  +51.4            +37.2
SS      hold    +24.3       +120.0     +120.1        +80.8            +60.8
FF      setup   +235.3      +391.3     +162.9        +220.2           +249.9
FF      hold    +4.0        +41.9      +61.6         +16.0            +35.9
======  ======  ==========  =========  ============  ===============  =======

The only path at 0 ps is a partition's last scan flop into a lockup latch
at the top (``u_intf2/scan_out[0]`` to ``scan_entry_3_0``), which borrows
from the latch's open phase.

Flat timing
-----------

``make flat-timing``, both netlists with each copy's parasitics:

.. code-block:: text

   mode   corner   flat setup    flat hold         fxrx setup          fxrx hold    fxrx_intf setup     fxrx_intf hold
   func   SS              0.0          4.1                0.0               21.4               37.7               26.7
   func   FF            161.2         -9.2              165.1                2.5              224.4                8.3
   shift  SS           1490.8         21.5             1526.5               21.4             4011.9               26.7
   shift  FF           1571.1          2.5             1584.0                2.5             4116.5                9.4
   FAIL func FF clk_core: -9.2 ps, u_xbar.g_column[0].u_column.egress[224]$_DFF_P_/QN to egr8_data[20]

Every register path meets setup and hold, and so does every ingress path:
the flow's 450 ps ingress repair and the SLVT port buffers took the ingress
setup of record fxrx/14 from -7.6 ps flat to a pass (+51.4 ps in the top's
own timing). The egress hold misses: flat timing counts the output budget
from the mean arrival over the partitions' registers too, about 45 ps after
the top's own mean, and the top's own run holds that port by 35.9 ps. The
layout of c0eb19a missed the same hold by 3.3 ps at FF. It stands in
``signoff/pending`` (key ``flat-timing``); the ECO stage can give the egress
ports that margin as it gives ingress its setup.

IR drop
-------

``make ir-fxrx`` (runs/checks/14) with the top's workload power and the
partition's 20.93 mW and 0.401%:

=====  =========  ==============  ===============  ====================
rail   top cells  partition pins  top, limit 1.5%  with the partition
=====  =========  ==============  ===============  ====================
VDD    1.053%     1.152%          1.152%           1.554% (limit 3%)
VSS    0.861%     0.908%          0.908%           1.309% (limit 3%)
=====  =========  ==============  ===============  ====================

