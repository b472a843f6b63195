=====================================================
Fourth whole rebuild: SIGNOFF PASS at both levels
=====================================================

``make signoff`` ran from a fresh clone of commit ``fdae7ee`` in an empty ``build/``, with 8
threads for the flow. Against run rebuild-3 this commit carries the corrected locked limits (the
top takes each partition's power from the partition's own run, the top's planned size is 23,500
cells, and both outlines are goals), the top's M8 straps at a 10 um pitch, the tracker clamp
frames in the bench and the summed-drop bad input made from the real figures. It took 2 h 36 min
(16:58 to 19:34) and make ended with status 0.

Both levels give SIGNOFF PASS, and every own check passes and fails on its bad input. The clone
lay outside the project's usual place, so the lock check had no locked copy beside it and said
N/A. It passes in the checkout (``make check``).

.. image:: images/fpt_top_rebuild4.png

The partition's netlist and views are the same as in runs rebuild-2 and rebuild-3 (MD5 of
``6_final.v`` and ``fpt_channel_BC.lib``), so its picture is that of run rebuild-2.

The top's grid
==============

Run top-6 (``signoff run`` on the routed top of run rebuild-3, with the corrected limits) passed
power but not ir::

   OPEN  ir           1 of 2 items passed, 693 s
         fail drop/VDD: 2.6476 % (at most 2.5), 18.5 mV at u_channel1 (138.348, 85.137)
         note: static, with ideal supplies: VSS over its 39 pin shapes on M9; VDD over its 39 pin shapes on M9

The solver's currents showed the largest flows in the M8 runs between an M9 strap and the next M7
strap (7.1 mA over 2.8 um at x = 227 um) and in the M6 and V6 links into the partitions' pins. We
rebuilt the grid of that database with other M8 and M9 pitches and solved VDD with the same
resistances and partition powers:

.. list-table::
   :header-rows: 1

   * - M8 pitch
     - M9 pitch
     - VDD drop
   * - 20 um
     - 20 um
     - 2.64% (sign-off read 2.65%)
   * - 10 um
     - 20 um
     - 2.01% (VSS 1.91%)
   * - 20 um
     - 10 um
     - 2.42%
   * - 10 um
     - 10 um
     - 1.87%

M8 is the cause, so only its pitch was halved. M8 and M9 carry no signals, and the top's netlist
after routing is the same as in run rebuild-3 (same MD5 of ``6_final.v``).

Stage times
===========

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis to placement
     - Clock tree
     - Global route
     - Detailed route to GDS
     - Views
   * - fpt_channel
     - 2 min
     - 1 min
     - 2 min
     - 14 min
     - 1 min
   * - fpt_top
     - 4 min
     - 4 min
     - 5 min
     - 41 min
     - 4 min

``signoff run`` took 4 min on the partition and 27 min on the top; our own checks 45 min.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Figure
     - fpt_channel
     - fpt_top
   * - Verdict
     - SIGNOFF PASS (28 passed)
     - SIGNOFF PASS (29 passed)
   * - Setup, SS func
     - +53.2 ps
     - +44.4 ps
   * - Hold, FF
     - +10.0 ps
     - +10.0 ps
   * - Clock slew (TT)
     - 18.2 ps
     - 41.0 ps
   * - Static drop VDD / VSS
     - 0.252% / 0.258%
     - 2.009% / 1.909% (was 2.648% / 2.448%)
   * - Power (workload)
     - 45.6 mW
     - 379.5 mW
   * - DRC
     - 0 beyond the stock markers
     - 0 beyond the stock markers
   * - Outline
     - 10,132 um2 (goal at most 10,133)
     - 113,775 um2 (goal at most 113,776)
   * - Synthesised cells
     - 26,034
     - 23,238 (planned 23,500)

Worst paths
===========

From sign-off's reports of the functional mode.

.. list-table::
   :header-rows: 1

   * - Level and check
     - Slack
     - Start and end
   * - fpt_channel, setup at SS
     - +53.2 ps
     - ``u_integrator/a3_macro[1]`` to ``u_integrator/acc_wdata[56]`` (accumulator add)
   * - fpt_channel, hold at FF
     - +10.0 ps
     - ``u_integrator/acc_wdata[54]`` to the register file ``u_acc1_odd/u_macro``
   * - fpt_top, setup at SS
     - +44.4 ps
     - ``u_collector/g_stage[4].u_stage/u_slice/out_valid`` to the enable of its slice's clock gate
   * - fpt_top, hold at FF
     - +10.0 ps
     - ``g_half_reset[1].reset_q`` to ``g_channel_reset[4].reset_q`` (reset fan-out pipeline)

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan, partition and top
     - both pass; each damaged copy fails the rules it must
   * - SLVT share
     - partition 13.7% (3,744 of 27,320 cells), top 9.4% (2,966 of 31,523); the bad input fails
   * - Mask registers
     - pass; the bad input fails
   * - Scan flush
     - all four partition chains and all ten top chains pass; the damaged copy fails on chains 1 and 2
   * - Flat timing
     - passes: setup +44.4 ps (SS func) and +221.0 ps (SS shift), hold +10.0 ps (FF) and +28.9 ps
       (SS), no unconstrained endpoint. The short period, the damaged SPEF and the unconstrained
       outputs fail as they must
   * - Summed drop
     - VDD 0.252 + 2.009 = 2.261%, VSS 0.258 + 1.909 = 2.167%, limit 3%. The bad input raises the
       top's VDD to 2.758% (sum 3.01%) and fails
   * - Four-state run
     - passes (314 stream words); the broken copy fails

Not run here: the revised design, whose layout ECO was built on this run's database afterwards
(run eco-2).
