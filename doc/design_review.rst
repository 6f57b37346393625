Design review
=============

The plan was reviewed before the RTL was written, by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the partition boundary and the corners, the clock and power plans, and the
block's hazards. A second review of the plan added cases S1 to S5. Cases P1 to
P5 are findings of later work, which were reviewed in the same way. Cases E1
to E5 come from the review of the errored-marker change in the lock machine,
which found no fault in the lock machine's behaviour. Cases F1 to F3 are
faults of the RTL against the specification, found on legal input after
release 1.3 and mended at their causes. Each
finding below is fixed in the specification and covered by the bench run or
flow run named in its row. Bench runs are named by their ``+test`` argument.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Frame starts at cycles 0, 40, 80 and 110, interface 1 locking last.
       Taking the reference at the last lock picks interface 0 at 6,662 and
       gives interface 1 a delay of 6,616 beats, so the group does not align.
     - high
     - Frame starts are compared in a 127-beat window opened after 128 quiet
       beats, and the last one in the window is the reference.
     - bench ``lock_order`` and ``relock`` (random lock order), and a model
       unit test
   * - R2
     - The OAM port was timed on clk_div4, made inside the block. The
       processor's edge can sit at any of four clk_core phases, and only one
       meets the 1.4 ns budgets.
     - high
     - ``clk_oam`` forwards clk_div4 to a south port, and the OAM ports are
       timed against it at the pin.
     - bench ``oam`` (reset release on each clk_core phase) and sign-off
       timing of ``oam*`` against ``clk_oam``
   * - R3
     - Latency table one cycle short (9, not 8), and a rotator that passes the
       current beat at offset 0 gives a latency spread of one over relocks.
     - high
     - The rotator always builds the frame beat from the previous and the
       current beat. The latency is 9 at all offsets.
     - bench ``relock`` with the reference offset at 0, 17 and 39
       (``latency_cycles``, ``latency_spread_cycles``)
   * - R4
     - A crossbar in the east column must take 3,264 bits per band across its
       west edge, against about 3,181 horizontal tracks.
     - high
     - Four 4:1 selections, one per SRAM column, in that column's pin
       channel. Only 816 bits per band travel east.
     - global route of the top with the crossbar placed (run fxrx/04, no
       overflow in the east column)
   * - R5
     - Clock arrival steps of 20 to 60 ps break either the 100 ps skew limit
       or hold into the SRAM write data at FF.
     - medium
     - clk_div2 reaches the word registers 40 to 55 ps after clk_core reaches
       the SRAMs, and clk_core the beat registers 20 to 30 ps later. Each SRAM
       write input gets one hold buffer.
     - flat timing at SS and FF with the routed partition views, and the
       crossing report
   * - R6
     - Four 58 um partitions with 10 um channels need 262 um against a 260 um
       outline.
     - medium
     - Partitions about 115 x 56 um, outline about 390 x 275 um. Built as
       124.308 x 62.1 um partitions with 10.24 to 10.28 um channels in a
       412.83 x 302.94 um outline (floorplan check, record checks/19).
     - floorplan check in CI and the sign-off macros check
   * - R7
     - 10 um SRAM pin channels hold rows shorter than 14 um, which get no tap
       cells.
     - medium
     - 15 um pin channels. Built with 16.16 um or more (floorplan check,
       record checks/19).
     - ``signoff run --early`` on the placed top (tap rule) and the sign-off
       placement check
   * - S1
     - One invalid beat on one interface while aligned delays that interface
       by a beat in every later frame, and the group stays reported as aligned.
     - high
     - Read-side frame starts are compared in each frame. A lone frame start
       ends alignment, counts a realign and restarts the search.
     - bench ``gaps``
   * - S2
     - An asynchronous reset assertion reaches synchronous-reset logic at no
       defined time, so flops of a running domain can reset on different
       edges.
     - high
     - Each reset synchronizer has two further plain flops, so assertion and
       release both fall on a clock edge and are timed.
     - bench ``resets`` and the sign-off crossings check (reset scheme)
   * - S3
     - One corrupted member number during alignment fails the permutation
       check, and with no relock the group would stay unaligned permanently.
     - high
     - A failed attempt retries at the next window with newly captured member
       numbers. OH beats marked by ``fec_err`` are ignored.
     - bench ``member`` and ``fec``
   * - S4
     - The frame start could fall on beat 0, which is a gap, so a deframer
       that qualifies with valid does not see it.
     - medium
     - ``egr_sof`` is asserted with ``egr_valid`` on frame beat 4, the first
       payload beat, and the deskew controller uses that same flag.
     - bench ``workload`` (sof checked on each stream) and a model compare
       test
   * - S5
     - A stalled OAM word could be replaced while offered, so the block and the
       processor disagree on which word was lost.
     - medium
     - An output register holds the granted word until ``oam_ready``. Later
       arrivals replace only the word in the holding register, counted lost.
     - bench ``oam``
   * - P1
     - Under a full reset the clk_div4 registers get no edge, and the OAM
       processor could take the port's stale value as a word at the first
       ``clk_oam`` edge.
     - medium
     - ``clk_oam`` passes a clock gate that stays closed until eight clk_core
       cycles after the dividers restart.
     - ``make reset-xcheck-fxrx`` (four-state) and bench ``oam``
   * - P2
     - Under a full reset the plain stages of the divided clocks' reset
       synchronizers keep their power-up values, so the divided logic can run
       without a reset after the restart.
     - high
     - All stages of those synchronizers are cleared while the dividers are
       held.
     - sign-off gate-level simulation from random starts, and bench runs
       from random register values
   * - P3
     - ``restart_count``, on clk_core at the port, was stitched into scan
       chain 7, which then shifted unknown bits because the tester holds
       clk_core low.
     - high
     - The generator's registers on clk_core at the port stay plain flops
       outside the chains.
     - ``make scan-shift-fxrx`` on the routed top (runs/checks/08)
   * - P4
     - In netlist simulation without delays the dividers switch before the
       clk_core registers sample, so ``phase_div2`` left reset an edge early
       and words paired the wrong beats.
     - medium (simulation only)
     - The simulation's delay model gives the dividers and the clk_core mux
       100 ps and the generator's other port registers 400 ps, as in the
       layout. The partitions' assertions wait seven edges in reset.
     - sign-off gate-level simulation of the top, 24 of 24 (run fxrx/11)
   * - P5
     - In a capture cycle under ``scan_mode`` every clock mux takes clk_scan
       from one net, so the divided clocks lose the dividers' lead over the
       matched delay and reach the partitions 46 to 53 ps ahead of clk_core
       at FF; release 1.1 missed capture hold by 0.15 ps inside ``u_intf2``,
       and release 1.0 by up to 215.1 ps on the ring's handshake, whose tree
       is short.
     - medium (test only)
     - The top's tree hook delays the ring mux's and the divided muxes'
       scan inputs to the functional steps (the divided ones 10 ps short of
       the lead at FF), and the ECO stage mends capture hold at the top's
       registers.
     - ``make capture-hold`` on the routed hierarchy (runs/checks/28,
       runs/checks/29)
   * - E1
     - The routed partition has a filler in every free site. Refilling the
       whole layout removes every filler, while the ECO's frozen placement
       allows no start cell to be moved or removed, so the ECO fails its own
       sign-off.
     - high
     - Only the two fillers in the new gates' places (FILLER_215_331 and
       FILLER_217_397) are removed, and only the gap left is filled again,
       with two fillers. The frozen check counts no filler as a placed cell,
       so the two names cannot be listed under ``frozen.except`` (they match
       no change and fail the check). They are named in the configuration's
       comment instead.
     - frozen check of ``signoff/fxrx_intf_eco.toml`` (ports, pins, pin
       order, outline, clock tree and placement kept, 0 changes) with its
       goals met (cells added 2, removed 0, moved 0, nets rerouted 6), and
       the ECO stage report (runs/checks/32); the release run of the ECO
       configuration (runs/fxrx_intf/14)
   * - E2
     - A new register for the error flag would be a new clk_core sink, which
       the kept clock tree forbids, and it would lengthen one scan chain in
       every partition.
     - high
     - The ECO adds no register. The lock machine takes the rotator's
       ``beat_error``, which is already at the stage where the marker is
       judged.
     - frozen check (clock tree kept, 0 changes, runs/fxrx_intf/14), and
       scan shift simulation on the ECO layout (``make eco-checks-routed``:
       5,018 flops on 8 chains at the partition, 25,112 at the top, every
       chain shifts its pattern, runs/checks/34)
   * - E3
     - LOCKED with a miss count of 3 at ``miss_limit`` 4, and ``miss_limit``
       is lowered to 2. If the next marker is an errored miss, release 1.2
       goes to HUNT there, while the change holds LOCKED until the next clean
       miss, so the old outcome in the interface document no longer holds.
     - medium
     - A lowered ``miss_limit`` or ``verify_frames`` acts at the next expected
       marker that is a hit or a clean miss. The specification and the
       interface document state it.
     - bench ``errored_lowered`` (``make eco-bench``), which fails on the
       release RTL (``make eco-bench-release``), runs/checks/33
   * - E4
     - At offset 10 the compare reads stream symbols 10 to 25, all in ``P``.
       If the frame moves while ``C`` is flagged at each marker, every miss
       is clean evidence but is taken as errored, so LOCKED holds and passes
       misaligned payload until a marker's ``C`` is clean.
     - medium
     - None in this ECO. Separating the flags of ``P`` and ``C`` takes two new
       registers, which E2 rules out. The specification states the case. It
       needs the frame to move while the decoder keeps its lock and flags
       exactly the beat after each marker.
     - bench ``errored_beats`` (flag on ``P`` alone and on ``C`` alone, below
       and above offset 25) and ``errored_offset0`` (``make eco-bench`` and
       ``make eco-bench-release``, runs/checks/33)
   * - E5
     - Two planned runs cannot fail on release 1.2. An errored hit clears the
       miss count in both versions, and a flag on ``C`` alone at offset 0
       makes a clean miss in both.
     - low
     - Only runs whose outcome the change alters must fail on the release
       RTL. The two others must pass on both versions, to catch a flag that
       gates hits or reaches offset 0 from ``C``.
     - ``make eco-bench-release``: ``errored_held``, ``errored_between``,
       ``errored_lowered``, ``errored_fec_lock``, ``errored_verify`` and
       ``errored_beats`` fail on the release RTL, and ``errored_hit`` and
       ``errored_offset0`` pass on both (runs/checks/33)
   * - F1
     - HUNT, every beat valid, a marker at offset ``r`` in ``P`` and
       ``ing_fec_lock`` low up to the edge that samples ``C``. The hit of
       that frame beat leaves the correlator two edges later, when the
       lock is high again, and VERIFY starts at offset ``r``. A decoder that
       comes back on a new stream then locks a frame late.
     - high
     - The lock flag of the counted beat follows it through two registers
       beside the correlator, and a hit is taken only with that flag high.
       A fall sampled while a marker is still in the correlator leaves the
       marker unjudged. The specification's lock machine section states both.
     - bench ``lock_rise_marker``, which fails on the RTL of release 1.3
       (runs/checks/36)
   * - F2
     - Shift mode (``scan_mode`` and ``scan_en`` high, clk_scan toggling).
       Every clock mux passes clk_scan, so clk_core and clk_div2 are one
       clock, and ``beat_a_still_at_word_edge`` fails at the fourth clk_scan
       edge in every partition.
     - medium
     - The assertion is held off under ``scan_mode``, where the multicycle
       that it guards is not used. The other assertions of both levels were
       read for the same cause and hold in shift.
     - bench ``shift_assertions``, which fails on the RTL of release 1.3
       (runs/checks/36)
   * - F3
     - A read to node 5 is acknowledged, and ``rst_core_n`` is asserted
       before the ring side loads the result. In reset the response
       registers moved to an error at every clk_core edge, without the
       acknowledge toggle that the crossing's written reason relies on, so
       the ring side could load a word that is neither the value nor zero.
     - high
     - In reset the response registers change only in the cycle that
       acknowledges a pending toggle. An assertion in the node holds them to
       the toggle.
     - bench ``ring_core_reset`` with the bench's check of the response
       registers, which fails on the RTL of release 1.3 (runs/checks/36)
