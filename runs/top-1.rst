======================================
Top clock tree, routing and GDS, first
======================================

The top was built with ``make top-route`` in ``build/flow`` on the views of the signed-off partition
(run route-2, written from its final database one corner per session), with 8 threads. A trial in a
work folder of its own first built the tree on the views of an earlier partition. Attempt 1 stopped in
the clock tree step, attempt 2 was stopped in global routing, and attempt 3 (commit ``ff89cad``) took attempt 2's
tree through global routing, detailed routing and GDS. Slack is the flow's own, from placement or global-route parasitics.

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

Detailed routing, GDS and sign-off
==================================

Detailed routing took 69 minutes and ended with no violations (9,908, 1,185, 536, 1 and 0 after
its five passes). The final netlist then failed to read in Yosys and Verilator, because each balance
buffer and its output net had the same name::

   ERROR: Cannot add cell `\clock_balance_clkbuf_0_clk_core_regs_0' because a signal with the
   same name was already created

``clock_balance.tcl`` now names the nets ``clock_balance_net_*``. For this run,
``flow/fpt_top/rename_balance_nets.tcl`` renamed the 790 nets on ``6_1_fill.odb`` (commit ``c84b2f3``),
and the final report and GDS were made again from it (``make do-6_report do-gds`` of the flow),
without routing again.

``signoff run signoff/fpt_top.toml`` on that database (commit ``c84b2f3``) passed lock, size, design,
bench, coverage, mutants, placement, grid and macros, and routing, parasitics, corners, lvs,
exceptions and constrained passed every item but the pending rows that named them, which are now
removed. It ended the session in the DRC deck, so drc, levels and record have no result. The
misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure and cause
   * - slack
     - hold -91.1 ps at SS (987 endpoints), -84.7 ps at FF (2,028), worst ``scan_in[9]`` to
       ``u_regfile/error_second``; setup -25.3 ps in shift mode from ``rst_core_n``
   * - clocks
     - 91.3 ps of clock slew at TT on 23 hclk register pins at the east end (limit 60 ps)
   * - electrical
     - 1.61 ns of slew at SS on the ``rst_core_n`` net into ``u_core_reset_sync`` (limit 0.32 ns)
   * - structure
     - 11 hrdata bits held at zero by the register map and 17 unused AHB inputs not listed under
       ``[[allow]]``
   * - crossings
     - no ``[[crossing]]`` entries at the top yet (559 crossings: reset synchronizers, the settings
       and status handshakes and their held words)
   * - gatesim, power, ir
     - the bench checks that ``scan_out`` stays low, which holds for the RTL only; the stitched
       chains drive it in the final netlist (``ERROR scan_out 200``), so no workload activity either
   * - equiv, rtl
     - the 32 partition ``scan_in`` pins, tied low in the RTL and driven by the top's chains, are not
       named under ``[[inserted]]``
   * - sdc
     - the scan ports had no ``[[timing.port]]`` budget; the configuration now gives them the
       stream's 400 ps, not yet confirmed by a run

Our own checks on the routed top:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan flush (``make top-scan-flush``)
     - pass: ten chains of 4,557, 5,001, 5,016, 5,219, 5,214, 4,804, 5,241, 5,184, 959 and 688 flops
       through the partitions, every scan flop on a chain
   * - Flat timing (``make flat-timing``)
     - fail: setup -0.7 ps (SS func) and -34.3 ps (SS shift), hold -91.1, -97.2, -84.7 and -82.4 ps
       (SS func, SS shift, FF func, FF shift)
   * - SLVT share
     - 7.7% at global route
   * - Summed static drop
     - not run, since the top has no drop figure

``make handoff`` wrote the GDS, LEF, Liberty at WC, TC and BC, netlist, SPEF and both modes' SDC of
both levels.

.. image:: images/fpt_top_top1.png
   :width: 700

Left open
=========

The hold misses need a tree whose groups diverge later, or a shallower one, before the top can
close. The configuration items above (allowances, crossings, inserted partition scan pins, the
bench's scan_out check) are the next work, together with the reset input's slew and the hclk
branch at the east end.
