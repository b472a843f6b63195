=====================================================================================
The hclk reset change as an ECO on run release-6's routed top, and its sign-off runs
=====================================================================================

Commits ``f3cb6c8``, ``b61c522`` and ``7c8f7c3`` change the register file's response: at every
hclk edge while ``hresetn`` is low, ``hreadyout`` is high, ``hresp`` low and no write takes effect,
also when ``hresetn`` falls again within the data cycle of an access taken at the first edge after
a release. The enable, ``first_n``, comes from ``in_reset``, a flop of ``reset_sync`` beside the
two-flop chain of the hclk reset synchronizer.

This run takes the partitions and the top from run release-6 (commit ``cfb3169``): its build was
copied into a new cache folder, and the top's hold stage output (``5_4_hold.odb``, MD5
``19a9f68a``, the same file as run release-6's ``6_1_fill.odb``) is the start of the new ECO
stage (``make top-fix``). The top's layout RTL (``make top-layout-rtl``) is cfb3169's, file for
file. The layout of the top was not run again.

The first try, with ``first_n`` from the synchronizer's first stage (commit ``f3cb6c8``), was laid
out the same way, on four spare gates. Its sign-off was not run. Commit ``b61c522`` moves
``first_n`` to a flop of its own, since the top's crossing listing for ``hresetn`` allows the
chain's first stage no load but the second stage. Only the second layout is signed off below.

ECO stage
=========

``fix_eco.tcl`` with ``fix_patch.tcl`` at 8 threads, beside benches and other runs, took about 14
minutes:

- the new flop ``u_host_reset_sync/g_first.in_reset$_DFF_PN1_`` (DFFASRHQNx1) and a TIELOx1 in
  place of two DECAPx10 fill cells on the row of the chain's flops, the rest of the freed span
  filled again with two fill cells;
- the flop's clock on stage[0]'s leaf net ``clknet_1_0__leaf_spine_hclk_registers_12_net``, its
  SETN on the chain's reset net, its RESETN on the tie-high net of stage[1]'s SETN;
- five gates on the spares ``spare_15_invx1_2``, ``spare_15_nor2x1_4``, ``spare_15_ao22x1_6``,
  ``spare_15_and2x2_5`` and ``spare_15_nand2x1_3``, 0.5 to 8.6 um from their loads;
