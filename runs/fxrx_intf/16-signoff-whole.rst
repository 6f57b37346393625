Partition: whole sign-off of c967335, SIGNOFF PASS
==================================================

``make signoff`` in a checkout of commit c967335 (the mended RTL, the
errored-marker change in the sources, the flavour swap of record
fxrx_intf/15), six flow threads, ``signoff run signoff/fxrx_intf.toml
--record -j 12`` from 09:27 to 09:58 on 2026-12-23.

.. code-block:: text

   PASS  lock, size, grid, structure, design, crossings, equiv (5 of 5),
         parasitics, electrical (13 of 13), slack (30 of 30), corners, lvs,
         routing, coverage, bench (17 of 17), exceptions, clocks (16 of 16),
         constrained, sdc (22 of 22), drc, rtl (6 of 6), power, ir,
         gatesim (24 of 24), mutants, goals
   N/A   frozen, macros, antenna, rebuilt, levels, faults, record (18 figures written)
   SIGNOFF PASS fxrx_intf: 27 passed

=========================  ===========================  ==================
figure                     release 1.3 (fxrx_intf/14)   this run
=========================  ===========================  ==================
setup at SS                +36.0 ps                     +37.4 ps
hold at FF                 +2.8 ps                      +1.5 ps
cells (synthesis)          22,546 (ECO netlist)         22,788
die area                   7,719.5 um2                  7,726.2 um2
cell area                  4,303.3 um2                  4,350.0 um2
power                      20.5 mW                      20.9 mW
IR drop                    0.37 %                       0.46 %
clock slew at TT           28.6 ps                      30.5 ps
coverage, lines/branches   100 % / 96.8 %               100 % / 96.85 %
mutants all / control      96.7 % / n.a.                96.7 % / 95 %
=========================  ===========================  ==================

The mutant check leaves survivor 16 (argued in record checks/12) and
survivor 109 in ``hunt_age`` (argued in record checks/36). Flat timing of the
hierarchy with this partition fails hold inside it (record checks/37).
