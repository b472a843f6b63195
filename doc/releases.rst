========
Releases
========

A release of Cerussite-FPT is one commit from which a single ``make signoff``, started from a
clean checkout with an empty ``build/``, builds both levels of both revisions, writes their
hand-off views and gives SIGNOFF PASS at the release bars (``signoff run --release``) on every
configuration, with the locked limits compared. Every own check must pass in the same run and
fail on its bad input. Each release run has its own record among the `runs <../runs/index.rst>`_,
with its stage times, its sign-off lines and the figures of each configuration.

The release run
===============

``make signoff`` rebuilds the partition, its timing views (one corner per session, with the
on-chip variation derates in their input checks) and then the top from the RTL of commit
``cfb3169`` (``eco/top_layout.patch``). The top's hold stage repairs setup and hold on the routed
database, and its last stage puts the register file's ``first_n`` change onto it as an ECO
(``make top-fix``), which sign-off compares with the synthesis of ``rtl/``. For the revised design it patches the sources,
synthesizes the patched RTL, builds the revised partition from the base's spare cells as a metal-only change, and writes the
revised partition's views and the revised top's GDS and views. The hand-off views of both
revisions go to ``build/handoff/base/`` and ``build/handoff/eco/`` (GDS, LEF, Liberty at WC, TC
and BC, netlist, SPEF and the SDC of each mode at each grade). It then runs
``signoff run --release`` on all eight configurations (``fpt_channel``, ``fpt_top``,
``fpt_channel_1200``, ``fpt_top_1200``, and each with ``-D rev=-eco``) and our own checks on
both revisions, each also on its bad input.

The steps form one make graph that runs ``SIGNOFF_JOBS`` (8) steps at a time. The top's layout
is the longest path. The revised partition, the partition's sign-off runs and its own checks
start once the partition is routed, and run beside the top's layout at a lower priority. The
layout steps keep their thread counts (8 for the flow, 4 for the ECO stage), except detailed
routing at both levels, which takes 14 (``ROUTE_CORES``). This is safe because the router gives
the same wires at every thread count tried (6, 8 and 14, see runs speed-1, release-2 and
release-3). The partition's sign-off runs use 4 cores each (``SIGNOFF_CORES``) and the tops' 7
(``SIGNOFF_TOP_CORES``). The tops' runs go two at a time, since four side by side took the
machine out of memory (run speed-1), and the flat timing beside each pair waits until the pair
has run 10 minutes (``FLAT_HOLD_S``), past its peak of memory (run speed-2).

``make signoff RELEASE_FLAGS=--record`` runs the same and writes the figures to
``runs/signoff.csv``, which a release run compares its own figures with. Results go to
``build/``, which may be a link to a cache folder. Outside the project's usual place the lock
check finds no locked copy to compare and reports N/A.

Release 1.0, with four configurations, took 2 h 46 min (run release-1). Release 1.1, with eight,
took 3 h 33 min (run release-3), and release 1.2 took 3 h 22 min (run release-4). Runs release-5 and
release-6 of the main line ran on a slower machine and did not end as one run: run release-5's
base tops' sign-off ended after 5 h 2 min, and run release-6's after 5 h 57 min, while the host
took up to 28% of the cores' time. On a faster machine, run release-7 had the top's GDS after
2 h 12 min and the base tops signed off after 3 h 17 min. Where that time
goes is in the stage times of the records "Release 1.1: both revisions at both grades signed off
in one run" and "Release 1.2: both revisions at both grades signed off in one run".

The main line after release 1.2
===============================

The main line differs from release 1.2 in three ways, all at the top level:

- The top's tree stage removes the scan link buffers in name order
  (``flow/fpt_top/scan_reorder.tcl``). It removed them in the order of their object handles,
  which follows memory addresses, so the database's object numbers, and with them detailed
  routing's tracks, changed from one build to the next, and run release-4's routed top differed
  from run top-6's. Two builds of the top from run release-4's placement, through the tree,
  global routing and two passes of detailed routing, wrote byte-identical routed databases (run
  repeat-1), and a third build repeated them (run top-7).
- The RTL of commit ``55faa62`` mends two faults of the top's hclk side: STATUS shows clk_core in
  reset together with pending and without the snapshot fields, and an illegal access in the
  first hclk cycle after ``hresetn`` gets the two-cycle ERROR. The bench's runs reset_hold and
  reset_traffic pass at both levels and in both revisions. The partition's RTL is unchanged, and
  the top is a new layout. The change adds two endpoints under the top's exceptions, 2,460 in
  all.
