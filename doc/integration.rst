Integration notes
=================

Shanxite-FXRX is delivered as one hardened top, ``fxrx``, which holds four
copies of one hardened partition, ``fxrx_intf``, and sixteen
``fakeram7_64x256`` SRAMs. Chip integration places the top as a macro on the
host side of the DSP, with the FEC decoders abutting its west edge and the
deframers across a channel on its east edge.

Figures below come from the release run of release 1.2, commit 8edf17f: the
whole sign-off runs of records fxrx/19 (top) and fxrx_intf/13 (partition), whose values stand in ``runs/signoff.csv``, and the project's
checks of the released layouts (records checks/29 and checks/30). A line that
names a record of release 1.1 (fxrx/18, fxrx_intf/12, checks/25, checks/27)
or of release 1.0 (fxrx/17, fxrx_intf/11, checks/19, checks/20) gives that
layout's figure. Release 1.2's partition is that of release 1.1, and its top
differs from release 1.1's only in the delay cells on the scan inputs of
the divided clock muxes and what legalization and repair made of them;
release 1.1's layouts differ from release 1.0's in the partition's register
names, the top's grid over the partitions, the ring's scan clock delay and
the ECO stage's capture cells. Figures that rest on the typical-only SRAM
view are estimates. Both levels are signed off; the open items are listed
at the end.

Block
-----

=========  ===================  ==============  =============  ================
level      size um              signal layers   pin layers     supply layers
=========  ===================  ==============  =============  ================
top        412.83 x 302.94      M1 to M7        M4, M5         M8, M9 (pins M9)
partition  124.308 x 62.1       M1 to M6        M4, M5         pins M6
=========  ===================  ==============  =============  ================

The top uses M1 to M7 for signals and M8 and M9 for its supply grid. The
chip therefore routes no signals over it and meets its grid on the M9 straps.

Pin map
-------

Positions are the pin centres along the edge, in um from the south-west
corner of the die, taken from the DEF of the routed top of release 1.2
(record fxrx/19, ``make pin-map`` in its release checkout, which gave the
same map as release 1.1; record checks/30).
West and east pins are on M4, north and south pins on M5.

=====  ===========================================  =====================
edge   pins                                         position um
=====  ===========================================  =====================
north  ``ring_in[15:0]``                            x 178.0 to 201.0
north  ``clk_ring``, ``rst_ring_n``, ``clk_scan``,  x 202.6 to 210.3
       ``rst_core_n``, ``clk_core`` (208.7),
       ``rst_oam_n``
north  ``ring_out[15:0]``                           x 211.8 to 234.8
west   ``ing0_*`` (403 pins)                        y 233.5 to 284.2
west   ``ing1_*``                                   y 161.1 to 211.8
west   ``ing2_*``                                   y 88.8 to 139.5
west   ``ing3_*``                                   y 16.4 to 67.1
east   ``egr0*`` to ``egr3*`` (102 pins each)       y 230.7 to 289.3
east   ``egr4*`` to ``egr7*``                       y 158.4 to 217.0
east   ``egr8*`` to ``egr11*``                      y 86.0 to 144.6
east   ``egr12*`` to ``egr15*``                     y 13.6 to 72.3
south  ``scan_mode``, ``scan_en``                   x 63.0, 65.1
south  ``scan_in[7:0]``, ``scan_out[7:0]``          x 67.1 to 81.6, 83.6 to 98.1
south  ``oam_data[63:0]``                           x 167.8 to 237.3
south  ``oam_instance[3:0]``, ``oam_valid``,        x 238.4 to 245.1
       ``clk_oam``, ``oam_ready``
=====  ===========================================  =====================

Within an ingress group ``valid``, ``fec_err`` and ``fec_lock`` lie at the
south end, in that order from the south, then ``data[0]`` to ``data[399]``
northwards. In release 1.0 ``valid`` lay at the north end and each group
1.2 um further south.
Within an egress group the streams run from north to south in falling order
(``egr0*`` northmost), each with ``data[0]`` northmost and ``sof`` and
``valid`` south of its data.

