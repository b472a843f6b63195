===========================================================
Release 1.2's layouts built and recorded (run rebuild-5)
===========================================================

This run built release 1.2's design from a clean checkout with an empty ``build/``: both levels
with their spare cells, the top with its hold repair at the causes of run hold-1, and the revised
design as a metal-only change. It ran ``make signoff RELEASE_FLAGS=--record`` from commit
``595bca7`` at 05:01, so every sign-off run wrote its figures to ``runs/signoff.csv`` instead of
comparing them.

Two fixes went into the checkout while it ran, each before its step started: the SLVT check's bad
input that leaves dont_touch cells alone (commit ``5c31547``) and the ECO stage's second session
(commits ``5ae8e1e`` and ``ac037d0``). The ECO stage of the graph had already stopped on the wire
beside the trunk (run eco-4), so the revised design's steps after it were started by hand from the
same checkout, in the graph's order: the ECO stage and its views, the revised top, the sign-off
runs of the revised partition, its own checks, and the revised top's pair once the base pair had
ended, with its flat timing held behind it. Other runs shared the machine, so the times below are
not those of a whole run alone.

Timeline
========

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
   * - Partition routed, GDS
     - 05:24
   * - Top placed (spares in), tree, global routing
     - 05:32, 05:39, 05:51
   * - Top detailed routing (35 min at 14 threads)
     - 06:26
   * - Top hold stage, GDS
     - 06:54, 06:56
   * - Base tops' sign-off pair at 7 cores a run
     - 07:58
   * - Revised top's GDS and views
     - 07:48

Results of the base design
==========================

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Sign-off, 1.125 GHz
     - SIGNOFF PASS
     - SIGNOFF FAIL: clocks (port skew), drc (one marker)
   * - Sign-off, 1.2 GHz
     - SIGNOFF PASS
     - SIGNOFF FAIL: the same two
   * - Setup at SS, 1.125 / 1.2 GHz
     - +97.8 / +42.3 ps
     - +77.9 / +22.4 ps
   * - Hold at FF
     - +11.5 ps
     - +12.8 ps
   * - Static drop, worst rail, 1.125 / 1.2 GHz
     - 0.266% / 0.283%
     - 2.012% / 2.070%
   * - Power, workload at TT, 1.125 / 1.2 GHz
     - 45.6 / 47.0 mW
     - 380.6 / 392.0 mW (whole block)
   * - Cells placed and routed (spares among them)
     - 28,115 (408 spares, 48 tie cells)
     - 31,358 (184 spares, 23 tie cells)
   * - Hold buffers
     - not counted
     - 4,310 (15,165 in run grade-6)
   * - SLVT share
     - 13.3%
     - 9.5%

Every other check of the four configurations passed. The summed drops pass at both grades, and
flat timing at 1.125 GHz passes with setup +77.9 ps (SS, functional) and hold +11.5 ps (FF)::

   corner mode    setup WNS    setup TNS   hold WNS     hold TNS  unconstrained
   slow   func         77.9          0.0       30.9          0.0              0
   fast   func        254.3          0.0       11.5          0.0              0
   fast   shift       440.9          0.0       12.3          0.0              0

Hold buffers of the top
=======================

The final top holds 4,310 hold buffers, 3,059 from the repair after the tree, 764 after global
routing and 487 from the routed hold stage (the stage's own are HB4xp67, the others BUFx2).
Counted by the endpoint that each buffer tree serves:

.. list-table::
   :header-rows: 1

   * - Endpoint group
     - Run grade-6
     - This run
   * - Scan inputs (SI), all ten chains
     - 10,161
     - 367
   * - Collector registers (D)
     - 2,563
     - 1,253
   * - Sample delay line, first stage
     - 1,569
     - 1,434
   * - ``u_config_sync`` registers
     - 455
     - 920
   * - Sample delay line, stages 1 to 5
     - 121
     - 141
   * - Other
     - 296
     - 190
   * - Partition input pins
     - 0
     - 5
   * - Total
     - 15,165
     - 4,310

Port skew at the top
====================

Sign-off's clocks check holds each port register within 5% of the period of the mean clock
arrival of all clk_core registers. Four sample registers of channel 4 miss it at 1.125 GHz, and
sixteen of channels 4 to 6 at 1.2 GHz::

   fail port_skew/func/SS/clk_core: 0.045081 ns (at most 0.04444), u_distribution/g_channel[4].sample_delay[0][18]$_DFF_P_/CLK at 0.5964, mean 0.5513; 4 of 228 port registers over

The raised balance target (run hold-1) takes in the late collector groups, so the mean now lies on
the target, and the second balance pass rounded spine taps 8 and 11 up by a whole buffer, 8 to 10
ps past it. The trunk net that feeds taps 8 to 11 also routed about 12 ps slower than its twin
branch (2,313 against 1,319 ohm). In release 1.1 the same taps stood +11.4 ps from the mean. The
fix that follows from this is to round the balance of the port registers' groups down rather than
to the nearest buffer, which puts the worst port register at about +32 ps on the placement
estimate; it has not been run.

DRC
===

The deck found one V1 corner-to-corner marker (V1.S.2) at (246.56, 13.33), among the collector's
stage 2 clock gates and their clock buffer, in the 231 of 1,155 windows that it drew. Stock blocks
have none. It has not been traced to the step that drew it. The routed hold stage also reported 391
new wire shapes closer to a ruled clock net than the rule's spacing, against six in run grade-6.

Timing views against release 1.1
================================

The top's views now carry the derates in their input checks, and they come from a different tree.
At BC the hold constraints of the functional inputs lie 9 to 89 ps above release 1.1's (``smp_data``
27.9 to 89.4 ps, ``haddr`` 22.6 to 53.0 ps, ``hwdata`` 9.3 to 69.4 ps), and those of ``test_mode``
55.9 to 77.7 ps below. The derates account for about 20 ps of that on the same layout (run
release-3's record). The rest follows the later clock arrival at the top's registers, whose balance
target for clk_core rose from 503.5 to 563.7 ps at SS.

Results of the revised design
=============================

The revised partition, made as in run eco-4 (four AND2x2 spares taken, the net beside the trunk
routed again in the second session), gave SIGNOFF PASS at both grades with ``base_layers`` kept
in its frozen check: setup +97.7 / +42.2 ps (1.125 / 1.2 GHz), hold +11.4 ps, 0 cells added,
removed, moved or resized, 13 nets rerouted. Its own checks passed (SLVT share, mask registers,
spares with the four taken ones listed, scan flush, four-state), and each bad input failed as it
must, the new ``make eco-cells-bad`` among them (run from commit ``9fbbc0f`` after the graph).

Flat timing
===========

Flat timing of the base design passes at both grades::

   Grade     setup (SS func)   hold (FF func)   hold (FF shift)
   1.125 GHz      +77.9            +11.5            +12.3
   1.2 GHz        +22.4            +11.5            +12.3

The revised design's flat timing passes too, with setup +77.9 / +22.4 ps and hold +11.4 ps at FF,
and the summed drops of both revisions pass at both grades.

The revised top's pair (07:57 to 08:35 at 7 cores a run, beside the revised design's own checks
and flat timing) failed the same two items as the base top, port skew and the V1.S.2 marker, and
passed every other check, frozen among them. All eight configurations' figures are in
``runs/signoff.csv``.

Not run or not checked
======================

No whole run of this design ran alone, so its duration against the target of about 3 h here is
not measured. The whole graph of ``make signoff`` in one go, with the ECO stage's second session,
has not run.
