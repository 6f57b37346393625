CI with the ECO steps, release 1.3
==================================

``.ci/run`` in a clean clone of dab57e9 (release commit 7cc77e8 with its
records and documents; the CI driver of 39c2b10) with an empty environment
(``env -i`` with ``PATH`` alone, ``HOME`` empty), 22:28 to 22:46 on
2026-12-22, alone on the machine after the release-bar runs. No locked
limits lay beside the clone.

.. code-block:: text

   mutants-fxrx           PASS  1067 s
   eco-source             PASS     0 s
   mutants-fxrx_intf_eco  PASS   648 s
   partition-place        PASS    82 s
   partition-views        PASS   113 s
   top-synthesis          PASS     8 s
   top-place              PASS   142 s
   early-fxrx             PASS   349 s
   top-floorplan          PASS     5 s
   lock                   PASS     1 s
   early-fxrx_intf        PASS   344 s
   partition-equivalence  PASS   130 s
   function-fxrx          PASS   303 s
   function-fxrx_intf     PASS   125 s
   function-fxrx_intf_eco PASS   171 s
   model                  PASS    75 s
   bench-long             PASS   230 s
   all steps in 1067 s
   17 passed, 0 failed

``time`` gave 1,076 s for the whole of ``.ci/run`` (its package installs
included) and 11.9 GB of peak memory for one process.

Every step of record checks/31 ran and passed, and three are new: the
patched copy (``eco-source``), the ECO configuration's lock, design and
bench (``function-fxrx_intf_eco``) and the command's mutant check of the
ECO configuration (``mutants-fxrx_intf_eco``, 29 of 30 caught in the
release run). The last runs on eight threads lent by ``mutants-fxrx``
while that step prepares with two processes, and ended at 648 s, before the
top's mutant runs took all ten; ``mutants-fxrx`` still sets the time. The
run took 17 min 47 s against the 20-minute aim, with 17 steps against
release 1.2's 14 (20 min 14 s in record checks/31, on another machine of
the same kind: the two times are not from one machine).

The one-thread check steps run one after another while the mutant and flow
steps hold fourteen threads, so ``model``, ``function-fxrx_intf_eco`` and
``bench-long`` started only after 600 s; none of them sets the time.
