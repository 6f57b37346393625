Clock, threshold and latency checks of the routed hierarchy
===========================================================

Run on the routed top after its ECO stage (commit da68a06's layout, read from
the sign-off timing run ``build/signoff/fxrx-timing``, the same netlist and
parasitics as the whole run of record fxrx/12) with the partition's whole
sign-off run of record fxrx_intf/07.

Clock report, flat (``make clock-report-fxrx``)
-----------------------------------------------

Arrivals at every register and SRAM clock pin of the top and of the four
partition copies, from the clock port, with each level's extracted
parasitics, at SS and FF:

.. code-block:: text

   clock      corner  sinks   min ps   max ps  skew ps  verdict
   clk_core   SS      20293     81.2    610.8    529.5  skew over 100; insertion over 595
   clk_core   FF      20293     40.7    355.2    314.5  skew over 100
   clk_div2   SS       3228    531.1    594.9     63.8  ok
   clk_div2   FF       3228    307.5    346.4     38.9  ok
   clk_div4   SS       1415    532.8    593.3     60.5  ok
   clk_div4   FF       1415    312.9    346.3     33.4  ok
   FAIL clk_core to clk_div2, u_clkgen to u_sync_div2: difference 449.8 over 100
   FAIL clk_core to clk_div4, u_clkgen to u_sync_div4: difference 453.3 over 100
   clock_report: 5 failures

Read from the arrival tables of the same run:

* The 17 clock generator registers count as clk_core sinks: 16 of them run
  on clk_core at the port (81.2 ps at SS), by design, ahead of the trees.
  Without them, the 20,276 tree sinks of clk_core span 521.2 to 610.8 ps at
  SS (skew 89.6 ps) and 299.8 to 355.3 ps at FF (55.4 ps).
* Insertion delay: 16,576 clk_core sinks, all inside the partitions, arrive
  after 595 ps at SS, the latest at 610.8 ps (``u_intf0/current_data[74]``),
  15.8 ps over the limit. The divided clocks stay under 714 ps (594.9 ps).
  The 16 SRAM clock pins arrive at 543.5 to 553.9 ps.
* Crossings: every pair of registers and SRAM pins that exchange data between
  clk_core and a divided clock lies within 60.9 ps at SS and 34.3 ps at FF,
  except the generator's ``divided_held`` into the clearing input of the
  divided clocks' reset synchronizers (449.8 and 453.3 ps), a port register
  that clears them while the dividers are held.

Open: the insertion delay into the partitions (15.8 ps over at SS), and the
generator's port registers, whose arrivals lie 440 to 530 ps ahead of the
tree and which the 100 ps skew and crossing limits, as written, include.

SLVT share and utilization (``make vt-share-all``)
--------------------------------------------------

On the final DEFs of both levels:

.. code-block:: text

   level        copies    cells     LVT     RVT    SLVT  SLVT %   cell um2  macro um2   core um2  util %
   fxrx              1    62378    9497   44372    8509    13.6     8451.6    55775.7   121989.3    52.6
   fxrx_intf         4    28288    5026   19531    3731    13.2     4202.7        0.0     7321.6    57.4
   all levels            175530   29601  122496   23433    13.3    25262.4    24897.6   121989.3    41.1
   SLVT share of all levels 13.3% (limit 35%)

The partition is at 57.4% against the 52% of the plan.

Latency over relocks in netlist simulation (``make latency-fxrx``)
------------------------------------------------------------------

``scripts/latency_report.py`` reads the relock runs of the sign-off's
netlist simulation of the routed top (record fxrx/11): each relocks three
times with new random interface skews and member offsets.

.. code-block:: text

   final/run.test=relock,seed=2.*  (4 starts)   0/17/39    9/9/9  pass
   final/run.test=relock.*         (4 starts)   0/17/39    9/9/9  pass
   logs 8, failed 0; worst latency 9 cycles (limit 12)

The script was seen to fail on a copy of a log with the third relock's
latency raised to 13 cycles (``latency 13 cycles over the limit of 12;
latency changes over the relocks``) and on a pattern that matches no log.

Rebuilt layouts (commit c0eb19a)
--------------------------------

The same checks on the partition with its hold budget between clocks and the
top rebuilt on its views (``build/signoff/fxrx-timing2`` and
``build/signoff/intf-timing2``):

.. code-block:: text

   clock      corner  sinks   min ps   max ps  skew ps  verdict
   clk_core   SS      20293     78.5    558.3    479.8  skew over 100
   clk_core   FF      20293     39.6    340.1    300.4  skew over 100
   clk_div2   SS       3228    511.5    535.9     24.4  ok
   clk_div2   FF       3228    299.6    315.8     16.2  ok
   clk_div4   SS       1415    492.1    539.1     47.0  ok
   clk_div4   FF       1415    285.8    309.2     23.4  ok
   FAIL clk_core to clk_div2, u_clkgen to u_sync_div2: difference 432.9 over 100
   FAIL clk_core to clk_div4, u_clkgen to u_sync_div4: difference 420.3 over 100

* Insertion delay now stays under the limits: 558.3 ps on clk_core and
  539.1 ps on the divided clocks at SS.
* Without the generator's registers at the port, the clk_core tree spans
  451.1 ps (``u_deskew.crossbar_map``, the top's earliest) to 558.3 ps
  (``u_intf2/u_rotate.middle_data[193]``) at SS, 107.2 ps, over the 100 ps
  limit; 66.5 ps at FF. The 16 SRAM clock pins arrive at 468.4 to 509.1 ps.
* Crossings other than the generator's clear path: 75.4 ps at SS and
  39.5 ps at FF at most.

.. code-block:: text

   level        copies    cells     LVT     RVT    SLVT  SLVT %   cell um2  macro um2   core um2  util %
   fxrx              1    58640    8242   35094   15304    26.1     7926.4    55775.7   121989.3    52.2
   fxrx_intf         4    31257    4295   22304    4658    14.9     4433.4        0.0     7321.6    60.6
   all levels            183668   25422  124310   33936    18.5    25660.0    24897.6   121989.3    41.4
   SLVT share of all levels 18.5% (limit 35%)

The scan shift of the rebuilt routed netlists passes all eight chains again
(``make scan-shift-fxrx`` on both ``6_final.odb``, 01:26).
