Top: the word registers inside the arrival order
================================================

The partitions' word registers followed the SRAMs by 15.9 to 19.5 ps at SS
in release 1.4 (record fxrx/23), under the 40 to 55 ps that the
specification's arrival order plans. Record checks/28 traced the cause to
the global-route hook, which takes the one delay buffer out of each
partition's clk_div2 chain, and a trial that kept the buffer then put the
words in their window but missed flat hold at FF inside the partitions,
because the beats followed the words by only 19 ps at FF. Release 1.4
added the ECO stage's beat pass (record fxrx/23), which sets the beat step
on extracted wires. This record keeps the buffer again, with the pass set
for the FF step too. The partition's layout and views are unchanged
(record fxrx_intf/16). All builds: six flow threads.

Trial 1: the buffer kept, word aim 32 ps at global route
--------------------------------------------------------

The global-route hook's rule of c5820c1 (a divided clock's chain keeps its
last buffer; ``FXRX_ROUTED_WORD_STEP`` 32) on 7b4033a, in a working tree of
its own. Every clk_div2 chain ended with two buffers: with one, the step
read under the aim at global route, so the hook added a second, and a chain
that gained a buffer loses none. Route hook (``5_2_route.log``):

.. code-block:: text

   FLW-0996 u_intf0: words 65.2 ps after the SRAMs, beats 24.2 ps after the words.
   FLW-0996 u_intf1: words 60.8 ps after the SRAMs, beats 15.6 ps after the words.
   FLW-0996 u_intf2: words 63.4 ps after the SRAMs, beats 15.9 ps after the words.
   FLW-0996 u_intf3: words 60.1 ps after the SRAMs, beats 20.8 ps after the words.
   FLW-0997 spread clk_core slow 101.1 ps

The ECO stage's beat pass added a cell at u_intf1 and u_intf2 and left
u_intf3 alone, since its step at SS (20.8 ps) lay inside 20 to 30 ps; at FF
it was 12.5 ps. With the sign-off extraction of that top
(``signoff run signoff/fxrx.toml --only parasitics`` in its own folder) and
the partition's of record fxrx_intf/16, ``make flat-timing`` missed hold at
FF by 10.5 ps on 336 endpoints, all ``u_intf3/u_gearbox.first_data`` to
``wrd_data`` (clk_core to clk_div2). The step at FF does not follow the
step at SS: it depends on the flavours in the clk_core and clk_div2 chains.

The change (ba11ff8)
--------------------

* ``FXRX_ROUTED_WORD_STEP`` 20: one kept buffer meets the aim at global
  route (331.4 to 337.8 ps for 333.1 ps at the clk_div2 pins,
  ``5_1_grt.log``, FLW-0990), so no chain gains a second.
* The beat pass (``flow/fxrx/eco.tcl``) times every setting of the
  flavours of all delay cells in front of a partition's clk_core pin (the
  route hook's and its own) at SS and FF, and takes the one whose SS step
  lies within 2 ps of 25 ps with at least ``ECO_BEAT_FF_MIN`` (24 ps) at
  FF, nearest the SS aim. A partition gets a cell when even the slowest
  flavours leave its step short at either corner. The stage fails if a step
  ends outside 20 to 30 ps at SS or under 24 ps at FF.

Build of ba11ff8
----------------

The trial build of the change and the build of ``make signoff`` at ba11ff8
in the main folder gave byte-equal final DEFs of the top. Route hook:

.. code-block:: text

   FLW-0996 u_intf0: words 44.5 ps after the SRAMs, beats 22.5 ps after the words.
   FLW-0996 u_intf1: words 44.2 ps after the SRAMs, beats 28.5 ps after the words.
   FLW-0996 u_intf2: words 45.8 ps after the SRAMs, beats 21.4 ps after the words.
   FLW-0996 u_intf3: words 42.3 ps after the SRAMs, beats 17.5 ps after the words.
   FLW-0997 spread clk_core slow 84.5 ps, fast 55.6 ps

ECO stage (``5_4_eco.log``; flavours of the clk_core delay cells, nearest
the pin first):

.. code-block:: text

   before the beat pass, u_intf3: beats 17.5 ps after the words at SS, 17.7 ps at FF (R)
   round 1, 1 delay cells in front of u_intf3/clk_core.
   after the beat pass, u_intf0: beats 23.3 ps at SS, 25.5 ps at FF (SL,R)
   after the beat pass, u_intf1: beats 25.5 ps at SS, 28.3 ps at FF (R,SL)
   after the beat pass, u_intf2: beats 26.7 ps at SS, 28.9 ps at FF (R,SL)
   after the beat pass, u_intf3: beats 23.5 ps at SS, 24.6 ps at FF; 1 delay cell (SL,SL)
   worst setup slack -0.0 ps at SS before the beat pass, -0.0 ps after.
   540 buffers inserted; 1025 nets to route again.

The words come 42.3 to 45.8 ps after the SRAMs, inside 40 to 55 ps, and
the beats 23.3 to 26.7 ps after the words at SS, inside 20 to 30 ps. The
sign-off of this layout and the project's checks are records fxrx/26,
fxrx_intf/18 and checks/43: both levels SIGNOFF PASS, flat hold on
clk_div2 +6.8 ps at SS and +3.2 ps at FF, clk_core skew 77.7 ps at SS, and
the top's SRAM-pin setup +31.9 ps at SS, where release 1.4 had +16.0 ps:
the flow now repairs with the words' later launch, and their paths into
the SRAMs need fewer hold buffers.
