========================================
Top clock tree and global routing, first
========================================

The top was built with ``make top-route`` in ``build/flow`` on the views of the signed-off partition
(run route-2, written from its final database one corner per session), with 8 threads. A trial in a
work folder of its own first built the tree on the views of an earlier partition. Attempt 1 stopped in
the clock tree step, attempt 2 was stopped in global routing, and attempt 3 (commit ``ff89cad``) took attempt 2's
tree through global routing into detailed routing. Slack is the flow's own, from placement or global-route parasitics.

Clock tree
==========

The tree builder read each partition's insertion delay from its timing view (160.9 to 211.4 ps at SS)
and put the partitions and the 110 clock gates on one macro tree and the 2,627 ungated registers on
another, with eight delay buffers (190 ps) at the root of the register tree to match them. It takes a
clock gate's clock pin as a sink and does not count the branch behind it. On a trial tree (probe
after the tree, no repair, M5 wire values), the arrivals at SS were as follows.

.. list-table::
   :header-rows: 1

   * - Group
     - Mean arrival at SS (ps)
   * - Registers behind the 110 clock gates
     - 541 to 655, each gate's own registers within 2 to 6 ps
   * - Ungated registers
     - 599 (559 to 638)
   * - Partition clock pins, plus the partition's insertion delay
     - 326 to 361, plus about 180

The trial ran the stock repair on such a tree. It found 14,621 endpoints under the hold margin, with
the worst at -166 ps, and stopped at the stock cap of new buffers::

   [INFO RSZ-0032] Inserted 5444 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

``flow/fpt_top/clock_balance.tcl`` now follows the tree: it groups the registers by the clock gate or
partition behind them, takes each group's mean arrival at SS (for a partition, its pin plus the
midpoint of its min and max clock tree path) and delays every early group by a chain of BUFx2 ahead
of its clock pin, and the ungated registers at the root of their tree, until each meets the latest
group. Two passes added 790 buffers in attempts 1 and 2 and brought every clk_core group to 696 ps within
about 25 ps. A trial with the tree builder's ``-no_insertion_delay`` gave a shallower tree (all groups
at 503 ps after the balance) but left as many hold misses (13,067 endpoints, 15,515 buffers, worst
-162.5 ps), so the flow kept the insertion delay.

Attempt 1 still found 12,707 endpoints under the margin and stopped at the cap with 5,613 buffers.
Attempt 2 allows 80% and ended the step with::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 11392 hold buffers.
   worst slack max 16.9
   worst slack min -118.5
   tns min -24397.3

Most of the remaining misses are input ports (``smp_data`` into the first sample delay stage, -50 to
-69 ps) and scan shift paths between groups (-45 to -73 ps). The tree is about 700 ps deep at SS and
the groups diverge near its root, so the 5% derate on the clock alone separates two groups by about
65 ps, which the balance cannot remove. Port budgets count from the registers' mean arrival, which
the derated capture clock of the later registers exceeds by as much.

Global routing
==============

Hold repair on global-route parasitics ran for over 40 minutes in attempt 2 (5,000 buffers in 2,260
iterations) and stalled at -4.7 ns of TNS, so the step now repairs setup only
(``flow/fpt_top/grt_pre.tcl``). In attempt 3 the repair after global routing found 20 slew
violations (45 buffers) and one setup endpoint, and routing had no overflow:

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 3
   * - Setup WNS at global route (ps)
     - +22.5
   * - Hold WNS after the tree (ps)
     - -118.5 (TNS 24.4 ns)
   * - Overflow, usage
     - 0; M2 13.6%, M3 7.9%, M4 17.5%, M6 13.5%
   * - Cells, SLVT share
     - 38,030 (11,392 hold buffers), 7.7%
   * - Detailed routing
     - 9,908 violations after the first pass, 2,696 at 80% of the second

Left open
=========

Detailed routing, GDS, the top's timing views, a whole ``signoff run``, flat timing and the top's
scan flush on the routed netlist were not finished in this run. The hold misses need a tree whose
groups diverge later, or a shallower one, before the top can close.
