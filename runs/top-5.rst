==========================================================
Top: long wires split after global routing (run top-5)
==========================================================

Run rebuild-2's top failed sign-off's electrical check on one pin: a BUFx3 from placement's repair
drove a 128 um wire to one INVx1 in the collector, 328 ps of slew at SS against 320 ps. The net had
that length from placement on, so the repair after global routing saw it and judged it within
``SLEW_MARGIN``. That repair (``repair_design`` in ``flow/fpt_top/grt_pre.tcl``) now also takes
``-max_wire_length 100`` (``GRT_MAX_WIRE_LENGTH`` in ``flow/fpt_top/backend.mk``), commit
``9331125``.

Run top-5 started from run rebuild-2's clock-tree database (stages up to ``4_cts`` of commit
``7178e7f``, which the change does not touch) and its partition, with 8 threads; run rebuild-3
shared the machine. It went through global routing, detailed routing, the top's views, the
hand-off folder, ``signoff run`` on the top and the top's own checks that read its routed
database.

Global routing
==============

::

   [INFO RSZ-0034] Found 15 slew violations.
   [INFO RSZ-0037] Found 304 long wires.
   [INFO RSZ-0038] Inserted 314 buffers in 310 nets.
   [INFO RSZ-0032] Inserted 560 hold buffers.
   worst slack max 23.7
   worst slack min 15.0

No overflow. Run rebuild-2 had inserted 17 buffers there, and read +28.7 ps and +15.0 ps. Detailed
routing took 45 min, to 0 violations.

Sign-off
========

``SIGNOFF OPEN fpt_top``: 26 checks pass; power, ir and record are open, and each stands in
``signoff/pending``. Electrical now passes: the worst slew at SS is 302 ps
(``u_distribution/_1816_/A``, limit 320 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - rebuild-2
     - top-5
   * - Setup, SS func (ps)
     - +69.8
     - +44.4
   * - Setup, SS shift (ps)
     - +228.8
     - +231.3
   * - Hold, FF (ps)
     - +5.5
     - +10.0
   * - Clock slew, TT (ps)
     - 40.9
     - 41.0
   * - Worst slew, SS (ps)
     - 328.4 (fails)
     - 301.9
   * - Placed cells
     - 31,223
     - 31,523
   * - Cell area (um2)
     - 5,559
     - 5,616
   * - DRC (231 of 1155 windows)
     - passes
     - passes

Worst paths::

   setup SS func: +44.4 ps, u_collector/g_stage[4].u_stage/u_slice/out_valid to its u_main_gate
   hold FF func:  +10.0 ps, g_half_reset[1].reset_q to g_channel_reset[4].reset_q

Own checks on the routed top
============================

- SLVT share: 2,966 of 31,523 cells (9.4%), limit 28%.
- Scan flush: all ten top chains (688 to 5,241 flops, through the partitions) pass.
- Flat timing with run rebuild-2's partition: setup +44.5 ps (SS func) and +221.4 ps (SS shift),
  hold +10.0 ps (FF, both modes) and +29.0 ps (SS), no unconstrained endpoint. Passes.

Record
======

``signoff run signoff/fpt_top.toml --record`` then ran on the same build (6 cores, its own
``--out``). It wrote the top's 14 figures to ``runs/signoff.csv`` and failed only ``record``, on
the pending row that had stood for the missing figures ("nothing fails under the pending row
fpt_top:record: remove the row"); the row is removed. Power and ir stay open::

   SIGNOFF FAIL fpt_top (not signed off): 26 passed; failed: record; open: power, ir

The partition's checks and the bad inputs were not run again here; run rebuild-2 ran them on the
same partition.
