================================================
Layout ECO of the revised partition (run eco-1)
================================================

The revised design takes the D input of each background mask register from the crossing flag
of its bin, as ``eco/rtl.patch`` says. Run eco-1 made it as a layout ECO on the routed base
partition of run rebuild-3, with 4 threads, and then signed off both revised levels. The base
results were read in place, and the revision was written under the flow variant ``base-eco``.

.. image:: images/fpt_channel_eco1.png

Which registers change
======================

Synthesis of the patched RTL maps the clutter stage afresh, so many of its cones change in
structure. The netlist comparison therefore has Yosys prove every structurally different
endpoint, with registers as cut points matched by name::

   clutter_filter$fpt_channel.u_clutter: 2421 endpoints, 440 differ in structure, 4 in function
   changed register u_clutter/background_mask[0]
   changed register u_clutter/background_mask[1]
   changed register u_clutter/background_mask[2]
   changed register u_clutter/background_mask[3]
   patch build/flow/eco/patch.tcl: 4 gates for 4 registers
   PASS netlist_diff: 4 registers change, all of them expected

Every other module compares equal in structure. The patched netlist puts a buffer on the
clutter stage's reset ahead of bin 0's gate. The patch leaves it out, because the flow
removes synthesis buffers at floorplan anyway. ``make eco-diff-bad`` fails as it must on a
copy of the patched netlist with ``bg_wen`` tied to the clock (``extra: u_clutter/bg_wen``)
and on two equal netlists (``no register changes``).

Layout
======

The patch adds one AND2x2 for each mask register and moves the register's D pin to it. The
old D net (``reset_clutter_n``) keeps its other loads, so no gate was swept. Each gate
started at its mask register and was legalised with every other cell locked::

   ECO: 0 existing cells moved by legalisation
   ECO: u_clutter/eco_09664 AND2x2_ASAP7_75t_L at (10.692, 80.460)
   ECO: u_clutter/eco_09663 AND2x2_ASAP7_75t_L at (10.800, 83.160)
   ECO: u_clutter/eco_09662 AND2x2_ASAP7_75t_L at (70.146, 81.810)
   ECO: u_clutter/eco_09947 AND2x2_ASAP7_75t_L at (70.092, 83.160)
   ECO: wires of 5 nets destroyed, 9 nets to route

Detailed routing found 72 violations in its first pass and none after four, with no antenna
violation. The router also reworked 14 wires that the ECO had not touched, among them the
clock trunk (``clk_core``, ``clknet_0_clk_core`` and the four ``clknet_2_*`` nets). That
moved the partition's worst hold path, a write-data input of ``u_acc1_odd``, from +10.0 to
+9.1 ps at FF, because its launch clock now arrives 1 ps earlier.

The crossing flags now reach the mask registers over 23 to 51 um of wire, with ample slack
both ways, so no timing repair was needed. Before routing the new nets had no parasitics,
which is the pessimistic case for hold. The figures are with the flow's constraints.

.. list-table::
   :header-rows: 1

   * - Bin
     - Setup SS, placed (ps)
     - Setup SS, routed (ps)
     - Hold FF, placed (ps)
     - Hold FF, routed (ps)
   * - 0
     - +724.1
     - +686.6
     - +21.0
     - +39.6
   * - 1
     - +709.5
     - +686.6
     - +27.7
     - +38.9
   * - 2
     - +718.2
     - +654.2
     - +20.1
     - +51.8
   * - 3
     - +703.7
     - +642.7
     - +26.0
     - +53.9

The revised partition's LEF equals the base one, and its Liberty views differ by up to
0.2 ps. The top's database and netlist are the base ones, and its GDS was streamed again from
the base DEF with the revised partition's GDS. The top's views differ from the base ones by up
to 1.1 ps.

Stage times
===========

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Patched RTL and synthesis (``channel-eco-synth``)
     - 40 s
   * - Netlist comparison (``channel-eco-diff``)
     - 15 s
   * - ECO session (pin access 2.4 min, detailed routing 9.1 min)
     - 12.2 min
   * - Final report and GDS
     - 1.1 min
   * - Partition views (``channel-eco-abstract``)
     - 45 s
   * - Top GDS and views (``top-eco``, ``top-eco-abstract``)
     - 3.8 min
   * - ``signoff run``, partition and top
     - 17 min and 56 min

A second pass with ``make eco``, while an 8-thread run shared the machine, took 28 min and
gave the same DEF, netlist and views.

Sign-off
========

``SIGNOFF PASS fpt_channel-eco``: 29 checks pass, and the run recorded its figures in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - fpt_channel
     - fpt_channel-eco
   * - Setup, SS func (ps)
     - +53.2
     - +53.5
   * - Hold, FF func (ps)
     - +10.0
     - +9.1
   * - Cells added, moved, removed
     - none
     - 4, 0, 0
   * - Nets rerouted
     - none
     - 23
   * - Cell area (um2)
     - 3,733.9
     - 3,734.2
   * - Wire length (um)
     - 150,770
     - 150,918
   * - Power, workload at TT (mW)
     - 45.58
     - 45.58
   * - Router and DRC violations
     - 0
     - 0

[frozen] of the partition keeps ports, netlist, clock tree, logic, placement, pins, pin
order and outline, with the mask registers and the new gates excepted::

   pass netlist: 0 changes
   pass logic: 0 changes
   pass placement: 0 changes
   note: netlist: frozen.except allows 8 changes
   note: logic: frozen.except allows 4 changes
   figures: cells_added=4 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=23

Equivalence proves all 4,053 registers' next states against the patched synthesis. The
revised bench passes on the RTL and on both netlists, with 99.6% of lines covered and 29 of
30 mutants caught.

``SIGNOFF FAIL fpt_top-eco``, on ir and record. The revised top is the top of run rebuild-3,
whose M8 straps were still 20 um apart, so its VDD drop is that run's 2.65% against 2.5%. Its
[frozen] table keeps every kind against the base top's filled database and passes with no
change, and its setup (+44.4 ps) and hold (+10.0 ps) equal the base top's. Its figures were not
recorded, which fails record. Run eco-2 repeats the ECO on run rebuild-4, whose top has the
denser M8.

What failed or went unchecked
=============================

- fpt_top-eco fails ir on the old top grid, and record (see above).
- The router reworked 14 nets that the ECO had not touched, among them the clock trunk
  (``clk_core``, ``clknet_0_clk_core`` and the four ``clknet_2_*`` nets). That cost 0.9 ps of the
  partition's hold, on a write-data input of ``u_acc1_odd``. Nothing in the flow holds those
  wires in place.
- The stage's recovery from DRT-1231 never triggered here, so it has not run. The sweep of dead
  gates had nothing to remove; it was tried on a scratch copy of the base database only.
- If a new path misses timing, the stage stops rather than repairing it.
