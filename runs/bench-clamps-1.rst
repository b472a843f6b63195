==================================
Bench run for the tracker's clamps
==================================

After run bench-1 and the sign-off of run rebuild-3, coverage left two places in
``early_late_tracker`` unreached: the velocity saturation (lines 217 and 218, and the ``else`` of
line 215) and one ``cond_then`` of the tau clamp on line 229. Line 229 holds two ``?:``, and the
per-point counts of the coverage data show which one was missed:

.. code-block:: text

   early_late_tracker.sv l229 n34 cond_then   169   (tau_sum[20]: clamp at 0, run mixed)
   early_late_tracker.sv l229 n56 cond_then     0   (tau_sum[19]: clamp at 2^19 - 1)

So the clamp at 0 had been reached, but only by one random frame of the mixed run, and the clamp at
the top of the range had never been reached. We extended the tracker run to drive both ends of tau
on purpose and to push the velocity as far as the ports allow. We then show that the velocity
saturation itself cannot be reached. The bench already has twelve runs, the most that sign-off
takes, so the new frames are a second part of the tracker run and not a run of their own.

The new frames
==============

After its 128-bin frames the tracker run arms again at 512 bins and one pulse per frame, with k = 15
and scale 0x0C on every channel, and sends 96 frames (28,672 beats, 30,551 clk_core cycles for the
whole run). The generator reads the model's loop state before each frame and puts the return on the
bins that the loop will read. One bin at iE gives q = -1024 and one at iE + 2 gives q = 1024, which
are the largest steps the loop can take.

.. list-table::
   :header-rows: 1

   * - Channel
     - Return
     - Result
   * - 0
     - one bin at iE + 2, from bin 0 up
     - velocity +11,104, tau held at 2^19 - 1 for the last 7 frames
   * - 1
     - one bin at iE, from bin 511 down
     - velocity -11,104, tau held at 0 for the last 7 frames
   * - 2
     - flat return from iE + 1 to bin 511
     - q below 1024, velocity up to +4,393
   * - 3
     - six bins ending at iE + 1, from bin 511 down
     - velocity down to -4,395
   * - 4
     - one bin from iE - 1 to iE + 3 at random, random amplitude
     - 14 runs clamped at 0, 33 holds, small velocities
   * - 5
     - as channel 0 from bin 480, then as channel 1
     - 15 runs clamped at the top, then leaves it with velocity down to -6,858
   * - 6
     - as channel 0, turning every 30 frames
     - velocity sign changes in mid-range
   * - 7
     - one bin at iE + 2 on a small step at iE + 1
     - velocity up to +7,825

An error in the clamp value below the reported bits of tau (tau_fine bits 3 to 0) shows only when
it carries into them. After each clamp, channels 4 and 5 therefore look for a pair of bins that
brings tau to 15 (above 0) or to 0 (below the top) modulo 16, using a copy of the model's channel.

The generator fails when the frames miss a clamp. It proves a clamp from the model's state, since
q >>> 1 lies between 4 (q >>> 3) and 4 (q >>> 3) + 3, and it also asks for a velocity beyond
+10,000 and -10,000. With 60 frames in place of 96 it stops with::

   RuntimeError: tracker range misses a clamp: tau below 0 8 times, above the range 15 times,
   velocity -7296 to 7296

Mutants of the clamp lines
==========================

Each mutant below was made in a scratch copy of the RTL and run with our own Verilator build of the
bench (a behavioural model of the clock gate cell). The RTL itself was not changed.

