===================================================
Partition from a clean checkout with a fanout limit
===================================================

Run rebuild-1 rebuilt the partition from a clean checkout and found one net over the slew limit at
FF (0.3295 ns against 0.32 ns on 22 of the 81 inputs behind ``u_threshold/place1992``, a BUFx10).
Global routing had estimated it under the repair's bar of 256 ps, so a larger margin would not
reliably catch it. The flow's own constraints (``flow/fpt_channel/flow_mode.sdc``, not read by
sign-off) now set ``set_max_fanout 40``, and placement's repair splits such nets whatever the
estimate.

``make channel-route`` and ``make channel-abstract CHANNEL_ABSTRACT_STAGE=6_final`` ran from a fresh
clone of commit ``22f428d`` with that one change, in an empty ``build/``, with 8 threads (other runs
shared the machine).

Repair during global placement::

   [INFO RSZ-0034] Found 158 slew violations.
   [INFO RSZ-0035] Found 77 fanout violations.
   [INFO RSZ-0038] Inserted 791 buffers in 168 nets.

(901 buffers in 160 nets without the limit, in run rebuild-1.) Detailed routing took 41 min and
ended with 0 violations.

Sign-off
========

The first ``signoff run`` passed every check but ``record``, since setup had moved from the recorded
+79.9 ps beyond its tolerance::

   fail setup_slack_ns: 0.053247, recorded as 0.079878 (within 0.0178)

``signoff run signoff/fpt_channel.toml --record`` then gave ``SIGNOFF PASS fpt_channel`` (27 checks
passed; frozen, antenna, rebuilt, levels, goals, faults and record not applicable) and wrote
``runs/signoff.csv``. The slew at FF now passes, clock slew is 18.2 ps at TT, and the static drop is
0.258% (VSS) and 0.252% (VDD).

Figures: setup +53.2 ps (SS), hold +10.0 ps (FF), cell area 3,733.9 um2, power 45.6 mW at the
workload, wire length 150,770 um. Setup is 26.7 ps lower than run route-2's; the fanout limit moved
the placement.

The top has not yet been built on this partition's views: run top-4 used those of run route-2.