``VDD`` and ``VSS`` each have 19 straps on M9, 1.6 um wide, over the whole
height of the die at a pitch of 21.6 um. The two nets alternate, ``VSS`` at
x = 7.56 + 21.6 n um and ``VDD`` at x = 11.16 + 21.6 n um.

Clocks
------

========  =====  ================================  =========================================
clock     dir    source                            requirement
========  =====  ================================  =========================================
clk_core  in     host-side PLL                     the PLL that also clocks the FEC decoders
                                                   and the deframers, at 1.125 GHz
clk_ring  in     register ring                     200 MHz, asynchronous to all others
clk_scan  in     tester                            100 MHz, shift mode only
clk_oam   out    clk_div4 of the block             the OAM processor must run on this clock
========  =====  ================================  =========================================

* ``clk_core`` must come from the host-side PLL, because the ingress and egress
  ports are synchronous to it, with no crossing at the edge.
* The port budgets count from the mean arrival of the clock at the port
  registers of the block, which lies this far after the clock pin on the
  layout of release 1.2 (record fxrx/19):

  ==========  ========  ========  ========
  clock       SS ns     TT ns     FF ns
  ==========  ========  ========  ========
  clk_core    0.473     0.353     0.289
  clk_div2    0.507     0.368     0.292
  clk_div4    0.475     0.345     0.276
  clk_ring    0.178     0.137     0.116
  clk_scan    0.468     0.349     0.284
  ==========  ========  ========  ========

  The chip clock tree must therefore reach ``clk_core`` at the block that
  much earlier than it reaches the decoder and deframer registers that the
  ports exchange data with.
* ``clk_oam`` is clk_div4 forwarded through a clock gate to the south edge. It
  leaves the pin 0.70 to 0.73 ns after the ``clk_core`` edge at SS and 0.40 to
  0.42 ns at FF (the top's hand-off models of the release 1.2 layout, record
  checks/30; 0.69 to 0.72 and 0.40 to 0.42 ns in release 1.1, 0.63 to 0.65
  and 0.37 to 0.40 ns in release 1.0). Because the OAM budgets count from
  this pin, the clock insertion inside the processor comes out of its 1.4 ns.
* ``clk_oam`` is low while ``rst_core_n`` and ``rst_oam_n`` are both asserted
  and for eight ``clk_core`` cycles after the dividers restart. A ``clk_oam``
  pulse under way when the dividers stop can end after one ``clk_core``
  cycle. A reset of one domain alone leaves it running.

Resets
------

The three resets are asynchronous and active low at the pins. Each reaches
only reset synchronizers, and the logic leaves reset within five edges of its
clock after the pin is released. Its clock must therefore run during the
release. ``scan_mode`` is static and may change only while all three resets
are asserted.

==============  ========================================================================
reset alone     seen at the ports
==============  ========================================================================
``rst_core_n``  Every egress stream carries gaps, and ingress beats are dropped.
                Ring requests get error responses, and the registers return to
                their reset values, except OAM_LOST, which only ``rst_oam_n``
                clears. OAM words already handed to the clk_div4 side
                are still delivered.
``rst_oam_n``   ``oam_valid`` falls and ``oam_ready`` is ignored. Words offered
                meanwhile are lost and not counted. Framing, deskew and egress
                run on.
``rst_ring_n``  ``ring_out`` carries idle words, and a packet inside the node is
                lost. The registers keep their values.
==============  ========================================================================

Only ``rst_core_n`` and ``rst_oam_n`` asserted together stop the dividers.
The outcome of each reset during a transfer, and of the first access after
it, is given in the Interface document under Resets during transfers.

Port budgets
------------

The ingress, egress, OAM and ring figures are the specification's. The scan
figures and all figures of the shift mode are derived in the specification's
Port budgets section, from the tester and the lockup latches.

