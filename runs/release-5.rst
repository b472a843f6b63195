=========================================================================
Release run of the mended hclk side: the base tops fail only their record
=========================================================================

``make signoff`` ran from a fresh clone of commit ``55faa62`` in the project's usual place, with
``build/`` a link to an empty cache folder, so the lock check compared the locked limits. The
commit mends two faults of the top's hclk side (STATUS while ``rst_core_n`` falls, and no ERROR
for an illegal access in the first hclk cycle after ``hresetn``). The partition's RTL is
unchanged, and the top is laid out again from synthesis. The run started at 20:13:01. Beside
it ran the landing checks (27 minutes at the lowest priority), a short simulation of the
partition alone and the script of the layout picture, until the base tops' sign-off had ended.

This machine is slower than the one of run release-4. The partition's detailed routing took 17
min 51 s against 10 min, and the top's 78 min 36 s against 35 min, both at 14 threads. The top's
GDS was written after 3 h 40 min, against 1 h 45 min in run release-4.

Sign-off
========

The four partition configurations gave SIGNOFF PASS at the release bars, with the figures of run
release-4 to the printed digit. The base
top failed at both grades on the ``record`` check alone::

   SIGNOFF PASS fpt_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fpt_channel_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fpt_channel-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fpt_channel_1200-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL fpt_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL fpt_top_1200 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

   FAIL  record       16 of 17 items passed, 0 s
           fail excepted_endpoints: 2460, recorded as 2458 (within 0.02)

The RTL change adds two endpoints under the top's exceptions, and ``runs/signoff.csv`` still
held run rebuild-5's count. The record should have been renewed with ``--record`` before the
release run. After it, ``signoff run --only exceptions --record`` on this run's layouts, for the
four top configurations, wrote 2,460 to the file for each of them and changed no other figure
(17 exceptions, and the same largest max delay). Because the base tops' targets failed, make did not start the revised tops'
sign-off runs (``so-top-eco`` depends on ``so-top``), so ``fpt_top-eco`` and
``fpt_top_1200-eco`` have no verdict from this run.

Every other check of the base tops passed. Their figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-4
     - release-5
   * - Setup at SS, 1.125 / 1.2 GHz
     - +87.6 / +32.1 ps
     - +66.2 / +10.7 ps
   * - Hold at FF
     - +13.2 ps
     - +11.6 ps
   * - clk_core port skew at SS (limits 44.4 / 41.7 ps)
     - 23.2 ps
     - 39.9 ps
   * - Static drop, worst rail, 1.125 / 1.2 GHz
     - 2.012% / 2.070%
     - 2.014% / 2.144%
   * - Power, workload at TT, 1.125 / 1.2 GHz
     - 380.5 / 392.0 mW
     - 380.5 / 392.0 mW
   * - Cells placed (sign-off's count), cell area
     - 31,117, 5,597 um2
     - 31,045, 5,607 um2
   * - Cells after synthesis
     - 23,238
     - 23,235
   * - DRC markers (231 of 1,155 windows), router violations
     - 0, 0
     - 0, 0

The worst setup path at 1.2 GHz runs from ``upstream_count[0]`` of collector stage 4 to its
output slice (``out_data[41]``), through three hold buffers (about 0.27 ns) that the tree
stage's repair put on it. The largest port skew is now on hclk (44.0 ps at FF, limit 125 ps, at
``u_regfile/error_second``). On clk_core it is 39.9 ps at a sample delay register of channel 1,
within the 1.2 GHz limit of 41.7 ps by 1.8 ps.

Hold buffers of the top
=======================

The repair after the tree inserted 2,831 hold buffers, the repair after global routing 197, and
the routed hold stage 243 (328 endpoints under its 14 ps margin before, 11 after). That makes
3,271 in all (4,079 in run release-4), against the limit of 5,000. The hold stage listed 249 new
wire shapes closer to a ruled clock net than the rule's spacing (83 in run release-4).

Own checks
==========

These passed on the base design, and each bad input failed as it must: the partition's and the
revised partition's checks, the ECO's netlist and wire comparisons, the top's floorplan check
(and its damaged copy), the top's SLVT share (2,892 of 31,045 cells, 9.3%), spare check (207
spare cells in place, 0 inputs in use), scan flush (10 chains), the hold stage's clock-wire
comparison (2,164 clock nets unchanged), the views' derate step (840 input constraints of each
top view), and the summed drops at both grades:

.. list-table::
   :header-rows: 1

   * - Summed drop, worst rail
     - 1.125 GHz
     - 1.2 GHz
   * - Base, VDD / VSS
     - 2.278% / 2.273%
     - 2.353% / 2.420%

Flat timing of the base design passed at both grades, and its three bad inputs failed as they
must:

.. list-table::
   :header-rows: 1

   * - Flat timing (ps)
     - SS func setup
     - SS shift setup
     - FF hold, func / shift
   * - Base, 1.125 GHz
     - +66.2
     - +156.1
     - +11.5 / +12.3
   * - Base, 1.2 GHz
     - +10.7
     - +156.1
     - +11.5 / +12.3

Revised tops
============

With the renewed record, the revised tops' sign-off ran on this run's layouts at both grades, 7
cores each, side by side, with the same commands as make's (01:48 to 02:57, while make went on
with the revised design's own checks). Both gave SIGNOFF PASS at the release bars with
``not_run`` empty, and their ``[frozen]`` check found 0 changes in every item::

   SIGNOFF PASS fpt_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS fpt_top_1200-eco: 31 passed; not applicable: antenna, rebuilt, faults

Their figures equal the base top's: setup +66.2 / +10.7 ps, hold +11.6 ps, static drop 2.014% /
2.144%. The summed drops passed (VDD 2.279% / 2.354%, VSS 2.273% / 2.420%). make's scan flush of
the revised top passed (10 chains), and its flat timing at 1.125 GHz passed with setup +66.2 ps
and hold +11.4 / +12.3 ps. The revised design's flat timing at 1.2 GHz was still running when this
record was written, and is not reported here.

So the four partition configurations and the two revised tops have SIGNOFF PASS from this
layout, and the two base tops passed every check but ``record``, whose file now holds their
count. The base tops have not been run again with it, so this run is not a release.

Stage times
===========

.. list-table::
   :header-rows: 1

   * - Step
     - Done after
   * - Partition routed, GDS, views
     - 39 min, 42 min, 45 min
   * - Partition's sign-off runs, both grades side by side
     - 1 h 9 min
   * - Top placed, tree, global routing
     - 56 min, 1 h 6 min, 1 h 20 min
   * - Revised partition's GDS and views; its sign-off runs
     - 1 h 45 min, 1 h 50 min; 2 h 43 min
   * - Top routed, hold stage, GDS
     - 2 h 39 min, 3 h 36 min, 3 h 40 min
   * - Top's views of both revisions, hand-off
     - 4 h 4 min
   * - Base top's sign-off runs, both grades side by side at 7 cores each (from 3 h 40 min)
     - 5 h 2 min (1 h 22 min)
