IR drop of the hierarchy
========================

The sign-off command's IR check of the top (signoff 1.6d, ``--only ir``
at 04:14 on the layout of record 13) still feeds each partition's whole
current into one node beside the block's centre:

.. code-block:: text

   fail drop/VDD: 2.6821 % (at most 1.5), 18.8 mV at u_intf0 (80.538, 258.774)
   fail drop/VSS: 2.77 % (at most 1.5), 19.4 mV at u_intf3 (80.538, 41.334)
   note: static, with ideal supplies: VDD over its 19 pin shapes on M9; VSS over its 19 pin shapes on M9

``ir/VDD.voltage.csv`` of that run lists ``u_intf0`` once, at that point.
The partition's abstract (``build/fxrx_intf/views/fxrx_intf.lef``) gives
each rail 11 pin shapes on M6, one on every strap, so nothing in the
project asks for the single node. The ``tool:`` row stays.

Stand-in
--------

``make ir-fxrx`` (``scripts/ir_hierarchy.tcl``) runs OpenROAD's own static
analysis of the top's grid, one supply net per session:

* standard cells draw the power of the sign-off's workload
  (``power/instances.tsv`` of the top's run);
* each partition draws its own run's power, and each SRAM 3 mW;
* each net is fed along the top's M9 pins, one point every 10.8 um;
* M8 and M9 take the extraction rules' resistance, the lower layers the
  technology LEF's.

The solver spreads a block's current over the pin shapes of its abstract.
A run with ``-enable_em`` on the layout of record 13 showed the 30.0 mA of
``u_intf0`` entering through 264 M6-M7 vias over the block, 0.20 mA at most
each, where a single feed would load the few vias around one node.

The check holds the top's worst drop, at its own cells and at the
partitions' pins, to the top's 1.5% share, and the drop at the partitions'
pins plus the partition's own drop (its sign-off run) to the 3% of a rail.
Run with ``IR_TOP_LIMIT_PCT=1.0`` on the layout of record 13 it failed as it
should:

.. code-block:: text

   ir VDD top 1.158 % limit 1.00 %
   FAIL VDD: the top's drop is over its share
   [ERROR FLW-0968] IR: VDD is over its limit.

Figures
-------

On the layout of record 13, with the partition's 21.03 mW and 0.348%:

=====  =========  ==============  ===============  ====================
rail   top cells  partition pins  top, limit 1.5%  with the partition
=====  =========  ==============  ===============  ====================
VDD    0.986%     1.158%          1.158%           1.506% (limit 3%)
VSS    0.893%     0.912%          0.912%           1.260% (limit 3%)
=====  =========  ==============  ===============  ====================

On the release layout the check gives 1.152% and 1.554% (VDD), record 16.
