==========================================================
Both levels at 833.3 ps, the 1.2 GHz grade (run grade-1)
==========================================================

Release 1.0's layouts were timed at 833.3 ps first, with the flow's constraints and the routed
parasitics (our own OpenSTA session on ``6_final.odb`` and ``6_final.spef``, SS corner). Both miss:

.. list-table::
   :header-rows: 1

   * - Level
     - Worst setup at 833.3 ps
     - Path
   * - fpt_channel
     - -2.3 ps
     - ``u_integrator/a3_macro[1]`` to ``acc_wdata[56]``, the accumulator add after the register
       file read
   * - fpt_top
     - -11.1 ps
     - ``u_collector/g_stage[4].u_stage/u_slice/out_valid`` to the ICGx8DC of its slice,
       through stage 5's ready logic and back

The top's path is a clock gate's enable. The gate sits on its own branch of the trunk and is
clocked 139 ps before the register that launches the enable, and its setup time is 102 ps, because
one BUFx8 drives seven ICGx8DC clock pins at 80 ps of slew. Both paths lie in logic that repair
had left at the 888.8 ps target of release 1.0, so the first step was only to set the flow's
constraints to 833.3 ps (``clock_func_1200.sdc``) and read the paths again at placement.

Placement and the tree
======================

Commit ``8d60053`` minus the hold margins of runs grade-2 and grade-3, flow on 8 threads. At
placement (ideal clocks), the partition's worst path is ``u_sequencer/dump_scale[5]`` to
``u_threshold/product[30]`` at +84.1 ps, and the top's is the same ``out_valid`` of
``g_stage[4]`` into its slice's ``spare_valid`` at +85.7 ps. Repair after the tree and after
global routing then worked to the new period:

.. list-table::
   :header-rows: 1

   * - Stage (flow constraints, 833.3 ps)
     - fpt_channel setup / hold
     - fpt_top setup / hold
   * - Global placement, ideal clocks
     - +84.1 / -14.3 ps
     - +85.7 / -3.8 ps
   * - After the tree and repair
     - +62.5 / +15.0 ps
     - +17.4 / +14.8 ps
   * - After global routing and repair
     - +28.5 ps / not printed (40 endpoints repaired to 15 ps)
     - +12.3 / +15.0 ps

Release 1.0's top at 888.8 ps read +34.8 ps after the tree and +23.7 ps after global routing, so
the new top gained about 38 ps against the shorter period in repair alone. The top was placed on
release 1.0's partition views first (+85.7 ps at placement, +11.4 ps after the tree, +10.6 ps
after global routing), and then built on this run's routed partition. Neither the VT mix, the
clock gates' placement nor the skew needed a change at this point.

Sign-off of the partition
=========================

The routed partition passes every check at both grades but one figure:

.. list-table::
   :header-rows: 1

   * - Figure
     - fpt_channel (1.125 GHz)
     - fpt_channel_1200 (1.2 GHz)
   * - Setup, SS func
     - +103.7 ps
     - +48.1 ps
   * - Hold, FF
     - +7.6 ps
     - +7.6 ps
   * - Power (workload, TT)
     - 45.6 mW
     - 46.9 mW

Hold is 2.4 ps under the +10 ps that both levels keep. The worst path is a register file's write
data input::

   u_integrator/acc_wdata[8]$_DFF_P_ -> u_acc1_odd/u_macro/wdata_in[8]
   0.0500    0.1693   library hold time
                       0.0076   slack (MET)

The flow's own OpenSTA session on the routed database reads the same +7.6 ps, while hold repair
after global routing aims at 15 ps, so the margin was lost between global and detailed routing.
Run grade-2 adds hold margin at the register files.

The 1.2 GHz run first failed its power check, since the workload ran at the bench's 0.8888 ns
and the mode is signed off at 0.8333 ns. The 1.2 GHz configurations now run the workload with
``+period_ns=0.8333`` (``[power] workload``), and power and drop then pass (46.9 mW). Both runs
also failed ``record``, since ``runs/signoff.csv`` had no rows for this layout yet.

Sign-off of the top
===================

``fpt_top_1200`` on this run's top (built on this run's partition views) gave setup +41.6 ps at
SS but hold +1.3 ps at FF, and one DRC marker. The worst hold paths:

.. list-table::
   :header-rows: 1

   * - Path
     - Hold, FF
   * - ``u_counters/g_channel[2].status_delay[0][11]`` to ``u_config_sync/status_hold[386]``, whose
       clock comes through the status clock gate's three balance buffers
     - +1.3 ps
   * - ``smp_data[111]`` to ``u_distribution/g_channel[5].sample_delay[0][11]``
     - +1.8 ps
   * - ``u_distribution/g_channel[4].sample_delay[0][3]`` to ``sample_delay[0][8]``
     - +3.1 ps

The flow's own session on the routed top reads the same +1.3 ps, while it had repaired hold to
15 ps after global routing, so detailed routing took up to 14 ps from these paths (release 1.0's
top lost 5). Run grade-4 raises the top's hold margin.

The DRC marker is one V1 pair at (570.19, 12.25) in the top's spine::

   fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a
   5 nm M2 end-cap : 23nm' at (570.19, 12.25) in fpt_top

The detailed router reported no violation there. ``levels`` failed as well, since the partition's
report said FAIL (its ``record``).
