Shanxite-FXRX specification
===========================

Shanxite-FXRX is the host-side receive deinterleaver of a 1.6T coherent DSP.
It takes four 400G FlexO interfaces from their FEC decoders, finds the frame of
each, splits each interface into its four 100G instances, lines the four
interfaces up in time and hands sixteen 100G instance streams to the deframers
in logical order. It is built in ASAP7 and signed off at SS, 0.63 V, 100 C for
1.125 GHz, with hold also at FF.

Levels
------

=========  =========  ======================================  =============
level      module     instances                               signal layers
=========  =========  ======================================  =============
partition  fxrx_intf  u_intf0 to u_intf3, one hardened block  M1 to M6
top        fxrx       1, with 16 SRAMs                        M1 to M7
=========  =========  ======================================  =============

M8 and M9 carry power at the top. The partition is planned at 23,000 cells with
``CORR_OFFSETS`` at 40. The top's own logic was first estimated at 17,000 cells
and is planned at about 19,900, because the crossbar alone holds 3,264 egress
and hold registers with their selections. The locked cell counts (46,000 and
34,000) are ceilings at twice each level's estimate, since synthesis settings
alone move a count by half. The README compares the counts with the estimates.
``CORR_OFFSETS`` is a parameter of ``fxrx_intf`` and is not overridden at its
instances.

Frame
-----

Symbols and beats
~~~~~~~~~~~~~~~~~

A symbol is 10 bits. An ingress beat carries 40 symbols, and symbol ``j`` of a
beat sits at ``ing_data[10*j+9 : 10*j]``. Symbol 0 is the earliest in the
stream, so the stream runs from symbol 0 to symbol 39 of one beat and then on to
symbol 0 of the next valid beat. Beats with ``valid`` low carry no symbols.

A frame can start at any symbol. The rotation offset ``r`` (0 to 39) is the
position of the frame's first symbol within its ingress beat. A frame beat is
built from the previous valid ingress beat ``P`` and the current one ``C``::

    frame_beat = { C[10*r-1 : 0], P[399 : 10*r] }     (r > 0)
    frame_beat = P                                    (r = 0)

so that frame beat symbol ``i`` is stream symbol ``r + i`` counted from the
start of ``P``. All offsets then have the same latency.

Instances
~~~~~~~~~

Symbol ``i`` of a frame beat belongs to instance ``k = i mod 4``, and is
symbol ``i div 4`` of that instance's beat. Each frame beat therefore carries
one 10-symbol, 100-bit beat of each instance. Instance beat symbol ``m`` sits
at bits ``[10*m+9 : 10*m]`` of the 100-bit beat.

Frame format
~~~~~~~~~~~~

An interface frame is 6,656 frame beats. Frame beats are counted in valid
beats only, so a frame with gaps lasts more than 6,656 cycles.

==========  ===================  ======================================
frame beat  field                egress
==========  ===================  ======================================
0, 1        alignment marker     gap
2           pad (all zeros)      gap
3           overhead (OH)        gap
4           first payload beat   valid, with frame start (``egr_sof``)
5 to 6,655  payload              valid
==========  ===================  ======================================

Alignment marker
~~~~~~~~~~~~~~~~

The marker of instance ``k`` is 20 symbols, ``AM[k][0]`` to ``AM[k][19]``.
Symbols 0 to 9 fill the instance's frame beat 0 and symbols 10 to 19 its frame
beat 1. Symbol 19 carries the instance number, ``0x2C0 + k``. The values, in
hexadecimal, symbol 0 first:

========  =======================================
instance  AM symbols 0 to 9, then 10 to 19
========  =======================================
0         0b7 0c2 251 318 259 1cf 2d4 01f 14e 031
          277 1e1 16f 3ca 209 1d5 15a 3e2 095 2c0
1         1fb 0fe 1de 1d1 10b 036 055 203 3fc 08e
          194 06f 115 20e 042 2f0 214 19d 295 2c1
2         13a 3b5 018 393 1e9 391 0c5 0e2 26b 0ed
          16a 3bf 236 268 3bc 036 1d4 372 11c 2c2
3         2d7 32d 140 2dd 0d3 156 2d6 12f 04d 15f
          1f3 19b 02e 2e4 027 112 3b7 0c1 166 2c3
========  =======================================

The correlator compares the first 16 symbols of interleaved frame beat 0,
which are symbols 0 to 3 of each instance's marker. As a 160-bit number with
frame beat symbol 0 in the low bits, this pattern is::

    AM_PATTERN = 160'hb7793747185001877a51cb7b53f8c2b5d3a7ecb7

The nearest shifted copy of it within the two marker beats differs in 67 bits.

Overhead beat
~~~~~~~~~~~~~

Each instance's frame beat 3 is its overhead beat.

===========  ==============================================
bits         field
===========  ==============================================
63:0         OAM word, forwarded to the OAM port
65:64        member number of the interface in its group
81:66        frame counter, free for the far end
99:82        reserved, sent as zero, ignored
===========  ==============================================

The member number is taken from instance 0. The other instances carry the same
value, and their copies are not checked.

Partition
---------

Pipeline
~~~~~~~~

=======  ============  ======================================================
stage    unit          work
=======  ============  ======================================================
0        fxrx_intf     ingress register (data, valid and ``fec_err``) with
                       the previous valid beat beside it
1, 2     fxrx_rotate   rotation by ``r`` over ``{C, P}``, split over two
                       stages
3        fxrx_deint    instance split by wiring, with marker, pad and OH
                       beats marked as gaps and the frame start flag on
                       frame beat 4
