IR profile of the top's grid over the partitions
================================================

The top's sign-off IR check of release 1.0 failed at the partitions' pins
(record fxrx/17): 2.6697% (18.7 mV) for ``VDD`` at ``u_intf0``
(80.538, 258.774) and 2.7573% (19.3 mV) for ``VSS`` at ``u_intf3``
(80.538, 41.334). Its current file, ``ir/NET.current.csv``, shows how the
current gets there. Each partition's current enters at one point on each of
its 11 M6 pin straps of a rail, the point nearest the outline's centre
(x = 80.538 um for every copy), at 1.5 to 4.5 mA a strap.

``scripts/ir_profile.py`` starts at the worst instance node of a rail and
follows, node by node, the resistor that carries the most current, up to M9,
whose straps are the supply. Each resistor's drop is its current times its
resistance: a wire's from the layer's sheet resistance and the strap's width
and length in the routed DEF (a partition's M6 pin straps are 0.288 um), a
via array's from the cut resistance over its cuts (ROWCOL in the DEF). The
sheet and cut resistances are those of the run itself (``ir/NET.tcl``). The
drops along any path from the node to the supply add up to the node's drop,
so the script fails where the sum is more than 5% off the voltage file's
drop. ``tests/test_ir_profile.py`` shows it passing on a small grid written
by hand, and failing where the drops do not add up, where a via is missing
and on an unparsed line.

Release 1.0 layout
------------------

Run on the sign-off output of the release rebuild of 34d370c (record
release/01), at 20:45 on 2026-12-21:

.. code-block:: text

   node u_intf0 (80.538, 258.774) VDD: drop 18.69 mV (2.6697 %)
     step M6 (80.538, 258.774) -> M6 (76.172, 258.774)    1.499 mA    5.7607 ohm   8.635 mV
     step M6 (76.172, 258.774) -> M7 (76.172, 258.774)    1.033 mA    0.2929 ohm   0.303 mV
     step M7 (76.172, 258.774) -> M7 (76.172, 253.374)    0.633 mA    3.9805 ohm   2.519 mV
     step M7 (76.172, 253.374) -> M7 (76.172, 249.540)    2.190 mA    2.8262 ohm   6.189 mV
     step M7 (76.172, 249.540) -> M7 (76.172, 249.150)    1.561 mA    0.2875 ohm   0.449 mV
     step M7 (76.172, 249.150) -> M8 (76.094, 249.228)    0.653 mA    0.0558 ohm   0.036 mV
     ... six M8 steps and the M8-M9 cut, 0.44 mV together
   share M6 wire        8.64 mV   46.2 %
   share M6-M7 cuts     0.30 mV    1.6 %
   share M7 wire        9.16 mV   49.0 %
   share M7-M8 cuts     0.04 mV    0.2 %
   share M8 wire        0.43 mV    2.3 %
   share M8-M9 cuts     0.01 mV    0.1 %
   path total 18.57 mV against 18.69 mV

   node u_intf3 (80.538, 41.334) VSS: drop 19.30 mV (2.7573 %)
   share M6 wire        8.91 mV   46.2 %
   share M6-M7 cuts     0.22 mV    1.2 %
   share M7 wire        6.57 mV   34.1 %
   share M7-M8 cuts     0.05 mV    0.3 %
   share M8 wire        4.35 mV   22.5 %
   share M8-M9 cuts     0.01 mV    0.1 %
   path total 20.12 mV against 19.30 mV

On both rails almost all of the drop lies on two or three wires: the
partition's M6 strap from the injection point to the nearest M6-M7 via
(4.4 and 6.4 um away, since the top's M7 crossed a partition only every
10.8 um a rail), the top's M7 strap from that via to the nearest M8 strap
(up to 10.8 um, since M8 came every 21.6 um a rail), and, for ``VSS``, M8 to
the nearest M9 strap. The cuts take under 2%. On ``VSS`` the path wanders
over M8's wide straps, whose model is a mesh of nodes, so its sum is 4% over
the node's drop.

The grid
--------

The grid that follows (``flow/fxrx/pdn.tcl``, commit a78fcc2) halves the
two runs that carry the drop. M7 over each partition comes every 5.4 um a
rail instead of 10.8 um, uniform over the partition, and M8 every 10.8 um a
rail over the whole block. M9 is unchanged, since the profile puts under
0.1% of the drop on it and its cuts. Widths and spacings are unchanged: M7
0.544 um at 0.544 um spacing (the widest of the layer's width table), M8
1.6 um at 2.0 um spacing. The top routes 67 nets over the partitions on
M7, 4.7 mm in all on the release 1.0 layout, about 1% of the layer's tracks
there; M8 and M9 carry no signals.

Release 1.1 layout
------------------

The top's whole sign-off run of the release checkout of e8d5f84 (record
fxrx/18) passes its IR check on both rails, with each partition drawing the
20.53 mW of its own run:

.. code-block:: text

   pass drop/VDD: 1.0656 % (at most 1.5), 7.46 mV at u_intf1 (80.538, 186.438)
   pass drop/VSS: 1.0706 % (at most 1.5), 7.49 mV at u_intf2 (80.538, 113.67)

The current still enters each partition at the point of each M6 pin strap
nearest the outline's centre; the worst nodes are still those points. The
profile of the same run, at 00:50 on 2026-12-22:

.. code-block:: text

   node u_intf1 (80.538, 186.438) VDD: drop 7.46 mV (1.0656 %)
   share M6 wire        2.28 mV   30.6 %
   share M6-M7 cuts     0.38 mV    5.1 %
   share M7 wire        1.93 mV   25.9 %
   share M7-M8 cuts     0.03 mV    0.4 %
   share M8 wire        2.83 mV   38.0 %
   share M8-M9 cuts     0.03 mV    0.3 %
   path total 7.49 mV against 7.46 mV

   note: no grid node at (80.538, 113.670); starting 0.054 um away
   node u_intf2 (80.538, 113.670) VSS: drop 7.49 mV (1.0706 %)
   share M7 wire        1.79 mV   23.9 %
   share M7-M8 cuts     0.06 mV    0.8 %
   share M8 wire        5.38 mV   71.7 %
   share M8-M9 cuts     0.00 mV    0.0 %
   path total 7.23 mV against 7.49 mV

On ``VDD`` the nearest M7 straps now lie 4.4 and 1.0 um from the injection
point, and the M6 and M7 runs fell from 8.6 and 9.2 mV to 2.3 and 1.9 mV.
On ``VSS`` the uniform 5.4 um pitch happens to put a strap 54 nm from the
injection point, so the solver merges the two nodes and the M6 run drops
out; the grid is the same for every partition and was not drawn for that
point (a ``VDD`` strap lies 1.0 um from it). The drop that is left lies
mostly on M8, from the partition to the nearest M9 strap, which comes every
21.6 um a rail; a denser M9 is the next step if the margin of 0.43% must
grow. ``make ir-fxrx``, which spreads each partition's current over all of
its M6-M7 vias, gives the figures of record checks/25.
