=====================================================
The revised design as a metal-only change (run eco-4)
=====================================================

The revised design must now change metal only. The ECO stage (``flow/fpt_channel/eco.tcl`` and
``eco_check.tcl``) builds the four new gates of the patch from spare cells of run spares-1's base
partition, takes each spare's inputs off its tie net, routes the changed nets and compares the
result with the base. This run made the revised partition on that base (commit ``ac037d0``'s
scripts).

Spares taken
============

Each gate takes the nearest free AND2x2 spare, measured from the mask register that it drives::

   ECO: u_clutter/eco_09947 (AND2x2_ASAP7_75t_L) on spare spare_41_and2x2_5 at (67.878, 82.620), 2.1 um from its loads
   ECO: u_clutter/eco_09662 (AND2x2_ASAP7_75t_L) on spare spare_35_and2x2_5 at (67.878, 71.280), 11.0 um from its loads
   ECO: u_clutter/eco_09663 (AND2x2_ASAP7_75t_L) on spare spare_36_and2x2_5 at (16.632, 82.620), 6.2 um from its loads
   ECO: u_clutter/eco_09664 (AND2x2_ASAP7_75t_L) on spare spare_30_and2x2_5 at (16.632, 71.280), 14.8 um from its loads
   ECO: worst setup slack of the new paths at WC 607.993225, worst hold slack at BC 16.511541

The tie cells stay, each with the other inputs of its cluster.

A wire beside the trunk
=======================

After the first routing the crossing flag of bin 1 (``u_clutter/_01350_``) reached a load under the
clock trunk through a via stack whose M4 enclosure stood 24 nm from a ruled trunk wire, against the
rule's 48 nm::

   ECO: closer than the rule allows: u_clutter/_01350_ clknet_2_2_0_clk_core M4 (26485 68256 26531 68280) (25089 68208 29253 68232) spacing 48

Routed again in the same session, first with the clock's rule on the net and then beside routing
blockages and keep-out shapes, it came out the same each time, and the router reported no conflict
with the blockages. A second ``detailed_route`` in one session keeps the design that the first one
read. The stage now writes the routed database and routes such a net again in a session of its
own, beside keep-out shapes on the track next to the trunk wire. There the net kept the rule's
spacing, and no other net changed::

   13 nets with changed wires, 0 of them outside the ECO or on the clock network
   ECO: 0 cells added, removed, moved or resized

The 13 nets are the four new gate outputs, the four crossing flags, the four tie nets that lost
inputs and the clutter stage's reset.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Run eco-3 (cells added)
     - This run (spares)
   * - Cells added, moved, removed, resized
     - 4, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets with new wires
     - 13
     - 13
   * - Setup of the new paths at WC, before extraction
     - hundreds of ps
     - +608.0 ps
   * - Hold of the new paths at BC, before extraction
     - positive
     - +16.5 ps

Sign-off's frozen and equiv checks on this revised partition passed with ``base_layers`` kept
(``--only frozen,equiv,goals``: frozen 10 of 10, equiv 6 of 6, ``eco_cells`` = 0). The goals check
errored under ``--only`` since the outline figure comes from other checks. The whole sign-off of the
revised design at both levels runs in run rebuild-5.
