CI on the release 1.1 commit
============================

``.ci/run`` in a clean clone of e8d5f84 with an empty environment (``env -i``
with ``PATH`` alone, ``HOME`` empty), 23:20 to 23:41 on 2026-12-21. It
started beside the top's whole sign-off run of the release checkout, on 12
jobs of the same 15 cores; at 23:22 the kernel ran out of memory and killed
the sign-off command's process (record fxrx/18, which ran that check again
alone), so CI ran loaded for its first two minutes and alone after that. No
locked limits lay beside the clone.

.. code-block:: text

   lock                   PASS     1 s
   partition-place        PASS   121 s
   partition-views        PASS   135 s
   top-synthesis          PASS     8 s
   top-place              PASS   147 s
   function-fxrx          PASS   327 s
   top-floorplan          PASS     8 s
   early-fxrx_intf        PASS   408 s
   partition-equivalence  PASS   152 s
   early-fxrx             PASS   441 s
   function-fxrx_intf     PASS   174 s
   model                  PASS    81 s
   bench-long             PASS   262 s
   mutants-fxrx           PASS  1200 s
   all steps in 1200 s
   14 passed, 0 failed
   real 20m9.087s

Every step of records checks/17 and checks/21 ran and passed; the model step
now also holds the four tests of the IR profile (``tests/test_ir_profile.py``).
The mutant step sets the time, as before: its 1,200 s are all of the steps'
time here, and the whole run took 20 min 9 s, 9 s over the 20-minute aim.
The idle runs of record checks/21 took 19 min 30 s and 21 min 51 s.