(3a)     fxrx_gearbox  one-beat slip register, used when ``ctl_slip`` is set
4, 5     fxrx_gearbox  beat A held while beat B reaches it, then the word
                       {A, B} launched on clk_div2
=======  ============  ======================================================

Each stage advances on each clk_core cycle. A beat with ``valid`` low moves
through the pipeline as a gap, and the stream does not close up around it. The
first valid beat after a clk_core reset has no previous beat, so it leaves as
a gap and is not tested by the correlator. ``wrd_data`` is undefined on gap
beats, where only ``wrd_valid`` and ``wrd_sof`` are defined (zero).

The ``cfg_*`` inputs pass one register at the partition's edge, and
``ctl_slip`` one register in the gearbox, so each acts one clk_core cycle
after the top's register changes.

Correlator
~~~~~~~~~~

``fxrx_corr`` tests ``CORR_OFFSETS`` offsets in each valid cycle. For an offset
``r`` it counts the bits in which stream symbols ``r`` to ``r + 15`` of
``{C, P}`` differ from ``AM_PATTERN``, and reports a hit when that count is at
most ``am_threshold`` (register LOCK_CONFIG, 6 after reset). A hit at offset
``r`` means that ``P`` holds the first symbol of frame beat 0 at symbol ``r``.
Where several tested offsets hit in one cycle, the lowest wins. The count may
be pipelined over as many clk_core cycles as timing needs, and the lock
machine accounts for that latency.

The 40 offsets are split into ``G = ceil(40 / CORR_OFFSETS)`` groups of
consecutive offsets, and group ``g`` holds offsets ``g * CORR_OFFSETS`` up to
the lesser of ``(g + 1) * CORR_OFFSETS - 1`` and 39. One group is tested at a
time.

Lock machine
~~~~~~~~~~~~

``fxrx_lock`` runs four states. The frame beat counter counts valid beats.

========  ====================================================================
state     behaviour
========  ====================================================================
HUNT      The current group is tested in each valid cycle. The first hit
          sets ``r`` and the frame beat counter and enters VERIFY. After 6,656
          valid beats without a hit the next group is taken, wrapping from
          ``G - 1`` to 0. HUNT starts at group 0. Outside HUNT the
          correlator loads only around the expected markers, so a hunt that
          follows VERIFY or LOCKED takes no hit until it has reloaded. A hunt
          that starts at a missed marker does not test the frame beats whose
          ``C`` is sampled at the three edges after the marker's ``C``. One
          that starts at a fall of ``ing_fec_lock`` does not test the frame
          beat whose ``C`` is sampled at the edge after the fall.
VERIFY    The locked offset is tested at each expected marker, 6,656 valid
          beats apart. After ``verify_frames`` hits in a row (2 after
          reset) the state is LOCKED. A clean miss returns to HUNT at group
          0. An errored miss changes nothing.
LOCKED    The locked offset is tested at each expected marker. A clean miss
          adds to a count of missed markers and a hit clears it. An errored
          miss leaves the count as it is. When the count reaches
          ``miss_limit`` (4 after reset) the state is HUNT, and the relock
          counter of the interface counts one.
(reset)   While ``ing_fec_lock`` is low the state is HUNT, the current group is
          0 and nothing is tested. A frame beat whose ``C`` was sampled while
          ``ing_fec_lock`` was low is never tested, even if its count leaves
          the correlator after the lock has risen. A fall of
          ``ing_fec_lock`` in VERIFY or LOCKED goes to HUNT at once, and a
          fall in LOCKED counts as a relock. A marker still in the
          correlator when the fall is sampled is not judged, so VERIFY ends
          without LOCKED and no relock is counted. In HUNT a hit is taken
          only when ``ing_fec_lock`` is high at the edge that samples its
          ``C`` and at the second edge after it, whatever it is at the edge
          between.
========  ====================================================================

The state is coded 0 HUNT, 1 VERIFY, 2 LOCKED in ``sts_state``. A hit or a
marker decision shows in ``sts_state`` three edges after the edge that samples
its ``C``, and a fall of ``ing_fec_lock`` one edge after the edge that samples
the low. With ``CORR_OFFSETS`` at 40 a hunt finds the marker within one frame,
and at 10 within four frames. Locking then takes ``verify_frames`` more frames.

Errored markers
^^^^^^^^^^^^^^^

The lock machine does not count a missed marker that the FEC decoder has
flagged. An uncorrectable codeword over a marker makes the compare miss
although the frame has not moved, and four such markers in a row (about 24 us
at 5.92 us a frame) would otherwise end LOCKED and leave all sixteen egress
streams with gaps for four to five frames.

The flag is the ``fec_err`` of the frame beat that carries the expected
marker, which is the OR of the flags of the two ingress beats it was built
from (``P`` alone at offset 0). It reaches the lock machine with the beat
from the rotator. In VERIFY and LOCKED each expected marker is judged as
follows:

* A hit counts as before, whether the beat is flagged or not. In VERIFY it
  adds to the hits in a row, and in LOCKED it clears the miss count.
* A clean miss (``fec_err`` low) counts as before. VERIFY returns to HUNT,
  and LOCKED adds one to its miss count.
* An errored miss (``fec_err`` high) is not counted. VERIFY keeps its count
  of hits in a row, and LOCKED keeps its miss count, which is neither cleared
  nor added to.

HUNT does not read the flag, and a fall of ``ing_fec_lock`` ends VERIFY and
LOCKED at once whatever the flags. A lowered ``miss_limit`` or
``verify_frames`` acts at the next expected marker that is a hit or a clean
miss.

Two cases follow from the choice of flag:

