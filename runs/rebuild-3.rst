======================================================
Third whole rebuild and sign-off from a clean checkout
======================================================

``make signoff`` ran from a fresh clone of commit ``9331125`` (long wires split after global
routing at the top), in an empty ``build/``, with 8 threads for the flow. Run top-5 and a
``signoff run --record`` shared the machine until 14:50, so its times are long. It took
2 h 59 min (12:48 to 15:47 by the log's clock) and ended with make's error status, as the
target does when a check fails.

Stage times
===========

From the results' time stamps.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis to placement
     - Clock tree
     - Global route
     - Detailed route to GDS
     - Views
   * - fpt_channel
     - 3.5 min
     - 1 min
     - 3 min
     - 17 min
     - 1 min
   * - fpt_top
     - 5.5 min
     - 5 min
     - 6 min
     - 63 min
     - 5 min

``signoff run`` took 8 min on the partition and 25 min on the top; our own checks 35 min.

Same results as runs rebuild-2 and top-5
========================================

The partition's database and views equal run rebuild-2's (same MD5 of ``6_final.odb`` and
``fpt_channel_BC.lib``), and the top's netlist, views and parasitics equal run top-5's: same MD5 of
``6_final.v`` and ``fpt_top_BC.lib``, and the SPEF differs only in its ``*DATE`` line. The databases
differ in 72 bytes, the length of the checkout's path, which the flow writes into them.

Sign-off
========

``SIGNOFF PASS fpt_channel``: 27 checks pass; setup +53.2 ps (SS), hold +10.0 ps (FF).

``SIGNOFF OPEN fpt_top``: 26 checks pass, electrical, slack, clocks, drc (231 of 1155 windows) and
lvs among them; setup +44.4 ps (SS), hold +10.0 ps (FF). Open: power and ir (the locked macro
power of ``fakeregfile_128x64``), and record, since this commit had no row for the top yet (run
top-5 wrote it afterwards).

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan, partition and top (``check_floorplan.tcl``)
     - both pass; each damaged copy fails the rules it must
   * - SLVT share
     - partition 13.7% (3,744 of 27,320 cells), top 9.4% (2,966 of 31,523); the bad input fails
   * - Mask registers
     - pass; the bad input fails
   * - Scan flush
     - all four partition chains and all ten top chains pass on the final netlists; the damaged copy
       fails on chains 1 and 2
   * - Flat timing
     - passes: setup +44.5 ps (SS func) and +221.4 ps (SS shift), hold +10.0 ps (FF, both modes) and
       +29.0 ps (SS); no unconstrained endpoint. The three bad inputs fail as they must
   * - Summed drop
     - fails: the top has no figure (locked macro power), and its bad input cannot be made
   * - Four-state run
     - passes (314 stream words); the broken copy fails as it must
