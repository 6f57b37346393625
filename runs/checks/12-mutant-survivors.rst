Mutant survivors of both levels
===============================

The sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and runs the twelve bench runs on each until one fails. The
partition's mutants are drawn in ``fxrx_intf`` and judged through the top's
bench, with all four instances carrying the mutant. The last whole runs
(records fxrx_intf/08 and fxrx/13) left five survivors at each level. Each
survivor was either given a test or shown to change nothing at the top's
ports. No RTL was changed.

Tests added
-----------

The three new steps sit at the end of the ``offsets`` run, which already
holds the lock machine's rules, and every check reads INTF_STATUS through
the ring.

* verify_frames 2 with one gap in every frame. The hunt's marker and the
  next one must stay in VERIFY, and the third locks, because markers in a
  row are counted in valid beats.
* A decoder restarted at another offset with ``ing_fec_lock`` held low over
  one marker. Nothing is tested while fec_lock is low, so the state must
  read HUNT with the old offset. The hunt then finds the marker at the new
  offset once fec_lock is high.
* The stream moved one beat later at another offset while LOCKED (miss limit
  4, so the lock holds), then ``ing_fec_lock`` low for one cycle in mid-frame.
  The hunt tests only beats that arrive after it starts, so the state must
  read HUNT with the old offset until the next marker, then VERIFY at the new
  offset. The relock count reads 2. The OH beats that the partitions take in
  the moved frame are payload, so the OAM checker is paused for that frame.

The second step catches a correlator hit taken while fec_lock is low. The
third catches a hunt that takes the hit frozen in the correlator's stages.
The correlator loads only around the expected marker while LOCKED, so its
stages keep the counts of the beat after the window, which here holds the
moved marker.

Outcome by mutant
-----------------

=====  ============  ===================================================  ==========================================
level  mutant        change                                               outcome
=====  ============  ===================================================  ==========================================
intf   16, all       hold gate enable loses its ``!core_reset_n`` term    equivalent at the top's ports (below)
intf   22, all       ``verify_count[0]`` inverted                         caught by verify_frames 2 with gaps
intf   91, control   ``take_hit`` loses fec_lock, state and hunt age      caught by a marker while fec_lock is low
intf   108, control  ``take_hit`` loses its fec_lock term                 caught by a marker while fec_lock is low
intf   109, control  ``hunt_age`` bit 1 inverted                          caught by a moved stream, fec_lock drop
top    4, all        ``u_intf1`` OH error count bit 8 stuck at 0          not caught, needs 256 errored OH beats
top    5, all        ``oh_ready[0]`` stuck at 1 in the OAM intake         equivalent at the top's ports (below)
top    7, all        clk_div2 reset synchronizer output stuck released    equivalent at the top's ports (below)
top    23, all       deskew ``repeated_before[3]`` inverted               equivalent at the top's ports (below)
top    106, control  ``u_intf3`` capture ignores ``oam_running``          equivalent at the top's ports (below)
=====  ============  ===================================================  ==========================================

Mutant 22 inverts the register's output, so in VERIFY the stored bit flips
in every cycle without a marker, and it reads right only after an odd number
of flips. A frame without gaps gives 6,655 flips between markers. One gap a
frame gives 6,656, the count reads one ahead at the first marker in VERIFY,
and the partition locked a frame early (INTF_STATUS 0x442 where 0x41 was
expected).

Mutant 4 needs the OH error counter past 255. Only one OH beat per frame can
carry an error, so 256 frames (1.5 ms simulated, about 35 s of the bench on
RTL) are needed, against the bench's 40 s for all twelve runs. It stays a
survivor, which the bar allows (26 of 30).

Equivalence arguments
---------------------

Partition 16.
   Beat A's hold register loads only in cycles with ``phase_after_word``
   high, and the word register samples it at clk_div2 edges, where that
   flag is low. While the dividers run the flag alternates, so the load
   before every clk_div2 edge is the same in both designs, reset value
   included. The flag stops only under a reset of both domains. The mutant
   then keeps beat A's valid and start flags from before the reset, and the
   first word after the restart may carry them. The top writes that word
   into the skew buffer while every interface is in HUNT, and the deskew
   controller and egress act on frame starts only once all four are LOCKED,
   which takes a frame or more, long after the buffer has been overwritten.
   No top port changes. At the partition's own ports the word may differ,
   which no bench reaches without looking inside the top.