* At offsets 0 to 24 the compare reads stream symbols ``r`` to ``r + 15``,
  which all lie in ``P``. A flag on ``C`` alone still sets the frame beat's
  ``fec_err`` at offsets 1 to 24, so a miss there is taken as errored although
  the compared symbols are clean. At offset 0 the frame beat takes the flag of
  ``P`` alone, and such a miss is clean. If the frame moves while the decoder
  keeps its lock and flags the beat after each marker, LOCKED holds and passes
  misaligned payload until a marker arrives with ``C`` clean. We keep the OR
  because separating the two flags takes two new registers, which would add
  clock tree sinks and lengthen a scan chain in every partition of the
  finished layout.
* A decoder that flags every marker while it keeps ``ing_fec_lock`` high
  holds the partition in LOCKED at its last offset. This is intended, since
  the decoder's lock is its verdict on the codeword stream. The OH error
  counter counts the flagged OH beats meanwhile.

Deinterleaver and frame start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only in LOCKED does the partition pass beats. In HUNT and VERIFY all beats
leave as gaps. In LOCKED a frame beat leaves valid when it is a payload beat
(frame beats 4 to 6,655), and frame beat 4 carries the frame start flag. A
frame beat's ``fec_err`` is the OR of the flags of the two ingress beats it
was built from. When ``ing_fec_lock`` falls in LOCKED, the frame beat whose
``C`` was sampled one edge before the low and every later one leave as gaps,
so one frame beat built from beats sampled with the lock high is lost. An OH
beat among them is neither captured nor counted.

Overhead extraction
~~~~~~~~~~~~~~~~~~~

In LOCKED, ``fxrx_ohx`` captures the OH beat of each of the four instances at
frame beat 3. At offset 0 a frame beat is built from ``P`` alone and takes the
``fec_err`` of ``P``. A beat whose ``fec_err`` is set is not captured. Its
words are not forwarded and the member number is not updated from it, and the
OH error counter counts one. A captured beat of instance 0 sets ``sts_member``
and ``sts_member_valid``. ``sts_member_valid`` is cleared one clk_core
edge after ``sts_state`` leaves LOCKED, and ``sts_member`` keeps its last value.

Captured words cross to clk_div4 and are offered on the overhead port
(``oh_valid``, ``oh_instance``, ``oh_data``) in instance order 0 to 3. A word
moves when ``oh_valid`` and ``oh_ready`` are both high at a clk_div4 edge. A
word still in the partition's holding register for its instance when the next
OH beat of that instance is captured is replaced by it, and the partition
counts it as lost in ``sts_oh_lost_count``. A word already handed to the
clk_div4 side, or offered on the port, is offered until taken. While the
clk_div4 logic is in reset, OH beats are not captured and held words are
dropped, and none of this is counted. A clk_core reset does not cancel a word
already handed to the clk_div4 side.

Slip and gearbox
~~~~~~~~~~~~~~~~

While ``ctl_slip`` is high the beat stream passes one extra clk_core register
before the gearbox, which moves each beat into the other half of a word.
Turning the slip on repeats, and turning it off drops, the beat that the
deinterleaver holds after the edge at which the gearbox's register takes the
new ``ctl_slip``. This happens only while the group is unaligned. At each clk_div2 edge the word
register takes beat B, the beat that the deinterleaver (or the slip
register) holds, and beat A, the one it held a cycle before, which a
clk_core hold register keeps:

================================  =================================
field                             meaning
================================  =================================
``wrd_data[(2*k+b)*100 +: 100]``  instance ``k``, beat ``b`` (0 is A)
``wrd_valid[b]``                  beat ``b`` is valid
``wrd_sof[b]``                    beat ``b`` is frame beat 4
================================  =================================

Beat A (``first_data``, ``first_valid`` and ``first_start``) loads only at
clk_core edges between clk_div2 edges, and its clock gate is closed at each
clk_div2 edge (assertion ``beat_a_still_at_word_edge``). Its hold check into
the word register is therefore taken against the clk_core edge after the word
edge, with a one-cycle hold multicycle. While the partition's clk_core reset
is asserted the gate opens at each edge, but beat A's valid and start are held
low. The top, whose reset leads the partition's by one cycle, writes no word
from it then.

Top
---

Clock generator
~~~~~~~~~~~~~~~

``fxrx_clkgen`` sits at the root near the north edge.

* clk_div2 and clk_div4 are clk_core registers (a toggle and a two-bit
  counter), and their rising edges therefore coincide with clk_core edges.
* clk_core passes a delay cell chain matched to the dividers' clock-to-output.
* All clocks leave through identical clock muxes (``fxrx_clock_mux``) that
  select clk_scan while ``scan_mode`` is high.
* ``clk_oam`` is the clk_div4 output of the generator forwarded to a south
  output port through a clock gate (``fxrx_clock_gate``). The gate is closed
  while the dividers are held and for eight clk_core cycles after they
  restart, so that the OAM registers have taken their synchronous reset on
  the first clk_div4 edges before the OAM processor sees an edge. A reset of
  one domain alone leaves ``clk_oam`` running.
* The clk_core logic gets the divider phase from a separate counter, reset
  with the dividers, so that each unit knows which clk_core edge is also a
  clk_div2 and a clk_div4 edge. The SRAMs read at each clk_div2 edge and
  write at the clk_core edge after it.
* The dividers are reset only while ``rst_core_n`` and ``rst_oam_n`` are both
  asserted. A reset of one domain alone leaves the divided clocks running.
  Their reset comes from two dedicated reset synchronizers on the raw
  clk_core.
