=====================================================================
Release 1.1: both revisions at both grades signed off in one run
=====================================================================

``make signoff`` ran from a fresh clone of commit ``ab1b0ca`` in the project's usual place, with
an empty ``build/`` (a link to an empty cache folder), so the lock check compared the locked
limits. Nothing was pulled into the clone while it ran. It started at 22:15:01 and make ended at
01:48:26 with status 0, after 3 h 33 min 25 s. ``/usr/bin/time`` counted 114,222 s of user and
4,254 s of system time, so 9.3 of the machine's 15 cores were busy on average. The largest
process, the top's detailed routing, took 14.3 GB.

Other work on the machine: from 22:16 to 23:11, sessions of the views step on run grade-6's build
at two threads each, at most two at once (the views' derate step of commit ``0e80821``), and from
22:35 to 22:37 the hold stage's clock-wire check at one thread. So the times below are an upper
bound for this machine.

Sign-off
========

All eight configurations gave SIGNOFF PASS at the release bars, each with ``release`` true, no
check left out (``not_run`` empty), the lock check passed (0 of 18 locked files missing or
changed) and its ``record`` check passed, so every main figure lies within 2% of
``runs/signoff.csv``::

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
     - ECO cells added / moved
   * - fpt_channel / fpt_channel_1200
     - +93.5 / +38.0 ps
     - +13.3 ps
     - 0.284% / 0.302%
     - 45.7 / 47.0 mW
     - 27,596
     - (base)
   * - fpt_channel-eco / fpt_channel_1200-eco
     - +93.4 / +37.9 ps
     - +13.3 ps
     - 0.284% / 0.302%
     - 45.7 / 47.0 mW
     - 27,600
     - 4 / 0
   * - fpt_top / fpt_top_1200
     - +78.0 / +22.5 ps
     - +14.6 ps
     - 2.014% / 2.072%
     - 381.2 / 392.8 mW
     - 41,668
     - (base)
   * - fpt_top-eco / fpt_top_1200-eco
     - +78.0 / +22.5 ps
     - +14.6 ps
     - 2.014% / 2.073%
     - 381.3 / 392.8 mW
     - 41,668
     - 0 / 0

The run's layouts equal the records' layouts: the top's ``6_final.def`` and ``6_final.v`` have the
same MD5 as run grade-6's, and the partition's routed and final databases are the same files as
run grade-3's (SHA-1 ``a220ca81`` and ``86440a74``).

Own checks
==========

Make ended with status 0 under ``-k``, so every own check passed and each bad input failed as it
must: the floorplan, mask register, SLVT share, scan flush and four-state checks of the partition
and of the revised partition, the ECO's netlist and wire comparisons (``eco-diff-bad``,
``eco-wires-bad``), the top's floorplan check and its damaged copy, the top's SLVT share and scan
flush on both revisions, the summed drops of all four top configurations (``PASS ir_sum`` four
times, and ``ir-sum-bad``), and flat timing with its three bad inputs. Flat timing:

.. list-table::
   :header-rows: 1

   * - Flat timing (ps)
     - SS func setup
     - SS shift setup
     - FF hold (func and shift)
   * - Base, 1.125 GHz
     - +65.7
     - +157.7
     - +13.3
   * - Base, 1.2 GHz
     - +10.2
     - +157.7
     - +13.3
   * - Revised, 1.125 GHz
     - +65.8
     - +157.7
     - +13.3
   * - Revised, 1.2 GHz
     - +10.3
     - +157.7
     - +13.3

The hand-off was written for both revisions (``build/handoff/base/`` and ``eco/``: GDS, LEF,
Liberty at WC, TC and BC, netlist, SPEF and the SDC of each mode at each grade). At this commit the
top's views carry ``write_timing_model``'s input checks without the on-chip variation derates.
Written again on the same layout by commit ``0e80821``'s views step, their hold constraints at BC
rise by 18.4 to 22.8 ps on the functional inputs (``smp_data``, ``smp_valid``, ``m_axis_tready``
and the AHB-Lite inputs) and by up to 30.0 ps on ``scan_in``, and their setup constraints by
16.0 to 26.1 ps on the functional inputs (compared constraint by constraint).

Stage times
===========

.. list-table::
   :header-rows: 1

   * - Step
     - Done after
   * - Partition routed (detailed routing at 14 threads), views written
     - 15 min, 19 min
   * - Partition's sign-off runs, both grades side by side
     - 34 min
   * - Revised partition's GDS and views; its sign-off runs
     - 33 min, 35 min; 48 min
   * - Top placed, tree, global routing
     - 25 min, 30 min, 48 min
   * - Top routed (detailed routing 30 min at 14 threads), hold stage, GDS
     - 1 h 18 min, 1 h 35 min, 1 h 41 min
   * - Top's views, hand-off
     - 1 h 45 min, 1 h 46 min
   * - Base top's sign-off runs, both grades side by side at 4 cores each
     - 2 h 39 min (58 min)
   * - Flat timing: base at 1.125 and 1.2 GHz, revised at 1.125 and 1.2 GHz
     - 1 h 55 min, 2 h 24 min, 2 h 37 min, 2 h 50 min
   * - Revised top's sign-off runs, at 4 cores each
     - 3 h 33 min (54 min)

Against run release-2, the partition's steps ended sooner and the top's detailed routing took
30 min rather than 39, since no other work ran beside it this time. The tops' two pairs of sign-off
runs are most of the rest: each run's deck checks 231 windows, three at a time at four cores, at
about 450 MB and one core each. ``vmstat`` read the machine 72% busy on average during the base
top's pair (with the flat timing beside it), and 55% busy from the end of the flat timing (2 h 51
min) to the end of the run, 65% over the whole run. At 1.58 times slower, the whole run would take
about 5 h 37 min.
