CI time on a clean checkout
===========================

``scripts/ci.sh`` runs its steps side by side on fixed thread counts that
add up to 15: the mutant check on 10 threads, the flow steps (partition
placement, partition views, top synthesis, top placement) on 4 one after
another, the top's early run on 3, and the lock, function, model,
equivalence and partition early steps on 1 each. Each step writes its own
log under ``build/ci`` and a step that cannot run fails.

Each run below is ``time env -u HOME bash .ci/run`` in a fresh clone with an
empty build folder, on the 15-core machine shared with other work.

==========  ============  ================  =====================================
commit      wall time     result            load from other work
==========  ============  ================  =====================================
02b6419     20 min 59 s   13 passed         about 9 cores
48d5574     25 min 27 s   13 passed         the top's whole sign-off (12 jobs) and
                                            a six-thread layout rebuild
8af76cb     21 min 50 s   13 passed         the partition's whole sign-off (12 jobs)
                                            for the first 9 minutes
==========  ============  ================  =====================================

The step times of the last run:

=====================  ========  =======
step                   threads   seconds
=====================  ========  =======
mutants-fxrx           10        1,303
early-fxrx             3         465
early-fxrx_intf        1         451
function-fxrx          1         367
function-fxrx_intf     1         171
top-place              4         156
partition-equivalence  1         141
partition-views        4         135
partition-place        4         100
model                  1         77
top-synthesis          4         9
top-floorplan          1         7
lock                   1         1
=====================  ========  =======

Every other step ends by about 14 minutes; the mutant check sets the wall
time. About 10 minutes of it is a single-threaded model build inside the
sign-off command, and about 4 minutes the last survivor, top mutant 106,
which runs through the whole bench before its proof (runs/checks/12). The
aim of 20 minutes is met only on an idle machine.

Correction: record checks/21 reads the mutant step's files. Its first 11
minutes are two preparation processes of the command that run side by
side, not one single-threaded model build.