- 16 nets routed again, the leaf clock net among them; detailed routing ended with 0 violations,
  and no antenna violation. 38 new wire shapes stand closer to a ruled clock net than the rule's
  spacing (the tree's own double spacing, not a kit rule), listed in ``5_5_fix_clearance.rpt``.

The stage's checks in the stage, and again on their own (``make top-fix-checks``), passed, and
each failed on its bad input: the patch's net checks stopped on the moved pin, the cell
comparison failed on the fill cell moved by a site, and the wire comparison failed on the moved
clock wire and on the removed signal wire. ``make top-spares`` passed with the five spares in
use (334 spare inputs on their ties, 179 outputs open).

Timing through the new cells on the final parasitics (``fix_timing.tcl``, one corner a session):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - WC
     - +742.3 ps
     - +156.8 ps
   * - BC
     - +967.5 ps
     - +77.6 ps

At WC ``hresetn`` reaches the flop's SETN 116.8 ps after the pin, its recovery time is -9.2 ps,
and the clock reaches the flop 504.5 ps after the hclk pin. The interface's figure for the first
access after ``hresetn`` (a rise at least 250 ps before the edge) rests on these.

A session with both corners loaded crashed (signal 11) at its first timing query, after
``read_sdc``; the same queries ran with one corner, so the stage runs one session a corner.

The final database has the MD5 ``21b919e1``, its netlist ``aeaf589e``, its DEF ``2862b4c0`` and
its parasitics ``2b02b3d3``; the synthesis of ``rtl/`` that sign-off compares it with
(``make top-fix-synth``) has ``8dbf1773``. The revised top's results are byte copies of these
(``make top-eco``).

Sign-off
========

Each configuration ran ``signoff run --release`` in the working tree that became commits
``b61c522`` and ``7c8f7c3``; after the base tops' runs had started, only the wording of the
``in_reset`` crossing's reason and Makefile lines that sign-off does not read changed. The base tops side by side at 7 cores each from 03:35, the
revised tops likewise from 05:32, and the partitions afterwards at 3 or 4 cores each. The machine
was loaded beyond its cores for most of the time, and at 06:10 it ran out of memory: the kernel
ended the routing rules' OpenROAD session of ``fpt_channel_1200``, whose run then failed the
routing check with an error, and the revised partitions' runs, which had started beside it, were
stopped by hand and started again.

Base tops
---------

``fpt_top`` and ``fpt_top_1200`` passed 28 checks each and failed two::

   SIGNOFF FAIL fpt_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL fpt_top_1200 (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

- ``levels``: the partition's reports under ``build/signoff`` came from the session before, whose
  runs had the RTL of commit ``f3cb6c8``. The partition's bench runs through the top's RTL, so the
  check found ``rtl/ahb_regfile.sv``, ``rtl/reset_sync.sv`` and ``rtl/fpt_top.sv`` changed since.
  The partition's GDS and its own RTL are unchanged.
- ``record``: 2,464 excepted endpoints against 2,460 in ``runs/signoff.csv``. The timing audit's
  listing, compared with run release-6's, has one endpoint more under ``ports.sdc`` line 60
  (``set_max_delay`` from ``hresetn``) and one under line 61 (``set_false_path -hold`` from it),
  in each of the two modes: the new flop's SETN. ``runs/signoff.csv`` was not renewed; a run with
  ``--only exceptions --record`` was started and stopped after about an hour, for the
  partitions' runs to finish.

The other checks passed. Among them: ``equiv`` proved the 9,561 registers' next states, clocks and
resets and the 100 outputs equal to the synthesis of ``rtl/``, and ``rtl`` proved them equal to
the RTL; ``crossings`` passed 9 of 9 items, with the chain of ``hresetn`` checked as a reset chain
(2 crossings) and its crossing into ``in_reset`` printed as listed with a reason and not verified;
``routing`` found 0 violations and 0 of 30,790 signal nets open, and the DRC deck no marker; the
mutants caught 28 of 30.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup, SS
     - Hold, FF
     - Static drop, worst rail
     - Power (workload, TT)
     - Cells placed
   * - fpt_top / fpt_top_1200
     - +66.2 / +10.7 ps
     - +13.1 ps
     - 2.014% / 2.144%
     - 380.5 / 392.0 mW
     - 31,047

Against run release-6, setup, the drops, the power and the clock figures are the same to the
printed digit (clk_core port skew 39.9 ps at SS, hclk 35.8 ps). The worst hold at FF is now
+13.1 ps, on ``hreadyout`` from ``error_second`` (+11.6 ps in run release-6). The top has two
placed cells more (31,047), 23,294 cells after synthesis of ``rtl/`` and a cell area of
5,606.9 um2.

Revised tops
------------

``fpt_top-eco`` and ``fpt_top_1200-eco`` passed 27 checks each, ``frozen`` among them with 0
changes in each item against the base top's ``6_1_fill.odb``, with the base tops' timing figures
(+66.2 / +10.7 ps setup, +13.1 ps hold). They failed four::

   SIGNOFF FAIL fpt_top-eco (not signed off): 27 passed; failed: power, ir, levels, record; not applicable: antenna, rebuilt, faults
   SIGNOFF FAIL fpt_top_1200-eco (not signed off): 27 passed; failed: power, ir, levels, record; not applicable: antenna, rebuilt, faults

``power``, ``ir`` and ``levels`` found no ``build/signoff/fpt_channel-eco/report.json``, since the
revised partition's run had been started again and had emptied its folder; ``record`` found the
same 2,464 excepted endpoints and no power figure. ``power`` and ``ir`` did not run again.

Partitions and levels
---------------------

``fpt_channel``, ``fpt_channel-eco``, ``fpt_channel_1200-eco`` and, in its second run,
``fpt_channel_1200`` gave SIGNOFF PASS at the release bars, with the figures of run release-6 to
the printed digit (+97.8 / +42.3 ps setup, +11.5 ps hold; revised +97.7 / +42.2 ps, +11.4 ps).
Afterwards ``signoff run --only levels`` passed on each of the four top configurations.

Own checks
==========

Passed, and each bad input failed as it must: ``top-fix-checks``, ``top-spares`` (with the five
spares in use), ``top-hold-wires-bad`` (now on the hold stage's own output), ``top-vt-final``
(2,892 of 31,047 cells SLVT, 9.3%), ``top-check`` and ``top-check-bad``, the scan flush of both
revisions' tops, the four-state run and its self-test, ``ir-sum`` at both grades (VDD 2.278% /
2.353%, VSS 2.273% / 2.420%) and ``ir-sum-bad``, and flat timing with ``flat-timing-bad``:

.. list-table::
   :header-rows: 1

   * - Flat timing (ps)
     - SS func setup
     - SS shift setup
     - FF hold, func / shift
   * - Base, 1.125 GHz
     - +66.2
     - +156.1
     - +11.5 / +12.3
   * - Base, 1.2 GHz
     - +10.7
     - +156.1
     - +11.5 / +12.3
   * - Revised, 1.125 GHz
     - +66.2
     - +156.0
     - +11.4 / +12.3
   * - Revised, 1.2 GHz
     - +10.7
     - +156.0
     - +11.4 / +12.3

The revised design's summed drops did not run, for want of the revised top's drop. The top's
views of both revisions and the hand-off were written again from the new database. The layout
picture differs from run release-6's (the new wires); the README shows this run's.

The equivalent of CI (a fresh clone of commit ``7c8f7c3``, ``.ci/run`` with an empty HOME) passed
beside these runs.