- Commits ``f3cb6c8`` and ``b61c522`` keep ``hreadyout`` high, ``hresp`` low and every write off
  at each hclk edge while ``hresetn`` is low, from ``in_reset``, a flop beside the hclk reset
  synchronizer's chain. The top is still laid out from the RTL of commit ``cfb3169``, and the
  change goes onto its routed database as an ECO stage: the flop and a tie cell in place of two
  fill cells, and five spare gates (runs fix-1 and release-7). It adds the flop's set pin under
  the two exceptions of ``hresetn`` in both modes, 2,464 excepted endpoints in all, which
  ``runs/signoff.csv`` holds.

Before the third change, commit ``cfb3169`` had SIGNOFF PASS at the release bars on all eight
configurations, from two whole release runs of the same RTL, flow, scripts and limits, neither
of which ended as one run:

- Run release-6 (commit ``cfb3169``) gave SIGNOFF PASS on the four partition configurations and
  on the base top at both grades, and every own check of the base design passed and failed on
  its bad input. The revised design's flat timing at 1.2 GHz, run beside it by hand with make's
  script and inputs, passed too. make was stopped by hand before the revised tops' sign-off had
  ended, since the whole run would not have ended within the session.
- Run release-5 (commit ``55faa62``) gave SIGNOFF PASS on the revised top at both grades on its
  own layout, after the count of excepted endpoints in ``runs/signoff.csv`` was renewed from its
  tops. Its base top had failed only the ``record`` check, on that count.

Run release-6's base top has run release-5's sign-off figures to the printed digit, and its layout
picture is the same file byte for byte. On the machine of both runs, a whole run takes longer
than a session (section "The release run" above).

With the third change, run release-7 rebuilt both levels of both revisions from a clean checkout
of commit ``edef4d0`` and gave SIGNOFF PASS at the release bars on all eight configurations, and
every own check of both revisions passed and failed on its bad input. make built the layouts
and hand-off views and signed off the partitions, and the tops' sign-off and own checks ran
afterwards with make's own targets, once ``signoff run --only exceptions --record`` on the four
tops had renewed their count of excepted endpoints. So the main line is signed off, but it is
not a release: no single ``make signoff`` of it has run. The commit that records run release-7
adds only the record file and documents to ``edef4d0``.

Release 1.2
===========

Release 1.2 is commit ``05d4a92``, and its release run is run release-4. Run release-4 gave
SIGNOFF PASS at the release bars on all eight configurations, and every own check passed and
failed on its bad input. Its targets table for each grade and revision is below. The
figures of each configuration, the stage times and the comparison of the top's views with
release 1.1's are in the record "Release 1.2: both revisions at both grades signed off in one
run". The release changes the following against release 1.1:

- Both levels carry spare cells: in the partition 384 spare gates, 24 spare flops and 48 tie
  cells, at the top 184 spare gates and 23 tie cells. They are placed and fixed right after global
  placement, before the tree (specification, section "Spare cells"; run spares-1).
- The revised design is a metal-only change. ``make eco`` wires four AND2 spares of the routed
  base partition to the background mask registers, and adds, moves, removes and resizes no cell.
  The revised configurations' ``[frozen]`` table keeps ``base_layers`` (runs eco-4 and
  rebuild-5).
- The top's hold repair was fixed at its causes: scan chains in clock leaf order, the clock
  arrival at the port registers, and the flow's hold margin. The top went from 15,165 hold
  buffers to 4,079 (runs hold-1, rebuild-5 and release-4).
- The port registers' balance groups round their buffer count down, and a V1 keep-out around
  the clock gates' own cuts holds the router off them (run top-6).
- The top's views carry the on-chip variation derates in their input checks (commit
  ``0e80821``).

Release 1.2 missed its own target of about 3 h for a whole run by 22 minutes. It took 3 h 22 min
here, which scales to about 5 h 19 min on a machine 1.58 times slower.

Release 1.2 targets and results
-------------------------------

