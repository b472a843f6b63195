=====================================================================
Partition hold margins at the register files and inputs (grade-2, -3)
=====================================================================

Run grade-1's partition met setup at 833.3 ps with +48.1 ps but read +7.6 ps of hold at FF on a
register file's write data input, against the +10 ps that both levels keep. Hold repair after
global routing aims at 15 ps (``HOLD_SLACK_MARGIN``), and the flow's own session on the routed
database reads the same +7.6 ps, so the loss lies between global and detailed routing. A larger
margin everywhere took 5,295 hold buffers against about 1,500 in an earlier run, so the margin is
added only where the loss was seen. Both runs rebuilt the partition from synthesis with 8 threads.

Run grade-2: register file inputs
=================================

``flow_mode.sdc``, which only the flow reads, sets a hold uncertainty of 18 ps in place of 8 ps at
every register file's write clock pin::

   set_clock_uncertainty -hold 18 [get_pins -hierarchical */u_macro/wclk]

Repair then added 68 more hold buffers after the tree (1,811) and 7 more after global routing
(47). At sign-off (1.2 GHz grade) no register file input is among the five worst hold paths any
more, and the worst is now an input port::

   Startpoint: scan_in[2] (input port clocked by clk_core)
   Endpoint: u_report_fifo/rpt_tdata[0]$_SDFFE_PN0P_
                                        0.0085   slack (MET)

The next ones are ``in_shift[2]``, ``in_scale[0]``, ``in_scale[6]`` and ``in_data[1]`` at +9.9 to
+10.6 ps. Inputs count from the registers' mean clock arrival, which the flow takes from the tree
before routing and sign-off from the routed one, so the port paths lose what the tree's routing
moves.

Run grade-3: inputs
===================

The flow now reads ``flow_mode.sdc`` last, and it repeats the inputs' minimum delay 10 ps earlier::

   set_input_delay {*}$outside -min -10 $inputs

Repair added 1,903 hold buffers after the tree and 35 after global routing.

.. list-table::
   :header-rows: 1

   * - Figure (fpt_channel_1200)
     - grade-1
     - grade-2
     - grade-3
   * - Setup, SS func
     - +48.1 ps
     - +37.0 ps
     - +38.0 ps
   * - Hold, FF
     - +7.6 ps (register file input)
     - +8.5 ps (``scan_in[2]``)
     - +13.3 ps (``words[10][46]`` to ``words[12][46]``)
   * - Cell area
     - 3,741.9 um2
     - 3,748.8 um2
     - 3,754.6 um2
   * - Power (workload at 0.8333 ns, TT)
     - 46.9 mW
     - 47.0 mW
     - 47.0 mW
   * - Static drop, worst rail
     - passes
     - passes
     - 0.302%

Setup still ends at the accumulator add (``u_integrator/a3_macro[1]`` to ``acc_wdata[28]``).
Run grade-3's partition passes every check of ``fpt_channel_1200`` but ``record``, which had no
row yet. Its SLVT share is 13.6% (3,746 of 27,596 cells, our own check), so the VT mix was not
needed. Its layout is the partition of run grade-4.
