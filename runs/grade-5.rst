=====================================================================
Derated partition views and hold repair on the routed top (run grade-5)
=====================================================================

Run grade-4 left two misses: the top's hold at FF was +3.5 ps at sign-off against the +10 ps
that both levels keep, and flat timing at 1.2 GHz read -2.1 ps at FF from the top's sample delay
line into channel 4's input registers, a path that both levels' own sign-off runs passed. This
run finds the cause of the second, corrects the partition's timing views, rebuilds the top on them
and adds a hold repair stage on the routed top (the third attempt at the top's hold target).

Partition views without derates
===============================

The flat path, and the same path at the top on the partition's fast view (``fpt_channel_BC.lib``),
read from run grade-4's layouts in sta (FF, shift mode)::

                                              flat      top on the view
   clock at u_channel4/clk_core               230.3     230.3 ps
   data at u_channel4/smp_data[0]             305.4     305.4 ps
   partition: clock to in_data[0]/CLK         124.3     -
   partition: smp_data[0] to in_data[0]/D      57.7     -
   hold constraint of the pin                  71.6      61.6 ps (the view's arc)
   slack, 8 ps uncertainty                     -2.1      +7.9 ps

The view's constraint is 10 ps smaller than the flat one. A session on the routed partition alone
gives the reason: from ``smp_data[0]`` with the SDC's 5% derates the constraint is 70.3 ps, and
without them 61.59 ps, which is the view's value to the hundredth. ``write_timing_model`` writes
every input check from delays without the derates that the SDC sets, while flat timing derates the
partition's own clock path late and its input path early. The top therefore read hold at a
partition input about 5% of the partition's clock latency plus its input path (9 to 10 ps at FF)
better than flat timing. Clock-to-output arcs are not affected: the top derates them as cell
delays (180.6 ps on ``rpt_tlast`` with the derates, 190.1 ps without).

The abstract step (``flow/common/abstract.tcl``) now measures each input's setup and hold
constraint for each clock and transition with the derates and without, and adds the difference to
what ``write_timing_model`` wrote (``flow/common/view_checks.tcl``). Without the derates the
measure equals ``write_timing_model``'s value within 0.00 ps on all 296 constraints at each corner.
Against release 1.0's views the constraints grew by:

.. list-table::
   :header-rows: 1

   * - View
     - Hold constraints
     - Setup constraints
   * - BC (FF)
     - +8.1 to +8.9 ps
     - +7.9 to +27.8 ps
   * - TC
     - +10.2 to +11.4 ps
     - +9.9 to +36.2 ps
   * - WC (SS)
     - +13.7 to +15.7 ps
     - +13.4 to +51.7 ps

The largest setup steps are inputs into the register files, whose own delays carry 10%.

Hold repair on the routed top
=============================

Runs grade-1 and grade-4 showed that the top loses up to 21 ps of hold between the repair after
global routing and the detailed routes, on registers behind the collector's and the status clock
gates, however much margin that repair aims at. The new stage ``top-hold``
(``flow/fpt_top/hold_eco.tcl``) runs after detailed routing:

- extracts the routed top (OpenRCX, in a session of its own) and reads the SPEF into each corner,
  as sign-off does;
- repairs hold with 14 ps of margin (``HOLD_ECO_MARGIN``: the +10 ps target and 4 ps for the
  routing of the new buffers' nets), with every existing cell locked, so that only new cells are
  legalised;
- destroys the wires of the nets whose pins changed, routes them incrementally with the trunk's
  non-default rule taken off, and writes the trunk's wires back, as the partition's ECO stage does;
- stops if any clock net's wires differ from the routed top's, and lists new wires that stand
  closer to a ruled clock net than its rule (the rule is the tree's own double spacing, not a rule
  of the kit);
- writes ``6_1_fill.odb``, from which the flow's final report and GDS follow.

Two faults were found on the way. With OpenRCX run in the same session, the detailed router found
over 400,000 violations in its first pass on the unchanged top (a copy without the extraction found
none, and one with the repair but no extraction found 1,726 at 60%), so the extraction runs in a
session of its own (``flow/common/extract_spef.tcl``). The trunk's wires hold branches and pin
connections, which ``wire_record`` did not handle; on all 1,783 clock and ruled nets of the top
a recorded and replayed wire now equals the original.

On run grade-4's top with the new views the stage found 109 endpoints under 14 ps (worst -0.8 ps
at ``u_channel4/smp_data[0]``, then the collector's slices) and added 112 buffers. Its run was not
carried to the end.

The top on the new views
========================

The top was built again from synthesis on the corrected views, with the partition of run grade-3
(the flow is unchanged otherwise). After global routing the flow's session read setup +14.7 ps and
hold +25.0 ps, and the router ended with 0 violations. The hold stage's session on the routed top
then found hold at +3.7 ps and 21 endpoints under 14 ps, and added 20 buffers; after it, hold read
+14.6 ps and no endpoint was under 14 ps. Six new wire shapes stood at the default spacing from a
ruled clock net.

Sign-off of that top at 1.2 GHz failed on one setup path, -2.7 ps at SS::

   m_axis_tready -> 5 hold buffers -> NOR2 -> INV -> u_collector/u_output/u_slice/u_main_gate ENA

The input's budget counts from the clock arrival at a reference register chosen at the mean
arrival when the constraints are read (``at_mean_arrival``). The flow's ``5_route.sdc``, which the
stage had read, keeps the register chosen after the tree, and on it the stage read +15.2 ps of
setup. The stage now reads the flow's constraints again on the routed parasitics, as sign-off
does; the routed top then reads -5.5 ps on this path before any repair, so the miss comes from the
flow's own hold buffers on that input, not from the stage's. The stage therefore repairs setup
first, by sizing and new buffers only (pin swaps, clones and buffer removal would change nets that
it does not reroute), keeps 5 ps of setup in the hold repair, and stops if a cell disappears.

With those changes the stage read, on the routed top:

.. list-table::
   :header-rows: 1

   * - Flow's session, both corners
     - Routed
     - After the stage
   * - Setup WNS (SS, 1.2 GHz)
     - -5.5 ps
     - +6.2 ps (3 cells resized)
   * - Hold WNS (FF)
     - +3.7 ps
     - +14.6 ps (20 buffers)
   * - Endpoints under 14 ps of hold
     - 21
     - 0

44 nets were routed again, the clock network's wires came out unchanged, and six new wire shapes
stand at the default spacing from a ruled clock net (``5_4_hold_clearance.rpt``).

Sign-off
========

Recorded with ``--record`` (the partition of run grade-3 inside, whose own figures are
unchanged):

.. list-table::
   :header-rows: 1

   * - Figure
     - fpt_top (1.125 GHz)
     - fpt_top_1200 (1.2 GHz)
   * - Verdict
     - SIGNOFF PASS (29 passed)
     - SIGNOFF PASS (29 passed)
   * - Setup, SS
     - +64.5 ps
     - +9.0 ps
   * - Hold, FF
     - +14.6 ps
     - +14.6 ps
   * - Power (workload, TT, whole block)
     - 381.2 mW
     - 392.8 mW
   * - Static drop, VDD / VSS
     - 2.014% / 1.914%
     - 2.072% / 1.969%
   * - Summed with the partition (own check), VDD / VSS
     - 2.298% / 2.181%
     - 2.375% / 2.253%
   * - Cells placed and routed
     - 41,668
     - (same layout)

The top's hold now meets the +10 ps target at both grades, and the item has left
``signoff/pending``. Setup at 1.2 GHz fell from +14.7 to +9.0 ps (the path from m_axis_tready
above, through the hold buffers that its input needs).

Flat timing
===========

At 1.2 GHz (``FLAT_GRADE=_1200``), run in two pairs of sessions:

::

   fast shift 450.3 0.0 13.3 0.0 0
   fast func  181.8 0.0 13.3 0.0 0
   slow shift 157.7 0.0 29.5 0.0 0
   slow func   -3.2 -3.2 29.5 0.0 0

Hold at FF is +13.3 ps flat in both modes (the partition's own worst paths), so the crossing into
channel 4 that failed in run grade-4 passes. Setup fails at SS in functional mode by 3.2 ps, on the
same m_axis_tready path that the top's sign-off passes at +9.0 ps. Both launch the input at the
clock arrival of a register at the mean arrival (``at_mean_arrival``): sign-off on the top sees only
the top's own registers (``u_distribution/g_channel[3].sample_delay[3][1]``, 539 ps at SS), while
the flat session also counts the partitions' registers, whose clock arrives later, so the input
launches 12.2 ps later there. The item stays in ``signoff/pending``. Repair with that much more
setup margin on the top's inputs would close it; it has not been run. Flat timing at 1.125 GHz and
on the revised design did not run on this layout.

Pipeline run
============

A whole ``make signoff RELEASE_FLAGS=--record`` from a clean checkout of commit ``012494a`` started
on this layout's inputs. Commit ``e5f5cd5`` (the routed SDC for the hold stage) and ``7ad67df``
(four cores for each sign-off run) were pulled into its checkout while the partition was being
routed. It was stopped after the top's detailed routing, when the sign-off run above showed that
its hold stage read the wrong port budgets. Its times, on a machine that also ran this run's
other steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Done after
   * - Partition routed, views written
     - 31 min, 35 min
   * - Partition sign-off, both grades (side by side)
     - 54 min
   * - Revised partition routed; its sign-off runs
     - 52 min; 69 min
   * - Top placed, tree, global routing
     - 42 min, 50 min, 73 min
   * - Top routed (detailed routing 56 min)
     - 2 h 09 min

Its partition's sign-off figures equal run grade-3's, and its top's router reported the same
violation count as this run's top after its first iteration (1,195), so the flow repeats as far
as it was compared. Sign-off of the top takes about 55 minutes
per pair of runs at four to five cores each (this run), so a whole run would take about 4 hours
here, and about 6 h 20 min on a machine 1.58 times slower. No whole run has finished.
