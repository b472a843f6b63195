=======================================================
Second whole rebuild and sign-off from a clean checkout
=======================================================

``make signoff`` ran from a fresh clone of commit ``7178e7f``, in an empty ``build/``, with 8
threads for the flow, on a machine of its own but for short picture and query runs. It rebuilt the
partition to GDS, wrote its timing views one corner per session, rebuilt the top to GDS on those
views, wrote the top's views and the hand-off folder, and then ran ``signoff run`` on both levels and
our own checks. It took 2 h 17 min (10:30 to 12:47 by the log's clock) and ended with make's error
status, as the target does when a check fails.

Stage times
===========

From the results' time stamps.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis to placement
     - Clock tree
     - Global route
     - Detailed route to GDS
     - Views
   * - fpt_channel
     - 4 min
     - 1 min
     - 2.5 min
     - 13 min
     - 1.5 min
   * - fpt_top
     - 4.5 min
     - 4 min
     - 5 min
     - 40 min
     - 3 min

``signoff run`` took 5 min on the partition and 18 min on the top; our own checks 34 min.

Sign-off
========

``SIGNOFF PASS fpt_channel``: 27 checks pass. The partition is the one of run route-3 (setup
+53.2 ps at SS, hold +10.0 ps at FF, clock slew 18.2 ps at TT, 27,320 placed cells, static drop
0.258% on VSS). Worst paths::

   setup SS func: +53.2 ps, u_integrator/a3_macro[1] to u_integrator/acc_wdata[56]
   hold FF func:  +10.0 ps, u_integrator/acc_wdata[54] to u_acc1_odd/u_macro

``SIGNOFF FAIL fpt_top``: 25 checks pass, among them slack, clocks, drc (231 of 1155 windows),
lvs, equiv, gatesim, mutants and levels. Setup +69.8 ps (SS), hold +5.5 ps (FF), clock slew
40.9 ps (TT), 31,223 placed cells, no router violation. Open:

- electrical: one pin over the slew limit at SS in both modes::

     fail slew/func/SS: 1 pins over; worst u_collector/g_stage[4].u_stage/u_slice/_300_/A 0.3284 ns (at most 0.32)

  Its net is driven by a BUFx3 that placement's repair added (``place2124``), 128 um from its one
  load, an INVx1; extracted, the wire has 4.2 kOhm and 30 fF. The net had the same length at
  placement, so the repair after global routing judged it within ``SLEW_MARGIN``. Over all pins the
  next slew is 271 ps (a query on the routed database with sign-off's SS parasitics).
- power and ir: the locked macro power of ``fakeregfile_128x64`` (see the README's open items), with
  the same error as in runs top-2 and rebuild-1.
- record: no row for the top until its run passes.

Worst paths at the top::

   setup SS func: +69.8 ps, u_collector/g_stage[4].u_stage/u_slice/out_valid to its u_main_gate
   hold FF func:  +5.5 ps, u_regfile/g_channel[7].shift[1] to u_config_sync/settings_hold[67]

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan, partition and top (``check_floorplan.tcl``)
     - both pass; each damaged copy fails the rules it must
   * - SLVT share
     - partition 13.7% (3,744 of 27,320 cells), top 9.5% (2,968 of 31,223); the bad input fails
   * - Mask registers
     - pass; the bad input fails
   * - Scan flush
     - all four partition chains (1,010 to 1,011 flops) and all ten top chains (688 to 5,241 flops,
       through the partitions) pass on the final netlists; the damaged copy fails on chains 1 and 2
   * - Flat timing
     - passes: setup +53.2 ps (SS func) and +218.4 ps (SS shift), hold +5.5 ps (FF, both modes) and
       +28.3 ps (SS); no unconstrained endpoint in any session. The three bad inputs (short period,
       damaged SPEF, unconstrained outputs) fail as they must
   * - Summed drop
     - fails: the partition reads 0.252% (VDD) and 0.258% (VSS), the top has no figure, and its bad
       input cannot be made (no VDD drop to raise)
   * - Four-state run
     - passes (314 stream words); the broken copy fails as it must

Pictures
========

.. image:: images/fpt_channel_rebuild2.png
   :width: 300

.. image:: images/fpt_top_rebuild2.png

What followed
=============

- The repair after global routing at the top splits wires over 100 um (``GRT_MAX_WIRE_LENGTH``),
  run top-5.
