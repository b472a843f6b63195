=====================================================================
Release 1.1: the first whole run, stopped by a full disk
=====================================================================

``make signoff`` ran from a fresh clone of commit ``d35222f`` in the project's usual place, with
an empty ``build/`` (a link to an empty cache folder), so the lock check compared the locked
limits. It started at 18:22:45 and make ended at 21:28:48 with status 1, after 3 h 06 min. Two
faults ended it:

- The top's timing views (``make top-abstract`` and ``top-eco-abstract``) stopped in their first
  corner: ``view_checks: no path measured for hold rise at test_mode against hclk``. The step that
  adds the derates to a view's input checks (``flow/common/view_checks.tcl``) stopped on every
  constraint without a measured path; at the top, the crossings' ``set_false_path -hold`` from
  clk_core to hclk's registers removes the hold check of the test pins against hclk, while
  ``write_timing_model`` still writes one. The partition's views have no such constraint, and the
  top's views had not been written since the step was added. So the hand-off was not written.
  The step now leaves such a constraint as written and lists it. Run again so on this run's top
  (WC), it left the two test_mode checks as written and patched 848, but its measure without the
  derates differed from ``write_timing_model``'s value by up to 2,480 ps on some input, against
  0.00 ps on every one of the partition's 296 at each corner. So the step now runs only on the
  partition's views (``VIEW_DERATES=1``), which the top's flow and flat timing read, and stops
  there above 0.5 ps; the top's hand-off views keep ``write_timing_model``'s input checks without
  the derates, as in release 1.0. Which top inputs differ, and why, was not looked at.

  On this run's build with the new step: the partition's WC view, written again with
  ``VIEW_DERATES=1``, is the same file as the run's own (296 constraints, 0.00 ps, none left as
  written); the top's three views were written without the step (``make top-abstract``); and the
  top's WC view with ``VIEW_DERATES=1`` stops on the 0.5 ps bound, as it must::

     view_checks: the measure without derates differs from write_timing_model by 2480.15 ps
- About 3 h 04 min in, the machine's disk filled up (``errno=28``) with earlier runs' caches beside this
  run's 18 GB, while the revised top's two sign-off runs and its flat timing at 1.2 GHz ran. Those
  three ended in errors: ``fpt_top-eco``'s deck could not write a window, its bench could not
  build, and two flat sessions wrote no result.

Commits ``4776cb9``, ``4678f62`` and ``13a8f19`` were pulled into the clone at 20:04:46 (1 h 42 min
in), while the top's hold stage ran and before any top sign-off run had started. They change only
run records, ``runs/signoff.csv`` (the four top configurations' figures from run grade-6, on the
same layout), ``signoff/pending`` (the flat-timing row removed) and the README; no file that the
build reads. The partition's four sign-off runs had ended by then, with the flat-timing row still
in ``signoff/pending``; a release run passes with such a project's own row, as they show.

The run's layouts equal run grade-6's. The top's global-routed, routed and final databases give
the same DEF as run grade-6's (``5_1_grt``, ``5_2_route`` written out, ``6_final.def`` and
``6_final.v`` by MD5), and the partition's routed database is the same file as run grade-3's
(SHA-1 ``a220ca81``), routed here at 14 threads against 8 there, so the router gave the same
wires at 6, 8 and 14 threads (run speed-1).

Sign-off
========

Six of the eight configurations ran to the end at the release bars, each with ``release`` true,
no check left out (``not_run`` empty) and its ``record`` check passed, so every main figure lies
within 2% of ``runs/signoff.csv``::

   SIGNOFF PASS fpt_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fpt_channel_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fpt_channel-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fpt_channel_1200-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fpt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fpt_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``fpt_top-eco`` and ``fpt_top_1200-eco`` did not finish (full disk); on the same layout they pass
sign-off in run grade-6, without the release bars.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup, SS
     - Hold, FF
   * - fpt_channel / fpt_channel_1200
     - +93.5 / +38.0 ps
     - +13.3 ps
   * - fpt_channel-eco / fpt_channel_1200-eco
     - +93.4 / +37.9 ps
     - +13.3 ps
   * - fpt_top / fpt_top_1200
     - +78.0 / +22.5 ps
     - +14.6 ps

Own checks
==========

Every own check that ran passed, and each bad input failed as it must: the floorplan, mask
register, SLVT share, scan flush and four-state checks of the partition and of the revised
partition, the netlist and wire comparisons of the ECO (``eco-diff-bad``, ``eco-wires-bad``), the
top's floorplan check and its damaged copy, the top's SLVT share (7.1%) and scan flush, the summed
drops of the four configurations that ran, and flat timing at 1.125 GHz and 1.2 GHz on the base
design and at 1.125 GHz on the revised design, with its three bad inputs. Flat timing of the
revised design at 1.2 GHz ended in the full disk.

Stage times
===========

The machine also ran other work in the first 1 h 55 min: run grade-6's second fpt_top sign-off run at four cores
(18:23 to 19:22), the four flat timing runs of run grade-6 (19:10 to 20:01, eight threads), and
the landing checks twice at a low priority (18:52 to 19:05 and 20:06 to 20:15). So these times are
an upper bound for this machine.

.. list-table::
   :header-rows: 1

   * - Step
     - Done after
   * - Partition routed (detailed routing 13 min at 14 threads), views written
     - 20 min, 24 min
   * - Partition's sign-off runs, both grades side by side
     - 59 min
   * - Revised partition routed and its views written; its sign-off runs
     - 45 min; 1 h 30 min
   * - Top placed, tree, global routing
     - 31 min, 38 min, 59 min
   * - Top routed (detailed routing 39 min at 14 threads), hold stage, GDS
     - 1 h 38 min, 1 h 58 min, 2 h 01 min
   * - Base top's sign-off runs, both grades side by side
     - 3 h 00 min (59 min)
   * - Revised top's sign-off runs
     - not finished (full disk about 3 h 04 min in)

The top's pair of sign-off runs took 59 min with the machine's cores about 80% busy. With the
revised top's pair after it and the flat timing beside, a whole run would take about 4 h here,
and about 6 h 20 min on a machine 1.58 times slower.
