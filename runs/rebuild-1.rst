=====================================================
Whole rebuild and sign-off from a clean checkout
=====================================================

``make signoff`` ran once from a fresh clone of commit ``22f428d``, in an empty ``build/``, with 8
threads for the flow (other runs shared the machine for part of the time). It rebuilt the partition
to GDS, wrote its timing views one corner per session, rebuilt the top to GDS on those views, wrote
the top's views and the hand-off folder, and then ran ``signoff run`` on both levels and our own
checks. It took 4 h 14 min (``real 253m46.766s``) and ended with make's error status, as the target does
when a check fails.

Stage times
===========

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis to placement
     - Clock tree
     - Global route
     - Detailed route
     - Final report
   * - fpt_channel
     - 5 min
     - 1.5 min
     - 4.8 min
     - 23 min
     - 1.6 min
   * - fpt_top
     - 7 min
     - 8.8 min
     - 5.9 min
     - 73 min
     - 3 min

Sign-off
========

``SIGNOFF FAIL fpt_channel``: 26 checks pass, and ``electrical`` fails::

   fail slew/func/FF: 22 pins over; worst u_threshold/_07384_/A2 0.3295 ns (at most 0.32)

The net is ``u_threshold/net1991``, a BUFx10 that placement's repair put in front of 81 AO21 inputs
(``place1992``). It reads 310.6 ps at SS and 312.7 ps at TT, so the slew comes from its routed wire.
The partition of run route-2 passed with the same commit's settings only because its placement came
from an earlier commit, before ``SLEW_MARGIN`` and ``CAP_MARGIN`` applied to placement's repair too:
from the same global placement (identical instance locations), this run's repair added three buffers
that route-2's did not, and the nets that followed differ. Setup +83.0 ps (SS), hold +10.4 ps (FF).

``SIGNOFF FAIL fpt_top``: 23 checks pass, including drc (231 of 1155 windows) and lvs. Open:

- slack: hold -1.2 ps at FF on one endpoint,
  ``u_counters/g_channel[3].status_delay[0][5]`` to ``status_delay[0][9]``; setup +30.0 ps (SS).
- clocks: 75.5 ps of slew at TT on the same seven ``u_config_sync/core_settings`` clock pins as in
  run top-2 (67 ps there).
- power and ir: the locked macro power of ``fakeregfile_128x64`` (see the README's open items).
- record; levels fails because the partition's own run failed.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan, partition and top (``check_floorplan.tcl``)
     - partition passes; top fails ``scan_chains``: every chain "stops" at its last flop, since the
       check did not follow the AND gate that run top-2 put ahead of each top ``scan_out``. Fixed in
       the script (``scan_out_source``) and run again on this run's placed top: all rules pass,
       chains of 518 to 1,202 flops. The top's bad input then also fails as it must.
   * - SLVT share
     - partition 13.8%, top 9.6% (limit 28%); the bad input fails
   * - Mask registers
     - pass; the bad input fails
   * - Scan flush
     - all four partition chains and all ten top chains pass on the final netlists; the damaged
       copy fails on chains 1 and 2 as it must
   * - Flat timing
     - fails on hold at FF: -0.5 ps in func and in shift mode; setup +29.9 ps (SS func) and
       +171.7 ps (SS shift), hold +14.4 ps (SS func) and +20.2 ps (SS shift). The shift sessions print
       10,867 unconstrained endpoints, which the script counts but does not judge. Both bad inputs
       (short period, damaged SPEF) fail as they must.
   * - Summed drop
     - fails: the partition reads 0.233% (VDD) and 0.256% (VSS), the top has no figure. Its bad
       input cannot be made either (the top's report has no VDD drop to raise), so that target fails
       too.
   * - Four-state run
     - passes (314 stream words); the broken copy fails as it must

What followed
=============

- The partition's flow constraints get a fanout limit of 40 (run route-3).
- The top's global-route stage moves far registers to a leaf of their own and repairs hold again
  (runs top-3 and top-4).
