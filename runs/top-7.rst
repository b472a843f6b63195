==============================================================
The main line's top with the repeatable tree stage (run top-7)
==============================================================

This run built the top of the main line after release 1.2, with the scan reorder that removes its
link buffers in name order (commit ``4fde662``, run repeat-1), from the tree to GDS. It then ran
sign-off on it at the release bars.

It is not a clean build. It started from a copy of run top-6's build folder, which is itself a
copy of run rebuild-5's. Its routed partitions and their views have the same MD5 as run
release-4's, and so does the top's placement (``3_place.odb``). The top's tree, global and
detailed routing, hold stage and GDS were made again with ``make top-route``, from 20:34 to 21:46
(detailed routing 28 min 29 s at 14 threads, alone on the machine; the landing checks ran beside
the tree stage only), and the revised top's GDS with ``make top-eco``.

Repeat
======

The tree stage's database has the MD5 of run repeat-1's two copies (``9b435f16``), and detailed
routing's track assignment laid the same 12,023 vertical and 30,685 horizontal wires. After its
first two passes it left the same 11,293 and 1,259 violations as run repeat-1's two copies, which
ran at 7 threads rather than 14. This makes three builds of the tree stage that agree.

Layout
======

The repair after the tree inserted 3,241 hold buffers and the repair after global routing 681,
as in run release-4. The routed hold stage found 203 endpoints under its 14 ps margin, added 154
buffers and left 6 under the margin. That makes 4,076 hold buffers in all. The stage listed 98 new
wire shapes closer to a ruled clock net than the rule's spacing (83 in run release-4).

Sign-off
========

``signoff run --release`` on the base top at both grades, 7 cores each, side by side (21:47 to
22:22), gave SIGNOFF PASS with ``not_run`` empty, and the lock and record checks passed::

   SIGNOFF PASS fpt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fpt_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - release-4
     - top-7
   * - Setup at SS, 1.125 / 1.2 GHz
     - +87.6 / +32.1 ps
     - +87.3 / +31.8 ps
   * - Hold at FF
     - +13.2 ps
     - +12.6 ps
   * - Port skew
     - 23.2 ps
     - 24.3 ps
   * - Static drop, worst rail, 1.125 / 1.2 GHz
     - 2.012% / 2.070%
     - 2.012% / 2.070%
   * - Power, workload at TT, 1.125 / 1.2 GHz
     - 380.5 / 392.0 mW
     - 380.5 / 392.0 mW
   * - Cells placed (sign-off's count)
     - 31,117
     - 31,114
   * - DRC markers (231 of 1,155 windows)
     - 0
     - 0

The revised top (this layout with run rebuild-5's revised partition streamed in, as in run
top-6) then ran at both grades, 7 cores each, side by side (22:22 to 23:01). Both gave SIGNOFF PASS
at the release bars with ``not_run`` empty, with the same figures as the base top and 0 cells
added, moved, removed or resized::

   SIGNOFF PASS fpt_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS fpt_top_1200-eco: 31 passed; not applicable: antenna, rebuilt, faults

Not run
=======

Flat timing, the summed drops, the top's own checks (SLVT share, spares, scan flush) and the
views were not run on this layout, and neither was a whole ``make signoff`` from the main line.
