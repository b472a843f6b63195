=====================================================================
Release 1.2: both revisions at both grades signed off in one run
=====================================================================

``make signoff`` ran from a fresh clone of commit ``05d4a92`` in the project's usual place. ``build/``
was a link to an empty cache folder, so the lock check compared the locked limits. Nothing was
pulled into the clone while it ran, and nothing else ran on the machine. It started at 16:15:29
and make ended at 19:37:34 with status 0, after 3 h 22 min 4 s. ``/usr/bin/time`` counted
129,038 s of user time and 8,014 s of system time, so on average 11.3 of the machine's 15 cores
were busy. The largest process, the top's detailed routing, took 14.4 GB.

Sign-off
========

All eight configurations gave SIGNOFF PASS at the release bars. Each had ``release`` true and no
check left out (``not_run`` empty). The lock check passed, and so did its ``record`` check, so
every main figure lies within 2% of ``runs/signoff.csv`` (run rebuild-5's figures)::

   SIGNOFF PASS fpt_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fpt_channel_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fpt_channel-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fpt_channel_1200-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fpt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fpt_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fpt_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS fpt_top_1200-eco: 31 passed; not applicable: antenna, rebuilt, faults

Figures from each run's ``report.json``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup, SS
     - Hold, FF
     - Static drop, worst rail
     - Power (workload, TT)
     - Cells placed
     - Cells added / moved / removed / resized
   * - fpt_channel / fpt_channel_1200
     - +97.8 / +42.3 ps
     - +11.5 ps
     - 0.266% / 0.283%
     - 45.6 / 47.0 mW
     - 28,115
     - (base)
   * - fpt_channel-eco / fpt_channel_1200-eco
     - +97.7 / +42.2 ps
     - +11.4 ps
     - 0.266% / 0.283%
     - 45.6 / 47.0 mW
     - 28,115
     - 0 / 0 / 0 / 0
   * - fpt_top / fpt_top_1200
     - +87.6 / +32.1 ps
     - +13.2 ps
     - 2.012% / 2.070%
     - 380.5 / 392.0 mW
     - 31,117
     - (base)
   * - fpt_top-eco / fpt_top_1200-eco
     - +87.6 / +32.1 ps
     - +13.2 ps
     - 2.012% / 2.070%
     - 380.5 / 392.0 mW
     - 31,117
     - 0 / 0 / 0 / 0

Other figures: the top's port skew is 23.2 ps at both grades (limits 44.4 and 41.7 ps), the
partition's 4.1 ps. SLVT is 13.3% in the partition (3,748 of 28,115 cells) and 9.5% at the top
(2,965 of 31,117). Cell area is 3,804 um2 in the partition and 5,597 um2 at the top. The DRC
deck found no marker in any of the eight runs, in the 231 of the top's 1,155 windows that it
drew.

The revised partition is the base partition with four of its AND2 spares wired to the background
mask registers. The revised partition's ``[frozen]`` table keeps ``base_layers``, and its check
passed at both grades, with 0 cells added, moved, removed or resized. The spare check of the
revised partition passed: all 456 spare cells are in place, 4 inputs are in use by the logic and
736 stay on their ties, and 380 outputs stay open.

Hold buffers of the top
=======================

The repair after the tree inserted 3,241 hold buffers, the repair after global routing 681, and the
routed hold stage 157 (177 endpoints under its 14 ps margin before, 9 after). That makes 4,079
in all, against the limit of 5,000. The hold stage listed 83 new wire shapes closer to a ruled
clock net than the rule's spacing. Its clock-wire comparison found the wires of all 2,139 clock
nets unchanged.

Own checks
==========

Make ended with status 0 under ``-k``, so every own check passed and each bad input failed as it
must. The checks were the following:

- the partition's floorplan, mask register, SLVT share, spare, scan flush and four-state checks,
  and the same on the revised partition;
- the ECO's netlist and wire comparisons, with their bad inputs;
- the top's floorplan check and its damaged copy;
- the top's SLVT share, spare check and scan flush, on both revisions;
- the hold stage's clock-wire comparison;
- the views' derate step (840 input constraints of each top view, 296 of each partition view);
- the summed drops of all four top configurations, and ``ir-sum-bad``;
- flat timing, with its three bad inputs.

Summed drops, worst rail:

.. list-table::
   :header-rows: 1

   * - Summed drop
     - 1.125 GHz
     - 1.2 GHz
   * - Base, VDD / VSS
     - 2.278% / 2.172%
     - 2.353% / 2.244%
   * - Revised, VDD / VSS
     - 2.279% / 2.172%
     - 2.354% / 2.244%

Flat timing:

.. list-table::
   :header-rows: 1

   * - Flat timing (ps)
     - SS func setup
     - SS shift setup
     - FF hold, func / shift
   * - Base, 1.125 GHz
     - +68.3
     - +134.4
     - +11.5 / +12.3
   * - Base, 1.2 GHz
     - +12.8
     - +134.4
     - +11.5 / +12.3
   * - Revised, 1.125 GHz
     - +68.2
     - +134.3
     - +11.4 / +12.3
   * - Revised, 1.2 GHz
     - +12.7
     - +134.3
     - +11.4 / +12.3

The hand-off was written for both revisions to ``build/handoff/base/`` and ``eco/``. Each holds
the GDS, LEF, Liberty at WC, TC and BC, the netlist, the SPEF and the SDC of each mode at each
grade.

Timing views against release 1.1
================================

The top's views of this run carry the on-chip variation derates in their input checks: the
views' step measured 840 input constraints in each corner's view. Release 1.1's views (run
release-3) carry ``write_timing_model``'s constraints without them. The two sets were compared
constraint by constraint with a short script that is not in the repository: 422 hold and 428
setup constraints, the same keys in both, every one of them changed. At BC, this release's hold
constraints against release 1.1's, by input:

.. list-table::
   :header-rows: 1

   * - Input
     - Hold at BC, change
     - Setup at BC, change
   * - ``smp_data``
     - +2.6 to +73.1 ps
     - -72.0 to -0.1 ps
   * - ``smp_valid``
     - +49.0 to +49.7 ps
     - -49.5 to -48.9 ps
   * - ``m_axis_tready``
     - +41.5 to +44.9 ps
     - -34.9 to -31.3 ps
   * - AHB-Lite inputs (``haddr``, ``hwdata``, ``hsel``, ``htrans``, ``hsize``, ``hwrite``, ``hready``)
     - -35.6 to +27.5 ps
     - -41.1 to +51.5 ps
   * - ``scan_in``
     - +1.9 to +61.6 ps
     - -75.7 to +0.1 ps
   * - ``scan_en``
     - -3.2 to +44.9 ps
     - -59.5 to +92.9 ps
   * - ``test_mode``
     - -205.2 to -69.7 ps
     - +73.6 to +161.5 ps

At WC the functional inputs' hold constraints rose by 28.4 to 164.8 ps (``smp_data``), 123.2 to
127.0 ps (``smp_valid``) and 100.6 to 105.1 ps (``m_axis_tready``). The derates account for
about 20 ps of the BC change on the same layout (record "Release 1.1: both revisions at both
grades signed off in one run", section "Own checks"). The rest follows from a different tree: the
clk_core balance target rose from 503.5 to 563.7 ps at SS (run hold-1), and the port groups now
round their buffer count down (run top-6). An integrator who timed against release 1.1's views
needs this release's views; the two sets of constraints are not interchangeable.

The partition's views changed less. Against release 1.1's partition views, all 148 hold
constraints fell by 8.0 to 24.4 ps at BC (11.8 to 47.0 ps at WC) and all 148 setup constraints rose
by 8.6 to 35.7 ps at BC (13.1 to 64.2 ps at WC). The partition had the derates in its views in
release 1.1 already; its layout and spare cells are new.

Against the layout of run top-6
===============================

The top is not the same layout as run top-6's, although the commit's flow is the same. The
placement is the same file, and the databases after the tree hold the same instances, locations
and connections. But the tree stage's database differs in its object numbers. Global routing
gives the same log and the same guides, but detailed routing then takes other tracks: 11,972
vertical wires at track assignment against 12,004 in run top-6, and the hold stage adds 157
buffers against 149. The tree stage's scan reorder removes the buffers that only drove a chain link in the order
of their object handles. That order follows memory addresses, which change from run to run. A
fix that sorts them by name is on the main line after this release (run repeat-1).
Against run top-6, setup moved from +90.1 to +87.6 ps and from +34.6 to +32.1 ps, and hold from
+13.1 to +13.2 ps. The figures agree with ``runs/signoff.csv`` within the record check's 2%.

Stage times
===========

.. list-table::
   :header-rows: 1

   * - Step
     - Done after
   * - Partition routed (detailed routing 10 min at 14 threads), GDS, views
     - 17 min, 19 min, 21 min
   * - Partition's sign-off runs, both grades side by side
     - 35 min
   * - Revised partition's GDS and views; its sign-off runs
     - 50 min, 53 min; 1 h 22 min
   * - Top placed, tree, global routing
     - 27 min, 33 min, 42 min
   * - Top routed (detailed routing 35 min at 14 threads), hold stage and GDS
     - 1 h 17 min, 1 h 45 min
   * - Top's views of both revisions (three corners, one session each), hand-off
     - 2 h 8 min
   * - Base top's sign-off runs, both grades side by side at 7 cores each (from 1 h 45 min)
     - 2 h 30 min (45 min)
   * - Flat timing: base at 1.125 and 1.2 GHz
     - 2 h 15 min, 2 h 52 min
   * - Revised top's sign-off runs, at 7 cores each (from 2 h 30 min)
     - 3 h 11 min (41 min)
   * - Flat timing: revised at 1.125 and 1.2 GHz
     - 3 h 10 min, 3 h 22 min

The run took 3 h 22 min against a target of about 3 h. Release 1.1's run took 3 h 33 min. The
top's GDS was written after 1 h 45 min here and after 1 h 41 min in release 1.1, with a quarter
of the hold buffers.
The routed hold stage took 28 minutes with the GDS. The two pairs of top sign-off runs follow it
one after the other, 86 minutes in all, since four side by side took the machine out of memory
(run speed-1). The revised design's flat timing at 1.2 GHz then ended 11.5 minutes after the
last pair, because the four flat timing runs go one at a time. The top's views took 23 minutes
beside the base pair.

At 1.58 times slower, the whole run would take about 5 h 19 min. That is a scaling of this
run's time, not a measurement.
