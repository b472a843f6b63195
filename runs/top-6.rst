=======================================================================
The top's port skew and its V1 marker fixed at their causes (run top-6)
=======================================================================

Run rebuild-5 left the top failing two sign-off items at both grades and both revisions: the port
skew of the sample registers of channels 4 to 6 (45.1 ps against 44.4 and 41.7 ps) and one V1.S.2
marker among the collector's stage 2 clock gates. This run traced both, changed the flow at each
cause (commit ``2f2e7ac``) and built the top again from the tree to GDS.

It is not a clean build. It started from a copy of run rebuild-5's build folder: the routed
partitions of both revisions, their views and sign-off reports, and the top up to
``3_place.odb``. The top's tree, global and detailed routing, hold stage, GDS and the revised top's
GDS were made again, from 09:36 to 10:55 (detailed routing 32 min 40 s at 14 threads). Sign-off
then ran ``signoff run`` (without ``--release``) on the four top configurations, 7 cores each,
two at a time.

Port skew
=========

Cause
-----

Sign-off holds the registers on port paths (here 228 of clk_core: the 160 sample registers, the
sample-valid register and the output slice's 67) within 5% of the period of the mean clock
arrival of all 8,869 clk_core registers at SS. In run rebuild-5 the clock balance, to its raised
target of 563.7 ps, gave spine taps 8 and 11 one more BUFx2 each in its second pass for deficits of
10.7 and 12.3 ps, since it rounded each group's buffer count to the nearest. They ended 8 to 10 ps
past the target. Routing then made the trunk branch to taps 8 to 11 about 25 ps slower than the
placement estimate, while the mean came out 10 ps earlier than estimated: channel 4's sample
registers on tap 8 read +45.1 ps.

Fix
---

A balance group that holds a register on a port path (data input reached from an input port, or a
path start to an output port) rounds its buffer count down in both passes, so that it never ends
past the target (``flow/fpt_top/clock_balance.tcl``; the specification's floorplan section, "Clock
tree"). Every other group and the target stay as they were, so the collector's hold figures
stay.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - rebuild-5
     - top-6
   * - Port registers after the tree (placement estimate), offset from the mean
     - -7.1 to +12.3 ps
     - -13.8 to +6.8 ps
   * - Port registers routed, offset from the mean at SS (sign-off's sinks)
     - -14.4 to +45.1 ps
     - -23.7 (output slice) to +8.4 ps
   * - ``port_skew`` item, 1.125 / 1.2 GHz
     - FAIL (45.1 against 44.4 / 41.7 ps)
     - PASS (23.7 ps)
   * - Mean clk_core register arrival at SS
     - 551.3 ps
     - 544.4 ps

Routing did not slow one trunk branch this time. The new worst register is on the early side, in
the output slice, which rounded from +2.4 to -13.8 ps after the tree and came out 10 ps earlier
still after routing. At 1.2 GHz that leaves 18 ps of margin on the early side and 33 ps on the late side. No
routing rule on the trunk nets was tried, so a trunk branch that routes 25 ps slow, as in
rebuild-5, would still move the taps behind it by that much.

V1 marker
=========

Cause
-----

The marker sat at (246.56, 13.33) um. In rebuild-5's routed database the only cut within 0.25 um
was a router V1 on the clock pin net of clock gate
``u_collector/g_stage[2].u_stage/g_entry[1].u_gate/u_cell`` (ICGx8DC), 18.4 nm corner to corner from
one of the V1 cuts that the cell's own clock pin holds. ICGx8DC has 19 V1 shapes in its pins and
obstructions. The technology LEF gives the router only the 18 nm spacing between V1 cuts, while
the deck wants 23 nm corner to corner between cuts with M2 end-caps (V1.S.2).

A query session of our own (not committed) listed every router V1 and every V1 shape of the
placed cells' LEF, and every pair closer than 23 nm corner to corner. Rebuild-5's top had one such
pair, this one, among 80,313 router cuts; rebuild-5's partition of either revision had none among
86,005. The query measures distances only. It is no DRC check, and sign-off's deck stays the
judge.

Fix
---

For the top's detailed routing each V1 shape of every ICGx8DC gets a V1 obstruction 30 nm larger on
each side (the widest of the three corner rules), 2,090 in all, so that the router reaches the gates'
pins on their M2 shapes (``flow/fpt_top/v1_keepout.tcl``, set in ``flow/fpt_top/drt_pre.tcl``). The
hold stage routes with them too, and removes them before it writes ``6_1_fill.odb``.

Result
------

Detailed routing ended with 0 violations, as before. The query found no pair under 23 nm in the
routed top (79,490 router cuts). Sign-off's drc passes at both grades with no marker, on the
231 of 1,155 windows that it draws.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Figure
     - fpt_top
     - fpt_top_1200
   * - Sign-off, base design
     - SIGNOFF FAIL only on the two pending rows, which nothing fails under; every other check passes
     - the same
   * - Setup at SS
     - +90.1 ps
     - +34.6 ps
   * - Hold at FF
     - +13.1 ps
     - +13.1 ps
   * - Port skew
     - 23.7 ps (limit 44.4)
     - 23.7 ps (limit 41.7)
   * - Static drop, worst rail
     - 2.012%
     - 2.070%
   * - Power, workload at TT
     - 380.5 mW
     - 392.0 mW
   * - Cells placed and routed
     - 31,109
     - 31,109

Both runs failed only on the pending rows of ``signoff/pending``, with "nothing fails under the
pending row: remove the row", and the rows were removed in commit ``2f2e7ac``. The revised top
(the same layout with the revised partition's GDS) is in the section "Revised top" below.

Hold buffers of the top: 3,241 after the tree, 681 after global routing and 149 in the hold stage,
4,071 in all (rebuild-5: 3,059, 764 and 487, 4,310). SLVT is 9.5% (own check). The spare check
passes on all 207 spare and tie cells, and the hold stage's clock-wire comparison passes on its
output and fails on its bad input.

Revised top
===========

The revised top is the same layout with the revised partition's GDS streamed in (``make
top-eco``), beside rebuild-5's revised partition. Both configurations gave SIGNOFF PASS with
``signoff/pending`` empty, without ``--release``: ``fpt_top -D rev=-eco`` with setup +90.1 ps and
``fpt_top_1200 -D rev=-eco`` with setup +34.6 ps, hold +13.1 ps at FF, 31 checks passed each.

Flat timing
===========

``make flat-timing`` on this top and rebuild-5's base partition: FLAT TIMING PASS at 1.125 GHz, with
setup +67.9 ps (SS, functional) and hold +11.5 ps (FF, functional; +12.3 ps in shift mode).
At 1.2 GHz: FLAT TIMING PASS, setup +12.4 ps (SS, functional) and hold +11.5 ps. Rebuild-5's
layout had +22.4 ps there. The worst path runs from ``m_axis_tready`` to the clock gating check of
the output slice's main gate. That gate's group holds port registers, so the balance now rounds it
down: it arrives about 16 ps earlier against the mean than in rebuild-5 (-13.8 against +2.4 ps
after the tree), and the gating check's capture edge with it. The path still meets its budget.

Summed drop
===========

``scripts/ir_sum/ir_sum.tcl`` on rebuild-5's partition report and this run's top report (run on its own,
since the sign-off folders of this run are not ``build/signoff``): PASS at both grades, worst VDD
2.278% at 1.125 GHz and 2.353% at 1.2 GHz against 3%.

Not run
=======

The revised design's flat timing and summed drops on this layout, sign-off of the partitions
(unchanged from rebuild-5) and a whole ``make signoff``. The release run is still to be made.
