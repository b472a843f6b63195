=====================================
Partition clock tree, routing and GDS
=====================================

The partition was taken from its placed database through the clock tree, global and detailed
routing, fill and GDS with ``flow/fpt_channel/backend.mk``, which includes the placement
configuration and adds the later stages. The runs called the flow with this configuration directly, in
a work folder of their own; ``make channel-route`` now makes the same call. All runs used 8 threads. Slack is the flow's own, at SS
for setup and FF for hold, with placement or global-route parasitics as stated.

Runs 1 and 2 were made on the netlist at ``TRACK_BINS`` = 16 and decided the clock structure. Run 3
repeats run 2 on the netlist at ``TRACK_BINS`` = 24 and is the one handed to sign-off.

Register file clocks
====================

Each register file clock pin is driven by its own ICG (``ICGx8DC``). The tree builder saw that the
gates drive macros and put all twelve on a separate macro tree, which it then delayed to match the
register tree::

   [INFO CTS-0011]  Clock net "clk_core" for macros has 12 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 3572 sinks.
   [INFO CTS-0036]  inserted 1 delay buffers

The gate then adds its own delay, so the macros were clocked about 14 ps after the flops at FF. With
the macros' 50 ps hold time (55 ps with the 10% derate of the typical-only view), most macro inputs
needed four or five BUFx2 in series::

   u_clutter/bg_wdata[10]$_DFF_P_/QN        167.5
   hold4434, hold3862, hold2684, hold3863   209.0
   u_bg_even/hold2685                       229.0
   u_bg_even/u_macro/wdata_in[10]           229.5   required 214.6   slack 14.9

We now take the gates off the clock before the tree is built (``flow/common/sram_clock.tcl``) and
hang them afterwards on one BUFx8 for each macro column, driven by the root buffer ahead of the
register tree. The macros are then clocked before the flops at every corner (from 100 ps at FF against
152 ps for the latest flop, at global route), which moves their hold margin to the flops'
clock-to-output and lets the read data leave earlier. Setup into the macros loses the same amount,
but those paths start at the flops beside the macros and keep about 400 ps.

Each scan chain ends on a flop whose output also feeds functional logic, and sign-off's
``electrical`` check wants a driver of its own at each port that switches::

   fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...

``flow/common/port_buffers.tcl`` puts a BUFx4 in front of every output that logic drives directly,
before the tree is built. A first version of the clock branch gave its buffer the name of its net,
which the gate-level netlist cannot hold (Yosys stops on ``sram_clock_east``), so the buffers are
now ``sram_clock_buffer_west`` and ``sram_clock_buffer_east``.

Results
=======

.. image:: images/fpt_channel_route1.png
   :width: 300

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1, stock tree
     - Run 2, own branch
     - Run 3, ``TRACK_BINS`` = 24
   * - Hold buffers after the tree
     - 2,069
     - 1,338
     - 1,534
   * - of which towards macro pins
     - 928
     - 332
     - 431
   * - WNS after the tree (ps)
     - +109.0
     - +117.9
     - +94.6
   * - WNS at global route (ps)
     - +86.4
     - +90.1
     - +74.2
   * - Hold WNS at global route (ps)
     - +15.0
     - +15.0
     - +15.1
   * - Global-route overflow
     - 0 (M3 42%)
     - 0 (M3 42%)
     - 0 (M3 43%)
   * - Detailed-route violations
     - not routed
     - 0 after 5 iterations (33 min)
     - 0 after 5 iterations (35 min)
   * - Cell area at sign-off (um2)
     - not routed
     - 3,325
     - 3,718

Run 2 was signed off as a trial: setup +101.8 ps and hold +12.2 ps over both modes and all corners,
clocks, DRC, LVS and routing passed. Its gate-level checks stopped on the duplicate name above, and
its netlist was the older one, so run 3 replaces it.

Run 3 was checked with ``signoff run`` on its final database and GDS. Every check passed except
``structure`` and ``record``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF (ps)
     - +77.2 / +257.3 / +349.2
   * - Hold slack, func, SS / TT / FF (ps)
     - +34.3 / +20.4 / +11.6
   * - Hold slack, shift, FF (ps)
     - +12.3
   * - Port skew (ps)
     - 5.2
   * - Router violations, DRC markers outside the stock rules
     - 0, 0
   * - Static drop
     - 0.32% (2.2 mV)
   * - Power
     - 45.5 mW, of which 32.3 mW in the register files
   * - Cells placed, cell area
     - 27,087, 3,718 um2 (55.4% with the macros)

``structure`` fails on ``test_mode``, which the partition does not read
(``fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode``).
The configuration now lists it under ``[[allow]]`` with its reason. ``record`` has no row for the
partition in ``runs/signoff.csv`` yet.

Register-file gate slew (run 4)
===============================

One BUFx8 for each column drove six ICGx8DC clock pins (3.5 to 5.7 fF each) and 14 fF of wire.
Sign-off's clock slew check at TT passed, but at SS the slew at these gate clock pins read 88 to
97 ps on the extracted parasitics, over the 60 ps that the tree is built for. Run 4 repeats run 3
from the same placement with a second level: the column buffer now drives one BUFx8 beside each
macro, and that buffer drives the macro's two gates. It was not taken through ``signoff run``; the
figures below come from OpenSTA on its final database and parasitics, read the same way as for
run 3, whose figures this reading reproduced to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Figure at the final database
     - Run 3
     - Run 4
   * - Slew at the twelve gate clock pins, SS / TT / FF (ps)
     - 97.4 at SS
     - 26.8 / 19.4 / 16.0
   * - Slew at the register-file clock pins, SS (ps)
     - 35.6
     - 34.5
   * - Slew at the branch buffers' inputs, SS (ps)
     - 50.4
     - 52.3
   * - Setup WNS at SS (ps)
     - +77.2
     - +77.8
   * - Hold WNS at FF (ps)
     - +11.6
     - +9.6
   * - Detailed-route violations
     - 0
     - 0

Left open
=========

Run 4 still needs a whole ``signoff run``. Hold at FF is thin (+9.6 ps), and flat timing at the top is
expected to lose a few ps against the partition alone, so the hold margin of the repair should rise.
