=======================================================================
The revised partition's ``dividing`` mutant with patience (bench-eco-2)
=======================================================================

In the revised partition ``dividing`` stuck at 1 in ``early_late_tracker`` counts as a surviving
control mutant, since its proof of equivalence stays undecided (run bench-eco-1). The base
partition draws the same mutant and proves it equivalent. The command's ``patience`` key
multiplies its tools' time-outs, so the mutants check of the revised partition ran once with
``patience = 3`` in a scratch copy of the 1.125 GHz configuration (``--only mutants``, revised RTL
of ``make eco-sources``).

The draw and the verdicts did not change: 29 of 30 over all modules and 17 of 20 in control
logic, with survivor 94 still undecided::

   survivor 94 (control): early_late_tracker.sv:182: u_tracker.dividing stuck at 1 as the
   condition of 'end else if (dividing) begin', in the logic of u_tracker.quotient

The proof's command lines were the same as in release 1.0's run, ``prlimit --cpu=20`` for the
induction (``dprove``), which stopped at its limit of 8 time frames::

   No output failed in 7 frames.  Time =     0.00 sec
   Reached limit on the number of timeframes (8).

and ``prlimit --cpu=10`` for ``pdr``, which was still working at 9.5 s. Patience does not reach
these limits, and no other key of the configuration sets them, so the mutant stays listed as a
survivor with this reason. The draw itself (``--seed``) and the RTL stay as they are.
