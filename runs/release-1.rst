==============================================================
Release 1.0: both revisions built and signed off in one run
==============================================================

``make signoff`` ran from a fresh clone of commit ``6ff26a0`` in an empty ``build/`` (a link to
an empty cache folder), with 8 threads for the flow and 4 for the ECO stage. The clone lay in
the project's usual place, so the lock check compared the locked limits and passed at every
level. The run took 2 h 46 min (21:28 to 00:14) and make ended with status 0.

In one run it built the base design at both levels, the revised design (patched sources,
synthesis, the netlist comparison, the layout ECO on the routed base partition, the revised top's
GDS and views), the hand-off views of both revisions, and then ran ``signoff run --release`` on
all four configurations and our own checks on both revisions, each also on its bad input.

All four configurations give SIGNOFF PASS at the release bars, and every own check passes and
fails on its bad input.

Against run rebuild-4 (commit ``fdae7ee``) and run eco-2, the results are the same files: the
MD5 of ``6_final.v`` and ``6_final.def`` match at both levels of the base design and for the
revised partition, and the ECO session printed the same lines as in run eco-2. So the pictures
of runs rebuild-4 (top) and eco-1 (revised partition) show this run's layouts too. No figure in
``runs/signoff.csv`` moved, so no ``--record`` run was needed.

Stage times
===========

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Minutes
   * - Partition, synthesis to GDS and views
     - 21:28
     - 21
   * - Top, synthesis to GDS and views
     - 21:49
     - 63 (41 in detailed routing)
   * - Revised design (``make eco``) and hand-off
     - 22:52
     - 20 (12 in the ECO session)
   * - Sign-off runs, one after another
     - 23:12
     - 55 (partition 5, top 23, revised partition 6, revised top 21)
   * - Own checks of both revisions, beside the sign-off runs
     - 23:12
     - 62

Sign-off
========

Each run's last line::

   SIGNOFF PASS fpt_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fpt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fpt_channel-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fpt_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

``report.json`` of each run has ``release`` true and no check left out (``not_run`` empty).
No [[fault]] or [[rebuilt]] view is listed, and ASAP7 has no antenna rules. The partition has no
hardened block inside it, so levels has nothing to judge there.

.. list-table::
   :header-rows: 1

   * - Figure
     - fpt_channel
     - fpt_top
     - fpt_channel-eco
     - fpt_top-eco
   * - Setup, SS func
     - +53.2 ps
     - +44.4 ps
     - +53.5 ps
     - +44.4 ps
   * - Hold, FF
     - +10.0 ps
     - +10.0 ps
     - +9.1 ps
     - +10.0 ps
   * - Clock slew (TT)
     - 18.2 ps
     - 41.0 ps
     - 18.2 ps
     - 41.0 ps
   * - Static drop VDD / VSS
     - 0.252% / 0.258%
     - 2.009% / 1.909%
     - 0.252% / 0.258%
     - 2.009% / 1.909%
   * - Power (workload, TT)
     - 45.6 mW
     - 379.5 mW
     - 45.6 mW
     - 379.5 mW
   * - DRC
     - 0 beyond the stock markers
     - 0 beyond the stock markers
     - 0 beyond the stock markers
     - 0 beyond the stock markers
   * - Outline
     - 10,132 um2 (at most 10,133)
     - 113,775 um2 (at most 113,776)
     - 10,132 um2
     - 113,775 um2
   * - Synthesised / placed cells
     - 26,034 / 27,320
     - 23,238 / 31,523
     - 26,036 / 27,324
     - 23,238 / 31,523
   * - Coverage, lines / branches
     - 99.60% / 99.57%
     - 99.74% / 99.71%
     - 99.60% / 99.57%
     - 99.74% / 99.71%
   * - Mutants, all / control
     - 29 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
     - 29 of 30 / 17 of 20
     - 28 of 30 / 18 of 20
   * - [frozen]
     - none
     - none
     - 8 kinds kept, 0 changes
     - 9 kinds kept, 0 changes
   * - ECO cells (added plus moved)
     - none
     - none
     - 4 (at most 200)
     - none

The revised partition's [frozen] check allows 8 netlist and 4 logic changes through its
``except`` list (the four mask registers and the four new gates), and every name in that list
matched a change.

The ECO
=======

From the ECO session's log::

   ECO: 0 gates of the old cones removed
   ECO: 4 new cells, 4 register inputs moved
   ECO: 0 existing cells moved by legalisation
   ECO: worst setup slack of the new paths at WC 665.89856, worst hold slack at BC 20.124193
   ECO: wires of 5 nets destroyed, 9 nets to route
   [INFO DRT-0199]   Number of violations = 0.

The four new cells are AND2x2 gates, one for each background mask register. The DRT-1231
recovery did not trigger in this run either.

Hand-off
========

``make handoff`` wrote ``build/handoff/base/`` and ``build/handoff/eco/``, each with GDS, LEF,
Liberty at WC, TC and BC, netlist, SPEF and the SDC of both modes, for ``fpt_channel`` and
``fpt_top``. Compared by MD5 and diff between the two revisions:

- The partition's LEF is the same file, so its pins are unchanged. Its netlist, GDS, SPEF and
  the three Liberty views differ (about 450 changed lines in each view).
- The top's netlist and SPEF are the same files. Its GDS differs (it holds the revised
  partition's layout), and so do its Liberty views, whose arcs pass through the partition.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Base design
     - Revised design
   * - Floorplan and placement rules, both levels
     - pass; bad inputs fail on exactly the damaged rules
     - not run again (the floorplan is frozen)
   * - SLVT share, routed
     - partition 13.7%, top 9.4%; bad input fails
     - partition 13.7% (3,744 of 27,324)
   * - Mask registers
     - pass; bad input fails
     - pass
   * - Scan flush
     - 4 partition chains and 10 top chains pass; two cut chains fail
     - 4 partition chains and 10 top chains pass
   * - Flat timing
     - setup +44.4 ps (SS func), +221.0 ps (SS shift), hold +10.0 ps (FF), +28.9 ps (SS), no
       unconstrained endpoint; the cut period, the dropped SPEF net and the unconstrained outputs
       fail
     - setup +44.4 ps (SS func), +221.1 ps (SS shift), hold +9.1 ps (FF), +28.9 ps (SS), no
       unconstrained endpoint
   * - Summed drop
     - VDD 2.261%, VSS 2.167% (limit 3%); the raised copy fails at 3.010%
     - VDD 2.261%, VSS 2.167%
   * - Four-state run
     - pass (314 stream words); its bad input fails
     - pass on the patched RTL (314 stream words)
   * - Netlist comparison
     - a fifth changed register and two equal netlists both fail
     - exactly the four mask registers change (within ``make eco``)

What is open
============

- The revised partition's hold at FF is +9.1 ps against the base's +10.0 ps, since the ECO's
  router also reworked 14 nets that the ECO had not touched, among them the clock trunk (run
  eco-2). Nothing in the stage holds those wires.
- The ECO stage's recovery from DRT-1231 has not triggered in any run, so it has not run.
- In the revised partition ``dividing`` counts as a surviving control mutant (17 of 20), since
  its proof of equivalence did not finish in time (run bench-eco-1).
- The two sign-off streams ran side by side with the own checks, and the load reached 22 on 15
  cores while the flat timing sessions ran. No check timed out.
