Flat timing of the routed hierarchy
===================================

``make flat-timing`` (record 07 describes the script) on the routed top after
its ECO stage (the sign-off timing run ``build/signoff/fxrx-timing`` of
commit da68a06's layout, whose netlist and parasitics the whole run of record
fxrx/12 reads again) with the partition's whole sign-off run of record
fxrx_intf/07: 175,530 cells, four sessions of about a minute each on two
threads.

First run: port budgets without the tree
----------------------------------------

The first run failed every clock by up to -424 ps, on paths from ports. The
constraints take port budgets from the mean clock arrival at the registers
(``at_mean_arrival``), which the constraint helper reads only once
``::clock_tree_built`` is set; the script had not set it, so every budget
counted from the clock edge without the tree. The script now sets it before
reading the constraints, as the flow's hooks do.

Second run
----------

.. code-block:: text

   mode   corner   flat setup    flat hold         fxrx setup          fxrx hold    fxrx_intf setup     fxrx_intf hold
   func   SS            -11.9        -10.8                0.0               22.7               25.3               22.4
   func   FF            147.7        -17.9              150.9                3.8              239.6                8.9
   shift  SS           1524.7         22.5             1516.7               24.4             4537.1               22.4
   shift  FF           1567.2          8.0             1571.1                8.0             4619.8                8.4
   FAIL func SS clk_core: -11.9 ps, ing2_data[158] to u_intf2/current_data[158]$_DFF_P_/D   (setup, 112 endpoints)
   FAIL func SS clk_core: -1.1 ps, u_xbar.g_column[3].u_column.egress[123]$_DFF_P_/QN to egr7_data[21]   (hold)
   FAIL func SS clk_div2: -10.8 ps, u_intf1/u_gearbox.first_data[95]$_DFF_P_/QN to u_intf1/u_gearbox.wrd_data[95]$_DFF_P_/D   (hold, 8)
   FAIL func FF clk_core: -8.6 ps, u_intf1/div4_reset_n$_DFF_P_/QN to u_intf1/u_ohx.oam_running$_DFF_P_/D   (hold, 6)
   FAIL func FF clk_div2: -17.9 ps, u_intf0/u_gearbox.first_data[95]$_DFF_P_/QN to u_intf0/u_gearbox.wrd_data[95]$_DFF_P_/D   (hold, 1447, TNS -10,119.6 ps)
   flat_compare: 5 clocks with negative slack in flat timing

Shift mode matches each level's own figures within 8 ps. Functional mode
does not, and the hold misses are real:

* Hold inside the partitions, clk_core to clk_div2 (1,447 endpoints at FF).
  The gearbox's ``first_data`` registers (clk_core through the hold gate)
  feed the ``wrd_data`` registers (clk_div2) over about 39 ps of logic. In
  the partition's own run its clock pins arrive together, and the path holds
  by +8.9 ps. In the top, the tree that sets the arrival order of R5 brings
  ``clk_div2`` to each partition's pin 44 ps after ``clk_core`` at FF
  (``clk_core`` at ``u_intf0`` 211.9 ps, ``clk_div2`` 255.8 ps), so the word
  registers capture 41 ps after the beat registers launch. The partition's
  timing views carry no path between two of its clock pins, so the top's
  sign-off cannot see this; only flat timing does.
* Port paths (setup -11.9 ps at SS on ingress into the partitions, hold
  -1.1 ps on one egress port): in flat timing ``at_mean_arrival`` averages
  over the partitions' registers too, which moves each port budget's
  reference against the top's own run, where the partitions are macros. These
  differences follow from the budget's reference, not from the layout alone,
  and are listed with the others.

What followed
-------------

The partition's constraints now give the hold checks between its three
clocks 60 ps of uncertainty (commit c0eb19a), outside its timing views, and
both levels were rebuilt: the partition took 1,896 hold buffers at placement
and reached 61% utilization; the top was placed, clocked, routed and taken
through its ECO stage again on the new views.

Third run, rebuilt levels
-------------------------

On the top's sign-off timing run ``build/signoff/fxrx-timing2`` and the
partition's ``build/signoff/intf-timing2`` (both of commit c0eb19a's
layouts), 00:55:

.. code-block:: text

   mode   corner clock       setup WNS          TNS   fail   hold WNS          TNS   fail
   func   SS     clk_core         -0.0         -0.0      3       -8.8         -8.8      1
   func   SS     clk_div2         57.4          0.0      0       31.9          0.0      0
   func   FF     clk_core        183.4          0.0      0       -3.3         -5.4      2
   func   FF     clk_div2        223.2          0.0      0        9.3          0.0      0
   func   FF     clk_div4        176.9          0.0      0       12.1          0.0      0
   mode   corner   flat setup    flat hold         fxrx setup          fxrx hold    fxrx_intf setup     fxrx_intf hold
   func   SS             -0.0         -8.8                0.0               29.5               32.5               28.4
   func   FF            176.9         -3.3              174.9               10.0              204.2                7.9
   shift  SS           1480.7         28.3             1479.5               29.5             4371.2               28.4
   shift  FF           1568.4          9.3             1565.4               10.0             4544.6                9.3
   FAIL func SS clk_core: -0.0 ps, ing0_data[361] to u_intf0/current_data[361]$_DFF_P_/D
   FAIL func SS clk_core: -8.8 ps, u_xbar.g_column[3].u_column.egress[291]$_DFF_P_/QN to egr11_data[87]
   FAIL func FF clk_core: -3.3 ps, u_xbar.g_column[3].u_column.egress[291]$_DFF_P_/QN to egr11_data[87]
   flat_compare: 3 clocks with negative slack in flat timing

Every register-to-register path of both levels now meets setup and hold in
flat timing; clk_div2 holds by +9.3 ps at FF where it missed by 17.9 ps.
What remains are three port paths (one ingress setup at -0.05 ps, one
egress hold at -8.8 ps SS and -3.3 ps FF), where flat timing takes each
port budget's reference from the mean clock arrival over the partitions'
registers as well as the top's (see above). In the top's own sign-off the
same ports pass (hold +10.0 ps at FF). They stay open: either the flat run
takes the reference from the top's registers alone, which the constraint
helper cannot be told, or the ports get the margin under both references.
