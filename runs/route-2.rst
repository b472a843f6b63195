============================
Partition sign-off from make
============================

Both runs were made with ``make channel-route`` in ``build/flow`` from a clean synthesis, at
``TRACK_BINS`` = 24, with 8 threads, on the commits named below. Slack is sign-off's, over both modes
at SS, TT and FF on the extracted final database.

Run A: hold margin of 25 ps
===========================

Run A (commit ``1d51828`` with ``HOLD_SLACK_MARGIN`` = 25) raised the repair's hold margin from 15 to 25 ps, since flat timing is expected to read hold
inside a partition a few ps worse than the partition alone. The repair after the clock tree then found
4,180 endpoints under the margin and inserted 5,295 hold buffers, against 1,736 at 15 ps. Sign-off's
worst hold did not move (+10.5 ps at FF, a register file's write enable, against +11.6 ps in run 3 of
route-1), because that path is limited by the macro's 50 ps hold time at the extracted parasitics,
which the repair estimate does not see. ``signoff run`` failed ``electrical``::

   fail slew/func/FF: 30 pins over; worst u_threshold/_07282_/A2 0.3302 ns (at most 0.32)

All 30 pins are loads of one net in the threshold unit, a BUFx10 that drives 81 AO21 inputs over
about 13 by 26 um. The driver's own slew is 15 ps, and the slew at the far loads comes from the
routed M2 and M3 resistance (311 ps at SS, 330 ps at FF). Global routing's estimate had kept it under
the limit, so the repair after global routing did not split the net.

Run B: margins for slew and capacitance
========================================

Run B (commit ``2d6eb2b``) repeats the back end from the same placement with the hold margin back at
15 ps and ``SLEW_MARGIN`` = ``CAP_MARGIN`` = 20, so the repair after global routing aims 20% under
the limits::

   repair_design -verbose -cap_margin 20 -slew_margin 20
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 4 buffers in 3 nets.

``signoff run signoff/fpt_channel.toml --record`` gave ``SIGNOFF PASS fpt_channel`` (27 checks passed;
frozen, antenna, rebuilt, levels, goals and faults not applicable) and wrote ``runs/signoff.csv``.

.. image:: images/fpt_channel_route2.png
   :width: 300

.. list-table::
   :header-rows: 1

   * - Figure
     - Run A
     - Run B
   * - Hold buffers after the tree
     - 5,295
     - 1,736
   * - Global-route overflow
     - 0
     - 0 (M3 43.1%, M2 34.6%)
   * - Detailed-route violations
     - 0
     - 0 (detailed routing 32 min)
   * - Setup slack, func, SS / TT / FF (ps)
     - +76.2 at SS
     - +79.9 / +260.6 / +354.2
   * - Hold slack, func, SS / TT / FF (ps)
     - +10.5 at FF
     - +33.5 / +19.6 / +9.5
   * - Hold slack, shift, FF (ps)
     - not read
     - +10.0
   * - Worst slew against the 320 ps limit, FF (ps)
     - 330.2 (30 pins over)
     - 295.8
   * - Clock slew at TT, limit 60 ps
     - passed
     - 16.8 ps
   * - Port skew at SS, limit 44.4 ps
     - passed
     - 5.5 ps
   * - Static drop, VSS / VDD
     - passed
     - 0.31% / 0.28% (2.1 mV), limit 0.5%
   * - Power at TT, workload run
     - 45.7 mW
     - 45.5 mW, of which 32.3 mW in the register files (estimate)
   * - Cells placed, cell area
     - 3,992 um2
     - 27,282, 3,734 um2 (55.6% with the macros)
   * - DRC markers outside the stock rules
     - 0
     - 0 (11,083 markers in 13 rules that stock blocks break too)

The worst hold path at FF is still a register file's write enable (``u_integrator/acc_wen[3]`` to
``u_acc1_odd/u_macro/wen_in``), at +9.5 ps. The register file's figures rest on its typical-only view
with a 10% derate, so every path through a macro is an estimate.

Left open
=========

Hold at FF inside the partition is +9.5 ps. Flat timing across the hierarchy has to show whether it
holds with the top's clock arriving at the partition's pin.