===========================  =====  ========  =========  ==========================  ==================
ports                        mode   clock     max ns     min ns                      counted from
===========================  =====  ========  =========  ==========================  ==================
``ing*`` in                  func   clk_core  0.400      0                           mean arrival
``egr*`` out                 func   clk_core  0.445      0                           mean arrival
``oam_ready`` in             func   clk_oam   1.4        0                           ``clk_oam`` pin
other ``oam_*`` out          func   clk_oam   1.4        0                           ``clk_oam`` pin
``ring_in``, ``ring_out``    func   clk_ring  2.0        0                           mean arrival
``scan_in`` in               func   clk_core  0.400      0                           mean arrival
``scan_out`` out             func   clk_core  0.400      0                           mean arrival
``scan_in``, ``scan_out``    shift  clk_scan  3.0        0                           mean arrival
other inputs                 shift  clk_scan  3.0        0                           mean arrival
other outputs, ``clk_oam``   shift  clk_scan  3.0        may change 0.3 ns early     mean arrival
===========================  =====  ========  =========  ==========================  ==================

Each input is taken as driven by a ``BUFx2_ASAP7_75t_R`` and each output
drives 2 fF. In functional mode nothing may sample ``scan_out``, and
``scan_in`` must be held.

The top's flow repairs ingress against 450 ps instead of 400 ps, after the
clock tree and on global-route parasitics (``flow/fxrx/flat_margin.tcl``).
Flat timing of the hierarchy counts the ingress budget from the mean arrival
over the partitions' registers as well as the top's, and derates that
reference late, so an ingress path that meets 400 ps in the top's own timing
can miss it flat. The committed constraints, and with them the sign-off and
the hand-off SDC, keep the specification's 400 ps, which is the figure the
decoders must meet.

Power and IR drop
-----------------

On the sustained workload of the testbench (test ``workload``, every ingress
beat valid, 1,599.04 payload bits per cycle), the top run of release 1.2
(record fxrx/19) gives 179.2 mW at TT:

==========================================  ==========
part                                        mW
==========================================  ==========
cells of the top                            44.5
sixteen SRAMs (3.29 mW each, Liberty)       52.6
four partitions (20.53 mW each, own run)    82.1
total                                       179.2
==========================================  ==========

The top run counts each partition at the power of the partition's own run
(record fxrx_intf/13) and each SRAM at its Liberty power on the workload,
which is above the 3 mW per SRAM that the IR-drop target takes. Leakage of
the top's cells and SRAMs is 2.4 mW of the total. The release 1.0 table put
131.7 mW on the partitions: that figure held the four partitions' 83.7 mW and
48 mW that the locked limits then added to the SRAMs (3 mW each on top of
their Liberty power), which the current limits no longer add. At 0.7 V the
block draws 0.26 A in each rail.

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. A partition gets 1.5% and the grid of the top 1.5%. The
partition run gives 0.32% (``VDD``) and 0.37% (``VSS``). The top's run gives
1.07% on both rails (1.0656% and 1.0706%), at the partitions' pins. It feeds
each partition's current in at one point on each of its M6 pin straps, the
point nearest the outline's centre, so the top's grid over the partitions
has M7 straps every 5.4 um a rail and M8 every 10.8 um (record checks/23).
``make ir-fxrx`` spreads each partition's current over all of its pin vias
instead, and adds the partition's own drop (record checks/29):

=====  =========  ==============  ======================
rail   top cells  partition pins  with the partition
=====  =========  ==============  ======================
VDD    0.984%     0.213%          0.585%
VSS    0.928%     0.196%          0.568%
=====  =========  ==============  ======================

Both levels take ideal supplies at their pins, which are the 19 M9 straps of
each rail at the top and the 11 M6 shapes of each rail at a partition.

The chip grid must therefore feed every M9 strap of both rails along its
whole length and carry 0.26 A in each rail. Its drop up to the straps is
outside the 3% of the block.

Scan
----

The top has eight chains, ``scan_in[i]`` to ``scan_out[i]``. Chain ``i`` runs
through a top segment and then chain ``i`` of ``u_intf0`` to ``u_intf3`` in
that order, with lockup latches where clock trees meet. A chain holds 3,138 to
3,142 flops (record checks/08), and the 32 plain flops are the reset
synchronizers and the registers of the clock generator on the raw
``clk_core``.

The tester must meet these rules while it shifts:

