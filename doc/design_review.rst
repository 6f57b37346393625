Design review
=============

The plan was reviewed before the RTL was written, by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the partition boundary and the corners, the clock and power plans, and the
block's own hazards. A second review of the plan added cases S1 to S5. Each
finding below is fixed in :doc:`spec` and covered by the bench run or flow run
named in its row. Bench runs are named by their ``+test`` argument.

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
       asks 6,616 beats of delay of interface 1, so the group never aligns.
     - high
     - Frame starts are compared in a 127-beat window opened after 128 quiet
       beats; the last one in the window is the reference.
     - bench ``lock_order`` and ``relock`` (random lock order); model unit test
   * - R2
     - The OAM port was timed on clk_div4, made inside the block. The
       processor's edge can sit at any of four clk_core phases, and only one
       meets the 1.4 ns budgets.
     - high
     - ``clk_oam`` forwards clk_div4 to a south port; the OAM ports are timed
       against it at the pin.
     - bench ``oam`` (reset release on each clk_core phase); sign-off timing
       of ``oam*`` against ``clk_oam``
   * - R3
     - Latency table one cycle short (9, not 8), and a rotator that passes the
       current beat at offset 0 gives a latency spread of one over relocks.
     - high
     - The rotator always builds the frame beat from the previous and the
       current beat; the latency is 9 at every offset.
     - bench ``relock`` with the reference offset at 0, 17 and 39
       (``latency_cycles``, ``latency_spread_cycles``)
   * - R4
     - A crossbar in the east column must take 3,264 bits per band across its
       west edge, against about 3,181 horizontal tracks.
     - high
     - Four 4:1 selections, one per SRAM column, in that column's pin channel;
       816 bits per band travel east.
     - global route of the top with the crossbar placed (congestion at the
       SRAM field and the east column)
   * - R5
     - Clock arrival steps of 20 to 60 ps break either the 100 ps skew limit
       or hold into the SRAM write data at FF.
     - medium
     - clk_div2 reaches the word registers 40 to 55 ps after clk_core reaches
       the SRAMs, and clk_core the beat registers 20 to 30 ps later; one hold
       buffer per SRAM write input.
     - flat timing at SS and FF with the routed partition views; crossing
       arrival report
   * - R6
     - Four 58 um partitions with 10 um channels need 262 um against a 260 um
       outline.
     - medium
     - Partitions about 115 x 56 um, outline about 390 x 275 um.
     - floorplan check in CI; sign-off macros check
   * - R7
     - 10 um SRAM pin channels hold rows shorter than 14 um, which get no tap
       cells.
     - medium
     - 15 um pin channels.
     - ``signoff run --early`` on the placed top (tap rule); sign-off placement
   * - S1
     - One invalid beat on one interface while aligned delays that interface
       by a beat in every later frame, and the group stays reported as aligned.
     - high
     - Read-side frame starts are compared in every frame; a lone frame start
       ends alignment, counts a realign and restarts the search.
     - bench ``gaps``
   * - S2
     - An asynchronous reset assertion reaches synchronous-reset logic at no
       defined time, so flops of a running domain can reset on different
       edges.
     - high
     - Each reset synchronizer has two further plain flops, so assertion and
       release both fall on a clock edge and are timed.
     - bench ``resets``; sign-off crossings (reset scheme)
   * - S3
     - One corrupted member number during alignment fails the permutation
       check, and with no relock the group would stay unaligned for good.
     - high
     - Every failed attempt retries at the next window with newly captured
       member numbers; OH beats marked by ``fec_err`` are ignored.
     - bench ``member`` and ``fec``
   * - S4
     - The frame start could fall on beat 0, which is a gap, so a deframer
       that qualifies with valid never sees it.
     - medium
     - ``egr_sof`` is asserted with ``egr_valid`` on frame beat 4, the first
       payload beat, and the deskew controller uses that same flag.
     - bench ``workload`` (sof checked on every stream); model compare test
   * - S5
     - A stalled OAM word could be replaced while offered, so the block and the
       processor disagree on which word was lost.
     - medium
     - An output register holds the granted word until ``oam_ready``; later
       arrivals replace only the word in the holding register, counted lost.
     - bench ``oam``
   * - P1
     - Under a reset of both ``rst_core_n`` and ``rst_oam_n`` the dividers
       stop, so the clk_div4 registers get no edge and the OAM port holds its
       power-up or earlier value. At the first clk_oam edge after release the
       processor could take that value as a word. Found by the four-state
       reset check of the top.
     - medium
     - ``clk_oam`` is forwarded through a clock gate that stays closed under
       the full reset and for eight clk_core cycles after the dividers
       restart, by which time the OAM registers have been reset.
     - four-state reset check of the top (``make reset-xcheck-fxrx``); bench
       ``oam`` (reset release on each clk_core phase)
   * - P2
     - With the dividers stopped under a full reset, the plain stages of the
       clk_div2 and clk_div4 reset synchronizers keep their power-up values.
       Read as released, they let the divided logic run unreset on the first
       edges after restart, and the top took a power-up OH word from a
       partition as an OAM word. Found by sign-off gate-level simulation from
       random starts.
     - high
     - Every stage of the divided clocks' reset synchronizers is cleared while
       the generator holds the dividers, when no edge of those clocks can
       come.
     - sign-off gatesim (random starts); bench runs from random register
       values
   * - P3
     - ``restart_count``, which opens the clk_oam gate, runs on clk_core at
       the port like the dividers, but stitching put it on scan chain 7. The
       tester holds clk_core low while shifting, so the chain carried only
       unknown bits. Found by the scan shift simulation of the routed top.
     - high
     - The generator's registers on clk_core at the port stay plain flops,
       outside the chains, with the reset synchronizers and the dividers.
     - scan shift of the routed top (``make scan-shift-fxrx`` on the final
       databases, runs/checks/08)
   * - P4
     - In a netlist simulation without delays, the dividers' registers update
       before the clk_core tree registers sample, so a register that the
       generator's port registers feed (``phase_div2``) left reset one edge
       early, and the partitions paired the wrong beats into words; the group
       never aligned. The layout orders them by clock-to-output, the delay
       line and hold-repaired paths longer than the trees' insertion delay.
       Found by sign-off gatesim once the partitions' assertions were guarded.
     - medium (simulation only)
     - The netlist simulation's delay model (``signoff/fxrx.toml``, ``[sim]``)
       gives the dividers and the clk_core mux 100 ps and the generator's other
       port registers 400 ps; the partitions' assertions are judged only after
       seven edges in reset.
     - sign-off gatesim of the top, 24 of 24 (runs/fxrx/11)
