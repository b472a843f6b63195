=======================================================
Layout ECO on the base of run rebuild-4 (run eco-2)
=======================================================

Run eco-2 repeated the ECO of run eco-1 on the routed base of run rebuild-4, in the same clone,
after a fast-forward to commit ``da70712`` and with the ECO stage, the netlist comparison and the
revision's [frozen] tables of commit ``ddcc9a6``. ``make eco-sources`` and ``make eco`` took
18 minutes (20:02 to 20:20), of which the ECO session took 12. Both levels of the revised design
were then signed off and our own checks run on the revised netlists.

The base partition of run rebuild-4 is the same as run rebuild-3's, and the revised partition
came out the same as in run eco-1: the same DEF, netlist and Liberty views (MD5). Its picture is
in run eco-1. The revised top is run rebuild-4's top, with M8 straps 10 um apart, with the
revised partition inside.

::

   ECO: 4 new cells, 4 register inputs moved
   ECO: 0 existing cells moved by legalisation
   ECO: worst setup slack of the new paths at WC 665.89856, worst hold slack at BC 20.124193
   ECO: wires of 5 nets destroyed, 9 nets to route
   [INFO DRT-0199]   Number of violations = 0.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Figure
     - fpt_channel-eco
     - fpt_top-eco
   * - Verdict
     - SIGNOFF PASS (29 passed)
     - 29 checks pass; record failed, since runs/signoff.csv had no rows for it yet. A second run with ``--record`` wrote them (see below)
   * - Setup, SS func
     - +53.5 ps (base +53.2)
     - +44.4 ps (base +44.4)
   * - Hold, FF
     - +9.1 ps (base +10.0)
     - +10.0 ps (base +10.0)
   * - [frozen]
     - 8 kinds kept, 0 changes; 4 cells added, 0 moved or removed, 23 nets rerouted
     - 9 kinds kept, base_layers among them, 0 changes
   * - ECO cells (added plus moved)
     - 4 (goal at most 200)
     - none
   * - Static drop VDD / VSS
     - 0.252% / 0.258%
     - 2.009% / 1.909%
   * - Mutants, all and control
     - 29 of 30, 17 of 20
     - 28 of 30, 18 of 20

Own checks on the revised netlists
==================================

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share
     - 13.7% (3,744 of 27,324 cells)
   * - Mask registers
     - pass: each half word is driven by its own mask register
   * - Scan flush
     - all four partition chains and all ten top chains pass
   * - Flat timing
     - passes: setup +44.4 ps (SS func), +221.1 ps (SS shift), hold +9.1 ps (FF) and +28.9 ps (SS),
       no unconstrained endpoint
   * - Summed drop
     - VDD 0.252 + 2.009 = 2.261%, VSS 0.258 + 1.909 = 2.167%, limit 3%
   * - Four-state run (patched RTL)
     - passes (314 stream words)
   * - Netlist comparison, bad inputs
     - fails on a fifth changed register (``extra: u_clutter/bg_wen``) and on two equal netlists, as
       it must

The revised top's first run ended::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for fpt_top-eco: run once with --record, and commit it
   SIGNOFF FAIL fpt_top-eco (not signed off): 29 passed; failed: record; not applicable: lock, antenna, rebuilt, faults

A second run with ``--record`` on the same results wrote the revised top's figures to
``runs/signoff.csv``::

   SIGNOFF PASS fpt_top-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

What is open
============

The partition's hold at FF is 0.9 ps lower than in the base design, because the router also
reworked 14 nets that the ECO had not touched, among them the clock trunk, which moved the worst
hold path (a write-data input of ``u_acc1_odd``) from +10.0 to +9.1 ps. Flat timing shows the
same figure. Nothing in the flow holds those wires in place yet.

This run is not a whole ``make signoff``: the revision was built on run rebuild-4's database
after that run had ended, from later commits. The lock check was N/A in the clone, as in run
rebuild-4.