* ``scan_mode`` is set high under reset, and it and ``scan_en`` stay high.
* ``clk_core`` is held low and the functional inputs steady, and the
  functional outputs and ``clk_oam`` are masked.
* ``clk_scan`` runs at 10 ns, rising at 0 and falling at 5 ns.
* ``scan_in`` changes only between 0.47 and 3.28 ns after the ``clk_scan``
  edge at the pin, and ``scan_out`` is strobed between 7.17 ns and the next
  edge. These windows take the clock arrivals of the layout of release 1.2
  (record fxrx/19).

Capture cycles (``scan_en`` low under ``scan_mode``) run on ``clk_scan``
too. The sign-off times no capture mode; ``make capture-hold`` times one with
``constraints/fxrx.capture.sdc``, flat at SS and FF. The top's flow balances
clk_scan at the clock muxes' scan inputs, so that the ring and the divided
clocks take it with about the functional steps against clk_core, and mends
capture hold at the top's registers in its ECO stage (records checks/24 and
checks/28). Every register of both levels holds in a capture cycle, by
+17.1 ps at SS and +2.1 ps at FF (record checks/29), so a test program
masks no captured register.

Timing exceptions
-----------------

Each exception has its reason beside it in the constraints. A session on the
routed databases of the release layouts (``make exception-paths``, records
fxrx/17 and fxrx_intf/11) found each of them matching paths or loads,
except the case analysis on ``scan_mode`` in the partition, whose port
reaches no logic there, and the generated clock ``clk_oam``, which clocks
no register and serves as the reference of the OAM port budgets. The
partition's hold multicycle from beat A matches 402 setup paths, and its
per-crossing hold uncertainty applies between its clocks. The multicycle
from beat A is the only one in the block, and no level uses a minimum delay
or a clock group. The session's timer, which reads each partition as its SS
model, reports one unconstrained endpoint of the top in func and 14 in
shift, where the sign-off's ``constrained`` check finds none in either
mode. In func it is the ``clk_oam`` port, which carries the forwarded
clock. In shift they are data pins in the clock generator. The
dividers, ``restart_count`` and the generator's two reset synchronizers are
clocked by ``clk_core`` ahead of the scan clock muxes, and the shift
constraints hold ``clk_core`` at 0, so no clock reaches them. The enable of
the ``clk_oam`` gate, which is clocked by clk_scan in shift mode, comes from
those registers. None of them is on a scan chain.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 30 26

   * - exception
     - level
     - mode
     - reason
     - proof or assertion
   * - clk_div2 and clk_div4 generated at the clock mux outputs
     - top
     - func
     - The dividers are clk_core registers, and a clock generated at their
       outputs stops the tree builder.
     - Edges coincide by construction. Flat timing of both levels (record
       checks/19) times every crossing. In ``fxrx_gearbox`` the assertion
       ``phase_alternates`` checks that the phase register alternates, and
       ``beat_a_still_at_word_edge`` that it agrees with every clk_div2 edge.
   * - clk_oam generated at its port
     - top
     - func
     - The OAM port is timed at the pin.
     - Bench test ``oam`` releases the resets on all four clk_core phases
       and checks that every OAM word is delivered once.
   * - case analysis ``scan_mode`` 0, ``scan_en`` 0
     - both
     - func
     - The muxes pass the functional clocks, and shift paths are timed in
       shift mode.
     - Not a path exception.
   * - ``set_max_delay 5000`` from ``scan_in`` to clk_ring
     - top
     - func
     - Chain 0 starts on a clk_ring register, and the input carries data only
       in shift mode. Hold is kept.
     - Asynchronous crossing, bounded.
   * - ``set_max_delay 888.9`` and hold cut from the reset ports
     - top
     - func
     - Asynchronous resets into the reset synchronizers only.
     - Reset crossings listed in the sign-off configuration, the four-state
       reset check (record checks/11) and bench test ``resets``.
   * - ``set_max_delay 888.9`` and hold cut between clk_ring and clk_core
     - top
     - func
     - The clocks are asynchronous, and every crossing passes a synchronizer
       or is held by the handshake.
     - Synchronizer and qualified crossings listed in the sign-off
       configuration, and bench test ``ring``.
   * - case analysis ``scan_mode`` 1, ``scan_en`` 1
     - both
     - shift
     - Shift mode.
     - Not a path exception.
   * - case analysis ``clk_core`` 0
     - top
     - shift
     - The tester holds ``clk_core`` low, which stops the registers on the
       raw clock.
     - Not a path exception.
   * - hold cut from registers and SRAMs to the D pins of scan flops
     - top
     - shift
     - Inside clk_scan. ``scan_en`` holds every scan flop on its scan input.
     - ``make scan-shift-fxrx`` proves that every SE pin follows ``scan_en``
       and shifts every chain (record checks/08).
   * - hold cut from registers and SRAMs to SRAM inputs
     - top
     - shift
     - Inside clk_scan. The SRAMs are on no chain, and their contents are no
       part of the scan state.
     - Missing. No check or assertion covers it, and the scan check shows
       only that no SRAM is on a chain.
   * - shift budgets of 3.0 ns, except at the partition's ``scan_in``, and
       the 0.3 ns allowance on the top's functional outputs
     - both
     - shift
     - Derived from the tester in the specification.
     - Not a path exception.
   * - clk_core, clk_div2, clk_div4 created on the partition ports with
       coincident edges
     - partition
     - func
     - The dividers sit at the top.
     - Flat timing of both levels (record checks/19).
   * - hold uncertainty of 40 ps from clk_core to a divided clock and
       between the divided clocks, and 58 ps from a divided clock to clk_core
     - partition
     - func
     - The top's trees to the three clock pins part after the generator. The
       figures are derived in the specification's section Hold between the
       partition's clocks, from the pin arrivals of the routed top at FF in
       the clock-tree trial of record fxrx/14. The timing views leave them
       out, because the top times its own trees.
     - Flat timing of both levels on the release layout (record checks/19),
       which times each crossing from the routed trees' arrivals under the
       top's constraints instead of these figures.
   * - one-cycle hold multicycle from beat A (``u_gearbox.first_*``) into
       the word register (``u_gearbox.wrd_*``)
     - partition
     - func
     - Beat A loads only at clk_core edges between clk_div2 edges, so its
       hold check lies against the clk_core edge after the word edge.
     - The assertion ``beat_a_still_at_word_edge`` (``fxrx_gearbox``) checks
       that beat A's clock gate is closed at every clk_div2 edge, and fails
       on a gearbox whose phase register is inverted (record fxrx_intf/09).
       It is off under reset, when the gate opens at every edge. Beat A's
       valid and start are then held low, and the top, whose reset leads the
       partition's by one cycle, writes no word, as the constraints state.
   * - ingress minimum of -70 ps
     - partition
     - func
     - The port registers of the top are clocked up to 85 ps ahead, less the
       port buffer.
     - Inside clk_core. Flat timing (record checks/19).
   * - word output of 330 ps
     - partition
     - func
     - clk_div2 launch, clk_core SRAM write at the next edge.
     - Between clk_div2 and clk_core. Flat timing and the crossing report.
   * - overhead port of 1780 ps each way
     - partition
     - func
     - Registered on both sides, half the period each.
     - Inside clk_div4. The assertion ``offer_held`` (``fxrx_ohx``) checks
       that an offered word stands until taken.
   * - ``scan_in`` of the partition at 500 ps maximum and 300 ps minimum
       (func), 5.5 ns maximum and 4 ns minimum (shift)
     - partition
     - func, shift
     - Each pin is driven by a lockup latch at the top, which passes a new
       bit only while its clock is low, so the bit changes late in the
       cycle and never early. Both figures count from the latch, as derived
       in the constraints, and the sign-off port rows of
       ``signoff/fxrx_intf.toml`` hold the port check to them.
     - Inside one clock. Flat timing of both levels times the paths through
       the latches.
   * - other port budgets of the partition (control, status, resets,
       ``scan_out``)
     - partition
     - func
     - Derived from the floorplan of the top, each with its reason in the
       constraints.
     - Each inside one clock. Flat timing (record checks/19).

