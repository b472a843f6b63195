=====================================================================================
Release run of commit cfb3169: the base tops pass, the revised tops' turn not reached
=====================================================================================

``make signoff`` ran from a fresh clone of commit ``cfb3169`` in the project's usual place, with
``build/`` a link to an empty cache folder, so the lock check compared the locked limits. The
commit has the RTL of commit ``55faa62`` (the mended hclk side) and the flow and scripts of run
release-5, and ``runs/signoff.csv`` holds the count of excepted endpoints that run release-5
found on its tops (2,460). Nothing of the earlier runs was on the machine, which is of the same
kind as run release-5's (15 cores at 2.0 GHz, 47 GB). The run started at 11:42:46.

The machine ran slower than in run release-5. During the partition's detailed routing the host
took up to 28% of the cores' time (``steal`` in ``top``), and the top's GDS was written after
4 h 26 min, against 3 h 40 min in run release-5. The base tops' sign-off ended after 5 h 57 min
(17:39:39), against 5 h 2 min in run release-5. The revised tops' pair and their flat timing
would have taken about another 1.5 hours (an estimate from run release-5's pair), later than the
session allowed. So make was stopped by hand, in two steps:

- At 17:44 the revised tops' two sign-off runs, which make had started at 17:39, were ended, so
  that the base design's flat timing at 1.2 GHz could finish sooner. Their summed
  drops then failed for want of a report.
- At 17:59, after the base design's flat timing at 1.2 GHz and the revised top's scan flush had
  passed, make itself was ended, in the first seconds of the revised design's flat timing at
  1.125 GHz. make's status is 143.

The revised tops' sign-off did not run to an end in this run, and the README names run release-5
for it.

Beside make, and by hand, the revised design's flat timing at 1.2 GHz ran with make's own
script and inputs (``scripts/flat_timing/run.sh`` with the revised netlists and parasitics, as
``make flat-timing-1200-eco`` sets them) into a folder of its own, from 16:53 to 17:15, since make
would have run it only after the revised tops' sign-off had started. Its sessions had the
highest OOM score, so that a lack of memory would have ended them first. The script of the
layout picture ran at 16:14.

Sign-off
========

The six configurations that ran gave SIGNOFF PASS at the release bars, each with ``release``
true and ``not_run`` empty. The lock check passed, and so did the ``record`` check, so every main
figure lies within 2% of ``runs/signoff.csv``::

   SIGNOFF PASS fpt_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fpt_channel_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fpt_channel-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fpt_channel_1200-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fpt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fpt_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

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
     - +66.2 / +10.7 ps
     - +11.6 ps
     - 2.014% / 2.144%
     - 380.5 / 392.0 mW
     - 31,045
     - (base)

The base top's figures are run release-5's to the printed digit: cell area 5,607 um2, 23,235
cells after synthesis, 2,460 excepted endpoints, 0 router violations and no DRC marker in the 231
of 1,155 windows that the deck drew. Its clk_core port skew at SS is 39.9 ps at both grades (limits
44.4 and 41.7 ps), at a sample delay register of channel 1, and on hclk 35.8 ps (limit 125 ps).
SLVT is 9.3% at the top (2,892 of 31,045 cells) and 13.3% in the partition.

The partitions' figures are those of runs release-4 and release-5 to the printed digit. The
revised partition's ``[frozen]`` check found 0 changes in each of its ten items, ``base_layers``
among them.

Layout
======

The partition's routed database (``6_final.odb``) has the MD5 ``17747cc4`` and its final netlist
``8b2b680a``. The top's routed database has ``bbb90c4f``, its final netlist ``6cebaf07``, its DEF
``6205bb19`` and its parasitics ``99fe4568``. Run release-5 did not keep such sums. The script of
the layout picture (``make top-floorplan-image``) wrote the same file as in run release-5 byte
for byte, so the README keeps that picture.

The repair after the top's tree inserted 2,831 hold buffers, the repair after global routing 197,
and the routed hold stage 243 (328 endpoints under its 14 ps margin before, 11 after). That
makes 3,271 in all, as in run release-5, against the limit of 5,000. The hold stage listed 249
new wire shapes closer to a ruled clock net than the rule's spacing, as in run release-5.

Own checks
==========

Every own check that make reached passed, and each bad input failed as it must; make reported
no error but those of the stopped revised tops (below). The checks were the following:

- the partition's floorplan, mask register, SLVT share (3,748 of 28,115 cells, 13.3%), spare,
  scan flush and four-state checks, and the same on the revised partition (its spare check: 4
  inputs in use by the logic, 736 on their ties);
- the ECO's netlist and wire comparisons, with their bad inputs;
- the top's floorplan check and its damaged copy, SLVT share (2,892 of 31,045 cells, 9.3%), spare
  check (207 spare cells in place, 0 inputs in use) and scan flush (10 chains);
- the hold stage's clock-wire comparison and its bad input;
- the views' derate step and its bad inputs;
- the summed drops of the base design at both grades, and ``ir-sum-bad``;
- flat timing of the base design at both grades, with its three bad inputs;
- the revised top's scan flush.

The revised design's summed drops and its
flat timing at 1.125 GHz did not run to an end in this run. Run release-5 ran them and they passed
(VDD 2.279% / 2.354%, VSS 2.273% / 2.420%; flat timing at 1.125 GHz +66.2 ps setup, +11.4 / +12.3
ps hold).

Summed drops, worst rail (the same as in run release-5):

.. list-table::
   :header-rows: 1

   * - Summed drop
     - 1.125 GHz
     - 1.2 GHz
   * - Base, VDD / VSS
     - 2.278% / 2.273%
     - 2.353% / 2.420%

Flat timing:

.. list-table::
   :header-rows: 1

   * - Flat timing (ps)
     - SS func setup
     - SS shift setup
     - FF hold, func / shift
   * - Base, 1.125 GHz (make)
     - +66.2
     - +156.1
     - +11.5 / +12.3
   * - Base, 1.2 GHz (make)
     - +10.7
     - +156.1
     - +11.5 / +12.3
   * - Revised, 1.2 GHz (by hand, as above)
     - +10.7
     - +156.0
     - +11.4 / +12.3

None of the flat timing runs found an unconstrained endpoint. The base design's figures at
both grades are run release-5's. Run release-5 reported the revised design's flat timing at
1.125 GHz (+66.2 ps setup, +11.4 / +12.3 ps hold) but not at 1.2 GHz, which this run adds.

Stage times
===========

.. list-table::
   :header-rows: 1

   * - Step
     - Done after
   * - Partition routed (detailed routing 26 min 56 s at 14 threads), GDS, views
     - 56 min, 59 min, 1 h 3 min
   * - Partition's sign-off runs, both grades side by side
     - 1 h 33 min
   * - Top placed, tree, global routing
     - 1 h 18 min, 1 h 33 min, 1 h 50 min
   * - Revised partition's GDS and views; its sign-off runs
     - 2 h 22 min, 2 h 26 min; 3 h 24 min
   * - Top routed (detailed routing 81 min 6 s at 14 threads), hold stage, GDS
     - 3 h 19 min, 4 h 22 min, 4 h 26 min
   * - Top's views of both revisions, hand-off
     - 4 h 56 min
   * - Base top's sign-off runs, both grades side by side at 7 cores each (from 4 h 26 min)
     - 5 h 57 min (1 h 31 min)
   * - Flat timing: base at 1.125 and 1.2 GHz
     - 5 h 11 min, 6 h 14 min

Against run release-5, the partition's detailed routing took 26 min 56 s rather than 17 min 51
s, while the top's took 81 min 6 s rather than 78 min 36 s. The stages that the host slowed most
are those that ran while it took time from the cores.
