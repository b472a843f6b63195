==========================================================
Top with its own clock trunk, routing, GDS and timing ECO
==========================================================

The top was built again from global placement with ``make top-route`` in ``build/flow`` (commit
``20e56a9``), on the views of the signed-off partition (run route-2), with 8 threads. Run top-1 had
missed hold by 91 ps, because its 700 ps tree split at the clock pin and every group of registers
diverged there. This run changes the clock structure, the order of the scan chains and two small
netlist items, and ends with an ECO stage on the routed database.

Clock trunk
===========

``flow/fpt_top/spine_tree.tcl`` cuts the spine into taps of 48 um and builds a binary tree of BUFx12
from each clock pin to the taps, split at the median tap and repeated at least every 100 um (34
buffers for clk_core, 17 for hclk). Each tap drives the partition clock pin in it, the clock gates
with more than 200 registers behind them, and two root buffers, one for its ungated registers and one
for its other clock gates. The tree builder then gets only the nets behind the root buffers and the
clock gates (``-clk_nets``). At SS on placement parasitics, the taps are reached at about 300 ps and
the partitions' flops at 474 to 504 ps.

``clock_balance.tcl`` now aims every group at the latest partition (503.3 ps) instead of the latest
group, which was the settings register's single gate at 610 ps. Groups later than the partitions
stay late, and 233 and 32 BUFx2 were added in its two passes (790 in run top-1).

A trial with the smaller clock gates straight on the taps put up to 19 gate clock pins and a
partition pin on one tap buffer without a tree, made the partitions late (target 549 ps) and needed
936 balance buffers, so the gates keep a root buffer of their own.

Scan order
==========

A trial with the new trunk and the chains stitched by location alone needed 16,889 hold buffers
after the tree and still ended at -48 ps, 6,385 of the buffers on scan inputs. The chains now take
one clock gate's registers in a row (``flow/fpt_top/scan_stitch.tcl``), so that a shift path rarely
joins two branches of the tree. Hold repair after the tree then ended within its margin::

   [INFO RSZ-0046] Found 4163 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4360 hold buffers.
   worst slack max 25.7
   worst slack min 14.6

Netlist items
=============

Each top ``scan_out`` now leaves its chain through an AND gate with ``scan_en``, so that the pins are
low in functional mode at gate level, as the RTL and the interface specify. The bench's check on
``scan_out`` failed the gate-level runs of run top-1 and now passes. ``test_mode``, held by case
analysis in the flow, had no buffer at all (1.61 ns of slew at SS on twelve loads along the spine)
and now gets a spine tree of its own (21 BUFx4).

Routing
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - top-1
     - top-2
   * - Balance buffers
     - 790
     - 265
   * - Hold buffers after the tree
     - 11,392 (at the cap, -118.5 ps left)
     - 4,360 (+14.6 ps)
   * - Setup WNS at global route (ps)
     - +22.5
     - +2.4, +17.5 after two Vt swaps
   * - Overflow, usage
     - 0; M4 17.5%
     - 0; M2 14.3%, M3 10.0%, M4 18.2%, M6 10.5%
   * - Detailed routing
     - 69 min, 9,908 to 0 violations
     - 72 min, 10,554, 1,061, 553, 7 and 0 violations
   * - Clock tree step, global route step
     - 13 and 47 min
     - 9 and 7 min
   * - Cells, SLVT share
     - 38,030, 7.7%
     - 30,635, 9.7% (``make top-vt-final``)

.. image:: images/fpt_top_top2.png
   :width: 700

Sign-off of the routed top
==========================

``signoff run signoff/fpt_top.toml`` on this database (commit ``3739ab8``) passed lock, placement,
size, design, structure, grid, crossings, macros, equiv, bench, lvs, parasitics, corners, rtl,
coverage, routing, exceptions, constrained, sdc, mutants, goals and drc (231 of 1,155 windows, no
marker outside the rules that stock blocks break). gatesim, electrical and levels passed every item
but their pending rows, which are now removed. The misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure and cause
   * - slack
     - setup -62.4 ps at SS in func mode on one endpoint, ``scan_in[0]`` to the first flop of chain 0,
       700 um from the scan pins; hold -8.7 ps at FF on 5 endpoints, shift paths into the settings
       register, whose branch stays 100 ps late
   * - clocks
     - clock slew 67 ps at TT on 7 settings registers (limit 60), behind a leaf buffer 60 um from
       them; port skew 50.0 ps on the first flop of chain 5 (limit 44.4), in a late collector group
   * - power, ir
     - the locked limits give ``fakeregfile_128x64`` a macro power, but at the top the register files
       sit inside the hardened partitions, so the run stops: ``power.macro_mw: fakeregfile_128x64 must
       be a macro of the layout, with a power above zero``
   * - record
     - no row for the top in ``runs/signoff.csv`` until its run passes

Our own checks on this database: the scan flush passed all ten chains once the trace followed the new
AND gate, and flat timing found the same func-mode setup miss from ``scan_in[0]`` (-72.4 ps at SS)
and -7.8 ps of hold at FF.

Func-mode scan inputs
=====================

With ``scan_en`` low a ``scan_in`` pin reaches only the SI pin of its chain's first flop, which the
flop does not select. Sign-off's equivalence check proves it, since with ``scan_en`` at 0 the
netlist's registers and outputs equal the RTL's, which never reads ``scan_in``. ``mode_func.sdc``
therefore bounds these paths by one shift period (10 ns), as the flow's own mode already did.

``signoff run --only sdc,exceptions,constrained,slack,clocks`` on the same database with this bound
(commit ``bb22189``) passed sdc, exceptions and constrained. Setup is then met in every mode (+73.3
ps), and the port skew item passes too, since the scan input is no longer a port path within the
period. The hold misses at FF (-8.7 ps, 5 endpoints) and the clock slew (67 ps on 7 pins) remain.
The bound is applied only once ``scan_in`` reaches a flop, because the early run on the synthesized
netlist failed the exceptions check while it matched no path (commit ``79be413``).

Flat timing (``make flat-timing``, commit ``79be413``'s constraints) then gives:

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - SS func
     - +73.2
     - +22.1
   * - SS shift
     - +170.5
     - +27.7
   * - FF func
     - +265.4
     - -7.8 (TNS -13.6)
   * - FF shift
     - +461.0
     - +0.2

The shift sessions also count 10,867 unconstrained endpoints (the stream outputs among them), which
the script prints but does not judge; sign-off's own constrained check passes in both modes.

Timing ECO stage
================

``make top-eco`` (``flow/fpt_top/eco.tcl``) reads the routed top with its SPEF and the constraints on
the built tree, and matched sign-off's hold figures exactly (-8.7, -5.5, -0.7 and -0.6 ps at BC). A
first attempt read the constraints without ``::clock_tree_built``, so the port budgets counted from
ideal clocks (-463 ps of hold), and was stopped. The second resized one leaf of the settings
register's tree (BUFx8 to BUFx12) and added 6 hold buffers::

   [INFO RSZ-0046] Found 10 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   ECO: 18 nets rerouted

Its detailed route then found violations across the whole die, not only at the 18 nets, and did not
converge (1,050 after the first pass, 999 after the second), so it was stopped. The stage is kept as
a target of its own and is not part of ``make signoff`` until its routing is understood. The hold
and clock slew misses above stand.

Left open
=========

Hold at FF on five shift paths into the settings register, and clock slew on seven of its clock pins.
Both come from the settings register's single gate, whose 990 registers spread along the spine and
whose branch arrives about 100 ps after the partitions. The power and IR checks wait on the locked
macro power of the register file, and the record on a passing run.
