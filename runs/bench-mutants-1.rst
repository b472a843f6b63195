==========================================
Bench, coverage and mutants, first landing
==========================================

Run with ``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants`` at both levels on
the RTL of the first landing, before and after the bench work that answered the survivors.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - fpt_channel before
     - fpt_channel after
     - fpt_top before
     - fpt_top after
   * - bench runs passed
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - lines covered
     - 99.60 %
     - 99.60 %
     - 99.74 %
     - 99.74 %
   * - branches covered
     - 99.14 %
     - 99.14 %
     - 99.41 %
     - 99.41 %
   * - mutants caught, all
     - 27 of 30
     - 29 of 30
     - 28 of 30
     - 28 of 30
   * - mutants caught, control
     - 17 of 20
     - 17 of 20
     - 18 of 20
     - 18 of 20
   * - pulse_cycles
     - 256
     - 256
     - 256
     - 256
   * - report_latency_cycles
     - 185
     - 185
     - 185
     - 185

The twelve runs take about 8 s of simulation together. The only code that no run reaches is the
clamp of tau at the ends of the range in ``early_late_tracker`` (tau leaving 0 to 511 bins).

At TRACK_BINS = 24
==================

After the default moved to 24 the cases were regenerated and both levels were run again. One case
(``reset_hold``) had a 16-bin frame of 9 pulses with eight profiles, below the 14 pulses that 14-word
packets need to leave the stream without drops, so its reports were dropped as specified and the case
was lengthened. The overrun run now tests both busy times (with and without profile) and one cycle
less for each.

.. list-table::
   :header-rows: 1

   * - Figure
     - fpt_channel
     - fpt_top
   * - lines / branches covered
     - 99.60 % / 99.14 %
     - 99.74 % / 99.41 %
   * - mutants caught, all
     - 29 of 30
     - 28 of 30
   * - mutants caught, control
     - 18 of 20 (one more proved equivalent)
     - 18 of 20
   * - pulse_cycles
     - 256
     - 256
   * - report_latency_cycles
     - 186 (62 to 187 over the runs)
     - 186 (62 to 187 over the runs)

No survivor is new. The tracker's velocity clamp and its clamp of tau at 0 stay unreached, since they
need hundreds of saturating frames.

Survivors answered
==================

``u_threshold.peak[21]`` stuck at 0 survived because no peak magnitude had bit 21 set. The clutter
run now has two frames of 2,053 pulses that swing every sample from +511 to -512, so the learning
frame's peak is 1,023 x 2,053 = 2,100,219.

``dump_bank`` stuck at 0 in the integrator's dump select survived because the dump of one bank never
overlapped the later pulses of a frame in the other bank. That overlap only happens after a re-arm
from 512 to 16 bins. The settings run now does it once with each bank.

Survivors left
==============

We found by reasoning that none of the survivors below changes an output for any input that the
specification allows. Their proofs did not finish in the tool's time limit, so they stay counted as
survivors.

- ``reset_threshold_n`` stuck at 1 (channel). The threshold unit keeps running through a core reset.
  Its divide or multiply ends before the LOAD and LEARN dumps that must follow a reset recompute the
  threshold, and the first report after a reset always fits the empty FIFO, so the multiply starts
  in the same cycle as in the good design.
- ``dividing`` stuck at 1 in ``early_late_tracker`` (channel and top). The ten divide steps overwrite
  the extra shifts, and the discriminator samples the quotient only after step 23.
- ``difference_valid`` without its reset (channel). It follows ``read_valid``, which is reset, and its
  only load is reset in the same and the next cycle. Only a one-cycle partition reset would show it,
  and ``reset_sync`` never gives one.
- ``settle_count == 0`` stuck at 1 in ``window_ready`` (channel). The tracker then gets a start in
  every settling cycle. Each start reloads the step counter, the loop state changes only at step 25,
  and the last start falls in the same cycle as in the good design.
- ``align_count`` loaded with 1 at the start of a capture (top). A crossing reloads it, and without a
  crossing the window is already all zeros, so the extra shift moves in another zero.
- Test enable inverted on one read clock gate, and ``wen_in`` stuck at 1 on one macro (top). Both
  differ only while ``scan_en`` is high, which functional operation never does. They change power,
  not function.
