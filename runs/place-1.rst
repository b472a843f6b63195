========================================
First placement of the partition and top
========================================

Both levels were taken from the trial netlist through global placement with ``make channel-place``
and ``make top-place`` (8 threads), on the commit that added the flow.

Partition
=========

Yosys maps the partition to 23,314 cells (3,572 flops, 12 clock gates, 19% SLVT) at the default
``TRACK_BINS`` of 16. After the scan swap the cells take 3,063 um2, the taps 40 um2 and the six macros
1,685 um2. At 52% that asks for a core of 9,207 um2, which we built as 79.056 x 116.64 um. The
RTL has moved slightly since, so the placed core now reads 51.5%. The placed partition has 22,222
cells and 1,327 taps.

This count decided ``TRACK_BINS``, which may be 12 to 24 and is set to come nearest
the estimate of 26,000 cells per partition. The same synthesis at 24 gives 26,040 cells (the window,
the tracker's bin selector and the longer report FIFO grow), against 23,320 at 16, and the placed
count follows at about 95% of the synthesized one, so 24 comes nearest and is now the default. The
outline was resized for it (run place-2).

Global placement at first ran routability-driven. Its loop spent about 1,600 iterations chasing an
estimate, while global routing of the result showed no overflow at 21% usage of M2 to M6, so it was
switched off. Setup repair in the floorplan stage was also replaced by the removal of the synthesis
buffers, because on wire-less timing it swapped about 1,700 cells to SLVT.

The worst path at SS runs through the integrator's A3 adder into the write-data flops::

   u_integrator/a3_macro[0]$_DFF_P_/QN (SDFHx3_ASAP7_75t_L)   114.0
   ...  OA211x2, OR5x1, OA211x2, AND5x1, OR3x2, OR5x1, ...
   u_integrator/acc_wdata[57]$_DFF_P_/D                        724.1
   library setup time                                          -24.3
   slack (MET)                                                 113.4

Hold at FF misses by 14.4 ps only at the macro pins, whose hold time is 50 ps. Hold repair after the
clock tree is expected to cover it.

Top
===

.. image:: images/fpt_top_place1.png
   :width: 600

The top reads the partition as an abstract with timing views from the placed partition (ideal clocks,
so its figures are estimates). The eight partitions stand in one row with channels of 10.152 um, and
all top logic sits in the 22.68 um spine. Rows beside the partitions were removed, which took the
taps from 9,602 to 1,462. Yosys maps the top to 23,238 cells (9,559 flops, 110 clock gates), and
23,495 are placed.

The first placement reported -953.8 ps. Those paths ran from ``test_mode`` through the reset bypass to
``hreadyout`` and from the scan inputs, which the flow chased as functional paths. The flow now reads its
own mode file (``flow_mode.sdc``) that holds ``test_mode`` low and bounds the scan pins, and the next
placement reached +182.0 ps of setup slack, with hold at -67.2 ps before the tree.

Not yet run
===========

Clock trees, routing, the SRAM clock-pin slew, IR drop and the decks are not run at either level. The
top's cell count is close to the size check's bar of 24,000 (1.5 times the specification's 16,000).
