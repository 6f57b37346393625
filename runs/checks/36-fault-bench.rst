Bench: three faults of release 1.3 and their tests
==================================================

Three directed runs of the project's bench, one for each fault mended in
commit c967335 (review items F1 to F3). Each was run on the mended RTL
(c967335) and on release 1.3's RTL (``rtl/`` of 7cc77e8 with
``eco/rtl.patch`` applied), with the bench of c967335, in Verilator as the
sign-off runs it. The node's new check ``response_moves_with_acknowledge``
is part of the ring test, so for that run release 1.3's RTL was also built
with that check added to ``fxrx_ring`` and nothing else changed.

=====================  ==============  =========================  ====================================
run                    appended to     mended RTL                 release 1.3's RTL
=====================  ==============  =========================  ====================================
``lock_rise_marker``   ``offsets``     BENCH PASS, 1.6 s          BENCH FAIL, 10 errors
``shift_assertions``   ``resets``      BENCH PASS, 0.6 s          stops at the gearbox assertion
``ring_core_reset``    ``ring``        BENCH PASS, 0.9 s          stops at the node's check (with the
                                                                  check added)
=====================  ==============  =========================  ====================================

First lines on release 1.3's RTL:

.. code-block:: text

   lock_rise_marker   ERROR at 971.370 ns: fec_lock low up to M, marker at offset 32:
                      INTF_STATUS 0 reads 00000081, state 0 at offset 0 expected
   shift_assertions   %Error: fxrx_gearbox.sv:154: Assertion failed in
                      fxrx_tb.dut.u_intf0.u_gearbox.beat_a_still_at_word_edge
   ring_core_reset    [13165000] %Error: fxrx_ring.sv:272: Assertion failed in
                      fxrx_tb.dut.u_ring.response_moves_with_acknowledge

Without the node's check, ``ring_core_reset`` passes on release 1.3's RTL:
every read there still came back with the value or an error response, as
a simulation without delays gives.

All twelve runs of the sign-off bench pass on the mended RTL (``make bench``,
29.3 s of processor time; workload 1,599.038 bits per cycle, relock latency 9
cycles, spread 0). On release 1.3's RTL with the node's check, the runs
``offsets``, ``resets`` and ``ring`` fail, ``resets`` and ``ring`` at their
own earlier ``rst_core_n`` after a read, where the response registers of
release 1.3 also move without the acknowledge.

The runs
--------

* ``lock_rise_marker``: an interface in HUNT, every beat valid, a marker at
  offset ``r`` in ``P`` that the stream's real frame does not have, and
  ``ing_fec_lock`` low at edges M-6 to M, at M alone, or at M to M+3 (M
  samples ``C``): no VERIFY from that frame beat, and the interface locks at
  the stream's offset. With the lock low at M-1 alone or at M+1 alone, ``C``
  is sampled high and the hit is taken (VERIFY at ``r``) on both RTLs. The
  cases rotate over the four interfaces, with random offsets.
* ``shift_assertions``: an aligned group, ingress valid low and all three
  resets for 40 edges, then ``scan_mode`` under reset, clk_core and clk_ring
  held low, ``scan_en`` high and clk_scan at 10 ns, and the return: the
  registers read their reset values, the group aligns and traffic, status
  and OAM words are checked. It shifts 300 cycles and then 301, because the
  clk_div2 mux gives one edge when ``scan_mode`` falls and the phase there
  depends on the count.
* ``ring_core_reset``: forty reads of SCRATCH, each with ``rst_core_n``
  asserted one clk_core period later than the one before, from the access
  start to past the header's exit. 19 reads came back with the value and 21
  with an error response, and no other answer is accepted.

Found while writing them
------------------------

The first version of the gearbox mend (``scan_mode`` in the assertion's
disable alone) passed a shift of 301 cycles and failed one of 300: when
``scan_mode`` falls the clk_div2 mux returns to the held divider, which
rests high, and gives an edge while the partition's retimed reset is still
released from the shift. The mended gearbox disarms its checks at a shift
until the next seven-edge reset, and the run shifts with both parities.

Mutant survivor 109
-------------------

The partition's whole sign-off on c967335 (record fxrx_intf/16) passes its
mutant check with two survivors. Survivor 16 is the one argued in record
checks/12. Survivor 109 is new:

.. code-block:: text

   survivor 109 (control): rtl/fxrx_lock.sv:89: bit 1 of 'hunt_age + 2'd1'
   inverted, in the logic of u_lock.hunt_age

The mutant lets a hunt take a hit two cycles after HUNT is entered, not
four. We reason that it changes nothing at the ports, since the mend makes
``hunt_age`` redundant. The check holds off a hit from correlator stages
that were not loaded while the state was VERIFY or LOCKED. HUNT is entered in
three ways:

* A clean miss at an expected marker. The stages are loaded at the marker
  beat and in the six beats before it, and in every HUNT cycle, so the hit
  of the first HUNT cycle after the judged beat is already that of a beat
  sampled then.
* A fall of ``ing_fec_lock``. The counted beat's lock flag is low for the
  beats sampled from the fall on, and the first hit with the flag high is of
  a beat sampled in HUNT, when the stages load every cycle.
* A clk_core reset. The partition's retimed reset lasts at least two edges
  (the top's synchronizer keeps it low that long), the ingress register's
  lock flag is low meanwhile, and the same holds as for a fall.

So ``hunt_age`` no longer decides any hit. It stays in the RTL of this
layout, and the mutant stays a survivor. No proof of this was run.

Weaknesses
----------

* ``lock_rise_marker`` reads INTF_STATUS about 150 edges after M, not at
  M+3, and covers ``CORR_OFFSETS`` at 40 (one group) only.
* The RTL bench has no scan chains, so ``shift_assertions`` clocks the
  functional logic on clk_scan. The chains are shifted by ``make
  scan-shift-fxrx`` on the netlists.
* ``ring_core_reset`` cannot show the wrong data word itself, since the
  simulation has no delays. It relies on the node's check, and it takes one
  phase between clk_core and clk_ring for each step.
* A fall of ``ing_fec_lock`` sampled two edges after ``C`` alone also drops
  that frame beat's hit (the lock is low when the hit arrives). This follows
  the specification's rule for a fall, and no run aims at it.
