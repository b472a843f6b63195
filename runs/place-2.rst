=====================================================
Placement at TRACK_BINS = 24, outline resized for 52%
=====================================================

Run place-1 put the partition at 23,320 synthesized cells with ``TRACK_BINS`` = 16, and the same
synthesis at 24 gave 26,040, nearer the estimate of 26,000. With 24 the cells of the scan-swapped
netlist grew from 3,063 to 3,382 um2, and the old core would have started at 55.4%
(``make channel-size``)::

   Cells 3381.9 um2 (scan flops 1472.9), taps 38.7 um2, macros 1685.4 um2, total 5105.9 um2
   Present core 79.056 x 116.640 um, 55.4%
   Core for 52%: 81.216 x 120.960 um, 52.0%

The partition was rebuilt at 81.216 x 120.96 um (die 82.296 x 123.12 um), and the top's partition
pitch now follows the partition's width from its abstract (92.448 um with the 10.152 um channels), so
the die grows to 768.96 x 147.96 um. Both levels were run with ``make channel-place`` and
``make top-place`` on 8 threads, in 8.5 and 11.6 minutes.

.. image:: images/fpt_channel_place2.png
   :width: 300

.. image:: images/fpt_top_place2.png
   :width: 600

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - fpt_channel place-1
     - fpt_channel place-2
     - fpt_top place-1
     - fpt_top place-2
   * - placed cells (without taps)
     - 22,222
     - 24,643
     - 23,495
     - 23,523
   * - taps
     - 1,327
     - 1,383
     - 1,462
     - 1,462
   * - SLVT share
     - 14.6%
     - 15.1%
     - 11.5%
     - 11.5%
   * - utilization at the floorplan
     - 51.5%
     - 52.0%
     - 
     - 
   * - setup WNS at SS (ps)
     - +113.4
     - +118.4
     - +182.0
     - +136.1
   * - setup TNS (ps)
     - 0
     - 0
     - 0
     - 0
   * - hold WNS at FF, ideal clocks (ps)
     - -14.4
     - -14.3
     - -67.2
     - -74.4

The floorplan check passes at both levels (52.0% utilization, pins on the south edge in lane order,
macro orientations, the partition row, keep-outs, 4 chains of 1,010 or 1,011 flops in the partition and
10 chains at the top), and the mask-register check finds the four half-word registers.

The partition's worst path now runs from the latched scale into the threshold multiply::

   u_sequencer/dump_scale[5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)    62.3
   ... NAND2x1, OA211x2, OR3x2, AO21x1, BUFx2, AO21x1, AOI22x1, ...
   u_threshold/product[30]$_DFFE_PP_/D                           714.6
   slack (MET)                                                  118.4

The top's worst path is the enable of a collector slice's clock gate, which is timed here with an
ideal clock and so without the gate's own insertion delay. It is the first place to look once the top
has a tree.

Not yet run
===========

Clock trees, routing, IR drop and the decks. The top's timing rests on partition views written from
the placed partition with ideal clocks, so it is an estimate.
