==========================================================
Threads for detailed routing, and sign-off runs side by side
==========================================================

Release 1.1's pipeline (``make signoff``) builds two revisions and runs eight sign-off
configurations, and the unfinished run of run grade-5 put it at about 4 hours here. This run
measured two ways to shorten it.

Detailed routing at another thread count
========================================

The top's detailed routing took 56 min at 8 threads in run grade-5 (645% of one core), while
nothing else of the layout ran beside it. Whether the router's result depends on its thread
count decides whether more threads can be given without a new record.

The partition's global-routed database of run grade-3 (``5_1_grt.odb``) was routed again with
the flow's ``do-5_2_route`` at 6 threads, in a scratch folder, beside the top's hold stage. The
run grade-3 database had been routed at 8 threads.

.. list-table::
   :header-rows: 1

   * - Threads
     - Violations after iterations 0 to 3
     - Elapsed
     - Peak memory
     - SHA-1 of ``5_2_route.odb``
   * - 8 (run grade-3)
     - 7,608, 821, 436, 20
     - 17 min 09 s
     - 10.5 GB
     - ``a220ca81d048cb075498d58cf82f84f1428c0181``
   * - 6 (this run)
     - 7,608, 821, 436, 20
     - 18 min 22 s
     - 10.2 GB
     - ``a220ca81d048cb075498d58cf82f84f1428c0181``

The two databases are the same file. ``make signoff`` therefore routes both levels at 14
threads (``ROUTE_CORES``), and the other stages keep 8. Run release-2 routed both levels at 14
threads: the partition's routed database is again the same file, and the top's routed database
writes the same DEF as run grade-5's, routed at 8.

Four sign-off runs of the top side by side
==========================================

The four top configurations of run grade-6 (``fpt_top``, ``fpt_top_1200`` and both with
``-D rev=-eco``) were started together at four cores each, on the same layout. The machine's
memory (``vmstat`` every 30 s, 47 GB in all):

.. list-table::
   :header-rows: 1

   * - Time after the start
     - Free
     - Page cache
   * - 1 min
     - 21.2 GB
     - 8.0 GB
   * - 4 min
     - 7.1 GB
     - 8.1 GB
   * - 5 min
     - 0.4 GB
     - 4.2 GB
   * - 6 min
     - 6.2 GB
     - 0.4 GB
   * - 21 min
     - 9.6 GB
     - 8.7 GB
   * - 26 min (all four in the deck's windows)
     - 13.6 GB
     - 9.8 GB

At about 5 min the kernel killed one of ``fpt_top``'s routing-rule sessions (7.5 GB), and that
run ended with an error in its ``routing`` check; the other three passed. Each run's Python
process held 4 to 7 GB, beside up to four tools of about 1.2 GB and the routing-rule sessions
of up to 7.5 GB, so a run takes about 11 GB in its first half hour and about 6 GB once it is in
the deck's windows. The four runs together took 1 h 24 min (16:58 to 18:22) with the machine's
cores busy throughout (0% idle); a partition sign-off run at two cores ran beside them from
17:27, and a first start of the release run from 17:56, which was stopped after the partition's
routing. Run grade-5's pair took 52 min beside flat timing, so four side by side gain little
over two pairs once the cores are full.

So the tops' sign-off runs stay two at a time in ``make signoff``, with the flat timing sessions
beside them.