Figures from run release-4 (commit ``05d4a92``), read from each configuration's sign-off report
and our own checks. Setup is read at SS and hold at FF. Timing figures through a register file
rest on its typical-only view and are estimates. One layout of each revision serves both grades.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Base, 1.125 GHz
     - Base, 1.2 GHz
     - Revised, 1.125 GHz
     - Revised, 1.2 GHz
   * - Partition sign-off
     - SIGNOFF PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - Partition setup / hold
     - no violation
     - +97.8 / +11.5 ps
     - +42.3 / +11.5 ps
     - +97.7 / +11.4 ps
     - +42.2 / +11.4 ps
   * - Partition static drop, worst rail
     - 0.5%
     - 0.266%
     - 0.283%
     - 0.266%
     - 0.283%
   * - Partition power (workload, TT)
     - recorded
     - 45.6 mW
     - 47.0 mW
     - 45.6 mW
     - 47.0 mW
   * - Top sign-off
     - SIGNOFF PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - Top setup / hold
     - hold at least +10 ps
     - +87.6 / +13.2 ps
     - +32.1 / +13.2 ps
     - +87.6 / +13.2 ps
     - +32.1 / +13.2 ps
   * - Top port skew
     - 5% of the period
     - 23.2 ps
     - 23.2 ps
     - 23.2 ps
     - 23.2 ps
   * - Top static drop, worst rail
     - 2.5%
     - 2.012%
     - 2.070%
     - 2.012%
     - 2.070%
   * - Top power (workload, TT, whole block)
     - recorded
     - 380.5 mW
     - 392.0 mW
     - 380.5 mW
     - 392.0 mW
   * - Summed drop of both levels, VDD (own check)
     - 3% per rail
     - 2.278%
     - 2.353%
     - 2.279%
     - 2.354%
   * - Flat timing, setup (SS func) / hold (FF) (own check)
     - hold at least +10 ps
     - +68.3 / +11.5 ps
     - +12.8 / +11.5 ps
     - +68.2 / +11.4 ps
     - +12.7 / +11.4 ps
   * - Cells added, moved, removed, resized by the revision
     - 0 (metal only)
     - (base)
     - (base)
     - 0, 0, 0, 0
     - 0, 0, 0, 0

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Measured (run release-4)
   * - Spare cells
     - about 1 to 2% of the cells
     - partition 384 gates, 24 flops and 48 tie cells (1.5% of its cells without the ties), 4 AND2 taken by the revision; top 184 gates and 23 tie cells
   * - Cells placed and routed
     - recorded
     - partition 28,115, top 31,117, spare and tie cells included
   * - SLVT share
     - at most 28%
     - partition 13.3%, top 9.5%
   * - Hold buffers of the top
     - at most 5,000
     - 4,079 (15,165 in release 1.1)
   * - Whole ``make signoff``
     - at most about 3 h here
     - 3 h 22 min (missed); about 5 h 19 min on a machine 1.58 times slower, scaled and not measured

Release 1.1
===========

Release 1.1 is commit ``ab1b0ca``, and its release run is run release-3. It adds a 1.2 GHz grade
of clk_core (833.3 ps). One layout of each revision is closed at 833.3 ps and signed off at both
grades, each grade against its own locked limits and clock constraints
(``signoff/fpt_channel.toml`` and ``fpt_top.toml`` for 1.125 GHz, ``fpt_channel_1200.toml`` and
``fpt_top_1200.toml`` for 1.2 GHz). Run release-3 gave SIGNOFF PASS at the release bars on all
eight configurations, and every own check passed and failed on its bad input. The figures of each
configuration are in its record, "Release 1.1: both revisions at both grades signed off in one
run".

How the layout was closed
-------------------------

Run grade-1 set the flow's constraints to 833.3 ps, which closed setup at both levels by repair alone. The
partition then needed more hold margin where the routed layout lost it (runs grade-2 and
grade-3).

At the top, the partition's timing views turned out to leave the on-chip variation derates out
of their input checks, so the top met hold on the views and missed it in flat timing. The views
now carry the derates, and a hold stage on the routed top repairs what detailed routing takes
(run grade-5). Flat timing counts the inputs' budgets from a later clock arrival than the top's
sign-off does, so that stage also repairs the inputs' setup 15 ps beyond their budgets (run
grade-6). The ECO stage leaves the wires of every untouched net exactly as they were, and stops
otherwise (run eco-3).

Run release-3
-------------

Run release-3 started from a clean checkout of ``ab1b0ca`` with an empty ``build/`` and the lock
compared, and produced the same partition and top as runs grade-3 and grade-6 (the same routed
databases, final DEF and netlists). Runs grade-3 and eco-3 were made in the working tree before
commit ``c7d1683``, which records them. The top of run grade-6 is run grade-5's top (the flow of
commit ``1a56281``, whose stages before the hold stage are those of commit ``e42315f``, which
also wrote the partition's views) with the hold stage of commit ``8bcc1cb``.

The figures in ``runs/signoff.csv`` (written with ``--record``) come from runs grade-3 and eco-3
for the partition and from run grade-6 for the tops. Run release-3's figures lie within 2% of
them, as its record checks passed, and are equal to them to the printed digit.

