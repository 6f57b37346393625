Interface
=========

Shanxite-FXRX takes four 400G ingress streams on ``clk_core``, gives sixteen
100-bit egress streams on ``clk_core``, offers the overhead words on an OAM
port timed to the forwarded clock ``clk_oam``, and is configured through one
node on a 16-bit register ring on ``clk_ring``. Behaviour behind the ports is
in the Shanxite-FXRX specification, and port budgets and tester timing are in
the Integration notes.

Top ports
---------

All ports are scalars or packed vectors. ``p`` is 0 to 3 and ``s`` is 0 to 15.

==================================  ====  ==========  ===========================================
port                                dir   clock       meaning
==================================  ====  ==========  ===========================================
``clk_core``                        in                1.125 GHz from the host-side PLL
``clk_ring``                        in                200 MHz register ring clock
``clk_scan``                        in                100 MHz scan shift clock
``rst_core_n``                      in    async       reset of the clk_core and clk_div2 logic
``rst_oam_n``                       in    async       reset of the clk_div4 logic
``rst_ring_n``                      in    async       reset of the clk_ring logic
``ing<p>_data[399:0]``              in    clk_core    40 symbols, symbol ``j`` at bits ``10j+9:10j``
``ing<p>_valid``                    in    clk_core    beat carries symbols
``ing<p>_fec_lock``                 in    clk_core    decoder is locked (level)
``ing<p>_fec_err``                  in    clk_core    beat belongs to an uncorrectable codeword
``egr<s>_data[99:0]``               out   clk_core    one 100-bit instance beat
``egr<s>_valid``                    out   clk_core    beat is payload
``egr<s>_sof``                      out   clk_core    beat is the first payload beat of a frame
``clk_oam``                         out               clk_div4, forwarded
``oam_valid``                       out   clk_oam     a word is offered
``oam_instance[3:0]``               out   clk_oam     ``4 * p + k``
``oam_data[63:0]``                  out   clk_oam     OAM word of the OH beat
``oam_ready``                       in    clk_oam     the processor takes the word
``ring_in[15:0]``                   in    clk_ring    ring words
``ring_out[15:0]``                  out   clk_ring    ring words, ten cycles later
``scan_mode``                       in    static      selects clk_scan at every clock mux
``scan_en``                         in    clk_scan    shift enable
``scan_in[7:0]``                    in    clk_scan    chain inputs
``scan_out[7:0]``                   out   clk_scan    chain outputs
==================================  ====  ==========  ===========================================

Egress stream ``s`` is logical interface ``s div 4``, instance ``s mod 4``.
In the RTL, before scan insertion, ``scan_out`` is tied low.

Transfers
---------

* Ingress: a beat is taken at every ``clk_core`` edge. A beat with ``valid``
  low carries no symbols, and the stream goes on with the next valid beat.
* Egress: a beat leaves at every ``clk_core`` edge. A gap has ``valid`` and
  ``sof`` low. While the group is unaligned every stream carries gaps with
  ``data`` zero too.
* OAM: a word moves when ``oam_valid`` and ``oam_ready`` are both high at a
  ``clk_oam`` edge. While ``oam_valid`` is high and ``oam_ready`` low,
  ``oam_instance`` and ``oam_data`` do not change.
* Ring: one word enters at ``ring_in`` and one leaves at ``ring_out`` at every
  ``clk_ring`` edge. A word sampled from ``ring_in`` at a ``clk_ring`` edge is
  on ``ring_out`` from the ninth edge after it, so that the next node samples
  it ten edges after this one did, unless the node
  answers a request in its place.

Partition ports
---------------

