=====================================================================
The tops' sign-off pair at seven cores a run
=====================================================================

In run release-3 the tops' two pairs of sign-off runs took 58 and 54 min, a third of the whole
run. In each, the deck's 231 windows, three at a time at four cores a run, ended last (54 min
after the deck was written in ``fpt_top``), while the machine was 72% busy during the base pair and
55% busy once the flat timing had ended. These tests ran the base top's pair again on run
release-3's build (commit ``ab1b0ca``'s clone, the same layout), with ``--release`` and ``--out``
to a folder of their own, at seven cores a run (``signoff run -j 7``), with the flat timing at both
grades beside them as ``checks-top`` runs it (``scripts/flat_timing/run.sh`` with ``FLAT_OUT``
elsewhere, 1.125 GHz then 1.2 GHz, four sessions of two threads each). Nothing else ran. The
memory figures are the summed resident sizes of each run's process tree, sampled every minute
(``ps``), and the free memory from ``vmstat``.

.. list-table::
   :header-rows: 1

   * - Test
     - fpt_top / fpt_top_1200
     - Deck
     - Flat timing, both grades
     - Machine busy
     - Largest summed resident size, free memory then
   * - Run release-3's base pair, 4 cores a run, flat timing at once
     - 58 / 58 min, PASS
     - 54 min after the deck
     - ended 43 min in
     - 72%
     - 34.0 GB (6 min in), 2.2 GB free
   * - A: 7 cores a run, flat timing at once
     - 41.0 / 41.5 min, PASS
     - 36 min after the deck
     - ended 31 min in
     - 96%
     - 42.3 GB (5 min in), 0.4 GB free
   * - B: 7 cores a run, flat timing 10 min later
     - 39.2 / 39.0 min, PASS
     - 34 min after the deck
     - ended 38 min in
     - 96%
     - 27.7 GB (12 min in), 8.3 GB free

Both of test A's runs gave SIGNOFF PASS at the release bars with the same figures as run
release-3 (setup +78.0 / +22.5 ps, hold +14.6 ps, drop 2.014 / 2.072%), and the flat timing the
same worst slacks. Seven cores a run cut the pair by 17 min, so the two pairs of a whole run by
about half an hour. But in test A the sign-off runs' first minutes, where each run takes up to
18 GB, met the flat timing's 12 GB, and the machine came within 0.4 GB of its memory. A run that
runs out of memory ends the whole run.

In test B the flat timing started 10 min after the pair (``sleep 600``), once each run's first
phase had passed (the pair alone peaked at 26.8 GB, 3 min in). The pair took 39 min, again with
SIGNOFF PASS and the same figures, the flat timing the same worst slacks, and the largest summed
size was 27.7 GB, with 8.3 GB free: less than run release-3's 34.0 GB at four cores.

The make graph keeps four cores a run for now. In a whole run the revised design's flat timing
starts when the base design's ends, which in test B is when the revised top's pair starts, so it
would need the same wait; and on a machine 1.58 times slower the first phase lasts longer than
10 min. Neither was run. With both pairs at test B's 39 min, a whole run would take about 3 h
here and 4 h 45 min on the slower machine.