After the release
-----------------

Two changes on the main line came after release 1.1 and have not yet been through a whole run.

The top's hand-off views carry the on-chip variation derates in their input checks, as the
partition's do (commit ``0e80821``). In release 1.1's views they are missing. On the same layout,
the top's hold constraints at BC rise by 18.4 to 22.8 ps on the functional inputs when the
derates are counted (run release-3), so an integrator of release 1.1 adds about 23 ps to the
top's input hold margins at the fast corner. The 2,480 ps that stopped the step on the top's
views in run release-2 came only from ``scan_en`` against hclk, a check across two clocks. Such
constraints (eight at each corner, all on test and reset controls) stay as written.

The hold stage's stop on changed clock wires is seen to fail on a bad input
(``make top-hold-wires-bad``, commit ``62df8f8``).

Release 1.1 targets and results
-------------------------------

Figures from run release-3, whose partition and top are those of runs grade-3, eco-3 and grade-6.
Setup is read at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - 1.125 GHz base
     - 1.125 GHz revised
     - 1.2 GHz base
     - 1.2 GHz revised
   * - Partition sign-off, setup / hold
     - SIGNOFF PASS
     - PASS, +93.5 / +13.3 ps
     - PASS, +93.4 / +13.3 ps
     - PASS, +38.0 / +13.3 ps
     - PASS, +37.9 / +13.3 ps
   * - Partition cells added / moved by the ECO
     - at most 200
     - –
     - 4 / 0
     - –
     - 4 / 0
   * - Partition static drop, worst rail (VDD)
     - 0.5%
     - 0.284%
     - 0.284%
     - 0.302%
     - 0.302%
   * - Partition power (workload, TT)
     - recorded
     - 45.7 mW
     - 45.7 mW
     - 47.0 mW
     - 47.0 mW
   * - Top sign-off, setup / hold
     - SIGNOFF PASS, hold at least +10 ps
     - PASS, +78.0 / +14.6 ps
     - PASS, +78.0 / +14.6 ps
     - PASS, +22.5 / +14.6 ps
     - PASS, +22.5 / +14.6 ps
   * - Top cells added or moved by the ECO
     - 0 (the top is frozen)
     - –
     - 0
     - –
     - 0
   * - Top static drop, worst rail (VDD)
     - 2.5%
     - 2.014%
     - 2.014%
     - 2.072%
     - 2.073%
   * - Top power (workload, TT, whole block)
     - recorded
     - 381.2 mW
     - 381.3 mW
     - 392.8 mW
     - 392.8 mW
   * - Summed drop of both levels, VDD / VSS (own check)
     - 3% per rail
     - 2.298% / 2.181%
     - 2.298% / 2.181%
     - 2.375% / 2.253%
     - 2.375% / 2.253%
   * - Flat timing, setup (SS func) / hold (own check)
     - no violation, hold at least +10 ps
     - +65.7 / +13.3 ps
     - +65.8 / +13.3 ps
     - +10.2 / +13.3 ps
     - +10.3 / +13.3 ps

The same layout serves both grades.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Measured
   * - SLVT share
     - at most 28%
     - partition 13.6%, top 7.1%
   * - Cells placed and routed
     - recorded
     - partition 27,596 (revised 27,600), top 41,668
   * - Whole ``make signoff``
     - ends within a session with time to land, on a machine 1.58 times slower
     - 3 h 33 min here, about 5 h 37 min there: about 2 h 20 min left in an eight-hour session, but only about 20 min before the sixth hour

Release 1.0
===========

Release 1.0 is commit ``6ff26a0``, and its release run is run release-1. Both revisions are
signed off. Run release-1 built the base design and the revised design (the ECO) at both levels,
wrote the hand-off views of both, and gave SIGNOFF PASS at the release bars on ``fpt_channel``,
``fpt_top``, ``fpt_channel-eco`` and ``fpt_top-eco``, with the locked limits compared. Every own
check passed on both revisions, and each failed on its bad input (run once, on the base design).
The figures equal those recorded in ``runs/signoff.csv``. The RTL is frozen at commit
``fa7e99a``.

The revised design, in which a bin that crosses the threshold during a DETECT dump keeps its
background, is a patch in ``eco/`` and a layout ECO on the routed base partition. It adds one
AND2 for each of the four background mask registers and moves nothing, and the partition's pins
and the top's own layout are unchanged.

Figures are from run release-1 unless another run is named. Run release-1 gave the same netlists
and layouts as run rebuild-4. Figures through a register file rest on its typical-only view and
are estimates.

