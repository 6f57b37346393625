CI on the release 1.2 records
=============================

``.ci/run`` in a clean clone of 3583a2f (release commit 8edf17f with its
records and documents) with an empty environment (``env -i`` with ``PATH``
alone, ``HOME`` empty), 06:21 to 06:42 on 2026-12-22, alone on the machine
after the release-bar runs. No locked limits lay beside the clone.

.. code-block:: text

   lock                   PASS     1 s
   partition-place        PASS    75 s
   partition-views        PASS   109 s
   top-synthesis          PASS     8 s
   top-place              PASS   164 s
   top-floorplan          PASS     7 s
   early-fxrx_intf        PASS   464 s
   early-fxrx             PASS   479 s
   partition-equivalence  PASS   154 s
   function-fxrx          PASS   292 s
   function-fxrx_intf     PASS   168 s
   model                  PASS    94 s
   bench-long             PASS   308 s
   mutants-fxrx           PASS  1214 s
   all steps in 1214 s
   14 passed, 0 failed

Every step of record checks/26 ran and passed. The mutant step, the
sign-off command's own mutant check on ten threads, sets the time: its
1,214 s are all of the run's, 14 s over the 20-minute aim. The runs of
records checks/21 and checks/26 took 19 min 30 s to 21 min 51 s, and the
landing CI of release 1.1 took 1,107 s. Of the files that CI reads, the
release 1.2 commits changed only the top's flow settings, which the top's
placement step reads; the tree hook that they serve runs after placement,
which no CI step reaches.
