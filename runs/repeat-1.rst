=======================================================
The top's layout made repeatable (run repeat-1)
=======================================================

Runs top-6 and release-4 ran the same flow (commits ``2f2e7ac`` and ``05d4a92`` differ only in
documents) on the same placement, ``3_place.odb`` with the same MD5. Their routed tops still
differ. This run found the cause, fixed it, and ran the top's stages twice to show that they now
repeat.

Cause
=====

The two runs' tree-stage databases (``4_cts.odb``) were dumped with a short OpenROAD script that
is not in the repository. The dumps held the same instances, masters, locations, orientations and
connections, and the logs of the tree stage and of global routing were the same line for line.
The object numbers differed, however: 234 lines of the dumps, hold buffers among them, sat under
other numbers.

The tree stage's scan reorder (``flow/fpt_top/scan_reorder.tcl``) collects the buffers that
drove only a chain link. It sorted them with ``lsort -unique`` on their object handles, whose
text holds a memory address, and destroyed them in that order (47 buffers in both runs). The
database reuses the numbers of destroyed objects, so the hold buffers that the repair inserts
next received numbers that changed from run to run. Detailed routing's result depends on
that order: with the same guides, its track assignment laid 11,972 vertical
wires in run release-4 against 12,004 in run top-6, and the hold stage later added 157 buffers
against 149.

Fix
===

The scan reorder sorts the buffers by name, and finds each one again by its name, before it
destroys them.

Repeat
======

Two copies of run release-4's build, each holding the placed top and the routed partition's
views, ran the top's tree stage and global routing with the fix (``NUM_CORES`` = 8). Both then
ran detailed routing at 7 threads, the two side by side, with ``DETAILED_ROUTE_END_ITERATION``
= 1 (track assignment and two passes of the router):

.. list-table::
   :header-rows: 1

   * - Database
     - Copy A against copy B
   * - ``4_cts.odb``
     - byte-identical (MD5 ``9b435f16``)
   * - ``5_1_grt.odb``
     - 276 bytes apart in size; the same instances, numbers, masters, places, connections,
       rules and wire types in the dump; the same guides (``route.guide``, MD5 ``023a5b7b``, also
       equal to run release-4's) and the same log
   * - ``5_2_route.odb`` after two passes
     - byte-identical (MD5 ``5a1a1306``); both logs give 12,023 vertical and 30,685 horizontal
       wires at track assignment, and 11,293 and 1,259 violations after the two passes

The tree stage's database held other object numbers than run release-4's (270 lines of the
dumps), so this flow gives a layout other than release 1.2's.

Not run
=======

The full detailed routing, the hold stage, the GDS and sign-off of a top made with the fix.
How the global routing stage's databases differ in bytes was not traced, since the routed
databases made from them are equal.
