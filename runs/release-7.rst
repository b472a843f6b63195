=====================================================================
Release run of commit edef4d0: all eight configurations signed off
=====================================================================

This run rebuilt both levels of both revisions from a checkout of commit ``edef4d0`` on a new
machine, with ``build/`` a link to an empty cache folder, so nothing of earlier runs was reused
and the lock check compared the locked limits. The commit has the RTL of commit ``b61c522`` (the
hclk reset change) and the top's ECO stage of commit ``7c8f7c3``. The machine is of the same kind
as before (15 cores, 47 GB), but ran faster, and ``top`` showed no time taken by the host. The run started at
15:25:20.

The run was made in two parts, because ``runs/signoff.csv`` still held 2,460 excepted endpoints
for the tops, and a release run of a top compares its count with that file:

- make built everything up to the hand-off views, and ran the partitions' sign-off and own
  checks: ``make -k -j8 full-handoff so-channel so-channel-1200 so-channel-eco
  so-channel-1200-eco checks-channel checks-channel-eco SIGNOFF_FLAGS=--release``, the targets of
  ``make signoff`` without the tops' sign-off and the top's own checks. make's status was 0.
- Then a script ran the rest with make's own targets and settings: ``signoff run --only
  exceptions --record`` on the four top configurations (3 cores each, side by side), then
  ``make signoff-top`` and ``signoff-top-1200`` with ``SIGNOFF_FLAGS=--release``, flat timing and
  the summed drops of the base design, the top's own checks, and then the same for the revised
  design.

So this is not one ``make signoff``. The commit that records it adds only the renewed record file
and the documents, which no build step reads, so a ``make signoff`` of it starts from the same
inputs and compares with the counts found here.

Record of excepted endpoints
============================

The record runs (17:42 to 18:03) changed exactly one figure in each top configuration, the count
of excepted endpoints, from 2,460 to 2,464::

   65c65
   < fpt_top,excepted_endpoints,2460
   ---
   > fpt_top,excepted_endpoints,2464

and likewise for ``fpt_top-eco``, ``fpt_top_1200`` and ``fpt_top_1200-eco``. In this run's timing
audit, the max delay from ``hresetn`` (``ports.sdc`` line 60) covers 4 endpoints and the hold
false path from the two resets (line 61) covers 7, in each of the two modes. In the final
netlist ``hresetn`` reaches the set pin of the new flop ``in_reset``, the reset pins of the
chain's two stages and the test-mode bypass gate, so the new flop's set pin is the one more
under each line against run release-6, as run fix-1 found. The number of exceptions (17) and the
other recorded figures did not change.

Sign-off
========

All eight configurations gave SIGNOFF PASS at the release bars, each with ``release`` true and
``not_run`` empty::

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
   * - fpt_channel / fpt_channel_1200
     - +97.8 / +42.3 ps
     - +11.5 ps
     - 0.266% / 0.283%
     - 45.6 / 47.0 mW
     - 28,115
   * - fpt_channel-eco / fpt_channel_1200-eco
     - +97.7 / +42.2 ps
     - +11.4 ps
     - 0.266% / 0.283%
     - 45.6 / 47.0 mW
     - 28,115
   * - fpt_top / fpt_top_1200
     - +66.2 / +10.7 ps
     - +13.1 ps
     - 2.014% / 2.144%
     - 380.5 / 392.0 mW
     - 31,047
   * - fpt_top-eco / fpt_top_1200-eco
     - +66.2 / +10.7 ps
     - +13.1 ps
     - 2.014% / 2.144%
     - 380.5 / 392.0 mW
     - 31,047

The partitions' figures are those of runs release-6 and fix-1 to the printed digit, and the base
tops' those of run fix-1. At the top, ``equiv`` proved the 9,561 registers' next states, clocks
and resets and the 100 outputs equal to the synthesis of ``rtl/``, and ``rtl`` proved that equal
to the RTL. ``crossings`` passed 9 of 9 items, with the crossing of ``hresetn`` into
``in_reset`` printed as listed with a reason and not verified. ``routing`` found 0 violations
and 0 of 30,790 signal nets open, and the DRC deck, on 231 of the die's 1,155 windows, no
marker outside the rules that stock blocks break. The top's mutants caught 28 of 30. The worst
setup path at SS is the collector's path from ``upstream_count[0]`` of stage 4 to its output
slice, and the worst hold at FF is ``hreadyout`` from ``error_second``. The clk_core port skew is
39.9 ps at SS (limit 41.7 ps at 1.2 GHz), and hclk's 44.0 ps at FF (limit 125 ps).