================================  ====  ==========  ===============================================
port                              dir   clock       meaning
================================  ====  ==========  ===============================================
``clk_core``                      in                clk_core
``clk_div2``                      in                clk_div2
``clk_div4``                      in                clk_div4
``rst_core_n``                    in    clk_core    synchronized reset, retimed inside
``rst_div2_n``                    in    clk_div2    synchronized reset, retimed inside
``rst_div4_n``                    in    clk_div4    synchronized reset, retimed inside
``phase_div2``                    in    clk_core    high in the clk_core cycle that ends at a clk_div2 edge
``ing_data[399:0]``               in    clk_core    as the top's ``ing<p>_data``
``ing_valid``                     in    clk_core
``ing_fec_lock``                  in    clk_core
``ing_fec_err``                   in    clk_core
``wrd_data[799:0]``               out   clk_div2    instance ``k``, beat ``b`` at ``(2k+b)*100``
``wrd_valid[1:0]``                out   clk_div2    beat ``b`` valid
``wrd_sof[1:0]``                  out   clk_div2    beat ``b`` is frame beat 4
``oh_valid``                      out   clk_div4    an OH word is offered
``oh_ready``                      in    clk_div4    the top takes it
``oh_instance[1:0]``              out   clk_div4    instance ``k``
``oh_data[63:0]``                 out   clk_div4    OAM word
``cfg_am_threshold[3:0]``         in    clk_core    correlator threshold, bits
``cfg_verify_frames[1:0]``        in    clk_core    markers in a row to lock (0 is taken as 1)
``cfg_miss_limit[3:0]``           in    clk_core    clean misses to lose lock (0 is taken as 1)
``cfg_clear_counters``            in    clk_core    one-cycle pulse, clears the counters
``ctl_slip``                      in    clk_core    one-beat slip ahead of the gearbox
``sts_state[1:0]``                out   clk_core    0 HUNT, 1 VERIFY, 2 LOCKED
``sts_offset[5:0]``               out   clk_core    rotation offset; in HUNT, the offset of the last
                                                    hit taken (0 after reset)
``sts_member[1:0]``               out   clk_core    member number from the last good OH beat
``sts_member_valid``              out   clk_core    a good OH beat was seen since lock
``sts_relock_count[15:0]``        out   clk_core    times LOCKED was lost, saturating
``sts_oh_error_count[15:0]``      out   clk_core    OH beats dropped for ``fec_err``, saturating
``sts_oh_lost_count[15:0]``       out   clk_core    OH words replaced before they moved, saturating
``scan_mode``                     in    static      reaches no logic in the partition
``scan_en``                       in    clk_scan    shift enable
``scan_in[7:0]``                  in    clk_scan    chain inputs
``scan_out[7:0]``                 out   clk_scan    chain outputs
================================  ====  ==========  ===============================================

The ``cfg_*`` inputs pass one register at the partition's edge, and
``ctl_slip`` one register in the gearbox, so each acts one ``clk_core`` edge
after the top's register changes. Turning the slip on repeats, and turning it
off drops, the beat that the deinterleaver holds after the edge at which the
gearbox's register takes the new ``ctl_slip``. The top holds ``oh_ready`` high
whenever its clk_div4 logic is out of reset, and a partition is therefore not
stalled.

``rst_div2_n`` falls one or two ``clk_core`` cycles after ``rst_core_n``, or at
once while the divided clocks are held, and rises three or four cycles after
it while they run and up to eight after the dividers restart. ``phase_div2``
is low while the divided clocks are held.

Register map
------------

Registers are 32 bits wide, at 8-bit addresses, in the clk_core domain. Bits
not listed read as zero. Counters are 16 bits and saturate at 0xFFFF.

=======  =============  ====  ============  ==============================================================
address  name           kind  reset         fields
=======  =============  ====  ============  ==============================================================
0x00     ID             RO    0x46585258    block identifier
0x01     SCRATCH        RW    0x00000000    free for software
0x02     CONTROL        RW    0x00000001    [0] deskew_enable; [1] realign, write 1 to restart the search,
                                            reads 0; [2] clear_counters, write 1 to clear every counter,
                                            reads 0
0x03     LOCK_CONFIG    RW    0x00000246    [3:0] am_threshold; [7:4] miss_limit; [9:8] verify_frames
0x04     GROUP_STATUS   RO    0x00000000    [0] aligned; [1] searching; [2] skew_error; [3] member_error;
                                            [11:4] crossbar, physical interface of logical ``j`` at
                                            [5+2j:4+2j]; [15:12] slip of physical interface ``p`` at
                                            [12+p]
0x05     GROUP_COUNTS   RO    0x00000000    [15:0] realign count (alignment lost); [31:16] failed attempts
0x06     OAM_LOST       RO    0x00000000    [15:0] words replaced in the OAM holding registers
0x08+p   INTF_STATUS    RO    0x00000000    [1:0] sts_state; [7:2] sts_offset (in HUNT, the offset
                                            of the last hit taken, 0 after reset); [9:8] sts_member;
                                            [10] sts_member_valid; [17:11] delay ``D[p]`` in beats
0x0C+p   INTF_COUNTS    RO    0x00000000    [15:0] sts_relock_count; [31:16] sts_oh_error_count
0x10+p   INTF_OH_LOST   RO    0x00000000    [15:0] sts_oh_lost_count
=======  =============  ====  ============  ==============================================================

