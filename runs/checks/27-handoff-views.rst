Hand-off views of the release 1.1 layouts
=========================================

``make handoff`` in the clean checkout of e8d5f84 (the release run's
checkout, records fxrx_intf/12 and fxrx/18), 01:02 to 01:05 on 2026-12-22,
on three threads. Files and methods are those of record checks/15; the
hand-off targets and scripts are unchanged since release 1.0 (record
checks/20). It ended without error. Figures from the run's log:

.. code-block:: text

   fxrx_intf.gds  top cell fxrx_intf, 353288 placements
   fxrx_intf.lef  size 124.308 x 62.1 um; 1371 signal pins on M4 1207, M5 164
                  supply pins VDD VSS on M6
   fxrx.gds       top cell fxrx, 1244392 placements
   fxrx.lef       size 412.83 x 302.94 um; 3371 signal pins on M4 3244, M5 127
                  supply pins VDD VSS on M9

   fxrx_SS.lib: 140 arcs moved to clk_oam (hold_rising 1, rising_edge 138, setup_rising 1); clk_core to clk_oam 694.3/712.1 ps rise, 697.0/722.0 ps fall
   fxrx_TT.lib: 140 arcs moved to clk_oam (hold_rising 1, rising_edge 138, setup_rising 1); clk_core to clk_oam 504.2/516.5 ps rise, 511.1/528.6 ps fall
   fxrx_FF.lib: 140 arcs moved to clk_oam (hold_rising 1, rising_edge 138, setup_rising 1); clk_core to clk_oam 399.9/409.4 ps rise, 406.9/420.2 ps fall

Each top model in its wrapper, with clk_oam generated on its pin and the
1.4 ns OAM budgets against it:

.. code-block:: text

   corner  setup from oam_ready  setup to oam_valid  hold from oam_ready  hold to oam_valid  clk_oam latency
   SS      852.1 ps              1713.4 ps           335.1 ps             386.2 ps           712.1 ps
   TT      1226.0 ps             1875.9 ps           241.9 ps             252.0 ps           516.5 ps
   FF      1429.5 ps             1964.9 ps           185.1 ps             176.5 ps           409.4 ps

Every slack is positive. Insertion at the clock pins at zero input slew,
read from the models: the partition's clk_core 144.5 to 163.7 ps at SS; the
top's clk_core 17.1 to 477.4 ps at SS (the early figure is the clock
generator's registers at the port) and clk_ring 147.2 to 169.9 ps. The
crossing report in ``build/handoff/crossings`` is the one of record
checks/25.
