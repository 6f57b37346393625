CI time on a clean checkout, idle machine
=========================================

``time env -u HOME bash .ci/run`` in a fresh clone of commit 805696c with an
empty build folder, 15:00 to 15:19 on 2026-12-21, with nothing else running
on the 15-core machine. ``scripts/ci.sh`` ran its 14 steps on its default
thread counts (mutants 10, flow 4, top early run 3, long bench 2, the rest 1).

Result: 14 passed, 0 failed; the scheduler's own count was 1,163 s and the
whole command, with the package installs, took 1,169.6 s (19 min 30 s),
within the aim of 20 minutes (a second run, below, was not).

=====================  ========  =======
step                   threads   seconds
=====================  ========  =======
mutants-fxrx           10        1,163
early-fxrx             3         430
early-fxrx_intf        1         424
bench-long             2         276
function-fxrx          1         249
function-fxrx_intf     1         162
partition-equivalence  1         132
top-place              4         127
partition-views        4         105
model                  1         79
partition-place        4         73
top-synthesis          4         6
top-floorplan          1         5
lock                   1         1
=====================  ========  =======

The mutant step still sets the wall time, as in checks/17. The margin is
30 s, so a run on a loaded machine goes over the aim: the three earlier
clean-clone runs of checks/17 took 21 min 50 s to 25 min 27 s beside other
work.

The clone stood alone, without the locked limits beside it, so the lock step
(``signoff lock``) printed N/A and compared nothing; the lock is compared by
the sign-off runs of ``make signoff`` in a checkout that has them.

Second run
----------

The same command on a fresh clone of commit faf1061, 18:23 to 18:45, again
with nothing else running, and this time with the locked limits beside the
clone (``signoff lock``: LOCK PASS, 0 of 2 locked files missing or changed):
14 passed, 0 failed, in 1,311.0 s (21 min 51 s). Every step took 10 to 30%
longer than in the first run (mutants 1,302 s, early-fxrx 482 s, function-fxrx
325 s, bench-long 320 s), so the aim of 20 minutes is met in one of the two
runs on an idle machine and missed by 1 min 51 s in the other.

The files of the mutant step show where its time goes: the mutated netlist
is written 1 min 3 s in and the unmutated bench runs end near 3 min. Two
preparation steps of the command, started at 1 min 2 s, write their logs
(``spread.log``, ``proof.log``) only at 10 min 31 s and 10 min 50 s, and the
mutant runs and proofs then start at 11 min 14 s; the last mutant run ends at
17 min 28 s and the last proof at 21 min 47 s. The first 11 minutes use at
most two threads inside the sign-off command, so more threads for the step
would shorten only its last ten minutes, and the other steps could not then
run beside it without oversubscribing the machine. No change was made.
