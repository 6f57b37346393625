CI of c967335
=============

``.ci/run`` in a clean clone of c967335 with ``env -i`` and ``PATH`` alone
(``HOME`` empty), 11:57 to 12:25 on 2026-12-23, alone on the machine. A
first attempt with the system Python first on ``PATH`` stopped at its pip
install, since that Python is externally managed.

.. code-block:: text

   mutants-fxrx           PASS  1342 s
   partition-place        PASS    78 s
   partition-views        PASS   101 s
   top-synthesis          PASS     6 s
   top-place              PASS   107 s
   early-fxrx             PASS   299 s
   top-floorplan          PASS     6 s
   lock                   PASS     1 s
   partition-equivalence  PASS   100 s
   function-fxrx          PASS   496 s
   model                  PASS    70 s
   bench-long             PASS  1057 s
   all steps in 1654 s
   15 passed, 0 failed

All 15 steps passed in 1,654 s (27 min 34 s), over the 20 minute aim. The
top's mutant step sets the time (1,342 s against 1,067 s in record
checks/35), with the partition's mutant step (627 s) in its lent threads.
Why the top's step grew was not traced.
