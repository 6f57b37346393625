Project checks of the hierarchy of c967335: flat timing fails
=============================================================

``make checks-routed`` at the end of the ``make signoff`` of records
fxrx_intf/16 and fxrx/22, 2026-12-23, finishing at 11:47.

.. code-block:: text

   floorplan-fxrx_intf PASS   floorplan-fxrx PASS
   scan-shift-fxrx_intf PASS  scan-shift-fxrx PASS
   reset-fxrx_intf PASS       reset-fxrx PASS
   clocks-and-crossings PASS  flat-timing FAIL
   vt-share PASS              latency PASS
   ir PASS                    endpoint-slack PASS
   capture-hold PASS

Flat timing:

.. code-block:: text

   func   SS     clk_div2   ... hold -10.7 ps
   func   FF     clk_div2   ... hold  -7.4 ps, -1028.7 ps total, 439 endpoints
   FAIL func SS clk_div2: -10.7 ps, u_intf2/u_gearbox.first_data[70]$_DFF_P_/QN
        to u_intf2/u_gearbox.wrd_data[70]$_DFF_P_/D
   FAIL func FF clk_div2: -7.4 ps, u_intf3/u_gearbox.first_data[353]$_DFF_P_/QN
        to u_intf3/u_gearbox.wrd_data[653]$_DFF_P_/D

Every miss is a beat A to word register path inside a partition, which the
partition's own sign-off holds. The flow's arrival report of this top puts
the beats only 1.8 to 5.5 ps after the words in u_intf1 to u_intf3 (24.3 ps
in u_intf0), where the plan has 20 to 30 ps and release 1.2 had 23.3 to
27.6 ps; the words follow the SRAMs by 15.9 to 19.5 ps. The beats' shortfall
on this layout is not traced yet. Both rows stand in ``signoff/pending``.

Other figures: clock report within its limits (gearbox word to SRAM worst
25.1 ps of 100, scan chain links 30.0 ps), SLVT share 14.5 % of all levels,
latency 9 cycles in all 8 netlist runs, partition drop 0.46 %, capture hold
+17.35 ps at SS and +4.20 ps at FF with no miss, flat shift hold +17.4 ps SS
and +8.5 ps FF, flat ingress setup +10.0 ps at SS, egress hold +44.3 ps at
FF. Not run on this layout: ``make handoff`` and the release bars.