* The divider registers run on the raw clk_core, ahead of the clock muxes, so
  they cannot shift and are left out of the scan chains, as are the reset
  synchronizer flops.

The dividers are the sources of the divided clocks and stand outside the
clk_core skew group. ``divided_held`` stays beside them on the raw clk_core
and outside the skew group too. It clears the divided clocks' reset
synchronizers while the dividers are held, and the clear must end well
before the first divided edge after a restart. At the root it leaves 264 ps
of recovery slack at SS, and on the balanced tree it would be released about
470 ps later, inside the synchronizers' recovery window. The generator's
other registers (its reset synchronizers, ``phase_div2`` and
``restart_count``) are on the balanced tree and in the skew group. The
crossing report (``make crossing-report``) lists each generator register
with its setup and hold slack, or its recovery and removal slack, at SS and
FF. The clears from ``divided_held`` are asynchronous. They are timed by
recovery and removal and are not data exchanges, so the 100 ps arrival limit
between clocks does not apply to them.

Resets
~~~~~~

``rst_core_n`` serves clk_core and clk_div2 logic, ``rst_oam_n`` the clk_div4
logic and ``rst_ring_n`` the clk_ring logic. Each is asynchronous at its port
and reaches only a reset synchronizer wrapper (``fxrx_reset_sync``) in each
domain it serves. The wrapper has two stages with asynchronous assertion and
synchronous release, followed by two plain stages, so that both the assertion
and the release of the reset that the logic sees fall on a clock edge and
are timed. The four wrapper flops are outside the scan chains and are held
released in shift mode. All other registers have a synchronous reset.

The reset that the logic sees follows the port within five edges of its
clock.

Under a reset of both ``rst_core_n`` and ``rst_oam_n`` the dividers stop, and
the clk_div2 and clk_div4 logic gets no edge. While the generator holds them,
all stages of the clk_div2 and clk_div4 reset synchronizers are cleared
asynchronously, so that this logic is in reset from the first edge after the
dividers restart. No edge of those clocks comes while the clear is applied.

==============  ===========================================================
reset alone     effect
==============  ===========================================================
``rst_core_n``  Partitions go to HUNT and clear their pipelines and
                counters. The deskew controller, crossbar and egress are
                cleared, so the egress streams carry gaps (``egr_valid``
                and ``egr_sof`` low). The registers return to their reset
                values, except OAM_LOST, which only ``rst_oam_n`` clears.
                A ring request that arrives meanwhile is answered
                with an error response. Words already held on the OAM side
                are still delivered, and no new ones arrive.
``rst_oam_n``   The OAM holding and output registers are cleared and
                ``oam_valid`` is low. Words arriving from the partitions
                while the reset is asserted are discarded and not counted.
                Framing, deskew, egress and the registers run on.
``rst_ring_n``  The ring node is cleared and ``ring_out`` carries idle
                words (zero). A packet inside the node is lost. The
                registers keep their values.
==============  ===========================================================

No port accepts a transfer while the logic behind it is in reset. Ingress
beats are dropped, ``oam_ready`` is ignored, and ring packets pass as
described above.

Skew buffer
~~~~~~~~~~~

Each interface has four SRAMs (``fxrx_sram``, a wrapper of
``fakeram7_64x256``), one per instance. A word is 204 of the 256 bits:

=========  ======================================
bits       field
=========  ======================================
99:0       beat A data
100        beat A valid
101        beat A frame start
201:102    beat B data
202        beat B valid
203        beat B frame start
255:204    written as zero
=========  ======================================

The SRAM data inputs come straight from the partition's word register, with no
register between. All sixteen SRAMs share one write pointer, which advances by
one on each write cycle. Each interface reads at ``write_pointer - d``, where
``d`` is the interface's delay in words (0 to 63) and ``write_pointer`` is the
address of the word written in the cycle before. With ``d = 0`` the word just
written is read back, and with ``d = 63`` the oldest word is read one cycle
before it is overwritten. With a one-beat slip an interface can be delayed by
up to 127 beats (113 ns).

Deskew controller
~~~~~~~~~~~~~~~~~

The controller works on the frame start flags of the words as they are
written, at beat resolution (beat A of a word before beat B). Beat time ``t``
counts beats at the write side.

#. While any interface is not LOCKED, or deskew is disabled in CONTROL, the
   group is unaligned, all slips and delays are zero and all egress streams
   carry gaps.
#. Searching starts when all four are LOCKED, and again after any failed
   attempt. Entering the search clears all slips and delays. The search is on
   in time for the frame start of the frame whose marker brought the last
   interface to LOCKED.
#. The controller waits for a frame start that follows at least 128 beats with
   no frame start from any interface. That beat ``t0`` opens a window of 127
   beats, ``t0`` to ``t0 + 126``.
#. If each interface shows one frame start in the window and the four member
   numbers (from ``sts_member``, all valid) are a permutation of 0 to 3, the
   reference is the interface whose frame start came last (on a tie, the
   lowest interface number). Each interface ``p`` gets
   ``D[p] = t_ref - t[p]`` beats of delay, made up of a slip of
   ``D[p] mod 2`` beats and a delay of ``d[p] = floor(D[p] / 2)`` words. The
   crossbar is set so that logical interface ``j`` takes the physical
   interface whose member number is ``j``. The reference does not slip.
#. Otherwise the attempt has failed. A missing frame start sets
   ``skew_error`` and a bad set of member numbers sets ``member_error`` in
   GROUP_STATUS, the failure counter counts one, and the search goes on at the
   next window. Each attempt uses the member numbers of the latest OH beats, so
   a corrupted number delays alignment by one frame only.
