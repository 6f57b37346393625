Hand-off views of the release 1.2 layouts
=========================================

``make handoff`` in the clean checkout of 8edf17f (the release run's
checkout, records fxrx_intf/13 and fxrx/19), 05:07 to 05:10 on 2026-12-22,
on three threads, while the top's release-bar run went on beside it. Files
and methods are those of record checks/15; the hand-off targets and scripts
are unchanged since release 1.0 (record checks/20). It ended without error.
Figures from the run's log:

.. code-block:: text

   fxrx_intf.gds  top cell fxrx_intf, 353288 placements
   fxrx_intf.lef  size 124.308 x 62.1 um; 1371 signal pins on M4 1207, M5 164
                  supply pins VDD VSS on M6
   fxrx.gds       top cell fxrx, 1248912 placements
   fxrx.lef       size 412.83 x 302.94 um; 3371 signal pins on M4 3244, M5 127
                  supply pins VDD VSS on M9

   fxrx_SS.lib: 140 arcs moved to clk_oam (hold_rising 1, rising_edge 138, setup_rising 1); clk_core to clk_oam 700.2/717.9 ps rise, 702.0/727.0 ps fall
   fxrx_TT.lib: 140 arcs moved to clk_oam (hold_rising 1, rising_edge 138, setup_rising 1); clk_core to clk_oam 508.8/521.0 ps rise, 515.5/532.9 ps fall
   fxrx_FF.lib: 140 arcs moved to clk_oam (hold_rising 1, rising_edge 138, setup_rising 1); clk_core to clk_oam 403.8/413.3 ps rise, 410.8/424.1 ps fall

Each top model in its wrapper, with clk_oam generated on its pin and the
1.4 ns OAM budgets against it:

.. code-block:: text

   corner  setup from oam_ready  setup to oam_valid  hold from oam_ready  hold to oam_valid  clk_oam latency
   SS      814.9 ps              1719.9 ps           337.1 ps             380.0 ps           717.9 ps
   TT      1207.3 ps             1880.5 ps           243.3 ps             247.5 ps           521.0 ps
   FF      1418.2 ps             1968.6 ps           186.0 ps             172.9 ps           413.3 ps

Every slack is positive. Insertion at the clock pins at zero input slew,
read from the models: the partition's clk_core 144.5 to 163.7 ps at SS; the
top's clk_core 17.0 to 476.8 ps at SS (the early figure is the clock
generator's registers at the port) and clk_ring 148.5 to 171.5 ps.

``make pin-map`` in the same checkout gave the same 115 lines as on the
release 1.1 layout, so the integration notes' pin map stands. ``make
shift-output-hold`` there (hold of the functional outputs in shift mode
without the 300 ps allowance):

.. code-block:: text

   SS  egr*           114.9  egr12_data[12]
   SS  oam_valid      538.0  oam_valid
   SS  oam_instance*  542.4  oam_instance[2]
   SS  oam_data*      518.7  oam_data[62]
   SS  ring_out*      134.2  ring_out[8]
   SS  clk_oam        176.5  clk_oam
   FF  egr*            60.5  egr3_sof
   FF  oam_valid      296.0  oam_valid
   FF  oam_instance*  297.5  oam_instance[2]
   FF  oam_data*      285.8  oam_data[62]
   FF  ring_out*       49.6  ring_out[8]
   FF  clk_oam        125.1  clk_oam
