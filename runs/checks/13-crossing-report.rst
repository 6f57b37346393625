Crossing report of the routed hierarchy
=======================================

The top exchanges data between clk_core and the divided clocks at four
places: the ingress beats into each partition's gearbox, the gearbox words
into the SRAMs, the overhead path to the OAM port, and the frame starts into
the deskew controller. The specification holds the arrival difference at
every pair of flops and SRAM pins that exchange data across such a crossing
to 100 ps at SS and at FF. ``make crossing-report`` reports it for each
crossing, together with the clock generator's own registers and the
asynchronous crossings.

The report was made from the routed databases ``build/fxrx/6_final`` (netlist
and SPEF written at 00:40) and ``build/fxrx_intf/6_final`` (00:20), the
layouts rebuilt after commit c0eb19a. The top is read flat, with each of the
four partition copies' netlist and parasitics in place, in one session for
each corner (29 s for both, three threads).

Method
------

``scripts/clock_report.tcl`` finds every endpoint that captures from another
of the three related clocks, and pairs it with each register of the launching
clock in its fan-in. ``scripts/clock_report.py`` names each pair's crossing
from the units of its two registers and judges the difference of their late
clock arrivals. We made three changes to the earlier clock report
(runs/checks/10):

* A pair that ends on a clear or preset is an asynchronous clear. It is
  listed with its recovery and removal slack and is not counted as a data
  exchange. The generator's ``divided_held`` into the divided clocks' reset
  synchronizers, reported before as a 432.9 ps crossing, is such a clear.
* The generator's registers (``u_clkgen``) stand outside the skew groups.
  The dividers are the sources of the divided clocks. Every other register
  there is listed by name with the slack of each timed input.
* The crossings into and out of clk_ring and from the three reset ports are
  listed with their slack against the bounds of the constraints, and with
  the scheme that each endpoint belongs to.

Crossings
---------

.. code-block:: text

   ingress to gearbox: 6432 pairs, SS -26.7..  -11.6 ps, FF -27.3..   -4.1 ps, worst 27.3 ps of 100
   gearbox word to SRAM: 3264 pairs, SS -66.2..  -19.0 ps, FF -38.9..  -15.8 ps, worst 66.2 ps of 100
   overhead path: 576 pairs, SS -22.4..   19.9 ps, FF -34.7..   33.9 ps, worst 34.7 ps of 100
   deskew and egress: 8 pairs, SS -75.4..  -73.3 ps, FF -32.2..  -28.6 ps, worst 75.4 ps of 100
   clock generator: no data exchange; 8 asynchronous clears, listed below
   scan chain links: 22 pairs, SS -54.7..   72.4 ps, FF -30.6..   33.5 ps, worst 72.4 ps of 100

   gearbox word to SRAM
   launch    capture   from                     to                        pairs   SS min..max ps   FF min..max ps  verdict
   clk_div2  clk_core  u_intf0/u_gearbox        u_skew                      816   -66.2..  -54.8   -38.9..  -29.6  ok
   clk_div2  clk_core  u_intf1/u_gearbox        u_skew                      816   -30.1..  -22.3   -23.5..  -18.0  ok
   clk_div2  clk_core  u_intf2/u_gearbox        u_skew                      816   -61.7..  -54.5   -37.0..  -31.2  ok
   clk_div2  clk_core  u_intf3/u_gearbox        u_skew                      816   -24.8..  -19.0   -20.4..  -15.8  ok

The difference is the capture pin's arrival less the launch pin's. Every
crossing lies within the limit at both corners. The largest difference is
75.4 ps at SS, from the gearbox words of ``u_intf2`` to the deskew
controller. The scan chain links are the functional-mode paths between the
chains' entry and lockup registers and the partitions, which scan_en holds
deselected.

Clock generator
---------------

.. code-block:: text

   register                                      SS arr  FF arr  pin     check              SS late SS early  FF late FF early
   u_clkgen.divide2$_DFF_P_                        72.1    36.6  source of a divided clock, outside the skew group
   u_clkgen.divide4[0]$_DFF_P_                     72.2    36.8  source of a divided clock, outside the skew group
   u_clkgen.divide4[1]$_DFF_P_                     72.1    36.6  source of a divided clock, outside the skew group
   u_clkgen.divided_held$_SDFF_PP0_                72.1    36.7  D       setup/hold           251.1    458.0    509.5    265.1
   u_clkgen.phase_div2$_DFF_P_                    448.0   274.9  D       setup/hold           384.9    188.5    626.8     80.7
   u_clkgen.restart_count[0]$_DFFE_PP_            511.8   307.3  D       setup/hold           546.9     86.9    711.3     33.3
   u_clkgen.u_sync_core.capture[0]$_DFF_PP0_      510.9   306.4  RESETN  recovery/removal     668.6        -    784.1        -
   u_clkgen.u_sync_core.capture[1]$_DFF_PP0_      510.9   306.4  D       setup/hold           729.1     53.2    801.7     19.0
                                                                 RESETN  recovery/removal     668.6        -    784.1        -
   u_clkgen.u_sync_oam.retime[1]$_DFF_P_          511.1   306.6  D       setup/hold           747.4     52.2    810.7     18.0

   Asynchronous clears between related clocks, timed by recovery and removal, not data exchanges:
   from                                     to                                            SS diff  FF diff   SS rec   SS rem   FF rec   FF rem
   u_clkgen.divided_held$_SDFF_PP0_         u_sync_div2.capture[0]$_DFF_PP0_/RESETN         430.2    257.0    333.4    321.9    617.2    116.7
   u_clkgen.divided_held$_SDFF_PP0_         u_sync_div4.retime[1]$_DFF_PP0_/RESETN          417.0    246.4    244.6    356.6    541.6    138.4

