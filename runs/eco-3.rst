==============================================================
The ECO leaves every untouched wire as it was (run eco-3)
==============================================================

In release 1.0 the ECO's router rewired 14 nets that the ECO had not touched, among them the clock
trunk, and the revised partition's hold at FF fell from +10.0 to +9.1 ps. The requirements freeze
the clock tree, so the stage must leave the wires of every net that it does not change exactly
as they were.

Cause
=====

The ECO's edits are not the cause. ``detailed_route`` run on release 1.0's base with no edit at
all, inside the same incremental global route, rewired the same 14 nets. Between the base and the
release 1.0 revision only the five touched nets have new guides, so global routing took up no
neighbour either. The six rerouted clock nets (``clk_core``, ``clknet_0_clk_core`` and the four
``clknet_2_*_0_clk_core``) are exactly the nets with the trunk's non-default rule
(``CTS_NDR_0``, twice the default spacing on every layer), and none of the other 493 clock nets
changed. In the no-edit run the router's first pass found 25 spacing violations (M1 9, M2 16),
each between a trunk net and a rail or one of two signal nets (``u_tracker/net2711`` and
``u_clutter/_04911_``), for example::

   srcs: net:clknet_2_0_0_clk_core net:u_tracker/net2711 ... on Layer M2

The trunk's pin connections carry no rule in the base wires, and those neighbours stand 18 nm
from them where the rule asks 36. The first routing accepted that. A second ``detailed_route``
reads the database back, holds the trunk to its rule, rips it up, and pushes aside the eight
signal nets next to it (each changed within 0.14 um of a trunk change).

Fix
===

``eco.tcl`` takes the rule off the six trunk nets for the routing and writes back their base
wires, with the rule, where the router left their shapes unchanged. The rule only doubles the
spacing, so the trunk's shapes are the same without it. A retry on DRT-1231 that destroyed the
wires of untouched nets is gone: the stage now stops on it, and also when legalisation moves an
existing cell.

The stage then compares every net's wire with the base (``flow/common/wire_compare.tcl``:
segments, vias, patches, rules and supply shapes, sorted), writes the nets whose wires changed to
``6_0_eco_wires.rpt``, and stops when one of them lies outside the ECO's nets (the new gates' nets
and the nets of the moved pins) or is a clock net. It also stops when a new wire stands closer to
a ruled net than its rule's spacing. ``flow/common/wire_check.tcl`` runs the same comparison on
two databases, and ``make eco-wires-bad`` requires it to fail on two damaged copies of the revised
partition (one clock wire moved by one M2 pitch, one signal net's wire removed) and to pass on the
undamaged one.

Results
=======

.. list-table::
   :header-rows: 1

   * - Base
     - Nets with changed wires
     - Outside the ECO or clock
     - Router violations, first pass to last
   * - release 1.0, its own stage (run eco-2)
     - 23
     - 14
     - 72 to 0
   * - release 1.0, this stage
     - 9
     - 0
     - 47 to 0
   * - run grade-3's partition, this stage
     - 9
     - 0
     - 68 to 0

On release 1.0's base the worst hold at FF (our own OpenSTA session with the effective constraints
of sign-off) went back from the release's 17.11 ps to 18.04 ps, against 18.03 ps in the base.

``make eco-wires-bad`` on run grade-3's revision::

   10 nets with changed wires, 1 of them outside the ECO or on the clock network
   FAIL wire_check: wires changed outside the ECO: _000_

What failed on the way
======================

On run grade-2's partition the stage stopped, as it must, on three new wires of
``reset_clutter_n`` that ran 18 nm beside a trunk wire on M3::

   ECO: closer than the rule allows: reset_clutter_n clknet_2_2_0_clk_core M3
        (24696 66771 24714 68325) (24660 67539 24678 67824) spacing 36

Two remedies were tried there and dropped. With the trunk's rule on the ECO's own nets, the router
rewired 29 untouched nets, two clock leaves among them, and the comparison stopped the stage. With
a routing obstruction on each close shape and the net routed again, the router put the wire on the
same track twice. On run grade-3's partition no new wire comes closer than the rule allows, so the
stage passes there, and a base on which it does not would stop the stage rather than pass.
