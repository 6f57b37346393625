Partition: release run of 8edf17f, SIGNOFF PASS
===============================================

``make signoff`` from a clean checkout of commit 8edf17f (build folder
empty at the start, six flow threads, locked limits beside the checkout),
started at 03:36 on 2026-12-22; partition run ``signoff run
signoff/fxrx_intf.toml --record -j 12`` from about 03:52 to 04:08. No input
of the partition's layout changed since release 1.1, and its final DEF (MD5
e193c0ca8e0a52a1d71546e8afc8547a) equals that of record fxrx_intf/12.

.. code-block:: text

   PASS  lock, placement, grid, size, structure, design, crossings,
         parasitics, electrical (13 of 13), corners, slack (30 of 30), equiv,
         lvs, routing, exceptions, clocks (16 of 16), constrained,
         sdc (22 of 22), bench (17 of 17), coverage, drc, power, ir,
         gatesim (24 of 24), rtl (6 of 6), mutants, goals
   N/A   rebuilt, frozen, antenna, macros, levels, faults, record (18 figures
         written)
   SIGNOFF PASS fxrx_intf: 27 passed

``lock`` passes here because the locked limits lay beside the checkout; in
record fxrx_intf/12 they did not, and the check was not applicable. Every
figure equals that of record fxrx_intf/12:

===========================  ===============================================
figure                       value
===========================  ===============================================
setup slack                  +36.0 ps func SS
hold slack                   +2.8 ps func FF (a port path against the 0 ps
                             input hold budget)
power / IR drop              20.53 mW / VDD 0.32%, VSS 0.37%
clock slew, TT               28.6 ps
cells (synthesis)            22,722
cell area / outline          4,303.1 um2 / 7,719.5 um2
wire length                  201,961 um
===========================  ===============================================