#. After a successful attempt the controller watches the frame start flags of
   the words read from the SRAMs. When the next frame starts of all four
   interfaces are read in the same beat, the group is aligned. Egress beats
   are passed from the next word on.
#. While aligned, the frame starts of all four interfaces must be read in the
   same beat in each frame. When one is read without the other three, the
   group is unaligned at once (egress carries gaps from the next word on, at
   most three beats after the lone frame start), the realign counter counts
   one, and the search starts again. This catches a gap that one decoder
   inserts and the others do not.
#. A relock of any interface, a write of ``realign`` in CONTROL, or a
   ``rst_core_n`` reset also ends alignment and restarts the search once all
   four are LOCKED. After a relock, egress carries gaps from the first beat A
   that would be launched three or more edges after the edge at which
   ``sts_state`` leaves LOCKED.

A second frame start of one interface inside the window, or a lone frame
start read while the controller waits for the read-side confirmation, fails
the attempt as a ``skew_error``. The crossbar selection is loaded when an
attempt succeeds, ahead of the confirmation.

Because frame starts repeat every 6,656 beats, their order is defined only
within a window. The window rule picks the same reference whatever the lock
order.

Crossbar and egress
~~~~~~~~~~~~~~~~~~~

Egress stream ``s`` is logical interface ``j = s div 4``, instance
``k = s mod 4``. It takes instance ``k`` of one physical interface only, and
the crossbar is therefore four separate 4:1 selections, one for each SRAM
column. The selection is set when the group aligns and held until it next
realigns.

Each word read from the SRAMs passes the crossbar into the egress register
(beat A) and a hold register (beat B). The egress register launches beat A in
the cycle after the read and beat B in the cycle after that. While the group
is unaligned all streams carry gaps, with ``egr_valid``, ``egr_sof`` and
``egr_data`` all zero.

OAM port
~~~~~~~~

The OAM side runs on clk_div4. The port is timed against ``clk_oam``, which
is clk_div4 forwarded to a south output, and the OAM processor works on that
clock.

* The top takes each word that a partition offers (``oh_ready`` is high from
  the first clk_div4 edge after ``rst_oam_n`` is released) into a holding
  register for its instance. The instance index is ``4 * p + k`` for physical
  interface ``p`` and instance ``k``.
* A round-robin arbiter over the four partitions moves one held word into the
  output register whenever that register is empty or is being taken. It
  starts after the partition granted last, and within a partition it takes the
  lowest instance.
* The output register drives ``oam_valid``, ``oam_instance`` and
  ``oam_data`` and holds them until ``oam_ready`` is high at a clk_oam edge.
  Its data does not change while ``oam_valid`` is high and ``oam_ready`` low.
* A word arriving for an instance whose holding register is still full
  replaces the held word, which is counted as lost in OAM_LOST. The word in
  the output register is not replaced. A ``rst_oam_n`` reset clears the
  OAM_LOST count, and after it partition 0 is served first.

Ring node
~~~~~~~~~

The 16-bit register ring runs on clk_ring. A packet is three words: a header
and two data words. Between packets the ring carries idle words (zero).

=====  ==============  =====================================================
word   bits            field
=====  ==============  =====================================================
0      15              start, 1
0      14:12           operation (below)
0      11:8            node number
0      7:0             register address
1      15:0            data bits 31:16
2      15:0            data bits 15:0
=====  ==============  =====================================================

============  =========================================================
operation     meaning
============  =========================================================
001           read request
010           write request
101           read response, data is the register value
110           write response, data is the value written
111           error response, data zero
============  =========================================================

The two words after a header are data, whatever bit 15 holds. Outside a
packet, a word with bit 15 low is idle and a word with bit 15 high starts a
packet.

The node number of this block is 5. A word sampled from ``ring_in`` at a
clk_ring edge is on ``ring_out`` from the ninth edge after it, so that the next
node samples it ten edges after this one did. A packet with another node
number, or any response, passes unchanged. A request to node 5 leaves as its
response in the same slot, with the request's node number and address. The register access crosses to clk_core through a
handshake synchronizer and must be complete when the header leaves the node.
The response is an error response when the access was not complete, when
the clk_core logic is in reset, when the address is not in the register map,
or when a write addresses a read-only register. A write that gets an error
response changes nothing.

The access starts three clk_ring cycles after its header entered, or not at
all. It does not start while an earlier access is still crossing or the
clk_core logic is in reset. Nor does it start when an earlier started header
entered less than six clk_ring cycles before its own, because that header's
data words still need the result register. In the worst case, with both
synchronizers taking their longest, the access is complete five clk_ring
cycles after it starts, which is before its header leaves. A packet to node 5
with an operation other than a request (000, 011, 100 or a response) passes
unchanged. A write response carries the data words as they were sent.

Registers
~~~~~~~~~

The registers sit in the clk_core domain. Their map and the ports are given in
the Interface document.

Latency
-------

Latency is counted from the clk_core edge that samples the ingress beat
holding a frame beat's first symbol to the edge that launches that beat at the
egress port.

==============  ===========  ================================================
clk_core edge   where        work
==============  ===========  ================================================
0               partition    ingress beat holding the first symbol sampled
1               partition    next beat sampled, frame beat complete in P and C
2, 3            partition    rotator stages
4               partition    deinterleaver
5               partition    beat A held, beat B in the deinterleaver
6               partition    word launched on clk_div2
7               top          SRAM write
8               top          SRAM read, ``d = 0`` for the reference interface
9               top          egress register launches beat A
10              top          egress register launches beat B
==============  ===========  ================================================

