08 Global route of the top with its clock tree
==============================================

``make fxrx-grt`` routes the database of record 07 globally on M2 to M7 with
the platform's 0.25 adjustment. We judged congestion and timing here before
starting the detailed route.

Repair stalled
--------------

The stage's stock design repair on global-route parasitics printed its first
row (71,997 nets to look at) and made no progress in eight minutes, twice.
The stage now skips the stock repair (``SKIP_INCREMENTAL_REPAIR = 1``), and
``global_route_post.tcl`` repairs setup and hold alone inside an incremental
global route, then sets the arrival steps again.

Steps on routed wires
---------------------

Each estimate moved the steps. The same layout read three ways (SS, ps):

=========================  ==========  ============  =========
figure                     placement   global route  extracted
=========================  ==========  ============  =========
SRAM clock pins, mean      486.5       518.5         455.4
clk_core registers, mean   482.7       524.1         461.5
word registers, mean       545.4       563.4         541.4
beat registers, mean       577.2       586.3         552.2
SRAM to word step          58.8        44.9          86.0
word to beat step          31.8        22.9          10.9
=========================  ==========  ============  =========

Extraction put the register tree and the SRAMs about 63 ps earlier than the
global-route estimate, the word registers 22 ps earlier and the beat
registers 34 ps earlier. The first routed layout, tuned to 43 and 23 ps on
global-route figures, came out at 86 and 11 ps once extracted. The global
route targets are therefore 6 and 37 ps, so that the extracted steps land in
their windows, and a last correction follows on extracted wires (record 09).
The tuning swaps the delay buffers in front of the partition pins one cell
faster or slower, takes one out or adds one.

Final global route
------------------

On the final tree (muxes fixed in place, record 09)::

  [INFO GRT-9010] 390 gcell edges exceed the adjusted capacity by 401 tracks; all have free tracks.
  step sram_to_word slow    19.3 ps
  step word_to_beat slow    37.6 ps
  worst slack max -1.32
  worst slack min 8.34

=============================  ==================  ========================
figure                         placement 03        global route
=============================  ==================  ========================
overflow over the adjustment   254                 401 (all on free tracks)
setup worst, SS (ps)           +43.3 (ideal)       -1.3
hold worst (ps)                +22.6 (ideal)       +8.3
hold buffers added here        n/a                 2,536
cells                          57,124              64,622
SLVT share                     17.4%               20.0%
=============================  ==================  ========================

The steps above are global-route estimates, aimed at 6 and 37 ps. The word
step stopped at 19 ps, where the chains in front of the clk_div2 pins had
nothing left to take out, and came to 45 ps once extracted. The
overflow lies at the pin edges of SRAM columns 0 and 2 as in record 04, now
with the hold buffers of the write words in the strips. Every edge over the
adjusted capacity still has free tracks, and the detailed route closed it
(record 09). The small negative setup figure is on global-route estimates;
the extracted layout meets it.