Hand-off views
--------------

``make handoff`` builds the views of both levels from their routed databases
into ``build/handoff/NAME/``, where ``NAME`` is ``fxrx_intf`` or ``fxrx``. The
partition comes first, because the top's models read the partition's. For
each level it writes:

* ``NAME.gds``, the layout. The top GDS holds the partition layout four times
  and the SRAMs as empty cells, because the kit has no SRAM layout.
* ``NAME.lef``, the abstract.
* ``NAME_SS.lib``, ``NAME_TT.lib`` and ``NAME_FF.lib``, the timing models.
* ``NAME.v``, the routed netlist with its scan chains.
* ``NAME_SS.spef``, ``NAME_TT.spef`` and ``NAME_FF.spef``, the parasitics. The
  kit has one set of extraction rules, so the three hold the same extraction.
* ``NAME.MODE.CORNER.sdc``, the constraints, one file for each of the modes
  ``func`` and ``shift`` at each of the corners SS, TT and FF.
* ``views.txt``, a summary of the views.

Each SDC holds the committed constraints of its mode, written out flat with
their comments. The port budgets become plain delays that include the clock
arrival of the routed layout at that corner, so the files hold figures of
the layout and are written again after each rebuild.
The partition's files keep its hold uncertainty per crossing and beat A's
multicycle.

