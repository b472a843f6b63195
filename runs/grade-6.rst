====================================================================
Setup margin on the top's inputs for flat timing (run grade-6)
====================================================================

Run grade-5 closed the top's hold and left one miss: flat timing at 1.2 GHz read -3.2 ps at SS in
functional mode from ``m_axis_tready`` into the output slice's clock gate
(``u_collector/u_output/u_slice/u_main_gate``), a path that the top's sign-off passed at +9.0 ps.
Its cause is the port budget's reference: an input launches at the clock arrival of the register
nearest the mean arrival (``at_mean_arrival``), which the top's sign-off takes over the top's own
registers, since it reads the partitions as views, and flat timing over the partitions' registers
too. Those sit later on the tree, so flat timing launches the input 12.2 ps later at SS. This run
is the flat-timing target's second attempt: the top's hold stage repairs the inputs' setup against
budgets that much later.

The change
==========

``flow/fpt_top/hold_eco.sdc``, read by the hold stage (``flow/fpt_top/hold_eco.tcl``) after the
flow's constraints, sets the ``-max`` input delays of the sample bus, ``m_axis_tready`` and the
AHB-Lite inputs 15 ps later than ``ports.sdc`` does (12.2 ps and some margin). The stage repairs
setup with 5 ps of margin against them, then hold with 14 ps, and before its report it reads the
file again with no offset, which gives back the flow's budgets. The ``-min`` budgets are not
touched, so hold is judged as before.

The path carries five hold buffers from the flow's repair after global routing, and sign-off read
106 ps of hold slack at FF on it (run grade-5), so the setup repair may now also remove buffers.
The stage allows that only for buffers off the clock network, and routes the remaining net of
each removed buffer again. In this run the repair removed none, so that branch of the stage has
not run yet.

The stage on run grade-5's routed top
=====================================

The stage ran again on run grade-5's ``5_route.odb`` (commit ``8bcc1cb``'s stage; the stages
before it are those of run grade-5). Its session, on the routed parasitics, SS for setup and FF
for hold at 833.3 ps:

.. list-table::
   :header-rows: 1

   * - Flow's session
     - Routed
     - After the stage
   * - Setup WNS on the flow's budgets
     - -5.5 ps
     - +19.6 ps
   * - Setup WNS with the inputs 15 ps later
     - -20.5 ps
     - +5.1 ps
   * - Hold WNS (FF)
     - +3.7 ps
     - +14.6 ps
   * - Endpoints under 14 ps of hold
     - 21
     - 0

The setup repair resized seven cells (two to a larger size, five to a faster threshold voltage)
on the m_axis_tready path and removed no buffer; the hold repair then added 20 cells. Five cells
differ in size at the end, 48 nets were routed again with 0 violations, the clock network's wires
came out unchanged, and six new wire shapes stand at the default spacing from a ruled clock net
(``5_4_hold_clearance.rpt``).

Sign-off
========

All four top configurations were run on this layout with ``--record``, side by side at four cores
each (run speed-1). ``fpt_top``'s run lost a routing-rule session to the kernel's out-of-memory
killer and ended with an error in its ``routing`` check, so it was run again alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - fpt_top
     - fpt_top_1200
     - fpt_top-eco
     - fpt_top_1200-eco
   * - Verdict
     - SIGNOFF PASS (29 passed), run again
     - SIGNOFF PASS (29 passed)
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup, SS
     - +78.0 ps
     - +22.5 ps
     - +78.0 ps
     - +22.5 ps
   * - Hold, FF
     - +14.6 ps
     - +14.6 ps
     - +14.6 ps
     - +14.6 ps
   * - Power (workload, TT, whole block)
     - 381.2 mW
     - 392.8 mW
     - 381.3 mW
     - 392.8 mW
   * - Static drop, VDD / VSS
     - 2.014% / 1.914%
     - 2.072% / 1.969%
     - 2.014% / 1.914%
     - 2.073% / 1.969%
   * - Summed with the partition (own check), VDD / VSS
     - 2.298% / 2.181%
     - 2.375% / 2.253%
     - 2.298% / 2.181%
     - 2.375% / 2.253%
   * - Cells placed and routed
     - 41,668
     - (same layout)
     - 0 added, 0 moved
     - 0 added, 0 moved

The worst setup path at 1.2 GHz is still ``m_axis_tready`` into the output slice's clock gate, now
at +22.5 ps (+9.0 ps in run grade-5); next come ``u_collector/g_stage[4].u_stage/u_slice/out_valid``
into its slice's clock gate (+35.4 ps) and ``east_reset_n`` into channel 7's overrun counter's
clock gate (+42.3 ps). The revised top is the same layout with the revised partition, so its
figures follow the base top's.

Flat timing
===========

Both grades and both revisions, four sessions each (``make flat-timing``, ``flat-timing-1200``,
``flat-timing-eco`` and ``flat-timing-1200-eco`` on this layout), times in ps::

   grade      revision  corner mode   setup WNS  hold WNS  unconstrained
   1.2 GHz    base      slow   func        10.2      29.5  0
   1.2 GHz    base      slow   shift      157.7      29.5  0
   1.2 GHz    base      fast   func       186.6      13.3  0
   1.2 GHz    base      fast   shift      450.3      13.3  0
   1.125 GHz  base      slow   func        65.7      29.5  0
   1.125 GHz  base      slow   shift      157.7      29.5  0
   1.125 GHz  base      fast   func       242.1      13.3  0
   1.125 GHz  base      fast   shift      450.3      13.3  0
   1.2 GHz    revised   slow   func        10.3      29.5  0
   1.2 GHz    revised   slow   shift      157.7      29.5  0
   1.2 GHz    revised   fast   func       186.7      13.3  0
   1.2 GHz    revised   fast   shift      450.4      13.3  0
   1.125 GHz  revised   slow   func        65.8      29.5  0
   1.125 GHz  revised   slow   shift      157.7      29.5  0
   1.125 GHz  revised   fast   func       242.2      13.3  0
   1.125 GHz  revised   fast   shift      450.4      13.3  0

All four pass (``FLAT TIMING PASS``), with no setup or hold violation, no unconstrained endpoint and
hold at FF at least +13.3 ps, above the +10 ps target. The worst setup path at 1.2 GHz is the same
``m_axis_tready`` path, now +10.2 ps flat against +22.5 ps at the top's sign-off (12.3 ps apart,
as the budgets' reference predicts); next come the collector's stage-4 slice (+35.3 ps) and the
accumulator's add in each partition (+38.0 ps). So the flat-timing target is met at both grades
and both revisions, and its row has left ``signoff/pending``.

Picture
=======

``runs/images/fpt_top_grade6_floorplan.png`` (``make top-floorplan-image`` on this run's routed
top) shows the top without its supply layers: the eight partitions with their register-file
columns, and the spine with the clock trunk. It is the README's picture.
