=======================================================
Hold buffers of the top at their causes (run hold-1)
=======================================================

Run grade-6's routed top holds 15,165 hold buffers (the resizer's ``hold<N>`` cells) among 41,676
cells: 12,517 from the repair after the tree, 2,628 from the repair after global routing and 20 from
the routed hold stage. We followed each buffer to the endpoints behind it and timed the endpoints
with the buffers taken out again (grade-6's tree, placement parasitics, both corners, the flow's
constraints). This run removes the causes and takes the top from its placement to global routing.

Where the buffers sat
=====================

.. list-table::
   :header-rows: 1

   * - Endpoint group
     - Run grade-6, routed
     - This run, global routing
   * - Scan inputs (SI), all ten chains
     - 10,161
     - 317
   * - Collector registers (D)
     - 2,563
     - 704
   * - Sample delay line, first stage (``smp_data`` inputs)
     - 1,569
     - 1,219
   * - ``u_config_sync`` registers
     - 455
     - 791
   * - Sample delay line, stages 1 to 5
     - 121
     - 145
   * - Other (beat tree, settings delay, register file, counters, timebase)
     - 296
     - 157
   * - Partition input pins
     - 0
     - 0
   * - Total
     - 15,165
     - 3,333

Causes
======

A shift path from QN to the next SI has no logic, so it holds by the flop's clock-to-output (about
26 ps at FF) against the SI hold time, the 8 ps uncertainty and the skew. On one clock leaf a link had
13 to 18 ps before repair, so the flow's margin of 25 ps put one or two buffers on almost every one of
the 9,555 links. The chains are stitched by location before the tree exists, and 3,940 links changed
leaf, where the derates below the last common buffer took another 5 to 10 ps.

The clock balance delayed every group that reached its clock before the partitions and left later
groups late. The collector's stage 5 and 6 entries arrived 58 ps after the partitions at SS, so every
path into them from the ungated registers needed the whole difference in buffers (874 endpoints
under 0 ps before repair)::

   report_data[3] (CLK 279.5) -> g_stage[5].g_entry[6].entry[3]/D (CLK 374.9)   -31.0 ps at FF

The sample inputs launch at the register nearest the mean clock arrival, derated early, and the
first delay stage captures on another branch, derated late, so 5% each way on about 300 ps of
latency stands against them at FF (bare -44 ps, -55 ps at SS).

Changes
=======

The changes are commits ``eceb6da`` and ``bf768c6``.

- ``flow/fpt_top/scan_reorder.tcl`` orders each chain again once the tree is built: by clock gate
  as before, then by leaf east to west, then in columns. Flops, heads and ends stay, and chains 8
  and 9 keep their last flop. The chains now change leaf at 1,270 links.
- ``clock_balance.tcl`` raises the target to the latest group within ``CLOCK_BALANCE_REACH`` (70 ps
  at SS) of the partitions: 561.2 ps instead of 503.5 ps for clk_core, with 602 balance buffers
  instead of 251. The status and settings gates of ``u_config_sync`` (590 ps) stay outside it.
- ``HOLD_SLACK_MARGIN`` falls from 25 to 14 ps, the routed hold stage's own margin.

A first attempt also dropped the flow's 10 ps of extra input hold margin (``flow_mode.sdc``). It saved
about 190 buffers after the tree, but a fresh session on its global routes, reading the constraints
again as the hold stage does, left 75 inputs between +0.1 and +14 ps, since the mean-arrival register
moves after the tree. The margin stays.

Results
=======

From grade-6's ``3_place.odb``, with the flow's constraints (1.2 GHz grade), both corners:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run grade-6
     - This run
   * - Hold buffers after the tree
     - 12,517, -146.0 ps left (RSZ-0064)
     - 2,814, +13.9 ps
   * - Hold buffers after global routing
     - 2,628
     - 519
   * - Hold WNS after global routing
     - +25.0 ps
     - +14.0 ps
   * - Setup WNS after global routing
     - +14.7 ps
     - +11.0 ps
   * - Overflow
     - 0
     - 0
   * - Cells after global routing
     - 41,676 (routed)
     - 30,175
   * - Tree step, global routing step
     - 6 min 24 s, 21 min 30 s
     - 5 min 53 s, 8 min 44 s

A fresh session on this run's global routes, with the constraints read again as the hold stage reads
them, found hold at +4.4 ps with 73 endpoints under 14 ps (40 of them sample inputs), and setup at
-2.5 ps at SS on a clock gating check::

   g_stage[4].u_slice/out_valid (CLK 599.1) -> g_stage[4].u_slice/u_main_gate ENA (CLK 442.3)   -2.5 ps

The raised target delays the ungated launch register but not the gate's own clock pin. The path was
+35.4 ps at grade-6's sign-off.

Not run
=======

Detailed routing, the routed hold stage and sign-off did not run, so the count after the hold stage,
hold at FF and setup at sign-off are still to be measured. The floorplan check's scan rule stops at
the first hold buffer on any database after the tree (grade-6's routed top too). The scan flush
simulation passed on a netlist written from this run's global routes (ten chains of 4,540 to 688
flops, with the partition's netlist).
