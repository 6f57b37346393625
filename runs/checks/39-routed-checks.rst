Project checks of the hierarchy of 99b9a84: all pass
====================================================

``make checks-routed`` after the top's run of record fxrx/24, with the
partition's run of record fxrx_intf/16, 2026-12-23, ending at about 16:40.

.. code-block:: text

   floorplan-fxrx_intf PASS   floorplan-fxrx PASS
   scan-shift-fxrx_intf PASS  scan-shift-fxrx PASS
   reset-fxrx_intf PASS       reset-fxrx PASS
   clocks-and-crossings PASS  flat-timing PASS
   vt-share PASS              latency PASS
   ir PASS                    endpoint-slack PASS
   capture-hold PASS

Flat timing (no negative slack in either mode at SS or FF):

.. code-block:: text

   mode   corner   flat setup    flat hold
   func   SS              0.0          9.0
   func   FF            127.8          3.2
   shift  SS           1175.1         24.8
   shift  FF           1434.1          8.5
   func SS clk_div2 hold  +9.0 ps   (c967335: -10.7 ps)
   func FF clk_div2 hold  +3.2 ps   (c967335: -7.4 ps, 439 endpoints)
   ports: ingress setup +15.1 ps SS, egress hold +28.5 ps FF

Clock report (all within limits):

.. code-block:: text

   clock      corner  sinks   min ps   max ps  skew ps
   clk_core   SS      20297    478.1    533.3     55.2
   clk_core   FF      20297    276.5    330.6     54.1
   clk_div2   SS       3228    495.7    517.4     21.6
   clk_div4   SS       1415    500.7    516.6     15.9
   gearbox word to SRAM: worst 25.1 ps of 100
   overhead path:        worst 27.9 ps of 100
   scan chain links:     worst 31.4 ps of 100

Other figures: SLVT share 14.5 % of all levels (top 21.3 %, partition
11.4 %); utilization top 52.3 %, partition 59.7 %; latency 9 cycles in all
8 netlist runs; IR drop top cells 0.732 % (VDD) and 0.704 % (VSS), sum with
the partition's own 0.460 % at most 0.676 %; capture hold +19.05 ps at SS
and +4.20 ps at FF with no miss. ``make handoff`` ran on this layout
(15:30 to 15:34) and ended without error. Not run on this layout: the
release bars (``signoff run --release``) and a rebuild from a clean
checkout.
