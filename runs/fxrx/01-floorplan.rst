01 Floorplan from the placed partition abstract
===============================================

The top's outline was first set from a 115 x 56 um stand-in of the partition.
We reran ``flow/fxrx/floorplan.py`` on the abstract that the partition flow
writes after placement (``fxrx_intf.lef``, 124.308 x 62.1 um).

Derivation
----------

Widths, west to east: port strip 16.2, partition 124.308, word channel 16.2,
four SRAM columns of 33.25 with a 16.2 um pin channel each (197.8), east
column 54.0. The core is 408.51 um wide.

Heights: four partitions of 62.1 and three channels of 10.26 make a column of
279.18 um, and the north and south margins of 9.72 um bring the core to
298.62 um (553 rows). A core margin of 2.16 um gives the die.

================================  ================  ================
figure                            stand-in          placed abstract
================================  ================  ================
partition                         115.02 x 56.16    124.308 x 62.1
die                               403.5 x 279.2     412.83 x 302.94
aspect                            1.45              1.36
band pitch                        66.42             72.36
strip between SRAM rows           19.62             25.56
channel between partitions        10.26             10.26
SRAM pin channel                  16.2              16.2
================================  ================  ================

Each band is centred on its partition, so the SRAM rows stay level with the
partition that writes them. The aspect stays within 1.2 to 1.5 and the
channels within 12 um. ``make fxrx-check-floorplan`` reads the placed DEF and
finds channels of 10.24 to 10.28 um (row snapping) and SRAM pin channels of
16.16 um.

The same run added regions for the crossbar and the egress registers
(records 02 and 04).
