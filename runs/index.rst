====
Runs
====

Every run that decided something, newest last. Slack is at SS (setup) and FF (hold) with the flow's
constraints, 5% derate and the clock uncertainties. Before the clock tree, clocks are ideal, so hold
figures only show where hold buffers will go.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - place-1
     - fpt_channel
     - global placement
     - +113.4
     - 0
     - -14.4
     - not routed
     - not routed
     - 3,063 after the scan swap
     - `Partition placement <place-1.rst>`_
   * - place-1
     - fpt_top
     - global placement
     - +182.0
     - 0
     - -67.2
     - not routed
     - not routed
     - not recorded
     - `Top placement <place-1.rst>`_
   * - place-2
     - fpt_channel
     - global placement
     - +118.4
     - 0
     - -14.3
     - not routed
     - not routed
     - 3,382 after the scan swap
     - `Placement at TRACK_BINS = 24 <place-2.rst>`_
   * - place-2
     - fpt_top
     - global placement
     - +136.1
     - 0
     - -74.4
     - not routed
     - not routed
     - 4,772 placed
     - `Placement at TRACK_BINS = 24 <place-2.rst>`_
   * - bench-1
     - both
     - bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Bench, coverage and mutants <bench-mutants-1.rst>`_
   * - route-1 (run 3)
     - fpt_channel
     - GDS, views, sign-off
     - +77.2 at sign-off
     - 0
     - +11.6 at sign-off (FF)
     - 0 (M3 43%)
     - 0
     - 3,718
     - `Partition clock tree, routing and GDS <route-1.rst>`_
   * - route-1 (run 4)
     - fpt_channel
     - GDS
     - +77.8
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - not recorded
     - `Partition clock tree, routing and GDS <route-1.rst>`_
   * - route-2 (run A)
     - fpt_channel
     - GDS, sign-off
     - +76.2 at sign-off
     - 0
     - +10.5 at sign-off (FF)
     - 0
     - 0
     - 3,992
     - `Partition sign-off from make <route-2.rst>`_
   * - route-2 (run B)
     - fpt_channel
     - GDS, SIGNOFF PASS
     - +79.9 at sign-off
     - 0
     - +9.5 at sign-off (FF)
     - 0 (M3 43%)
     - 0
     - 3,734
     - `Partition sign-off from make <route-2.rst>`_
   * - top-1 (attempt 3)
     - fpt_top
     - GDS, sign-off without DRC
     - -25.3 at sign-off (shift), met in func
     - 0.05 ns (shift)
     - -91.1 at sign-off (SS), -84.7 (FF)
     - 0 (M4 17%)
     - 0 router violations, deck not finished
     - not recorded
     - `Top clock tree, routing and GDS, first <top-1.rst>`_
   * - top-2
     - fpt_top
     - GDS, whole sign-off
     - -62.4 at sign-off (SS func, one scan input), +17.5 at global route
     - 0.06 ns (SS func)
     - -8.7 at sign-off (FF, 5 endpoints)
     - 0 (M4 18%)
     - 0 router violations, deck passed
     - 5,513 (cell area of the top's own cells)
     - `Top with its own clock trunk, routing, GDS and timing ECO <top-2.rst>`_
   * - rebuild-1
     - fpt_channel
     - GDS, whole sign-off (make signoff)
     - +83.0 at sign-off
     - 0
     - +10.4 at sign-off (FF)
     - 0
     - 0 router violations, deck passed
     - 3,733
     - `Whole rebuild and sign-off from a clean checkout <rebuild-1.rst>`_
   * - rebuild-1
     - fpt_top
     - GDS, whole sign-off (make signoff)
     - +30.0 at sign-off
     - 0
     - -1.2 at sign-off (FF, 1 endpoint)
     - 0
     - 0 router violations, deck passed
     - 5,533
     - `Whole rebuild and sign-off from a clean checkout <rebuild-1.rst>`_
   * - route-3
     - fpt_channel
     - GDS, SIGNOFF PASS
     - +53.2 at sign-off
     - 0
     - +10.0 at sign-off (FF)
     - 0
     - 0 router violations, deck passed
     - 3,734
     - `Partition from a clean checkout with a fanout limit <route-3.rst>`_
   * - top-3
     - fpt_top
     - GDS, sign-off without drc, then hold by Vt
     - +58.4 at sign-off
     - 0
     - -1.1 at sign-off (FF, 1 endpoint); +0.6 after the Vt swap
     - 0
     - 0 router violations, deck not run
     - not recorded
     - `Top: hold at global route, far clock leaves, hold by Vt <top-3.rst>`_
   * - top-4
     - fpt_top
     - GDS, sign-off of slack, clocks, electrical, routing and lvs
     - +71.5 at sign-off
     - 0
     - +3.1 at sign-off (FF)
     - 0
     - 0 router violations, deck not run
     - not recorded
     - `Top: hold at global route, far clock leaves, hold by Vt <top-3.rst>`_
   * - rebuild-2
     - fpt_channel
     - GDS, SIGNOFF PASS (make signoff)
     - +53.2 at sign-off
     - 0
     - +10.0 at sign-off (FF)
     - 0
     - 0 router violations, deck passed
     - 3,734
     - `Second whole rebuild and sign-off from a clean checkout <rebuild-2.rst>`_
   * - rebuild-2
     - fpt_top
     - GDS, whole sign-off (make signoff)
     - +69.8 at sign-off
     - 0
     - +5.5 at sign-off (FF)
     - 0
     - 0 router violations, deck passed
     - 5,559
     - `Second whole rebuild and sign-off from a clean checkout <rebuild-2.rst>`_
   * - top-5
     - fpt_top
     - GDS, whole sign-off (SIGNOFF OPEN: power, ir, record)
     - +44.4 at sign-off
     - 0
     - +10.0 at sign-off (FF)
     - 0
     - 0 router violations, deck passed
     - 5,616
     - `Top: long wires split after global routing <top-5.rst>`_
   * - rebuild-3
     - fpt_channel
     - GDS, SIGNOFF PASS (make signoff)
     - +53.2 at sign-off
     - 0
     - +10.0 at sign-off (FF)
     - 0
     - 0 router violations, deck passed
     - 3,734
     - `Third whole rebuild and sign-off from a clean checkout <rebuild-3.rst>`_
   * - rebuild-3
     - fpt_top
     - GDS, whole sign-off (make signoff; SIGNOFF OPEN: power, ir, record)
     - +44.4 at sign-off
     - 0
     - +10.0 at sign-off (FF)
     - 0
     - 0 router violations, deck passed
     - 5,616
     - `Third whole rebuild and sign-off from a clean checkout <rebuild-3.rst>`_
   * - bench-clamps-1
     - both
     - bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Bench run for the tracker's clamps <bench-clamps-1.rst>`_
   * - bench-eco-1
     - both, revised design
     - bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Bench of the revised design <bench-eco-1.rst>`_
   * - rebuild-4
     - fpt_channel
     - GDS, whole sign-off (make signoff; SIGNOFF PASS)
     - +53.2 at sign-off
     - 0
     - +10.0 at sign-off (FF)
     - 0
     - 0 router violations, deck passed
     - 3,734
     - `Fourth whole rebuild: SIGNOFF PASS at both levels <rebuild-4.rst>`_
   * - rebuild-4
     - fpt_top
     - GDS, whole sign-off (make signoff; SIGNOFF PASS; top-6 before it: ir open at 2.65%)
     - +44.4 at sign-off
     - 0
     - +10.0 at sign-off (FF)
     - 0
     - 0 router violations, deck passed
     - 5,616
     - `Fourth whole rebuild: SIGNOFF PASS at both levels <rebuild-4.rst>`_
   * - eco-1
     - fpt_channel-eco
     - GDS, SIGNOFF PASS (layout ECO on rebuild-3's partition)
     - +53.5 at sign-off
     - 0
     - +9.1 at sign-off (FF)
     - 0
     - 0 router violations, deck passed
     - 3,734
     - `Layout ECO of the revised partition <eco-1.rst>`_
   * - eco-1
     - fpt_top-eco
     - GDS, whole sign-off (SIGNOFF FAIL: ir on the base top's old grid, record)
     - +44.4 at sign-off
     - 0
     - +10.0 at sign-off (FF)
     - 0
     - 0 router violations, deck passed
     - 5,616
     - `Layout ECO of the revised partition <eco-1.rst>`_
   * - eco-2
     - fpt_channel-eco
     - GDS, SIGNOFF PASS (layout ECO on rebuild-4's partition)
     - +53.5 at sign-off
     - 0
     - +9.1 at sign-off (FF)
     - 0
     - 0 router violations, deck passed
     - 3,734
     - `Layout ECO on the base of run rebuild-4 <eco-2.rst>`_
   * - eco-2
     - fpt_top-eco
     - GDS, SIGNOFF PASS (after a first run that failed record only)
     - +44.4 at sign-off
     - 0
     - +10.0 at sign-off (FF)
     - 0
     - 0 router violations, deck passed
     - 5,616
     - `Layout ECO on the base of run rebuild-4 <eco-2.rst>`_
   * - release-1
     - fpt_channel
     - GDS, release 1.0 (make signoff at the release bars; SIGNOFF PASS)
     - +53.2 at sign-off
     - 0
     - +10.0 at sign-off (FF)
     - 0
     - 0 router violations, deck passed
     - 3,734
     - `Release 1.0: both revisions built and signed off in one run <release-1.rst>`_
   * - release-1
     - fpt_top
     - GDS, release 1.0 (SIGNOFF PASS)
     - +44.4 at sign-off
     - 0
     - +10.0 at sign-off (FF)
     - 0
     - 0 router violations, deck passed
     - 5,616
     - `Release 1.0: both revisions built and signed off in one run <release-1.rst>`_
   * - release-1
     - fpt_channel-eco
     - GDS, release 1.0 (layout ECO in the same run; SIGNOFF PASS)
     - +53.5 at sign-off
     - 0
     - +9.1 at sign-off (FF)
     - 0
     - 0 router violations, deck passed
     - 3,734
     - `Release 1.0: both revisions built and signed off in one run <release-1.rst>`_
   * - release-1
     - fpt_top-eco
     - GDS, release 1.0 (SIGNOFF PASS)
     - +44.4 at sign-off
     - 0
     - +10.0 at sign-off (FF)
     - 0
     - 0 router violations, deck passed
     - 5,616
     - `Release 1.0: both revisions built and signed off in one run <release-1.rst>`_
   * - grade-1
     - fpt_channel
     - GDS at 833.3 ps (1.2 GHz grade), signed off at both grades but for hold
     - +48.1 (1.2 GHz), +103.7 (1.125 GHz) at sign-off
     - 0
     - +7.6 at sign-off (FF)
     - 0
     - 0 router violations, deck passed
     - 3,742
     - `Both levels at 833.3 ps <grade-1.rst>`_
   * - grade-1
     - fpt_top
     - GDS at 833.3 ps on grade-1's partition, 1.2 GHz sign-off run
     - +41.6 at sign-off (1.2 GHz)
     - 0
     - +1.3 at sign-off (FF)
     - 0
     - 0 router violations, 1 deck marker (V1.S.2)
     - 5,630
     - `Both levels at 833.3 ps <grade-1.rst>`_
   * - grade-2
     - fpt_channel
     - GDS, hold margin at the register files
     - +37.0 at sign-off (1.2 GHz)
     - 0
     - +8.5 at sign-off (FF)
     - 0
     - 0 router violations, deck passed
     - 3,749
     - `Partition hold margins <grade-2.rst>`_
   * - grade-3
     - fpt_channel
     - GDS, hold margin at the inputs as well; SIGNOFF PASS at both grades (recorded)
     - +38.0 (1.2 GHz), +93.5 (1.125 GHz) at sign-off
     - 0
     - +13.3 at sign-off (FF)
     - 0
     - 0 router violations, deck passed
     - 3,755
     - `Partition hold margins <grade-2.rst>`_
   * - eco-3
     - fpt_channel-eco
     - GDS, layout ECO on grade-3's partition; SIGNOFF PASS at both grades (recorded)
     - +37.9 at sign-off (1.2 GHz)
     - 0
     - +13.3 at sign-off (FF)
     - 0
     - 0 router violations, deck passed
     - 3,755
     - `The ECO leaves every untouched wire as it was <eco-3.rst>`_
   * - bench-eco-2
     - fpt_channel-eco
     - mutants only, patience = 3
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
     - `The revised partition's dividing mutant with patience <bench-eco-2.rst>`_
   * - grade-4
     - fpt_top
     - GDS at 833.3 ps, 25 ps hold margin and 10 ps more at the inputs; SIGNOFF PASS at both grades (recorded)
     - +14.7 (1.2 GHz), +70.2 (1.125 GHz) at sign-off
     - 0
     - +3.5 at sign-off (FF), under the +10 ps target
     - 0
     - 0 router violations, deck passed
     - 6,358
     - `The top at 833.3 ps with more hold margin <grade-4.rst>`_
   * - grade-5
     - fpt_top
     - GDS at 833.3 ps on the derated partition views, with the hold stage on the routed top; SIGNOFF PASS at both grades (recorded)
     - +9.0 (1.2 GHz), +64.5 (1.125 GHz) at sign-off
     - 0
     - +14.6 at sign-off (FF)
     - 0
     - 0 router violations, deck passed
     - 6,360
     - `Derated partition views and hold repair on the routed top <grade-5.rst>`_
   * - speed-1
     - fpt_channel, fpt_top
     - detailed routing at 6 threads; four top sign-off runs side by side
     - not timed
     - not timed
     - not timed
     - not changed
     - same database as at 8 threads
     - not changed
     - `Threads for detailed routing, and sign-off runs side by side <speed-1.rst>`_
   * - grade-6
     - fpt_top
     - GDS at 833.3 ps, the hold stage repairing the inputs' setup 15 ps beyond their budgets; SIGNOFF PASS at both grades, both revisions (recorded); flat timing passes at both grades, both revisions
     - +22.5 (1.2 GHz), +78.0 (1.125 GHz) at sign-off; +10.2 flat (1.2 GHz)
     - 0
     - +14.6 at sign-off (FF), +13.3 flat
     - 0
     - 0 router violations, deck passed
     - 6,360
     - `Setup margin on the top's inputs for flat timing <grade-6.rst>`_
   * - release-2
     - all eight configurations
     - whole make signoff from commit d35222f; stopped after 3 h 06 min (top views step, full disk); six configurations SIGNOFF PASS at the release bars
     - as grade-3 and grade-6
     - 0
     - as grade-3 and grade-6
     - 0
     - 0 router violations, deck passed (six runs)
     - as grade-3 and grade-6
     - `Release 1.1: the first whole run, stopped by a full disk <release-2.rst>`_
   * - release-3
     - all eight configurations
     - whole make signoff from commit ab1b0ca, 3 h 33 min; all eight configurations SIGNOFF PASS at the release bars, every own check passed
     - as grade-3 and grade-6
     - 0
     - as grade-3 and grade-6
     - 0
     - 0 router violations, deck passed (eight runs)
     - as grade-3 and grade-6
     - `Release 1.1: both revisions at both grades signed off in one run <release-3.rst>`_
   * - speed-2
     - fpt_top, both grades
     - the base top's pair of sign-off runs again on run release-3's build at 7 cores a run: 41 min with the flat timing beside it from the start (0.4 GB of memory left), 39 min with the flat timing 10 min later (27.7 GB at most); both SIGNOFF PASS
     - as grade-6
     - 0
     - as grade-6
     - 0
     - deck passed
     - as grade-6
     - `The tops' sign-off pair at seven cores a run <speed-2.rst>`_
   * - spares-1
     - fpt_channel
     - GDS with 48 clusters of spare cells (408 spares, 24 of them flops on the chains), placed after global placement; SIGNOFF PASS at both grades, not recorded
     - +42.3 (1.2 GHz), +97.8 (1.125 GHz) at sign-off
     - 0
     - +11.5 at sign-off (FF)
     - 0
     - 0 router violations, deck passed
     - 3,804
     - `Spare cells in the partition <spares-1.rst>`_
   * - hold-1
     - fpt_top
     - global routing from run grade-6's placement, with the chains ordered again by clock leaf after the tree, the clock balance target raised to the latest group within 70 ps, and a hold margin of 14 ps: 3,333 hold buffers against 15,145
     - +11.0 (flow, 1.2 GHz)
     - 0
     - +14.0 (flow)
     - 0
     - not routed
     - not recorded
     - `Hold buffers of the top at their causes <hold-1.rst>`_
   * - eco-4
     - fpt_channel
     - the revised partition as a metal-only change on run spares-1's base: four AND2x2 spares taken, 0 cells added, moved, removed or resized, 13 nets rerouted, one of them again in a session of its own to keep the trunk's spacing; frozen (with base_layers) and equiv pass
     - +608.0 on the new paths (WC, before extraction)
     - 0
     - +16.5 on the new paths (BC, before extraction)
     - 0
     - 0 router violations
     - as spares-1
     - `The revised design as a metal-only change <eco-4.rst>`_
   * - rebuild-5
     - all eight configurations
     - whole make signoff --record from commit 595bca7 with release 1.2's design; partition SIGNOFF PASS at both grades; top SIGNOFF FAIL at both grades on port skew (45.1 ps) and one DRC marker; 4,310 hold buffers at the top
     - +42.3 / +97.8 (partition), +22.4 / +77.9 (top) at sign-off
     - 0
     - +11.5 (partition), +12.8 (top) at FF
     - 0
     - one V1.S.2 marker at the top
     - 3,804 (partition), 5,624 (top)
     - `Release 1.2's layouts built and recorded <rebuild-5.rst>`_
   * - top-6
     - fpt_top, both grades and revisions
     - the top built again from the tree on rebuild-5's placement with the port groups' balance rounded down and a V1 keep-out around the clock gates' cuts; port skew 23.7 ps (45.1 before), no DRC marker; 4,071 hold buffers
     - +34.6 / +90.1 at sign-off
     - 0
     - +13.1 at FF
     - 0
     - 0 router violations, no drc marker
     - 5,596
     - `The top's port skew and its V1 marker fixed at their causes <top-6.rst>`_
   * - release-4
     - all eight configurations
     - whole make signoff from commit 05d4a92, 3 h 22 min; all eight configurations SIGNOFF PASS at the release bars, every own check passed; 4,079 hold buffers at the top
     - +42.3 / +97.8 (partition), +32.1 / +87.6 (top) at sign-off
     - 0
     - +11.5 (partition), +13.2 (top) at FF
     - 0
     - 0 router violations, deck passed (eight runs)
     - 3,804 (partition), 5,597 (top)
     - `Release 1.2: both revisions at both grades signed off in one run <release-4.rst>`_
   * - repeat-1
     - fpt_top
     - the tree stage's scan reorder removes its link buffers in name order; two builds from run release-4's placement through the tree, global routing and two passes of detailed routing gave byte-identical routed databases
     - not timed
     - not timed
     - not timed
     - 0
     - two passes only
     - not read
     - `The top's layout made repeatable <repeat-1.rst>`_
   * - top-7
     - fpt_top, both grades and revisions
     - the main line's top after release 1.2, with the scan reorder in name order, built from the tree on release-4's placement; the tree stage and the router's first passes repeat run repeat-1 exactly; 4,076 hold buffers; base and revised tops SIGNOFF PASS at the release bars at both grades
     - +31.8 / +87.3 at sign-off
     - 0
     - +12.6 at FF
     - 0
     - 0 router violations, no drc marker
     - 5,596
     - `The main line's top with the repeatable tree stage <top-7.rst>`_
   * - release-5
     - all eight configurations
     - whole make signoff from commit 55faa62 (the hclk side mended, the top laid out again); the four partition configurations SIGNOFF PASS at the release bars; the base top fails only its record check at both grades (excepted endpoints 2,460, recorded 2,458), so make did not start the revised tops' sign-off; run by hand after the record's renewal, the revised tops gave SIGNOFF PASS at the release bars at both grades; 3,271 hold buffers at the top
     - +42.3 / +97.8 (partition), +10.7 / +66.2 (top) at sign-off
     - 0
     - +11.5 (partition), +11.6 (top) at FF
     - 0
     - 0 router violations, deck passed (six runs)
     - 3,804 (partition), 5,607 (top)
     - `Release run of the mended hclk side: the base tops fail only their record <release-5.rst>`_
   * - release-6
     - all eight configurations
     - whole make signoff from a clean checkout of cfb3169 on a machine slowed by the host (top GDS after 4 h 26 min); the four partition configurations and the base top at both grades SIGNOFF PASS at the release bars, with run release-5's figures to the printed digit; make stopped by hand after the base tops' sign-off and flat timing, before the revised tops' sign-off; the revised design's flat timing at 1.2 GHz run by hand passes; 3,271 hold buffers at the top
     - +42.3 / +97.8 (partition), +10.7 / +66.2 (top) at sign-off
     - 0
     - +11.5 (partition), +11.6 (top) at FF
     - 0
     - 0 router violations, deck passed (six runs)
     - 3,804 (partition), 5,607 (top)
     - `Release run of commit cfb3169: the base tops pass, the revised tops' turn not reached <release-6.rst>`_
   * - fix-1
     - fpt_top (both revisions), partitions' sign-off
     - the hclk reset change (commits f3cb6c8, b61c522) as an ECO on run release-6's routed top: a flop and a tie cell in place of fill, five spare gates, 16 nets routed again; base tops pass 28 checks and fail levels (partition reports older than the RTL change) and record (2,464 excepted endpoints, 4 more from the new flop); revised tops pass 27 and fail power, ir, levels (revised partition's report missing) and record; all four partition configurations SIGNOFF PASS; flat timing of both revisions at both grades passes
     - +10.7 / +66.2 (top) at sign-off
     - 0
     - +13.1 (top) at FF
     - 0
     - 0 router violations, deck passed (base tops)
     - 5,607 (top)
     - `The hclk reset change as an ECO on run release-6's routed top, and its sign-off runs <fix-1.rst>`_
   * - release-7
     - all eight configurations
     - rebuild of both revisions at both levels from a clean checkout of edef4d0 on a new machine, with the same layouts as runs release-6 and fix-1 byte for byte; make built everything and signed off the partitions, then the tops' count of excepted endpoints was renewed with --record (2,464) and the four tops signed off with make's targets; all eight configurations SIGNOFF PASS at the release bars and every own check of both revisions passes; not one make signoff; 3,271 hold buffers at the top
     - +42.3 / +97.8 (partition), +10.7 / +66.2 (top) at sign-off
     - 0
     - +11.5 (partition), +13.1 (top) at FF
     - 0
     - 0 router violations, deck passed (eight runs)
     - 3,804 (partition), 5,607 (top)
     - `Release run of commit edef4d0: all eight configurations signed off <release-7.rst>`_
