Project checks of the hierarchy of ba11ff8: all pass
====================================================

``make checks-routed`` inside ``make signoff`` at ba11ff8, after the runs of
records fxrx_intf/18 and fxrx/26, 2026-12-24, ending at 03:22.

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
   func   SS              0.0          6.8
   func   FF            157.5          3.2
   shift  SS           1211.9         24.6
   shift  FF           1452.2          8.5
   func SS clk_div2 hold  +6.8 ps   (99b9a84: +9.0 ps)
   func FF clk_div2 hold  +3.2 ps   (99b9a84: +3.2 ps), u_intf3 first_data to wrd_data
   ports: ingress setup +20.5 ps SS (99b9a84: +15.1), egress hold +16.0 ps FF (+28.5)

Clock report (``make crossing-report``, all within limits):

.. code-block:: text

   clock      corner  sinks   min ps   max ps  skew ps
   clk_core   SS      20297    476.6    554.3     77.7
   clk_core   FF      20297    275.0    333.9     58.9
   clk_div2   SS       3228    516.1    538.1     22.0
   clk_div4   SS       1415    499.9    539.0     39.1
   gearbox word to SRAM: 3264 pairs, SS -53.9..-37.5 ps, FF -30.8..-17.0 ps,
                         worst 53.9 ps of 100
   deskew and egress:    worst 39.9 ps of 100
   scan chain links:     worst 36.9 ps of 100
   overhead path:        worst 28.4 ps of 100
   ingress to gearbox:   worst 28.1 ps of 100

The word registers now take clk_div2 37.5 to 53.9 ps after the SRAMs they
write take clk_core, pair by pair, at SS (record fxrx/25 gives the means,
42.3 to 45.8 ps). The clk_core insertion to the last partition register is
554.3 ps at SS (limit 595), 21.0 ps more than release 1.4's.

Endpoint slack of the routed top (``make endpoint-slack-fxrx``), func at SS:
flip-flops +37.6 ps (99b9a84: +19.7), SRAM pins +31.9 ps (+16.0, path
``u_intf2/wrd_data[603]`` to ``wd_in[3]``), ports +11.0 ps
(``scan_out[0]``); at FF hold: flip-flops +10.1 ps, SRAM pins +34.7 ps.

Other figures: SLVT share 14.5 % of all levels (top 21.3 %, partition
11.4 %); utilization top 52.3 %, partition 59.7 %; latency 9 cycles in all
8 netlist runs; IR drop top cells 0.732 % (VDD) and 0.719 % (VSS), sum with
the partition's own 0.460 % at most 0.676 %; capture hold +20.32 ps at SS
and +5.87 ps at FF with no miss.