.. list-table::
   :header-rows: 1

   * - Mutant of ``early_late_tracker``
     - Tracker run before
     - Tracker run after
     - Mixed run
   * - clamp at 0 removed (``tau_sum[20]`` stuck at 0)
     - pass
     - fail, 12 errors
     - fail, 2 errors
   * - clamp at the top removed (``tau_sum[19]`` stuck at 0)
     - pass
     - fail, 12 errors
     - pass
   * - clamp value 0 with bit 0, 3 or 4 set
     - pass
     - fail, 12 errors each
     - pass (bit 0)
   * - clamp value 2^19 - 1 with bit 0, 3 or 4 cleared
     - pass
     - fail, 7 errors (bit 0), 12 (bits 3 and 4)
     - pass (bit 0)
   * - velocity saturation never taken (``if (1'b1)``)
     - pass
     - pass
     - pass
   * - saturated velocity with bit 0 inverted
     - pass
     - pass
     - pass

The bench's first error on the top value with bit 0 cleared::

   [14427.8 ns] ERROR channel 5 frame 42 word 0: got a000002a7f9007fd (... tau 510.16),
   expected a000002a7f9107fd (... tau 510.17)

The velocity saturation cannot be reached
=========================================

Every run has -1024 <= q <= 1024, so the velocity moves by at most 128 and q >>> 1 adds at most
512 to tau. A restart, a core reset and a new LOAD set the velocity to 0, and a hold keeps it. Window
bins outside the W bins are zero. At tau_fine = 0 the early point is bin -1 with f = 32, so
E = 32 m(0) <= L = 32 m(0) + 32 m(1) and q >= 0. At tau_fine = 2^19 - 1 it is bin 511 with
f = 31, so L = 0 and q <= 0.

Negative saturation needs a velocity of -32,641 or less before a run. Take the last run that left
the velocity above -640. After it, every run leaves it at -640 or below, so tau falls in each run by
at least the velocity's magnitude less 512, which is 128 or more, or is clamped at 0. Once at 0,
tau stays there while the velocity is below -512, and q >= 0 there, so the velocity cannot fall
any further. Between -640 and
-32,641 lie 250 bands of 128, and the velocity must end at least one run in each of them. The run
that ends in band j lowers tau by at least 128 j, which is 128 x (1 + 2 + ... + 250) = 4,016,000 in
total, almost eight times the whole range of tau (524,287). Positive saturation is the same case
mirrored at the top. The same sum bounds the velocity to about ±12,300, and the new frames reach
±11,104.

Lines 217 and 218 and the ``else`` of line 215 therefore stay uncovered, and a mutant there can
only survive. Sign-off replaces a mutant whose proof finishes, but this one needs the bound above
as an invariant, so it may stay a survivor when it is drawn.

Results
=======

``signoff run --only lock,design,bench,coverage`` and then ``--only mutants`` at both levels, on
the same RTL as run rebuild-3.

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
     - 503 of 505 (99.60 %)
     - 503 of 505 (99.60 %)
     - 780 of 782 (99.74 %)
     - 780 of 782 (99.74 %)
   * - branches covered
     - 230 of 232 (99.14 %)
     - 231 of 232 (99.57 %)
     - 339 of 341 (99.41 %)
     - 340 of 341 (99.71 %)
   * - mutants caught, all
     - 29 of 30
     - 29 of 30
     - 28 of 30
     - 28 of 30
   * - mutants caught, control
     - 18 of 20 (one more proved equivalent)
     - 18 of 20 (one more proved equivalent)
     - 18 of 20
     - 18 of 20
   * - RTL simulation of all runs
     - 3.2 s
     - 3.5 s
     - 3.1 s
     - 3.5 s
   * - report_latency_cycles (workload run, and range over the runs)
     - 186 (62 to 187)
     - 186 (62 to 187)
     - 186 (62 to 187)
     - 186 (62 to 187)

The RTL did not change, so the mutant draw is the same as in run rebuild-3, and so are the
verdicts and the survivors. None of the 50 mutants at either level lies on the clamp lines. The
tracker run now prints a report latency of 186 cycles (90 before), the largest over its frames,
which now include 512-bin ones. The figures over all runs do not change.

Not checked
===========

The velocity saturation has no run, for the reason above. The scratch mutants were run on our own
Verilator build of the bench and not through sign-off, and only the tracker and mixed runs were
repeated on them. The gate-level runs were not repeated.