Top 5.
   ``oh_ready[p]`` is low only while the OAM reset is asserted and in the
   first cycle after it. In reset the holding flags and the lost count are
   cleared whatever arrives, and only the holding data, which has no reset,
   takes the word. That data is read only for a holding register whose flag
   is set, and a flag is set only by an arrival that loads the data in the
   same cycle. In the first cycle after the release the partition's own
   clk_div4 reset is one register later, so ``oh_valid`` is still low.

Top 7.
   The clk_div2 reset reaches only the partitions' word registers
   (``wrd_valid``, ``wrd_sof``). It follows ``rst_core_n`` at least three
   clk_core edges after the partitions' clk_core reset has cleared the beat
   flags that feed these registers, and it ends after the clk_core reset
   ends, while the lock machines are still in HUNT and pass no valid beat.
   Under a reset of both domains the dividers stop, and the flags are
   cleared before they restart. The registers therefore take zero in both
   designs whenever the reset would act.

Top 23.
   Outside the window the mutant sets interface 3's repeat flag, and inside
   it the flag toggles with every word. The window always takes 64 words
   (the opening word and 63 more), so without a true repeat the flag ends
   cleared. A true repeat needs two frame starts of one interface within
   127 beats. A LOCKED partition gives one every 6,656 valid beats, a relock
   ends the attempt, and the only repeated beat comes from a slip switched
   on, which happens after an attempt succeeds, when every frame start of
   that window has passed the slip register. A repeat therefore never
   reaches the flag.

Top 106.
   The mutant captures an OH beat while the partition's clk_div4 side is in
   reset. The held word is then overwritten before it can be sent, since
   ``pending`` is cleared in the same cycle and set again only by a capture
   outside reset. The lost count would count only if a word were still
   pending at the capture. The top's intake is ready in every cycle outside
   its reset, so a partition's four words leave within a few clk_div4
   cycles, while its OH beats are at least 6,656 valid beats apart. The
   count stays zero in both designs.

Before and after
----------------

The check was rerun with the new bench at both levels (commit d7a9572):

.. code-block:: text

   signoff run signoff/fxrx_intf.toml --only mutants -j 4
   PASS  mutants      2 of 2 items passed, 1068 s
         note: survivor 16 (all): rtl/fxrx_gearbox.sv:87: core_reset_n stuck at 1 in '!core_reset_n', ...
   signoff run signoff/fxrx.toml --only mutants -j 4
   PASS  mutants      3 of 3 items passed, 1888 s
         note: survivor 4 (all), 5 (all), 7 (all), 23 (all), 106 (control)

================  ========================  ===========================
check             whole runs, before        ``--only mutants``, after
================  ========================  ===========================
intf, all         28 of 30, 1 equivalent    29 of 30, 1 equivalent
intf, control     17 of 20, 1 equivalent    20 of 20, 1 equivalent
top, all          26 of 30, 4 equivalent    26 of 30, 4 equivalent
top, control      19 of 20                  19 of 20
================  ========================  ===========================

The draw was the same in both runs at each level. The top's survivors are
unchanged, because none of the new steps reaches them and four of the five
need no test.

Cost
----

The ``offsets`` run grows from 273 to 311 us of simulated time, about 1 s
of the bench's processor time on RTL (13% of that run). ``--only bench``
passed at both levels (17 of 17 items) with 23.3 s and 25.5 s of RTL
simulation, against 24.3 s and 23.4 s in the whole runs, so the difference
is within the machine's load, which stood between 5 and 20 during these
runs. ``make bench`` passes all twelve runs in 27.3 s of processor time.

In the partition's mutant step, the 23 mutants whose last run is
``offsets`` took 642 s of processor time in that run, against 595 s before,
so the step gains about 50 s of processor time, some 12 s on four threads.
The partition's step took 1068 s and the top's 1888 s on four threads. The
whole runs' figures (1463 s and 3548 s) came from another thread count and
load and cannot be compared.

Not checked
-----------

* The equivalence arguments are reasoned from the RTL. The check's own
  proof did not decide any of the five, and no formal proof of them was run.
* Top mutant 4 stays a survivor.
* The runs used the working tree, which at the time held another change to
  ``rtl/fxrx_gearbox.sv`` (an assertion only, which the mutant check leaves
  out).