The revised tops' ``frozen`` check found 0 changes in each of its nine items against the base
top, and their ``levels`` check read the revised partition's report of this run. Their record
checks passed with the renewed count (``excepted_endpoints: 2464, recorded as 2464``).

Layout
======

Both levels came out as the same files as in runs release-6 and fix-1. The partition's routed
database (``6_final.odb``) has the MD5 ``17747cc4`` and its netlist ``8b2b680a``. The top's hold
stage output has ``19a9f68a``, and after the ECO stage the final database has ``21b919e1``, its
netlist ``aeaf589e``; the synthesis of ``rtl/`` that sign-off compares it with has ``8dbf1773``.
The revised top's database is a byte copy. The layout picture (``make top-floorplan-image``) is
the same file as run fix-1's byte for byte, so the README keeps it.

The repair after the top's tree, after global routing and in the routed hold stage inserted
2,831, 197 and 243 hold buffers (3,271 in all, limit 5,000). The hold stage listed 249 new wire
shapes closer to a ruled clock net than the rule's spacing, and the ECO stage 38 more, as before.
The ECO stage's timing through its new cells was +742.3 ps setup and +156.8 ps hold at WC, and
+967.5 ps and +77.6 ps at BC.

Own checks
==========

make reported no error, and the script's make targets all ended with status 0. Every own check
passed, and each bad input failed as it must:

- the partition's floorplan, mask register, SLVT share (3,748 of 28,115 cells, 13.3%), spare,
  scan flush and four-state checks, and the same on the revised partition (its spare check: 4
  inputs in use by the logic, 736 on their ties);
- the revised partition's netlist, cell and wire comparisons, with their bad inputs;
- the top's floorplan check and its damaged copy, SLVT share (2,892 of 31,047 cells, 9.3%), spare
  check (207 spare cells in place, 5 inputs in use by the ECO stage) and scan flush (10 chains),
  and the revised top's scan flush;
- the hold stage's clock-wire comparison, and the ECO stage's patch, cell and wire checks, each
  with its bad inputs;
- the views' derate step and its bad inputs;
- the summed drops of both revisions at both grades, and ``ir-sum-bad``;
- flat timing of both revisions at both grades, and its three bad inputs.

.. list-table::
   :header-rows: 1

   * - Summed drop, VDD / VSS
     - 1.125 GHz
     - 1.2 GHz
   * - Base
     - 2.278% / 2.273%
     - 2.353% / 2.420%
   * - Revised
     - 2.279% / 2.273%
     - 2.354% / 2.420%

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
   * - Revised, 1.125 GHz
     - +66.2
     - +156.0
     - +11.4 / +12.3
   * - Revised, 1.2 GHz
     - +10.7
     - +156.0
     - +11.4 / +12.3

None of the flat timing runs found an unconstrained endpoint. The figures equal run fix-1's.

Stage times
===========

.. list-table::
   :header-rows: 1

   * - Step
     - Done after
   * - Partition routed (detailed routing 10 min 55 s at 14 threads), final report, views
     - 18 min, 20 min, 22 min
   * - Partition's sign-off runs, both grades side by side
     - 37 min
   * - Top placed, tree, global routing
     - 29 min, 35 min, 44 min
   * - Revised partition's views; its sign-off runs
     - 59 min; 1 h 4 min
   * - Top routed (detailed routing 38 min 57 s at 14 threads), hold stage, ECO stage, GDS
     - 1 h 23 min, 1 h 54 min, 2 h 9 min, 2 h 12 min
   * - Top's views of both revisions, hand-off
     - 2 h 34 min
   * - Record runs of the four tops (from 2 h 17 min)
     - 2 h 37 min
   * - Base tops' sign-off runs, both grades side by side at 7 cores each
     - 3 h 17 min (39 min)
   * - Revised tops' sign-off runs, side by side at 7 cores each (from 3 h 19 min)
     - 3 h 58 min (39 min)
   * - Top's own checks but flat timing
     - 4 h 2 min
   * - Flat timing: base at 1.125 and 1.2 GHz, revised at 1.125 and 1.2 GHz
     - 3 h 29 min, 4 h 3 min, 4 h 12 min, 4 h 15 min

The revised design's two flat timing runs went side by side, once both pairs had ended.

Without the 20 minutes of record runs, these steps add up to about 4 h, so a whole ``make
signoff`` would take about that long here, against the target of about 3 h. This is an estimate
from the stage times, not a run.
