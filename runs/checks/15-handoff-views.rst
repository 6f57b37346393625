Hand-off views of both levels
=============================

``make handoff`` writes the views that chip integration receives, for the
partition and the top, from the routed databases that ``make layouts``
leaves. This record covers the views of the release layouts: the layouts of
records fxrx_intf/10 and fxrx/15, rebuilt from commit f986959 at six threads
in a build folder of their own, whose final DEFs equal the signed ones byte
for byte (record checks/16). ``make handoff`` ran there at 08:25 from a
checkout of e8bf7fa, whose hand-off targets and scripts are those of
f986959, and took 2 min 58 s for both levels on three threads.

The figures below are read from the files that this run left: each level's
``views.txt``, the top's ``forwarded_SS.txt``, ``forwarded_TT.txt`` and
``forwarded_FF.txt``, and the run's log (the arcs moved to clk_oam and the
SDC command counts).

Views
-----

Each level's folder ``build/handoff/NAME`` holds:

==========================  ==============================================================
file                        contents
==========================  ==============================================================
``NAME.gds``                the flow's merged GDS; the top holds its four partitions
``NAME.lef``                abstract: signal pins on their layers, VDD and VSS, obstructions
``NAME_SS.lib`` and so on   timing model at SS, TT and FF, each from a session of its own
``NAME.v``                  final netlist, with scan and the clock tree
``NAME_SS.spef`` and so on  parasitics of the final layout
``NAME.MODE.CORNER.sdc``    constraints of func and shift, with port budgets as numbers
``views.txt``               the checks below and the figures of each model
``forwarded_CORNER.txt``    top only: the clk_oam check of each model, below
==========================  ==============================================================

``build/handoff/crossings`` holds the crossing report (``crossings.rpt``)
and the arrivals at every sink (``arrivals_SS.tsv``, ``arrivals_FF.tsv``),
which ``make crossing-report`` wrote at 08:07 on the same layouts (record
checks/16).

The kit has one set of extraction rules, so the three SPEF files are the
same extraction. The SRAM views have no layout, so the top's GDS places 16
empty ``fakeram7_64x256`` cells. The partition's GDS has 357,188
placements, and the top's GDS holds the ``fxrx_intf`` cell with its 357,188
instances and 283,980 shapes, placed four times (1,263,261 placements in
the top cell).

.. code-block:: text

   fxrx.lef       size 412.83 x 302.94 um; 3371 signal pins on M4 3244, M5 127
                  supply pins VDD VSS on M9; obstructions on M1 to M9 and the Vt layers
   fxrx_intf.lef  size 124.308 x 62.1 um; 1371 signal pins on M4 1207, M5 164
                  supply pins VDD VSS on M6; obstructions on M1 to M6 and the Vt layers

Timing models
-------------

The models are written from the functional constraints without driving
cells, with the clocks propagated. The timer leaves port delays and derates
out of a model. Figures are the worst over each table, and the output delay
at the table's first slew and load:

.. code-block:: text

   level      ports          clock       SS setup/hold   FF setup/hold   SS out min/max  FF out min/max
   fxrx       ing*_data      clk_core     -38.5 / 350.4   -60.8 / 242.2
   fxrx       egr*_data      clk_core                                     537.2 / 693.8   328.4 / 400.4
   fxrx       ring_in        clk_ring     222.5 / 150.7   100.4 / 107.3
   fxrx       oam_ready      clk_oam     1354.2 /-267.6   760.3 /-148.3
   fxrx       oam_data       clk_oam                                      318.4 / 495.4   152.6 / 207.5
   fxrx_intf  ing_data       clk_core     268.3 /  34.4   113.6 /  34.9
   fxrx_intf  wrd_data       clk_div2                                     334.5 / 462.0   185.9 / 233.7
   fxrx_intf  oh_data        clk_div4                                     281.2 / 404.9   149.5 / 201.0

Insertion delay stands as min and max clock tree arcs on each input clock
pin. At zero input slew the top's clk_core reaches its sinks in 20.8 to
518.1 ps at SS and 15.8 to 329.5 ps at FF, where the early figure is the
clock generator's registers at the port. clk_ring takes 185.3 to 208.4 ps at
SS and 115.9 to 132.2 ps at FF. The partition's clk_core takes 153.1 to
169.6 ps at SS and 94.4 to 107.6 ps at FF, its clk_div2 133.3 to 148.1 ps
and its clk_div4 132.3 to 139.4 ps at SS. The partition's models and
abstract equal byte for byte those that its flow wrote for the top
(``build/fxrx_intf/views`` of the same build folder).

