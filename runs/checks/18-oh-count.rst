OH error count past one byte
===========================

Top mutant 4 (record checks/12) holds bit 8 of ``u_intf1``'s OH error count
at 0 and survived every bench run, since none drives more than 255 OH
errors. Only one OH beat per frame can carry ``fec_err``, so a run that
reaches bit 8 needs 256 errored frames, about 1.5 ms of simulated time. That
does not fit the sign-off bench's 40 s for all twelve runs, so the new run
stays out of ``design.json`` and has make targets of its own.

The ``oh_count`` run locks the four interfaces with the fast lock setting,
sets ``fec_err`` on the OH beat of every frame, and stops after 256 + p
errored frames on interface p (256 to 259). Each interface therefore ends on
a different count, so a swapped register address is caught as well. Every
INTF_COUNTS register is then read through the ring under the full mask
(count in bits 31:16, relock count 0), and a clear_counters write must bring
all four back to zero. The OAM model still rejects any word from an errored
OH beat.

``make bench-mutant`` writes a copy of ``fxrx.sv`` under ``build/`` in which
``u_intf1`` instantiates copies of ``fxrx_intf`` and ``fxrx_ohx`` whose count
register drops bit 8 on every load. The other three partitions keep the RTL.
The target passes only when the run reaches its verdict and fails with one
error on register 0x0D. Without a verdict, with a passing run or with a build
failure it fails. It was seen to fail on the RTL bench (BENCH PASS) and on a
stand-in that stopped without a verdict.

Results
-------

.. code-block:: text

   make bench-long
   oh_count         23.628 s  BENCH PASS
   make bench-mutant
   oh_count,mutant  22.847 s  BENCH FAIL: 1 errors
                    ERROR at 1537571.370 ns: 257 OH errors: register 0d reads 00010000, expected 01010000 under mask ffffffff

==========================  =========================================
figure                      value
==========================  =========================================
simulated time              1,538 us (watchdog at 2,000 us)
processor time, RTL run     21.8 to 25.2 s over three runs
bench build                 about 3 min on two threads, per bench
CI step, clean build        264 s on two threads (two builds side by side)
==========================  =========================================

``make bench`` still passes all twelve runs, in 24.6 s of processor time.

CI
--

The ``bench-long`` step of ``scripts/ci.sh`` runs both targets on two
threads, one build each. With the step times of record checks/17 the other
steps leave two threads free only once the top's early run ends, near
14.5 minutes, so the step should end near 19 minutes, ahead of the mutant
step at about 21.7 minutes. A whole CI run with the step was not made.

Not checked
-----------

* Top mutant 4 is still a survivor of the sign-off command's mutant check,
  whose bench does not include ``oh_count``.
* The run leaves only 0.46 ms to the bench's 2 ms watchdog. A slower lock
  or more errored frames would need a longer watchdog.
* Saturation at 0xFFFF is not reached by any run (65,535 errored frames).
