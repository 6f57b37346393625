Hand-off views of both levels
=============================

``make handoff`` writes the views that chip integration receives, for the
partition and the top, from the routed databases that ``make layouts``
leaves. This record covers the run on ``build/fxrx_intf/6_final`` (00:20)
and ``build/fxrx/6_final`` (00:40), the layouts of runs/checks/13's crossing
report. Both levels took 2 min 53 s on three threads.

Views
-----

Each level's folder ``build/handoff/NAME`` holds:

=========================  ==============================================================
file                       contents
=========================  ==============================================================
``NAME.gds``               the flow's merged GDS; the top holds its four partitions
``NAME.lef``               abstract: signal pins on their layers, VDD and VSS, obstructions
``NAME_SS.lib`` and so on  timing model at SS, TT and FF, each from a session of its own
``NAME.v``                 final netlist, with scan and the clock tree
``NAME_SS.spef`` and so on parasitics of the final layout
``NAME.MODE.CORNER.sdc``   constraints of func and shift, with port budgets as numbers
``views.txt``              the checks below and the figures of each model
=========================  ==============================================================

The kit has one set of extraction rules, so the three SPEF files are the
same extraction. The SRAM views have no layout, so the top's GDS places 16
empty ``fakeram7_64x256`` cells. The top's GDS holds the ``fxrx_intf`` cell
with its 361,429 instances and 285,183 shapes, placed four times.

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
   fxrx       ing*_data      clk_core      11.3 / 290.1   -34.0 / 206.1
   fxrx       egr*_data      clk_core                                     479.3 / 642.0   297.1 / 374.3
   fxrx       ring_in        clk_ring     209.9 / 134.0    93.0 /  95.5
   fxrx       oam_ready      clk_oam     1554.8 /-312.9   831.1 /-176.0
   fxrx       oam_data       clk_oam                                      358.1 / 526.5   160.7 / 213.4
   fxrx_intf  ing_data       clk_core     287.5 /  18.3   125.5 /  26.9
   fxrx_intf  wrd_data       clk_div2                                     332.3 / 473.9   182.9 / 235.3
   fxrx_intf  oh_data        clk_div4                                     285.4 / 393.6   153.5 / 196.8

Insertion delay stands as min and max clock tree arcs on each input clock
pin. At zero input slew the top's clk_core reaches its sinks in 19.4 to
474.7 ps at SS and 14.7 to 299.3 ps at FF, where the early figure is the
clock generator's registers at the port. clk_ring takes 170.9 to 191.2 ps at
SS. The partition's clk_core takes 140.7 to 158.2 ps at SS and 85.3 to
98.6 ps at FF. The partition's models equal those that its flow writes for
the top (``build/fxrx_intf/views``).

Forwarded clock
---------------

The model writer relates every register to a clock port. The OAM port's
registers run on clk_div4, which is generated inside the top, so the writer
related their 140 arcs to clk_core and gave clk_oam no arc at all. At chip
level the OAM processor runs on clk_oam, and the port would have been timed
against the next clk_core edge. ``make handoff`` therefore moves these arcs
to clk_oam, less clk_oam's own delay from clk_core, and gives clk_oam that
delay as an arc from clk_core (610.1 to 627.9 ps at SS, 364.3 to 373.0 ps at
FF). Timers drop arcs that start at an output pin, so clk_oam is an inout
pin in the models. The layout and the netlist keep it an output.

Each model is then placed in a wrapper, with clk_oam a generated clock on
its pin and the OAM budgets of 1.4 ns against it, and timed in OpenROAD:

.. code-block:: text

   corner  setup from oam_ready  setup to oam_valid  hold from oam_ready  hold to oam_valid  clk_oam latency
   SS             663.4                1709.0               315.7              361.1            627.9
   TT            1111.9                1876.4               227.4              238.0            462.5
   FF            1356.3                1968.6               177.0              166.2            373.0

The wrapper sets no uncertainty or derate, so these slacks exceed those of
the flat top. The model as the writer left it fails this check: oam_ready is
timed against clk_core (-1393.2 ps) and clk_oam has no latency.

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

The hand-off SDC and the committed one give the same port slack on the
routed layouts wherever the port register and the reference register share
no clock path. Where they do, the committed SDC earns clock reconvergence
credit that a number cannot carry:

.. code-block:: text

   SS, slack ps       committed  hand-off       FF, slack ps       committed  hand-off
   fxrx ing* setup        73.7      73.7        fxrx ing* setup       273.5     273.4
   fxrx egr* setup       130.7      84.6        fxrx egr* setup       268.7     245.8
   fxrx egr* hold         89.2      37.1        fxrx egr* hold         35.6      12.6
   fxrx ring_out hold    187.7     170.8        fxrx ring_out hold     81.0      71.0
   fxrx oam_data hold    284.7     284.7        fxrx oam_data hold    113.7     113.7
   fxrx_intf wrd setup   173.6     173.6
   fxrx_intf sts setup   104.7      97.9
   fxrx_intf oh setup   1375.6    1361.1

The largest loss is 52.1 ps on egress hold at SS, the credit between the
egress registers and the reference register, and every port keeps positive
slack.

Checks that fail
----------------

The summary fails on a missing supply pin, pin shape or obstruction, on a
GDS whose partition placements or cells are missing, and on a model without
port arcs, insertion or arcs of a named clock. Given the partition's abstract
and the writer's own top model it failed with ``no MACRO fxrx`` and ``no arcs
related to clk_oam``. The constraint script stops when a budget's clock has
no arrival (``no mean arrival of clk_core``).

Not run
-------

The hand-off SDCs were compared with the committed ones on port paths only,
in func mode. No chip-level netlist exists, so the models were timed only in
the wrapper above.
