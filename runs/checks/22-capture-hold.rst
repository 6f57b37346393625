Capture hold under scan_mode
============================

The specification's modes are func and shift, and clk_scan serves the
shift. Under ``scan_mode`` every clock mux selects clk_scan, so a capture
cycle (one clk_scan pulse with ``scan_en`` low) also runs on clk_scan, and
no mode of the sign-off times it. ``make capture-hold`` times that cycle on
the routed hierarchy, flat, with each partition copy in place and its own
parasitics, one session for each corner, against
``constraints/fxrx.capture.sdc`` (the shift constraints with ``scan_en`` at 0
and without the shift mode's hold exceptions). Every endpoint with negative
hold slack is a miss, and the check fails on a miss.

Run on the layouts of the release rebuild of 34d370c (record release/01),
with the files of this commit, at 17:20 on 2026-12-21, about a minute for
both corners:

.. code-block:: text

   SS: worst hold -215.07 ps (u_ring.request_address[7] -> u_ring.reg_address[7]), worst setup 1497.39 ps; 46 hold misses
     launching unit               capturing unit               endpoint     misses  worst ps
     u_ring                       u_ring                       register         42   -215.07
     u_ring                       ring_out                     port              4    -88.25
   FF: worst hold -148.42 ps (u_ring.request_address[7] -> u_ring.reg_address[7]), worst setup 1574.10 ps; 56 hold misses
     launching unit               capturing unit               endpoint     misses  worst ps
     u_ring                       u_ring                       register         42   -148.42
     u_ring                       ring_out                     port             14    -87.01
   capture hold: 102 endpoint misses over the corners

Every register miss lies on the ring's request handshake from clk_ring to
clk_core: ``request_address`` to ``reg_address`` (8), ``request_data`` to
``reg_write_data`` (32), ``request_write`` to ``reg_write`` (1) and
``request_toggle`` to the first stage of ``u_request_sync`` (1). No path of
the partitions, the crossbar, the skew buffers or the divided clocks misses.

Cause
-----

In func mode clk_ring and clk_core are asynchronous, and the handshake is
timed by its maximum delay alone. Under ``scan_mode`` both trees hang on
clk_scan, and the ring tree is short: on the worst path clk_scan reaches the
launching ``request_address[7]`` at 259.9 ps and the capturing
``reg_address[7]`` at 561.3 ps at SS, through the core tree's eight levels and
three leaf delay buffers. The data path takes 87.5 ps from the clock pin, so
with the 10 ps uncertainty and the library hold time the path misses by
215.1 ps. ``ring_out`` misses for the reason that its shift-mode
allowance states (integration notes, shift-output-hold).

What it means
-------------

A capture pulse on clk_scan can load these 42 registers with the value that
the same pulse launches into the ``request_*`` registers, not the one before
it. A test program for this layout must treat their captured values as
unknown (mask them) and mask ``ring_out`` at the capture strobe. A later
layout can close the paths in the flow by timing the capture constraints
beside func and shift: about 215 ps of hold delay on 42 ring-to-core paths,
which the handshake's maximum delay leaves room for, or a matching delay on
the ring mux's scan input.

The check
---------

``scripts/capture_hold.py`` judges the reports. It failed on the release
layout above, on a report without its closing line, on a report with an
unparsed line, and on a report whose worst hold was negative while it listed
no miss; it passed on a report with the miss lines taken out and a
consistent closing line.

Not run
-------

Setup in capture is far from binding (1,497 ps at SS on a 10 ns period) and
was not read further. Transition faults at speed, and capture with several
pulses, are not timed by this check.
