=========================================================
Top: hold at global route, far clock leaves, hold by Vt
=========================================================

Run top-2 left two misses at sign-off: hold -8.7 ps at FF on five scan paths into the settings
register, and 67 ps of clock slew at TT on seven of its clock pins. Its timing ECO stage repaired
hold on the routed database, but its detailed route did not converge and was stopped. These runs
replace that stage. Both start from run top-2's clock tree database (``4_cts.odb``, its own
``FLOW_VARIANT``), on the views of run route-2's partition, with 8 threads; other runs shared the
machine, so their times are long.

Run top-3: hold repair after global routing
===========================================

``flow/fpt_top/grt_pre.tcl`` repairs hold again after global routing (it had repaired setup only
since run top-1, whose 700 ps tree made hold repair there stall), and took every leaf buffer that
drove a clock pin over 55 ps at WC on the global routes' estimate one size up::

   clock_leaves: 57 clock pins over 55 ps, 8 drivers
   [INFO RSZ-0046] Found 274 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 307 hold buffers.
   worst slack max 14.4
   worst slack min 15.0

Global routing had no overflow; detailed routing took 73 min (10,795 to 0 violations).

Sign-off (``signoff run`` stopped after 23 checks, to free the machine; routing, gatesim, mutants,
drc and the level checks did not finish): the five clk_core misses were gone, and one hclk endpoint
remained::

   fail hold/func/FF: -0.001103 ns (at least 0), u_regfile/g_channel[7].scale[1]$_SDFFCE_PN0P_/QN to
     u_config_sync/settings_hold[127]$_DFF_P_/D; 1 of 19407 endpoints miss
   fail slew/func/TT: 63.529 ps (at most 60), u_config_sync/core_settings[19]$_SDFF_PN0_/CLK;
     7 of 9559 pins over

The larger leaf took the slew from 67 to 63.5 ps only: the seven registers lie about 60 um from
their leaf buffer, and the slew comes from that wire. The estimate also flagged clock gate pins at
over 200 ps that sign-off reads under 60 ps, so it is no guide for picking leaves.

Hold by threshold voltage on the routed database
================================================

LVT and SLVT cells of one function share their layout but for the implant, so a swap needs no
placement or routing change. ``flow/fpt_top/hold_vt.tcl``, run from the final report's hook,
extracts the parasitics as the report does and takes the clock buffers ahead of each register that
misses hold by less than 2 ps at BC to SLVT, one level further from the register in each round, up to
its clock gate. On run top-3's routed database (``make do-6_report``)::

   hold_vt: round 1, 1 endpoints under 2 ps at BC
   hold_vt: clkbuf_4_9__f_u_config_sync\/hold_clk from BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL
   hold_vt: round 2, 0 endpoints under 2 ps at BC

``signoff run --only slack,clocks,electrical`` on the result: slack and electrical pass (setup
+58.4 ps, hold +0.6 ps over all modes and corners); clocks still reads 63.5 ps on the seven pins. The
pending slack row was then reported as having nothing under it.

The hook's ``extract_parasitics`` ran before the report wrote the database and the DEF, and it drops
the router's patches: on run top-4, sign-off's routing check then found 17,571 M2 minimum-area
markers (and corner-spacing markers on M2 to M5), and lvs found ten M2 shapes of the database missing
from the GDS, all inside flops. sign-off notes: "no wire has a patch: extract_parasitics drops them,
so write the database and the DEF before it". The hook was therefore taken out of the flow again;
``hold_vt.tcl`` stays in the repository, not called, until it runs in a session of its own that only
hands its swaps on. Run top-3's Vt swap is thus not part of any committed database.

A first trial of the same idea on run top-2 took the settings register's whole gate branch (31
cells) to SLVT: hold at FF went from -8.65 to 0.00 ps, and the slew at WC only from 73.9 to 70.3 ps,
so slew needs the wire shortened.

Run top-4: far registers get a leaf of their own
================================================

``flow/fpt_top/clock_leaves.tcl`` replaces the estimate-based sizing. Before global routing, every
register clock pin more than 40 um (Manhattan) from its leaf buffer moves to a new BUFx8 at the
centroid of those pins, and a leaf buffer that is far from all of its registers moves to them::

   clock_leaf_split: clknet_4_13__leaf_u_config_sync\/settings_clk, 5 of 7 loads over 40 um, clock_leaf_0 at (432.1, 16.6)
   clock_leaf_split: clknet_4_6__leaf_u_config_sync\/settings_clk, 8 of 9 loads over 40 um, clock_leaf_1 at (417.7, 15.3)
   clock_leaf_split: clknet_4_12__leaf_u_config_sync\/settings_clk, all 7 loads over 40 um, its driver moved to (431.0, 10.2)
   clock_leaf_split: clknet_4_6__leaf_u_config_sync\/hold_clk, 5 of 8 loads over 40 um, clock_leaf_2 at (418.5, 15.1)
   clock_leaf_split: clknet_4_13__leaf_u_config_sync\/hold_clk, 5 of 7 loads over 40 um, clock_leaf_3 at (432.9, 15.7)
   clock_leaf_split: clknet_4_12__leaf_u_config_sync\/hold_clk, all 7 loads over 40 um, its driver moved to (432.3, 9.8)
   clock_leaf_split: clknet_4_4__leaf_u_config_sync\/hold_clk, 2 of 13 loads over 40 um, clock_leaf_4 at (417.1, 13.1)
   clock_leaf_split: 5 buffers, 39 clock pins moved

Hold repair after global routing then found 592 endpoints and inserted 731 buffers (worst setup
+14.4 ps, hold +15.0 ps, no overflow).

Global routing had no overflow, and detailed routing took 72 min (10,713, 1,215, 579, 6 and 0
violations); 31,371 cells, 9.5% SLVT. The final report first ran with the Vt hook (no endpoint under
2 ps at BC, so no swap) and then again without it, from the same ``6_1_fill.odb``.

``signoff run --only slack,clocks,electrical,routing,lvs`` on that database: routing, lvs and
electrical pass, and every timing item of slack and clocks passes, so the pending rows for both were
removed:

.. list-table::
   :header-rows: 1

   * - Item
     - top-2
     - top-4
   * - Setup, SS func (ps)
     - +73.3 (with the scan-input bound)
     - +71.5
   * - Hold, FF (ps)
     - -8.7 (5 endpoints)
     - +3.1, ``u_regfile/g_channel[7].shift[3]`` to ``u_config_sync/settings_hold[69]``
   * - Hold, SS (ps)
     - +17.4
     - +11.7
   * - Clock slew, TT (ps)
     - 67 (7 pins over 60)
     - 39.9, 0 pins over
   * - Port skew, FF clk_core (ps)
     - 20.4
     - 25.1 (limit 44.4)

Flat timing (``scripts/flat_timing/run.sh`` on this database's netlist and SPEF with run route-2's
partition) passes::

   corner mode    setup WNS    setup TNS   hold WNS     hold TNS  unconstrained
   slow   func         72.7          0.0       11.7          0.0              0
   slow   shift       163.7          0.0       33.1          0.0          10867
   fast   func        261.4          0.0        3.1          0.0              0
   fast   shift       455.3          0.0        8.7          0.0          10867
   FLAT TIMING PASS

Not run on this database: drc, equiv, gatesim, mutants, power and the rest of the whole run.

.. image:: images/fpt_top_top4.png
