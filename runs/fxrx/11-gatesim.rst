Top: netlist simulation from random starts
==========================================

``signoff run signoff/fxrx.toml --only design,gatesim`` on the top's
synthesized and routed netlists of record 10 (current RTL layout), with the
partitions simulated as RTL, before and after two changes.

First run, RTL of commit 8d3867a
--------------------------------

The partitions' assertions now carried a guard that armed them on the first
edge with the retimed reset low. Every run still failed:

.. code-block:: text

   OPEN  gatesim      0 of 24 items passed, 346 s
     synth/test=workload seed1, seed2: [1000] Assertion failed in
       fxrx_tb.dut.u_u_intf2.u_rotate.fine_one_hot
     synth/test=workload seed3, ones: ERROR at 71476.370 ns: workload: group
       not aligned within 12 frames
     final/test=member seed2, ones: colliding members, GROUP_STATUS: register
       04 reads 0000000e, expected 0000000a

Diagnosis
---------

* Assertions: a random low on the partition's reset retiming register at the
  first edge armed the guard, and the next edge judged registers that still
  held their start values. The guard now waits for seven edges in a row in
  reset (three on clk_div4, whose synchronizer is cleared while the clock is
  held). The RTL change touches only assertion code: the counters have no load
  outside the assertions, and the synthesized netlists of both levels are
  byte-identical to those before the change.
* Alignment: a probe on the partitions' ``wrd_sof`` showed ``phase_div2`` at
  the clk_div2 edges inverted against the RTL simulation, and two interfaces
  never reporting a frame start. The 150 ps delay on the clk_core mux
  alone let the clk_core registers sample the port registers of the clock
  generator (reset synchronizers) after they had updated, so ``phase_div2``
  left reset one edge before the dividers. In the layout these paths carry
  hold delay beyond the tree's insertion delay, so the tree registers take
  the value on the next edge, as in the RTL. The ``[sim]`` model now gives the
  dividers and the clk_core mux 100 ps (the delay line matched to the
  dividers' clock-to-output) and the generator's other port registers 400 ps.
  With that model, the hand-built simulation of the workload from all ones
  and from seed 3 showed the same frame starts as the RTL at 18171.7 ns and
  18173.5 ns, and passed.

Second run, with both changes
-----------------------------

.. code-block:: text

   PASS  design       14 of 14 items passed, 59 s
   FAIL  gatesim      24 of 25 items passed, 473 s
           fail pending/*: nothing fails under the pending row fxrx:gatesim: remove the row
           note: 17 instances of the synth netlist have the delays that sim.delay_ps states
           note: 20 instances of the final netlist have the delays that sim.delay_ps states

All 24 runs pass on both netlists from three random starts and from all ones;
the pending row was removed. The relock runs on the routed netlist, read by
``scripts/latency_report.py``:

.. code-block:: text

   final/run.test=relock,seed=2.*  (4 starts)   0/17/39    9/9/9  pass
   final/run.test=relock.*         (4 starts)   0/17/39    9/9/9  pass
   logs 8, failed 0; worst latency 9 cycles (limit 12)
