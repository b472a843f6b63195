===========================
Bench of the revised design
===========================

In the revised design a bin that crosses the threshold in a DETECT dump keeps its old background,
because its half of the background write is masked. Its bench is the base testbench with
``eco/bench.patch``, which ``make eco-sources`` applies after ``eco/rtl.patch`` to a copy of the
sources in ``build/eco/src``. The cases are written there by the case generator with ``--eco``, so
every report is predicted by the model's ECO option. The design files ``fpt_channel-eco`` and
``fpt_top-eco`` point at that copy, and ``signoff run ... -D rev=-eco`` reads them. Sign-off runs
the bench from the project's root, and the revised testbench opens its case in
``build/eco/src/tests/cases``, which is also the design's bench data.

The patch changes three things in the testbench and the case generator. The case header carries the revision, and the
testbench fails on a case written for the base design or on a missing case file. A frame can give
every sample from a table in the case, which the worked frames need because their sums (b + 3) are
odd for two pulses. The directed steps below are appended to the clutter run, since the bench may
have no more than twelve runs.

Cases
=====

.. list-table::
   :header-rows: 1

   * - Step of the clutter run
     - Frames
     - Crossings
   * - 3: W = 16, P = 2, frames 136 cycles apart
     - 8
     - the worked frames on channel 0, each half-word at addresses 0 to 3 on channels 1 to 4, the
       first and last address on 5, every bin on 6, k = 0 without noise on 7
   * - 4: W = 16, 8 pulses (shortest without overrun)
     - 12
     - one or two in every frame on every channel, so both banks dump back to back
   * - 5: W = 512, 1 pulse
     - 6
     - first address, last address and one in between, on every channel
   * - 6: W = 16, P = 2, re-armed, then channels 0 to 3 disabled for one frame
     - 9
     - changes in LOAD and LEARN frames that would cross the threshold left from before

The generator stops if a planned crossing does not cross, if a half-word misses a crossing at the
first or last address, or if the worked frames do not give the specification's figures (bg[8..10]
= 704, 688, 832 after frame 2, and header 0 = 0x0000_0002_0208_2A08). The kept background shows in
the next frame's report. On the base RTL, worked frame 3 reports bins 8 and 9 as 51 and 39 (the
specification's tracker example), where the revised design gives 55 and 41::

   ERROR channel 0 frame 3 word 1: got 0000003300000014, expected 0000003700000014
   ERROR channel 0 frame 3 word 5: got 0000002700000033, expected 0000002900000037

Results
=======

``signoff run signoff/NAME.toml -D rev=-eco --only lock,design,bench,coverage`` and then ``--only
mutants`` at both levels, on the sources of run bench-clamps-1 with both patches. The base figures
are that run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - fpt_channel base
     - fpt_channel revised
     - fpt_top base
     - fpt_top revised
   * - bench runs passed
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - lines / branches covered
     - 99.60 % / 99.57 %
     - 99.60 % / 99.57 %
     - 99.74 % / 99.71 %
     - 99.74 % / 99.71 %
   * - mutants caught, all
     - 29 of 30
     - 29 of 30
     - 28 of 30
     - 28 of 30
   * - mutants caught, control
     - 18 of 20 (one more proved equivalent)
     - 17 of 20
     - 18 of 20
     - 18 of 20
   * - pulse_cycles
     - 256
     - 256
     - 256
     - 256
   * - report_latency_cycles (workload run, and range over the runs)
     - 186 (62 to 187)
     - 186 (186 to 187)
     - 186 (62 to 187)
     - 186 (186 to 187)

The clutter run grew from 40,743 to 48,119 clk_core cycles, and its largest report latency is now
that of its 512-bin frames. The twelve runs take 2.9 s of RTL simulation together. The top drew the
same mutants as the base and judged them alike. The partition drew one new mutant (the reset of
``background_mask``, caught) in place of two in the integrator. ``dividing`` stuck at 1 in
``early_late_tracker``, proved equivalent in the base run, stayed undecided within the time limit
here and counts as a survivor. Every survivor is one of the base run's, with the same reasoning
(run bench-1): ``reset_threshold_n`` stuck at 1, ``dividing`` stuck at 1, the lost reset of
``difference_valid`` and ``settle_count == 0`` stuck at 1 in the partition, and at the top the test
enable of a read clock gate, ``wen_in`` stuck at 1 on one macro, the ``align_count`` load and
``dividing``. None of them lies in the changed logic.

Bad inputs
==========

Built with Verilator (with a behavioural model of the clock gate cell) from throw-away copies of
the revised sources, and run from the project's root on the revised cases. Errors are counted over steps 3 to 6 of the clutter run with no error limit.

.. list-table::
   :header-rows: 1

   * - RTL
     - runs failed
     - errors in steps 3, 4, 5, 6
   * - revised
     - 0 of 12
     - 0, 0, 0, 0
   * - base ``clutter_filter.sv``
     - 10 of 12
     - 145, 226, 215, 70
   * - mask of the other bin of the word (b xor 1)
     - 10 of 12
     - 138, 239, 216, 73
   * - mask of the other macro (b xor 2)
     - 10 of 12
     - 150, 244, 217, 73
   * - mask one pair address late
     - 10 of 12
     - 142, 242, 218, 96
   * - mask also in LEARN (no ``detect``)
     - 11 of 12
     - 146, 113, 136, 239
   * - even macro masked only
     - 10 of 12
     - 76, 151, 111, 0
   * - high half-words masked only
     - 10 of 12
     - 110, 163, 183, 70

Runs reset_minimum and reset_hold pass on the base RTL, because none of their checked reports
depends on the mask. A base case given to the revised bench fails at once (``the case was written
for the base design``), and so does a missing case file (``no case script in ...``).

Not checked
===========

The bench may not reach inside the design, so the background macros are not compared with the model
after each dump. A kept or overwritten background is seen only through later reports (window, peak,
threshold, crossing and tau). The velocity saturation of the tracker stays unreached, as in the
base. Gate-level simulation, equivalence and the other checks need the revised netlist and were not
run.