The reference interface (the last to arrive) has a latency of 9 cycles for
all beats, at all rotation offsets and in either half of a word. The frame
start of the reference always takes this path, and the latency is therefore
the same after each relock. The bound is 12 cycles, which leaves room for
three more clk_core stages on the path.

Throughput
----------

With all ingress beats valid, 6,652 of 6,656 frame beats leave as payload on
each of sixteen 100-bit streams: 1,599.04 bits per cycle.

Clocks
------

==========  ============================  =========  ==========================
clock       source                        period ns  logic
==========  ============================  =========  ==========================
clk_core    port, mid north edge          0.8889     ingress to gearbox, SRAMs,
                                                     deskew, crossbar, egress,
                                                     registers
clk_div2    divider in the generator      1.7778     gearbox word registers,
                                                     partition-to-top words
clk_div4    divider in the generator      3.5556     OH hand-off, OAM arbiter
                                                     and port
clk_oam     clk_div4 forwarded to a port  3.5556     reference of the OAM port
                                                     budgets
clk_ring    port, north edge              5.0        ring node
clk_scan    port                          10.0       all registers in shift
                                                     mode
==========  ============================  =========  ==========================

clk_ring is asynchronous to the other clocks. Each crossing to or from it
goes through a synchronizer wrapper and is bounded by a maximum delay of one
clk_core period.

Arrival order
~~~~~~~~~~~~~

At SS, clk_core reaches the SRAMs first. clk_div2 reaches the partition word
registers 40 to 55 ps later, and clk_core reaches the partition beat registers
20 to 30 ps after that. The whole clk_core spread stays within 100 ps. At
each pair of registers and SRAM pins that exchange data between clk_core and
a divided clock, arrivals differ by at most 100 ps at both corners. Hold into
the SRAMs is budgeted at one buffer for each write input, placed in the
strips between SRAM rows.

Insertion delay at SS is at most 595 ps on clk_core and 714 ps on the divided
clocks, from the clock port to the register pins inside the partitions. We
plan 120 ps in the generator, 200 ps in the top's tree to a partition pin and
200 ps inside the partition. The release 1.5 layout reaches 554.3 ps on
clk_core and 539.0 ps on the divided clocks at SS, and the clk_core tree
spans 77.7 ps at SS and 58.9 ps at FF (run checks/43). Its words follow the
SRAMs by 42.3 to 45.8 ps and its beats follow the words by 23.3 to 26.7 ps
at SS (run fxrx/25). Each partition's beat step must also stay at about
24 ps or more at FF, where the partition's hold from beat A into the word
register binds: a trial with the words in their window left one
partition's beats 12.5 ps after its words at FF, and that path missed flat
hold by 10.5 ps (run fxrx/25).

Clock tree of the top
~~~~~~~~~~~~~~~~~~~~~

* Leaf clusters hold at most 30 registers. Leaves of 50 crossbar hold
  registers reached 61.3 ps of clock slew at TT (run fxrx/13), against the
  60 ps limit.
* The partitions' registers follow the SRAMs by the two steps, so the top's
  registers must not lead the SRAMs, or the clk_core tree would span more
  than its skew limit. Register leaves and clock gates of the top that lead
  the SRAMs by more than 6 ps are delayed at the tree.
* On global-route parasitics each divided clock's chain in front of a
  partition keeps its last delay buffer, and the word step there is aimed at
  20 ps, which that buffer meets. Without the buffer the words came 16 to
  20 ps after the SRAMs once extracted (run fxrx/23), and with a second one
  60 to 65 ps (run fxrx/25); with one, 42 to 46 ps.
* After detailed routing the steps are set again on the extracted parasitics.
  The word step is aimed at 45 +/- 3 ps and the beat step at 23 +/- 2 ps, in
  the lower part of their windows, because the partitions' clk_core registers
  are the last clk_core sinks of all and set the insertion delay. At
  24 +/- 3 ps one partition's beats came 27.0 ps after its words, and its
  latest register 591.0 ps after the clk_core port at SS (run fxrx/16).
* Under ``scan_mode`` every clock mux passes clk_scan, and the tree hook
  gives the scan branch the functional steps, with delay buffers on the muxes'
  scan inputs alone. The ring mux's scan input is delayed until the clk_ring
  registers take clk_scan at the clk_core registers' mean arrival at SS. Each
  divided mux's scan input is delayed until it trails the clk_core mux's by
  the dividers' lead over the matched delay at FF less 10 ps (29.6 ps against
  a lead of 38.9 ps on estimates, run fxrx/19). Without that delay the
  divided clocks reached the partitions 84 to 90 ps (SS) and 46 to 53 ps (FF)
  ahead of clk_core in a capture cycle, and a clk_div4 to clk_core path
  inside a partition missed capture hold; a delay matched at SS came 9.8 ps
  late at FF, where the partitions' clk_core to clk_div2 word registers hold
  by a few ps (run checks/28).
* The ECO stage on the routed top first sets the beat step again on extracted
  wires. It times every setting of the flavours of a partition's clk_core
  delay cells at SS and FF and takes the one nearest 25 ps at SS, within
  2 ps, with at least 24 ps at FF. A partition whose step stays short at
  either corner with the slowest flavours gets a BUFx2 cell in front of its
  clk_core pin for each 35 ps lacking, rounded, at least one. The
  global-route hook can take every delay buffer out of a partition's
  clk_core chain, and on the layout of c967335 three partitions' beats came
  1.8 to 5.5 ps after their words once extracted, where flat hold from beat
  A into the word register missed by 10.7 ps at SS and 7.4 ps at FF (run
  checks/37). The aim lies above the route hook's 23 ps for hold at FF.
