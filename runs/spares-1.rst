=================================================
Spare cells in the partition (run spares-1)
=================================================

The next stepping must change metal only, so the base partition now carries spare cells
(specification, section "Spare cells"). ``flow/common/spare_cells.tcl`` places them after global
placement and before the scan stitch, repair and the tree. This run took the partition from run
grade-3's synthesised netlist through floorplan to GDS with them (the flow of commit ``a3b0006``),
wrote its timing views, and ran sign-off at both grades.

A first try marked the spare flops dont_touch like the gates. The resizer then stopped after
placement, since it could not buffer ``scan_en`` in front of a dont_touch pin::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'spare_41_sdfhx1_9/SE' is dont_touch.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net scan_en

The flops now stay open to repair and keep their place by their fixed status, and the spare
check (``make channel-spares``) finds any change of their cell or place.

Spares
======

The spare check on the routed partition against its global placement::

   PASS spares: placement kept for all 456 spare cells of the reference
   PASS spares: additions none, 456 spare cells in all
   PASS spares: inputs on their cluster's tie net for 744 pins, 0 in use by the logic
   PASS spares: outputs open on 384 pins
   spares: 48 clusters, 48 tie cells, 408 gates
   spares: gates are 1.47% of 27804 placed cells other than taps, fill and tie cells
   spares: farthest flop from a cluster centre is 17.17 um away (u_integrator/acc_read_data\[49\]$_DFF_P_)

The 408 spares are 96 INVx1, 48 each of NAND2x1, NOR2x1, AND2x2, AO22x1, XOR2x1 and BUFx2, and
24 SDFHx1. The damaged copy (``make channel-spares-bad``: one spare moved by a site, one input
taken off its tie) failed on exactly the rules ``placement`` and ``inputs``.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Run grade-3
     - This run
   * - Cells placed and routed
     - 27,596
     - 28,115
   * - Cell area
     - 3,754.6 um2
     - 3,803.5 um2
   * - Clock slack after global routing (flow, 1.2 GHz)
     - +31.3 ps
     - +31.4 ps
   * - Routing violations after detailed routing
     - 0
     - 0
   * - Setup at SS, 1.125 / 1.2 GHz (sign-off)
     - +93.5 / +38.0 ps
     - +97.8 / +42.3 ps
   * - Hold at FF (sign-off)
     - +13.3 ps
     - +11.5 ps
   * - Static drop, worst rail
     - 0.284%
     - 0.266%
   * - Power, workload at TT, 1.125 GHz
     - 45.7 mW
     - 45.6 mW

Both configurations gave SIGNOFF PASS (29 checks passed, frozen, antenna, rebuilt, levels and faults
not applicable), equiv among them with the 24 spare flops on the chains. The runs were made without
``--release`` or ``--record``. The partition's three timing views were written from this database,
one corner per session, and every input constraint carries the derates.

The scan flush on the final netlist (``make channel-scan-flush``) shifted all four chains, the spare
flops among them (``SCAN FLUSH PASS``). Not checked in this run: the top on these views, which run
rebuild-5 builds.
