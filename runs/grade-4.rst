==================================================================
The top at 833.3 ps with more hold margin (run grade-4)
==================================================================

Run grade-1's top met setup at 1.2 GHz but read +1.3 ps of hold at FF, and the flow's own session
on the routed top read the same. Repair after global routing had left every path at 15 ps or more,
so detailed routing took up to 14 ps. The 73 endpoints under 10 ps (flow's session, FF, scan_en at
0) were 41 sample inputs (``smp_data`` into ``u_distribution``, +1.8 ps and up) and 32 register
paths, most of them into registers behind clock gates (the collector's slices and
``u_config_sync/status_hold``) or between the sample delay lines.

Attempts
========

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change in the top's flow
     - Result
   * - 1
     - ``HOLD_SLACK_MARGIN`` 15 to 30 ps
     - stopped after the tree: repair inserted 14,045 hold buffers (4,356 at 15 ps) and left
       -115.9 ps on scan inputs that it could not repair (RSZ-0064)
   * - 2 (this run)
     - 25 ps, and the inputs' minimum delay 10 ps earlier in ``flow_mode.sdc``, which the flow
       now reads last
     - after the tree 12,357 hold buffers and -112.8 ps left; after global routing 1,498 more
       and every path at +25 ps or more, setup +5.6 ps

The routed top has 41,650 cells against 31,581 in run grade-1 (14,309 hold buffers against
3,692), and its SLVT share is 7.1%. The router ended with 0 violations in 37 minutes.

Hold after routing
==================

The flow's session on the routed top (FF, scan_en at 0) finds 49 endpoints under 10 ps, against
73 in run grade-1. No input is among them any more, while the register paths behind the clock gates
lost up to 21 ps in detailed routing this time::

   u_collector/g_stage[3].u_stage/u_slice/out_data[62] -> g_stage[4].u_stage/u_slice/out_data[62]/D   3.5
   u_counters/g_channel[1].status_delay[3][3] -> u_config_sync/status_hold[385]/D                     5.0
   u_regfile/pulses_code[7] -> u_config_sync/settings_hold[13]/D                                     5.7
   u_distribution/g_channel[4].sample_delay[0][4] -> sample_delay[0][7]/SI                           5.8

A larger margin therefore does not carry through routing on these paths, and it costs about ten
thousand buffers. The loss lies between the parasitics that repair sees after global routing and
the routed ones, so the next attempt repairs hold on the routed database with its extracted
parasitics, as a scripted ECO stage.

Sign-off
========

Both grades' configurations of the top pass on this layout, recorded with ``--record`` (the
partition of run grade-3 inside):

.. list-table::
   :header-rows: 1

   * - Figure
     - fpt_top (1.125 GHz)
     - fpt_top_1200 (1.2 GHz)
   * - Verdict
     - SIGNOFF PASS (29 passed)
     - SIGNOFF PASS (29 passed)
   * - Setup, SS func
     - +70.2 ps
     - +14.7 ps
   * - Hold, FF
     - +3.5 ps
     - +3.5 ps
   * - Power (workload, TT, whole block)
     - 381.1 mW
     - 392.6 mW
   * - Static drop, VDD / VSS
     - 2.014% / 1.914%
     - 2.072% / 1.969%
   * - Summed with the partition (own check), VDD / VSS
     - 2.298% / 2.181%
     - 2.375% / 2.253%

The DRC deck passed on the windows that it drew (231 of 1,155), and run grade-1's V1.S.2 marker
did not come back. Hold stays 6.5 ps under the +10 ps target, which stands in ``signoff/pending``.
Against run grade-1 setup at 1.2 GHz fell from +41.6 to +14.7 ps, since the hold buffers lie on
the paths too.

Flat timing
===========

Flat timing of the top with its eight partitions at 1.2 GHz (``make flat-timing-1200``) fails.
Its shift-mode sessions ended::

   ROW slow shift 180.8 0.0 34.2 0.0 0
   ROW fast shift 466.7 0.0 -2.1 -2.8 0

The fast session's two misses cross the partition's edge, from the top's sample delay line into
channel 4's input registers::

   u_distribution/g_channel[4].sample_delay[5][0] -> u_channel4/in_data[0]   -2.1
   u_distribution/g_channel[4].sample_delay[5][2] -> u_channel4/in_data[2]   -0.7

Both levels pass their own sign-off runs, so the partition's timing view and the flat netlist
disagree on these inputs by more than the margins. The cause is not found yet, and the item stands
in ``signoff/pending``. The functional-mode sessions were still running, on a machine loaded by two
sign-off runs, when this record was written.

The revised top at 1.2 GHz (``fpt_top_1200-eco``, this top with run eco-3's partition) passes too,
frozen check included (30 passed, recorded), with the same setup and hold. Its run at 1.125 GHz was
stopped when the machine's memory ran low beside the flat timing sessions, and has not run again.