Base design
-----------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Measured
     - Source
   * - clk_core
     - 1.125 GHz (888.8 ps), setup uncertainty 27 ps, hold 8 ps
     - partition +53.2 ps setup (SS), +10.0 ps hold (FF); top +44.4 ps (SS), +10.0 ps (FF)
     - release-1
   * - hclk
     - 400 MHz, AHB-Lite delays 1.25 ns
     - setup and hold met
     - release-1
   * - Flat timing
     - no violation across the hierarchy
     - setup +44.4 ps (SS func), +221.0 ps (SS shift), hold +10.0 ps (FF), no unconstrained
       endpoint
     - release-1
   * - Clock slew
     - 60 ps at the clock pins (TT)
     - partition 18.2 ps, top 41.0 ps
     - release-1
   * - Signal slew
     - Liberty's 320 ps at every corner
     - both levels pass electrical
     - release-1
   * - Throughput
     - 256 cycles per 512-bin pulse
     - 256
     - release-1
   * - Report latency
     - at most 300 cycles
     - 186 in the workload run, 187 worst over all runs
     - release-1
   * - Partition outline
     - 10,133 um2 at most (52% starting utilization)
     - 82.296 x 123.12 um, 10,132 um2, 52.0% at the floorplan
     - release-1
   * - Top outline
     - 113,776 um2 at most, channels of at most 12 um
     - 768.96 x 147.96 um, 113,775 um2, channels 10.152 um
     - release-1, place-2
   * - Layers
     - partitions M1 to M6, top to M7, M8 and M9 for power
     - partition M2 to M6, top M2 to M7
     - release-1
   * - DRC
     - no marker beyond a stock block's rules
     - none at either level
     - release-1
   * - SLVT share
     - at most 28% of cells
     - partition 13.7%, top 9.4% (routed)
     - release-1
   * - Static IR drop
     - 3% per rail (0.5% partition, 2.5% top)
     - partition 0.252% VDD, 0.258% VSS; top 2.009% VDD, 1.909% VSS; sums 2.261% and 2.167%
     - release-1
   * - Power
     - no limit, recorded
     - partition 45.6 mW, whole block 379.5 mW (workload run, TT)
     - release-1
   * - Cells
     - partition about 26,000, top 23,500 planned
     - 26,034 and 23,238 synthesized, 27,320 and 31,523 placed and routed
     - release-1
   * - Coverage
     - 90% lines and branches
     - 99.6% / 99.57% (partition), 99.7% / 99.71% (top)
     - bench-clamps-1, release-1
   * - Mutants
     - 85% of all, 70% in control
     - 29/30 and 18/20 (partition), 28/30 and 18/20 (top)
     - release-1
   * - Scan
     - every chain shifts on the final netlists
     - all four partition chains and all ten top chains pass
     - release-1

Revised design (ECO)
--------------------

The revised partition of run release-1 is the same as run eco-2's.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Measured
     - Source
   * - Change
     - a bin that crosses the threshold in a DETECT dump keeps its background
     - the revised bench passes its 12 runs at both levels and fails 10 of 12 on the base RTL
     - bench-eco-1, release-1
   * - Cells added plus moved
     - at most 200 per partition
     - 4 added, 0 moved or removed, 23 nets rerouted
     - release-1, eco-2
   * - Frozen
     - clock tree, macros, pins, pin order, outline, and the top unchanged
     - partition 0 changes in 8 kinds (mask registers and new gates excepted), top 0 changes in
       9 kinds
     - release-1
   * - clk_core
     - as the base design
     - partition +53.5 ps setup (SS), +9.1 ps hold (FF); top +44.4 ps (SS), +10.0 ps (FF), as
       the base top
     - release-1
   * - Crossing flag to mask register
     - met at SS and FF
     - setup +642.7 ps or more (SS), hold +38.9 ps or more (FF), flow constraints
     - eco-1
   * - Flat timing
     - no violation
     - setup +44.4 ps (SS func), hold +9.1 ps (FF), no unconstrained endpoint
     - release-1
   * - Static IR drop
     - as the base design
     - partition 0.252% / 0.258%; top 2.009% / 1.909%, sums 2.261% / 2.167%
     - release-1
   * - Coverage
     - 90% lines and branches
     - 99.6% / 99.57% (partition), 99.74% / 99.71% (top)
     - release-1
   * - Mutants
     - 85% of all, 70% in control
     - 29/30 and 17/20 (partition), 28/30 and 18/20 (top)
     - release-1
   * - Scan
     - every chain shifts
     - all chains pass on the revised netlists
     - release-1