``searching`` is high while all four interfaces are LOCKED, deskew is enabled
and the group is not aligned. When the top sees an interface leave LOCKED,
``searching`` is low at once, and ``aligned``, the slips and the delays follow
one clk_core edge later, so one read can show ``searching`` low with the old
slips and delays. ``skew_error`` and ``member_error`` describe the
last failed attempt and clear when the group aligns. Every write of CONTROL
sets ``deskew_enable`` from bit 0. A write that clears the counters or
restarts the search must therefore carry bit 0 as it should stay.

Ring access
-----------

A request to node 5 is answered in the same slot, ten ``clk_ring`` cycles after
its header entered. The access starts three cycles after the header, crosses
to ``clk_core`` and is made at one ``clk_core`` edge, the access edge.
Requests whose headers are at least six ``clk_ring`` cycles apart are always
served. Closer requests are served in order, and each is answered with an
error response if its access is not complete when its header leaves.

* A read returns every field of the register as it stood just before the
  access edge.
* A write changes the register at the access edge. ``realign`` and
  ``clear_counters`` act as a pulse one edge later.
* A write to a read-only register, or any access to an unmapped address, gets
  an error response and changes nothing.

Where requests meet
-------------------

Registers
~~~~~~~~~

===================================================  ================================================================
case                                                 outcome
===================================================  ================================================================
read at the edge where a counter counts or a         The read returns the value before that edge. The event shows in
status field changes                                 the next read.
clear_counters and an event at the same edge         The counter reads 1 afterwards. The event is not lost.
clear_counters, where each counter clears            GROUP_COUNTS one edge after the access edge, the partitions'
                                                     counters two edges after it, and OAM_LOST at the one clk_div4
                                                     edge among the next four clk_core edges. A later ring request
                                                     always reads the cleared counts.
LOCK_CONFIG written during traffic or a relock       The partitions sample the new value one edge after the access
                                                     edge and decide with it from the edge after that. A correlator
                                                     hit computed before that edge is still taken with the old
                                                     threshold. A lowered ``miss_limit`` or ``verify_frames`` acts
                                                     at the next expected marker that is a hit or a clean miss,
                                                     even where the count already passed it. Errored misses before
                                                     it change nothing.
``deskew_enable`` cleared while aligned or           The attempt or the alignment ends at once, egress carries gaps
searching                                            from the next word, slips and delays return to zero, and
                                                     nothing is counted.
``realign`` written                                  As a relock. Neither count is incremented.
relock of one interface during an attempt or         The attempt or the alignment ends, egress carries gaps, and the
while aligned                                        search restarts once all four are LOCKED. Neither count is
                                                     incremented.
===================================================  ================================================================

Markers and FEC flags
~~~~~~~~~~~~~~~~~~~~~

An expected marker in VERIFY or LOCKED meets the ``fec_err`` of the frame beat
that carries it, which is the OR of the flags of the two ingress beats the
frame beat was built from (``P`` alone at offset 0).

=============================================  ================================================================
case                                           outcome
=============================================  ================================================================
hit in a flagged beat                          Counted as a hit. VERIFY adds to its hits in a row, and LOCKED
                                               clears its miss count.
miss in a clean beat                           Counted as a miss. VERIFY returns to HUNT, and LOCKED adds one
                                               to its miss count.
miss in a flagged beat (errored miss)          Not counted. VERIFY keeps its hits in a row, LOCKED keeps its
                                               miss count, and ``sts_state`` and ``sts_relock_count`` do not
                                               change.
flag on ``C`` alone, offsets 1 to 24           An errored miss, although the compared symbols all lie in
                                               ``P``.
flag on ``C`` alone, offset 0                  The frame beat takes the flag of ``P`` alone, so the miss is
                                               clean.
every marker flagged, ``ing_fec_lock`` high    The partition stays LOCKED at its last offset, and the OH error
                                               count counts each flagged OH beat.
fall of ``ing_fec_lock`` during errored        VERIFY and LOCKED go to HUNT at once, and a fall in LOCKED
misses                                         counts a relock.
=============================================  ================================================================

OAM port
~~~~~~~~

Each partition captures the words of all four instances from one OH beat
together and offers them one at a time, instance 0 first. The top takes each
into the holding register of its instance, and words of different
partitions arriving in one ``clk_div4`` cycle therefore do not meet.

==========================================  ================================================================
case                                        outcome
==========================================  ================================================================
words of several instances held at once     The arbiter serves the partitions in turn, starting after the
                                            partition granted last, and within a partition the lowest
                                            instance. After ``rst_oam_n`` partition 0 is first.
port stalled (``oam_ready`` low)            The output register keeps its word. The sixteen holding
                                            registers fill and hold one word each.