* The ECO stage on the routed top fixes each endpoint with less than 4 ps of
  hold slack at SS or FF with one delay cell in front of it, where its setup
  slack at SS is at least 40 ps. Hold is repaired on estimates before that,
  and setting the steps on extracted parasitics moves a few endpoints by a
  picosecond or two.
* The same stage holds each egress port by 55 ps at FF in the top's own
  timing, with BUFx2 cells at RVT in front of the port (one for each 14 ps
  lacking). Flat timing of the hierarchy counts the egress budget from the
  mean arrival over the partitions' registers as well, about 45 ps later
  than the top's mean, and an egress port held by 35.9 ps in the top's timing
  missed by 9.2 ps flat (run checks/16). With the 55 ps, the worst egress
  port holds by 14.3 ps flat at FF (run checks/19).

Hold between the partition's clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's trees to a partition's three clock pins part after the generator,
so each crossing between those clocks inside the partition sees the on-chip
variation of two separate trees. The partition times the hold checks of these
crossings with an uncertainty for each direction, taken from the pin
arrivals of the routed top at FF, where hold binds. The pin figure is the
capturing clock's late arrival less the launching clock's early arrival.

=========================  ==========  =====  ===========  =====
crossing, ps               top's pins  clock  flat timing  total
=========================  ==========  =====  ===========  =====
clk_core to a divided one  22          10     8            40
a divided one to clk_core  40          10     8            58
=========================  ==========  =====  ===========  =====

The 8 ps cover the difference between the partition's timing and flat timing
of the hierarchy. Crossings between clk_div2 and clk_div4 take 40 ps. At SS
the pin differences are 46 and 62 ps, but each crossing in the partition holds
there by more than 100 ps. The uncertainties stand in the partition's
constraints and not in its timing views, because the top times those trees.
Flat timing of both levels checks the budget.

Floorplan
---------

Each interface is a horizontal band, and data flows west to east. The sizes
below come from the placed partition's abstract (124.308 x 62.1 um) and the
SRAM (33.25 x 46.8 um). The grid is the ASAP7 site (0.054 um) and row
(0.27 um).

===================  =========  =============================================
strip, west to east  width um   contents
===================  =========  =============================================
port strip           16.2       ingress port buffers, one per top input
partition column     124.308    ``u_intf0`` (north) to ``u_intf3``, 10.26 um
                                apart
word channel         16.2       partition word pins to SRAM column 0
SRAM columns 0 to 3  4 x 49.45  each an SRAM (33.25 um, pins east) and its
                                16.2 um pin channel
east column          54.0       deskew controller, hold and egress registers
===================  =========  =============================================

The core is 408.51 um wide. Four partitions and three 10.26 um channels make a
279.18 um column, and north and south margins of 9.72 um (clock generator,
reset synchronizers and ring node to the north, OAM port and scan ports to the
south) bring the core to 298.62 um. With 2.16 um margins the die is
412.83 x 302.94 um, an aspect of 1.36.

* A band is 72.36 um high and centred on its partition. The SRAM rows leave
  strips of 25.56 um between them for the write path and its hold buffers.
* The SRAMs are mirrored so that their pins face east. Each pin channel is
  16.2 um wide, so that its rows stay at least 14 um long between the 1.08 um
  keep-outs and get tap cells.
* The 4:1 selection of crossbar column ``k`` is placed in the pin channel of
  SRAM column ``k``, and only the selected 816 bits per band travel east.
* The ingress port buffers need the 16.2 um strip west of the partitions,
  and the partitions are therefore placed that far from the core's west
  edge.

=====  ==================================================================
edge   pins
=====  ==================================================================
west   ``ing0*`` to ``ing3*``, each facing its partition's band
east   ``egr0*`` to ``egr15*``, group ``j`` in band ``j``
north  ``clk_core`` (middle), ``clk_ring``, ``clk_scan``, resets, ``ring*``
south  ``oam*``, ``clk_oam``, ``scan*``
=====  ==================================================================

The partition is 124.308 x 62.1 um at 52% utilization, routed on M1 to M6.
Its ingress pins are on the west edge, its word pins on the east edge, and
its control, status, overhead and scan pins on the north and south edges.
The top routes signals on M1 to M7, and M8 and M9 carry power.

IR drop
-------

The static IR-drop limit is 3% per rail, taking 3 mW for each SRAM. The drops
of the two levels add, so each level gets 1.5% of a rail. The partition's
share is checked by the partition's sign-off run.

The sign-off command's IR check of the top holds the top's share. It feeds
each partition's current in at one point on each of the partition's M6 pin
straps, so the top's grid crosses each partition with M7 straps every 5.4 um
a rail. ``make ir-fxrx`` checks the same share with each partition's current
spread over all of its pin vias: it solves the top's grid with the
workload's cell power, 3 mW for each SRAM and each partition's current drawn
through its 11 M6 pin shapes a rail, fed along the top's M9 supply pins, and
holds the top's drop to 1.5% and the sum with the partition's drop to 3%.

Modes
-----

The modes are ``func`` and ``shift``. In ``shift`` the port ``scan_mode`` is
high and selects clk_scan at all clock muxes. ``scan_mode`` changes only under
reset.

Test
----

All registers but the reset synchronizer flops and the clock generator's
registers on clk_core at the port (dividers, ``divided_held``,
``restart_count``) are scan flops. Those are left out because the tester
holds clk_core low while it shifts. The partition has eight chains. Top
chain ``i`` runs from ``scan_in[i]`` through a top segment and chain ``i`` of
the four partitions, in band order, to ``scan_out[i]``, with lockup latches
where clock trees meet. Clock gates sit behind
``fxrx_clock_gate``, whose test enable is ``scan_en``.