Forwarded clock
---------------

The model writer relates every register to a clock port. The OAM port's
registers run on clk_div4, which is generated inside the top, so the writer
relates their 140 arcs to clk_core and gives clk_oam no arc at all. At chip
level the OAM processor runs on clk_oam, and the port would be timed
against the next clk_core edge. ``make handoff`` therefore moves these arcs
to clk_oam, less clk_oam's own delay from clk_core, and gives clk_oam that
delay as an arc from clk_core. Timers drop arcs that start at an output pin,
so clk_oam is an inout pin in the models. The layout and the netlist keep it
an output. The run's log gives the arc for each model:

.. code-block:: text

   fxrx_SS.lib: 140 arcs moved to clk_oam (hold_rising 1, rising_edge 138, setup_rising 1); clk_core to clk_oam 632.1/650.1 ps rise, 631.4/656.2 ps fall
   fxrx_TT.lib: 140 arcs moved to clk_oam (hold_rising 1, rising_edge 138, setup_rising 1); clk_core to clk_oam 467.1/479.6 ps rise, 473.0/490.5 ps fall
   fxrx_FF.lib: 140 arcs moved to clk_oam (hold_rising 1, rising_edge 138, setup_rising 1); clk_core to clk_oam 377.6/387.3 ps rise, 384.8/398.5 ps fall

Each model is then placed in a wrapper, with clk_oam a generated clock on
its pin and the OAM budgets of 1.4 ns against it, and timed in OpenROAD.
Slacks in ps, from ``forwarded_CORNER.txt``:

.. code-block:: text

   corner  setup from oam_ready  setup to oam_valid  hold from oam_ready  hold to oam_valid  clk_oam latency
   SS             823.6                1719.8               271.0              349.3            650.1
   TT            1204.5                1880.4               194.4              233.4            479.6
   FF            1412.2                1967.3               149.6              167.4            387.3

The latency that the wrapper propagates is the latest rising arc. The
wrapper sets no uncertainty or derate, so these slacks exceed those of the
flat top. The model as the writer leaves it fails this check, because
oam_ready is timed against clk_core and clk_oam has no latency. That was
seen on an earlier layout, and the writer's own models of the release
layouts are not kept (the forwarding rewrites them), so the new files give
no figure for it.

The router's own timer does not carry the generated clock through the
model's arc (it gives clk_oam no latency at the capture), so the check runs
in OpenROAD, as sign-off does.

Constraints
-----------

Each mode and corner has its own file, because the port budgets count from
the tree. A script records every constraint command of the committed SDC and
writes it out flat, with the comments in place. Each delay from
``at_mean_arrival`` becomes a number: the budget plus or minus the arrival at
the register that ``at_mean_arrival`` picks, late for input maxima and
output minima, early for the others. The clocks are propagated. The files
source nothing and name no helper and no path.

=========  =====  ==========================================
level      mode   commands in each corner's file
=========  =====  ==========================================
fxrx       func   45
fxrx       shift  26
fxrx_intf  func   42 (on 37 command lines)
fxrx_intf  shift  19
=========  =====  ==========================================

On an earlier layout the hand-off SDC and the committed one gave the same
port slack wherever the port register and the reference register share no
clock path, and less where they do, because the committed SDC earns clock
reconvergence credit that a number cannot carry. That comparison was not
repeated on the release layouts, so this record has no slack figures for
it.

Checks that fail
----------------

The summary fails on a missing supply pin, pin shape or obstruction, on a
GDS whose partition placements or cells are missing, and on a model without
port arcs, insertion or arcs of a named clock. Given the partition's abstract
and the writer's own top model it failed with ``no MACRO fxrx`` and ``no arcs
related to clk_oam``. The constraint script stops when a budget's clock has
no arrival (``no mean arrival of clk_core``). These failures were seen on
earlier layouts. On the release layouts the summary and the wrapper check
passed at both levels, and ``make handoff`` ended with status 0.

Not run
-------

The hand-off SDCs of the release layouts were not compared with the
committed ones. No chip-level netlist exists, so the models were timed only
in the wrapper above.
