Hand-off views of the release layouts of 34d370c
================================================

``make handoff`` in the checkout of the release run (commit 34d370c, whose
hand-off targets and scripts are unchanged since record checks/15), 13:31
to 13:35 on three threads, on the layouts of records fxrx_intf/11 and
fxrx/17. The crossing report in ``build/handoff/crossings`` is the one that
the same run's ``make checks-routed`` wrote (record checks/19). Files and
methods are those of record checks/15; the figures below are read from each
level's ``views.txt``, the top's ``forwarded_CORNER.txt`` and the run's log.

.. code-block:: text

   fxrx.gds       top cell fxrx, 1264785 placements
                  fxrx_intf: 4 placements, 357188 instances and 283980 shapes of its own
                  fakeram7_64x256: 16 placements, empty
   fxrx.lef       size 412.83 x 302.94 um; 3371 signal pins on M4 3244, M5 127
                  supply pins VDD VSS on M9
   fxrx_intf.gds  top cell fxrx_intf, 357188 placements
   fxrx_intf.lef  size 124.308 x 62.1 um; 1371 signal pins on M4 1207, M5 164
                  supply pins VDD VSS on M6

Timing models
-------------

Worst over each table; output delays at the table's first slew and load, ps:

.. code-block:: text

   level      ports          clock       SS setup/hold   FF setup/hold   SS out min/max  FF out min/max
   fxrx       ing*_data      clk_core     -37.2 / 339.3   -60.8 / 231.8
   fxrx       egr*_data      clk_core                                     563.4 / 694.3   348.7 / 402.4
   fxrx       ring_in        clk_ring     235.6 / 151.1   103.2 / 107.4
   fxrx       oam_ready      clk_oam     1349.5 /-262.8   759.3 /-145.4
   fxrx       oam_data       clk_oam                                      324.2 / 503.1   157.0 / 211.9
   fxrx_intf  ing_data       clk_core     268.3 /  34.4
   fxrx_intf  wrd_data       clk_div2                                     334.5 / 462.0
   fxrx_intf  oh_data        clk_div4                                     281.2 / 404.9

Insertion at zero input slew: the top's clk_core 20.8 to 507.3 ps at SS,
17.6 to 384.7 ps at TT and 15.8 to 317.4 ps at FF (the early figure is the
clock generator's registers at the port); clk_ring 186.3 to 209.3 ps at SS
and 116.4 to 132.6 ps at FF. The partition's clk_core takes 153.1 to 169.6
ps at SS, its clk_div2 133.3 to 148.1 ps and its clk_div4 132.3 to 139.4
ps, as in record checks/15. Record checks/15's egress output delays were
537.2 / 693.8 ps at SS; the ECO stage's egress hold cells raised the
earliest by 26.2 ps.

Forwarded clock
---------------

.. code-block:: text

   fxrx_SS.lib: 140 arcs moved to clk_oam (hold_rising 1, rising_edge 138, setup_rising 1); clk_core to clk_oam 626.0/644.0 ps rise, 626.2/651.1 ps fall
   fxrx_TT.lib: 140 arcs moved to clk_oam (hold_rising 1, rising_edge 138, setup_rising 1); clk_core to clk_oam 462.7/475.1 ps rise, 468.9/486.4 ps fall
   fxrx_FF.lib: 140 arcs moved to clk_oam (hold_rising 1, rising_edge 138, setup_rising 1); clk_core to clk_oam 374.0/383.7 ps rise, 381.3/395.0 ps fall

Each model in its wrapper, with clk_oam generated on its pin and the OAM
budgets of 1.4 ns against it, slacks in ps:

.. code-block:: text

   corner  setup from oam_ready  setup to oam_valid  hold from oam_ready  hold to oam_valid  clk_oam latency
   SS             828.4                1711.4               266.6              358.4            644.0
   TT            1208.0                1874.3               190.9              239.7            475.1
   FF            1415.0                1962.6               146.9              172.2            383.8

Constraints
-----------

The hand-off SDC files are written from the commands that the timer ran
for each corner: 45 for the top in func and 26 in shift, 42 and 19 for the
partition, as in record checks/15. This run did not read them back into a
timer, and did not compare the hand-off GDS with the one that the sign-off
runs checked.
