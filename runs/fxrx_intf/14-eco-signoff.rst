Partition ECO: release run of 7cc77e8, SIGNOFF PASS
===================================================

``make signoff`` from a clean checkout of commit 7cc77e8 (release 1.3),
locked limits beside the checkout, six flow threads. The layouts of release
1.2 were rebuilt by ``make layouts`` in that checkout from an empty build
folder at 18:10 to 18:26 on 2026-12-22 (at aa0ee0e, then fast-forwarded to
7cc77e8, which changes no input of a layout stage; every stage is stamped by
the content of its inputs). Both final DEFs equal those of release 1.2
(partition MD5 e193c0ca8e0a52a1d71546e8afc8547a, top
12c348b0488f1ea8e38cd548c90c0388, records fxrx_intf/13 and fxrx/19). The
ECO stage then ran on the partition's routed database, and ``signoff run
signoff/fxrx_intf_eco.toml --record -j 12`` from 19:49 to 20:14.

.. code-block:: text

   PASS  lock, placement, grid, size, structure, design, crossings,
         parasitics, electrical (13 of 13), slack (30 of 30), corners,
         frozen (6 of 6), coverage, routing, equiv, bench (17 of 17), lvs,
         exceptions, clocks (16 of 16), constrained, sdc (22 of 22), power,
         drc, ir, rtl (6 of 6), gatesim (24 of 24), mutants, goals (7 of 7)
   N/A   rebuilt, antenna, macros, levels, faults, record (18 figures written)
   SIGNOFF PASS fxrx_intf_eco: 28 passed

A first run of ``make signoff`` at 3cf0fe5 ended this configuration FAIL on
``record`` alone: the pending list still held the rows for the configurations'
first records, and the command fails a pending row under which nothing
fails. 7cc77e8 removes those rows, and the run was made again from the
start.

Frozen table and goals
----------------------

.. code-block:: text

   frozen   ports, pins, pin_order, outline, clock_tree, placement: 0 changes
   goals    cells_added 2 (2..2), cells_removed 0, cells_moved 0,
            cells_resized 0, nets_rerouted 6 (at most 6),
            die_area_um2 7719.5 (at most 7760)

The two fillers that the new gates displace are not counted by the command
as placed cells, so they stand in the configuration's comment, not under
``except`` (record checks/32).

Figures against release 1.2
---------------------------

=========================  ==========================  ========================
figure                     release 1.2 (fxrx_intf/13)  ECO (this run)
=========================  ==========================  ========================
setup slack, func SS       +35.985 ps                  +35.985 ps
hold slack, func FF        +2.794 ps                   +2.794 ps
clock slew, TT             28.6 ps                     28.6 ps
power, workload TT         20.5295 mW                  20.5295 mW
IR drop (VDD, VSS)         0.32%, 0.37%                0.322%, 0.372%
cell area                  4,303.11 um2                4,303.30 um2
wire length                201,961 um                  202,023 um
router and DRC violations  0                           0
bench payload              1,599.038 bits per cycle    1,599.038 bits per cycle
bench latency              9 cycles, spread 0          9 cycles, spread 0
=========================  ==========================  ========================

Coverage of the patched copy is 100% of lines and 96.8% of branches (the
four branches left out lie outside the patch's lines: the saturated verify
count in ``fxrx_lock`` and three in ``fxrx_ohx``), and the mutant check gives 96.7%
(control 100%).

The synthesized reference netlist (``synth_cells``) is that of the patched
RTL, 22,546 cells against the release's 22,722; the routed netlist holds the
release's cells and the two new gates. The one surviving mutant is the
release's: ``core_reset_n`` stuck at 1 in the gearbox's hold gate enable.

Netlist simulation ran every sign-off run, ``fec`` with the eight directed
errored-marker runs included (record checks/33), on the resynthesized and
on the routed ECO netlist, from three random starts and from ones.