The excerpt shows some of the 17 generator registers and 2 of the 8 clears.
Only the dividers and ``divided_held`` run on clk_core at the port (72 ps at
SS); ``phase_div2``, ``restart_count`` and the generator's own reset
synchronizers are on the tree. Every timed check of these registers has
positive slack at both corners; the smallest is 16.7 ps of hold at FF
(``u_sync_core.retime[1]``). The reset ports' clears have no removal check,
because the constraints drop the hold check from the reset ports.

Asynchronous crossings
----------------------

.. code-block:: text

   crossing                 into                                     paths  SS slack  FF slack  scheme
   clk_ring to clk_core     u_ring.reg_write_data[*]                    32     646.8     774.1  data held by the handshake
   clk_ring to clk_core     u_ring.reg_write                             1     667.7     781.9  data held by the handshake
   clk_ring to clk_core     u_ring.reg_address[*]                        8     670.5     783.8  data held by the handshake
   clk_ring to clk_core     u_ring.u_request_sync.stage1                 1     733.5     816.1  two-flop synchronizer
   clk_ring to clk_core     u_ring.reg_write_data[*]                     1     798.3     845.8  scan input, deselected by scan_en
   clk_core to clk_ring     u_ring.result_data[*]                       32     686.9     794.5  data held by the handshake
   clk_core to clk_ring     u_ring.result_error                          1     693.9     797.6  data held by the handshake
   clk_core to clk_ring     u_ring.u_acknowledge_sync.stage1             1     728.1     814.0  two-flop synchronizer
   clk_core to clk_ring     u_ring.u_core_running_sync.stage1            1     751.8     823.8  two-flop synchronizer
   clk_core to clk_ring     u_ring.word[*]                               1    4246.9    4426.2  scan input, deselected by scan_en
   rst_core_n (reset port)  u_sync_core.capture[*]                       2     668.4     783.8  asynchronous assertion, synchronized release
   rst_core_n (reset port)  u_clkgen.u_sync_core.capture[*]              2     668.6     784.1  asynchronous assertion, synchronized release
   rst_core_n (reset port)  u_sync_div2.capture[*]                       2     673.8     786.9  asynchronous assertion, synchronized release
   rst_oam_n (reset port)   u_sync_div4.capture[*]                       2     690.5     792.9  asynchronous assertion, synchronized release
   rst_oam_n (reset port)   u_clkgen.u_sync_oam.capture[*]               2     692.1     792.4  asynchronous assertion, synchronized release
   rst_ring_n (reset port)  u_sync_ring.capture[*]                       2     825.3     858.3  asynchronous assertion, synchronized release

Each reset port reaches only the clears of reset synchronizers' first
stages, and every ring crossing ends on a synchronizer, on data that the
request and acknowledge toggles hold, or on a scan input.

Clock skew
----------

The same report fails on the skew of clk_core at SS:

.. code-block:: text

   clock      corner  sinks   min ps   max ps  skew ps  verdict
   clk_core   SS      20276    441.1    551.7    110.6  skew over 100
   clk_core   FF      20276    268.4    335.7     67.3  ok
   clk_div2   SS       3228    502.4    527.1     24.8  ok
   clk_div4   SS       1415    482.1    531.4     49.3  ok
     clk_core SS: earliest u_deskew.crossbar_map[6]$_DFFE_PP_, latest u_intf2/u_deint.split_data[283]$_DFF_P_
   FAIL clk_core at SS: skew over 100
   clock_report: 1 failures

Without the generator's registers, clk_core spans 110.6 ps at SS, from the
deskew controller's crossbar map to the deinterleaver of ``u_intf2``. This
is 3.4 ps more than the 107.2 ps that runs/checks/10 read from the sign-off's
own extraction of the same layouts. It stays open.

Failure on a bad input
----------------------

With the limit set to 50 ps on the command line
(``make crossing-report CROSSING_LIMIT=50``) the report fails on every
crossing group over it, beside the skew:

.. code-block:: text

   FAIL clk_div2 to clk_core, u_intf0/u_gearbox to u_skew: difference 66.2 over 50
   FAIL clk_div2 to clk_core, u_intf2/u_gearbox to u_deskew: difference 75.4 over 50
   ...
   clock_report: 13 failures

A pair that matches no crossing also fails the report, as two top scan links
did before the scan rule took them in.

Not run
-------

The report reads the flow's own extraction. Sign-off extracts afresh, and
``make clock-report-fxrx`` on its parasitics gave the generator's clears as
432.9 and 420.3 ps against 430.3 and 417.3 ps here.
