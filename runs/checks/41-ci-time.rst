CI of 30586e0
=============

``.ci/run`` in a clean clone of 30586e0 with ``env -i`` and ``PATH`` alone
(``HOME`` empty), 23:11 to 23:27 on 2026-12-23, alone on a new machine.

.. code-block:: text

   mutants-fxrx           PASS   904 s
   mutants-fxrx_intf      PASS   330 s
   partition-place        PASS    47 s
   partition-views        PASS    60 s
   top-synthesis          PASS     6 s
   top-place              PASS    62 s
   early-fxrx             PASS   161 s
   top-floorplan          PASS     2 s
   lock                   PASS     1 s
   early-fxrx_intf        PASS   167 s
   partition-equivalence  PASS    68 s
   function-fxrx          PASS   221 s
   function-fxrx_intf     PASS    95 s
   model                  PASS    37 s
   bench-long             PASS   646 s
   all steps in 982 s
   15 passed, 0 failed

All 15 steps passed in 982 s (16 min 22 s), under the 20 minute aim.
Record checks/38 (c967335, 1,654 s) ran the same steps on the same thread
counts. The steps of more than a minute took 45 to 68 % of their time
there, the top's mutant step 904 s against 1,342 s. Between the two
commits the CI steps' scripts did not change. The top's ECO stage, which CI
does not run, and the bench and model tests of record checks/40 did, so the
gain is mostly the machine's, and a run on the machine of checks/38 would
take longer.