Each Liberty model holds one corner and is written in a separate session,
from the functional constraints without driving cells. The partition's
models also leave out the hold uncertainty between its clocks, because the
top times those trees. The top's models read the SRAM's typical view and
the partition's model of the same corner.

The OAM port's registers run on clk_div4 inside the top, so the model writer
relates their arcs to ``clk_core``. The hand-off moves these arcs to
``clk_oam``, less the delay of ``clk_oam`` from ``clk_core``, and gives
``clk_oam`` that delay as an arc from ``clk_core``. Timers drop arcs that
start at an output pin, so the top's models declare ``clk_oam`` inout to keep
them. The LEF and the netlist keep it an output. Each top model is then
timed in a wrapper, with ``clk_oam`` a generated clock on its pin and the
1.4 ns OAM budgets against it, and the results stand in
``forwarded_SS.txt``, ``forwarded_TT.txt`` and ``forwarded_FF.txt``.

``make crossing-report`` writes the crossing report to
``build/handoff/crossings/crossings.rpt``. It reads the routed top flat, with
each partition's netlist and parasitics in place, at SS and FF.

The SRAM abstract and Liberty come from the kit.

Open items
----------

* Both levels are signed off in release 1.5 (records fxrx_intf/18 and
  fxrx/26), with every project check of the hierarchy passing (record
  checks/43); the release bars are record release/06, and a clean checkout
  rebuilt both levels byte for byte (record release/07).
* The flat hierarchy's margins (record checks/43): the worst hold at FF is
  +3.2 ps, inside a partition (clk_div2, beat A to the word register), the
  worst egress hold +16.0 ps at FF, the worst ingress setup +20.5 ps at SS,
  and the clk_core insertion delay 554.3 ps at SS, 40.7 ps under 595 ps.
* The partitions' word registers follow the SRAMs by 42.3 to 45.8 ps at
  SS, inside the 40 to 55 ps that the arrival order plans, and the beats
  follow the words by 23.3 to 26.7 ps (record fxrx/25).
* Capture cycles under ``scan_mode`` run on ``clk_scan`` and are no mode of
  the sign-off. ``make capture-hold`` times them flat. On the release 1.5
  layout every register of both levels holds (record checks/43). Release 1.1's layout missed by 0.15 ps at FF inside
  ``u_intf2`` (``u_ohx.taken_toggle`` on clk_div4 to ``u_ohx.taken_seen`` on
  clk_core), because under ``scan_mode`` the divided clocks lost the
  dividers' lead over the matched delay and reached the partitions 46 to
  53 ps ahead of clk_core at FF; a test program for that layout masks the
  captured value of ``u_intf2/u_ohx.taken_seen``.
* Every SRAM figure rests on the typical-only view of the kit with a 10%
  derate, and the SRAMs have no layout for DRC or LVS.