Port budgets
------------

The functional budgets are the specification's, and the Integration notes list
them by port. Each counts from the mean arrival of its clock at the registers
of its level, except those of the OAM port, which count from ``clk_oam`` at
its pin. The scan ports, and all ports in ``shift``, have no figure from
outside, so we derive theirs from the tester and from the lockup latches of
the top. Each arrival and slack below names the run it comes from.

Flat timing of the hierarchy counts each budget from the mean arrival over
the registers of both levels, which at SS lies about 46 ps after the top's
mean, derated late against the partitions' capture clocks derated early.
An ingress path with 45.1 ps of slack in the top's own timing missed by
1.3 ps flat (runs/fxrx/14). The top's flow therefore repairs ingress against
450 ps, and its ECO stage swaps each ingress port buffer to SLVT.
The committed constraints keep 400 ps.

Shift timing at the tester
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tester runs clk_scan at 10 ns, rising at 0 and falling at 5 ns at the pin,
and holds ``scan_mode`` and ``scan_en`` high while it shifts. We give it the
first 3.0 ns after its edge to drive ``scan_in`` and the last 3.0 ns before its
next edge to strobe ``scan_out``. That leaves the block 6.7 ns for each port
path after 0.3 ns of setup uncertainty, and the layout uses less than 1 ns of
it.

The budgets count from the mean clk_scan arrival at the registers of the top,
0.284 ns at FF and 0.468 ns at SS on the release 1.2 layout (run fxrx/19). The
tester therefore sees these windows at the pins, counted from the clk_scan
edge at the pin:

============  ===========================  ================================
port          window                       bound
============  ===========================  ================================
``scan_in``   may change from 0.47 to      minimum 0 at SS, maximum 3.0 ns
              3.28 ns                      at FF
``scan_out``  stable from 7.17 ns to       maximum 3.0 ns and 0.3 ns
              0.29 ns after the next edge  uncertainty at SS, minimum 0 and
                                           10 ps uncertainty at FF
============  ===========================  ================================

A tester that drives at 1.5 ns and strobes at 8.5 ns keeps more than 1 ns from
each bound.

While it shifts, the tester holds the functional inputs and masks the
functional outputs and ``clk_oam``. Nothing samples them, and they take the
figures of the scan ports so that each port keeps a check. The outputs may
change 0.3 ns before the mean arrival. That allowance was sized on the first
routed layout (run fxrx/09), where clk_scan reached the OAM and ring trees up
to 300 ps before the clk_core registers. On the release 1.0 layout only
``ring_out`` needed it, by 51.7 ps at SS. Since release 1.1 the ring
registers take clk_scan at the mean arrival, since the top's tree delays the
ring mux's scan input, and no output needs the allowance: on the release 1.2
layout ``ring_out`` holds by 134.2 ps at SS and 49.6 ps at FF without it,
and every other output by 60.5 ps or more (``make shift-output-hold`` in the
release checkout of 8edf17f, run checks/30). The constraint keeps the
allowance.

Scan ports in functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``func`` nothing samples ``scan_out``, and ``scan_in`` reaches only
deselected test inputs. ``scan_in`` takes the ingress figure of 400 ps.
``scan_out`` keeps 400 ps and a hold bound of 0, with no allowance. The first
routed layout (run fxrx/09) had a 200 ps allowance there, because hold
buffers for a bound of 0 made the end of chain 0 miss setup. The layout of
run fxrx/13 meets a bound of 0 by 106 ps at FF, and the allowance has been
dropped.

Scan pins of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~

Lockup latches at the top (``scan_entry_*``) drive all partition
``scan_in`` pins and sample all partition ``scan_out`` pins except those of
``u_intf3``, which reach the ``scan_out`` ports of the top through one
buffer. The latches sit on the clk_core tree and are transparent while the
clock is low, so each passes a new bit at the falling edge and holds the old
one until then.

* In ``shift``, ``scan_out`` takes 3.0 ns from the tester, which binds the
  chain ends in ``u_intf3``. The latches need the bit only by the falling
  edge, and they close 70 to 100 ps before the mean arrival in the partition,
  so a hold bound of 0 is safe.
* In ``shift``, ``scan_in`` takes 5.5 ns and 4 ns. The latch passes the bit
  while clk_scan is low, and it reaches ``scan_in`` 5.07 to 5.13 ns after the
  mean arrival in the partition. It opens at the falling edge, 5 ns after the
  rising one, and the partition's registers take clk_scan within 300 ps of
  the latch, so the bit cannot change earlier than 4 ns. Flat timing of both
  levels gives the path through the latch 4.3 ns of slack at SS.
* In ``func``, ``scan_in`` takes 500 ps and 300 ps. The latch opens half a
  clk_core period (444 ps) after its edge, and its output reaches
  ``scan_in`` 454 to 461 ps after the mean arrival in the partition (29 ps
  of slack at SS in flat timing). The latch's clock leads the partition's
  registers by about 70 ps at SS, so the bit cannot change earlier than
  300 ps. With a minimum of 0, which no driver gives, the rebuilt partition
  missed hold by 0.6 ps at FF from ``scan_in[2]`` (runs/fxrx_intf/09).
* In ``func``, ``scan_out`` takes 450 ps and 0, about half a clk_core period,
  when the latches open.

Port electrical assumptions
---------------------------

Each input is driven by a ``BUFx2_ASAP7_75t_R`` and each output drives 2 fF,
at all corners.