word arriving for a full holding register   It replaces the held word, and OAM_LOST counts one. A word
                                            arriving in the cycle its holding register is emptied is not
                                            lost.
stall over two OH bursts                    Fifteen words are lost (OAM_LOST 15). When ``oam_ready``
                                            returns, the stalled word goes first, then the sixteen held
                                            words, one of each instance, in arbiter order.
next OH beat before a partition has sent    The unsent word would be replaced in the partition and counted
the previous one                            in ``sts_oh_lost_count``. It cannot arise in this block, because
                                            the top never stalls a partition, which sends its four words
                                            long before the next OH beat, a frame later.
==========================================  ================================================================

Skew buffer SRAMs
~~~~~~~~~~~~~~~~~

Each SRAM is single-port and is written or read at every ``clk_core`` edge,
never both. All sixteen share one address sequence.

* A word launched on ``clk_div2`` is written at the next ``clk_core`` edge, at
  ``write_pointer + 1``, where ``write_pointer`` then advances.
* Each interface reads at every ``clk_div2`` edge, at ``write_pointer - d[p]``.
  With ``d = 0`` it reads the word written one edge before. With ``d = 63`` it
  reads the word that the next edge overwrites, so the read always comes
  first.
* Both beats of a read word are taken at the next edge, the write edge, into
  the egress register (beat A) and the hold register (beat B), and the read
  data therefore need not hold through a write.
* While ``rst_core_n`` holds the logic in reset no word is written. After it,
  the SRAMs still hold old words, which no egress beat shows because the
  group must align again first.

Deskew retries
~~~~~~~~~~~~~~

===========================================  ===============================================================
case                                         outcome
===========================================  ===============================================================
frame start after ``t0 + 126`` in the        It belongs to no window, but it restarts the count of quiet
window's last word, or in the next word,     beats, so the next window opens at the first frame start of
while the window is evaluated                the next frame.
frame start in the search after fewer than   It opens no window and restarts the count of quiet beats.
128 quiet beats
second frame start of one interface in a     The attempt fails as ``skew_error``, the failure count counts
window                                       one, and the search goes on at the next window.
frame start read alone while the controller  The attempt fails as ``skew_error``, the failure count counts
waits for the read-side confirmation         one, slips and delays return to zero and the search restarts.
frame start read alone while aligned         Egress carries gaps from the next word, the realign count
                                             counts one, and the search restarts.
===========================================  ===============================================================

Resets during transfers
~~~~~~~~~~~~~~~~~~~~~~~

The resets are asynchronous at the pins and reach the logic within five edges
of its clock. Each row gives what happens to a transfer under way and to the
first one after the reset ends.

================  ===============================================  ===============================================
reset alone       transfer under way                               first transfer after the reset ends
================  ===============================================  ===============================================
``rst_core_n``    Ring requests get error responses, and the       A ring request is served if its access starts
                  registers return to their reset values, except   three ``clk_ring`` edges or more after the
                  OAM_LOST, which only ``rst_oam_n`` clears.       clk_core logic leaves reset, and gets an error
                  Egress carries gaps within five ``clk_core``     response if it starts within two. The first
                  edges. OAM words already handed to the clk_div4  valid ingress beat is taken as the previous
                  side are delivered.                              beat of the next one, so a marker that starts
                                                                   in it is found. Egress carries gaps until the
                                                                   group aligns again.
``rst_oam_n``     The offered word, held words and words           ``oam_ready`` counts from the first ``clk_oam``
                  arriving meanwhile are lost and not counted.     edge after the clk_div4 logic leaves reset. The
                  ``oam_valid`` falls within five ``clk_oam``      first word offered is from the next OH beat,
                  edges. OAM_LOST returns to zero.                 partition 0 first.
``rst_ring_n``    A packet inside the node is lost without a       Words that enter within five ``clk_ring`` edges
                  response. A write whose access had already       of the release may be lost. From then on
                  started may still land.                          ``ring_out`` carries what enters ``ring_in``, ten
                                                                   cycles later, and every request is served,
                                                                   except one within two words behind a data word
                                                                   with bit 15 high of a packet that the reset
                                                                   cut, which the node takes for a header.
================  ===============================================  ===============================================

Under ``rst_core_n`` and ``rst_oam_n`` together the dividers stop and
``clk_oam`` is low. A ``clk_oam`` pulse under way when the dividers stop can
end after one ``clk_core`` cycle. ``clk_oam`` resumes eight ``clk_core``
cycles after the dividers restart, and ``oam_valid`` is low at its first
edge.
