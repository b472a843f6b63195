==========
Own checks
==========

The ``signoff`` command covers most of the targets. Our own scripts cover the rest, and each one
is run on a bad input as well, where it must fail. ``make own-checks`` runs them on the base
design, and ``make own-checks-eco`` runs the SLVT share, mask register, spare, scan flush, flat timing,
summed drop and four-state checks again on the revised design's netlists and RTL. Flat timing and
the summed drops run at both grades for both revisions.

.. list-table::
   :header-rows: 1

   * - Check
     - Script
     - Bad input
   * - Floorplan, pins, macros, chains, starting utilization, partition row and channel width
     - ``scripts/check_floorplan.tcl``
     - ``damage_floorplan.tcl``, ``damage_utilisation.tcl``, ``damage_partition_row.tcl``
   * - Background mask registers kept for the ECO
     - ``scripts/check_mask_registers.tcl``
     - ``damage_mask_registers.tcl``
   * - SLVT share, placed and routed
     - ``scripts/check_vt_share.tcl``
     - ``damage_vt_share.tcl``
   * - Scan flush on the final netlists (Verilator)
     - ``scripts/scan_flush/run.sh``
     - ``scripts/scan_flush/selftest.sh`` (two chains cut)
   * - Flat timing of both levels in sta, SS and FF, func and shift, at each grade
       (``FLAT_GRADE=_1200``)
     - ``scripts/flat_timing/run.sh``
     - ``scripts/flat_timing/selftest.sh`` (period cut, a net dropped from the SPEF)
   * - Static drop of both levels added per rail
     - ``scripts/ir_sum/ir_sum.tcl``
     - ``scripts/ir_sum/selftest.tcl`` (top's VDD raised to 0.01% over the sum)
   * - No unknown control output after reset (Icarus)
     - ``scripts/fourstate/run.sh``
     - ``scripts/fourstate/selftest.sh``
   * - Spare cells kept where placement fixed them, tied and open; in the revised partition only
       the spares that the ECO stage lists leave their tie (``make channel-spares``,
       ``channel-eco-spares``, ``top-spares``)
     - ``scripts/check_spares.tcl``
     - ``make channel-spares-bad`` (``damage_spares.tcl``: a spare moved by a site, an input off
       its tie)
   * - Cells of the revised partition against the base: none added, removed, moved or resized,
       fill included (in the ECO stage)
     - ``flow/fpt_channel/eco_check.tcl``
     - ``make eco-cells-bad`` (``damage_eco_cells.tcl``: a fill cell moved by a site)
   * - Registers changed by the ECO, by function (Yosys)
     - ``flow/common/netlist_diff.py``
     - ``make eco-diff-bad`` (a fifth changed register, and two equal netlists)
   * - Wires changed by the ECO, net by net against the base (in the ECO stage, and standalone)
     - ``flow/common/wire_compare.tcl``, ``wire_check.tcl``
     - ``make eco-wires-bad`` (a clock wire moved, a signal wire removed)
   * - Clock wires of the top's hold stage against its input (in the stage, and standalone)
     - ``flow/common/wire_compare.tcl``, ``clock_wire_check.tcl``
     - ``make top-hold-wires-bad`` (a clock wire moved)
   * - The top's register file ECO stage against its input (in the stage, and standalone): the
       patch's checks of the nets it reads and moves and of the fill it replaces, every cell kept
       but the new flop, its tie cell and the fill of the freed span, wires changed only on the
       patch's nets and on the clock leaf that the new flop joins
     - ``flow/fpt_top/fix_patch.tcl``, ``scripts/fix_patch_check.tcl``,
       ``flow/common/cell_compare.tcl``, ``cell_check.tcl``, ``wire_compare.tcl``, ``wire_check.tcl``
     - ``make top-fix-checks`` (a moved pin on another net, a fill cell moved by a site, a clock
       wire moved, a signal wire removed)
   * - Derates in the timing views' input checks, and their agreement with
       ``write_timing_model`` within 0.5 ps (in the views step)
     - ``flow/common/view_checks.tcl``
     - ``make view-checks-bad`` (``view_checks_selftest.tcl``: a measure 1 ps off, a constraint
       measured with the derates only, one reached within a clock and across clocks, a start
       path that does not parse)

The SDC sets no ``set_max_transition -clock_path``, so no clock-slew script of our own is
needed. Sign-off's ``clocks`` check holds every clock pin to 60 ps at TT.
