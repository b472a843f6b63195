===========================
Cerussite-FPT design review
===========================

The plan was reviewed before any design work, from the customer's requirements and the plan
alone. Each finding below is a concrete case that fails, worked step by step through the plan, and
the plan was then fixed. DR-1 to DR-14 come from that review, DR-15 to DR-20 from a second review of
the plan, and DR-21 and DR-22 came up while the RTL was written. DR-23 to DR-25 come from a review
of the ECO plan, before its script was written, and DR-26 to DR-31 from a review of the spare
cells and the metal-only change, before they were built. The bench runs in the last column
are runs of the top-level testbench, named as in its case generator.

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - Settings writes waited with ``hreadyout`` low until clk_core acknowledged. With clk_core stopped
       or ``rst_core_n`` held, the second write froze the AHB bus.
     - Writes never wait. A dirty set is copied to a hold register and sent, and sent again if
       written meanwhile. The handshake idles while clk_core is in reset, and STATUS shows the
       transfer pending.
     - bench run reset_hold (writes and reads with ``rst_core_n`` held and with clk_core stopped)
   * - DR-2
     - serious
     - The background macros were never written before the first dump, so the foreground was
       random for up to 480,000 frames at k = 15, and in the ECO revision a bin above the threshold
       stayed masked. A wider window brought in unwritten bins too.
     - LOAD, LEARN and DETECT states. The first dump writes the accumulator into the background,
       unmasked in both revisions, and detection starts with the third.
     - bench runs control (enable) and settings (16 to 512 bins), four-state run
   * - DR-3
     - serious
     - Settings sampled at the start of frame N+1 were used by frame N's dump, so a change from 512 to
       16 bins left most of frame N unsearched.
     - Settings are latched with each bank at its frame start and used by that frame's dump,
       threshold, tracker and report.
     - bench run settings
   * - DR-4
     - serious
     - ``rst_core_n`` released in mid-pulse made the timebase take beat 100 as word 0, which shifted
       every later pulse by 200 bins.
     - The timebase waits for an idle cycle before word 0, and the front end begins each burst after
       an idle cycle.
     - bench run reset_traffic
   * - DR-5
     - serious
     - The background step fg >>> k rounded down, so at k = 15 with 64 pulses a new 100 LSB
       reflector stayed foreground for ever.
     - Round half up, 6 fraction bits in the background word, dead band stated in the
       specification.
     - model tests, bench run clutter (steps at k = 0, 8 and 15)
   * - DR-6
     - serious
     - With ready registered on both sides of the partition boundary, up to 4 report words were in
       flight when a collector stage filled. They were lost, and a lost ``tlast`` hung the stream.
     - ``rpt_*`` runs on credits. The collector stage's buffer covers the round trip.
     - bench run backpressure
   * - DR-7
     - serious
     - The banks swapped after the last write of frame N, while frame N+1's first beats were already
       in the pipeline, so bins 0 to 3 were wrong in every back-to-back frame.
     - Each beat carries its bank tag from A0, and a dump waits for the last write with its tag.
     - bench run banks (16 and 512 bins back to back)
   * - DR-8
     - serious
     - The restart check looked at a window around tau, not the captured window. With tau at bin 200
       and a crossing at 206 the tracker read uncaptured bins as zero and divided by zero.
     - Restart unless every bin that E and L need lies in the captured window. Hold when E + L is
       zero.
     - model tests, bench run tracker
   * - DR-9
     - minor
     - The threshold's divider was outside the busy set, so a short frame was accepted before its
       threshold existed.
     - The busy set includes the threshold computation.
     - bench run overrun (shortest frame and one shorter)
   * - DR-10
     - serious
     - With 2% of static drop at the top, the SRAMs alone (24 mW per partition) reached about 2% with
       bumps 50 um apart.
     - 0.5% in the partition and 2.5% in the top, bumps at most 40 um apart per rail.
     - sign-off ir at both levels
   * - DR-11
     - serious
     - The locked cell counts were twice the estimates, so the size check allowed three times the
       estimate.
     - 34,667 and 16,000 cells, so the check's bar is twice the estimate.
     - sign-off size at both levels
   * - DR-12
     - minor
     - An ICG driving a 25 fF SRAM clock pin gives 100 to 200 ps of slew against the 60 ps limit.
     - The SRAM clock gates use the x8 ICG cell, sized for the limit.
     - sign-off clocks at the partition
   * - DR-13
     - minor
     - An outline sized from the plain netlist starts at about 55% after the scan swap.
     - The outline counts the scan-swapped netlist, so the partition core is 81.216 x 120.96 um
       at 52.0%, and the top die is 768.96 x 147.96 um.
     - floorplan check in CI
   * - DR-14
     - minor
     - With profiles on at TRACK_BINS = 24, a 32-bin window of 5 pulses drops about two reports a
       frame.
     - The specification gives the shortest frame without dropped reports, and drops are counted.
     - bench run overrun (16-bin frames of 14 pulses with eight profiles, and of 13 pulses)
   * - DR-15
     - serious
     - After a clk_core reset or a late enable the timebase either never started or took a beat in
       mid-pulse as word 0.
     - STATUS shows armed. The front end starts only after armed, and the timebase waits for an
       idle cycle.
     - bench runs reset_traffic, reset_minimum and control (the front end streams through a core
       reset and a late enable, then starts after armed and an idle cycle)
   * - DR-16
     - serious
     - A new pulses per frame left a background scaled for the old pulse count, so every bin showed
       a false foreground until it settled.
     - Any framing change (enable, window, pulses) re-arms the timebase and restarts at frame 0 with
       ``tb_restart``, which reloads the background.
     - bench run settings (pulses per frame changed with strong static clutter at k = 15)
   * - DR-17
     - serious
     - The initialising frame could be dropped by overrun, and the channel then detected against a
       background that was never written.
     - The initialisation state advances only with completed dumps.
     - model tests, bench run overrun (the loading frame and the two frames after it overrun)
   * - DR-18
     - serious
     - The timebase and a partition could latch different window lengths when a set arrived between
       their two latches.
     - The window length travels with each beat (``tb_window``) through the same pipeline.
     - bench run settings (window writes taken 2 to 5 cycles after a frame's first beat)
   * - DR-19
     - serious
     - An AHB access in the first cycle after ``hresetn`` was lost while the register file's reset
       pipeline was still active. Holding ``hreadyout`` low until it was served does not work,
       because ``hreadyout`` must be high in reset and the first edge after the release still looks
       like reset behind a two-flop synchronizer.
     - The hclk side leaves reset straight from its synchronizer, the address phase is held in
       flops without reset, and a write takes priority over the synchronous reset. An address phase
       taken while the synchronous reset is still low enables the response, so a legal access is
       served in its one data cycle without a wait state and an illegal one gets the two-cycle
       ERROR. A flop beside the synchronizer's chain, which ``hresetn`` sets at once and the first
       edge after the release clears, also enables the response and the writes, so ``hreadyout``
       is high, ``hresp`` low and no write takes effect at any hclk edge while ``hresetn`` is low,
       also when it falls again within that access's data cycle. The chain's first stage feeds
       only its second.
     - bench runs reset_minimum and reset_traffic (an access in the first cycle after each reset,
       legal and illegal, and two illegal ones in whose data cycle ``hresetn`` falls again; the
       bench checks ``hreadyout`` and ``hresp`` at every hclk edge while ``hresetn`` is low); the
       top's crossings check at sign-off (the chain, and the flop's use listed with its release
       condition)
   * - DR-20
     - serious
     - The all-ones write mask registers are constant, so synthesis would remove them, and the ECO
       would then need new flops on a frozen clock tree.
     - They are kept through synthesis and checked in the base netlist, and the ECO drives their D
       inputs from the crossing flags.
     - base netlist check, ECO equivalence
   * - DR-21
     - minor
     - CONTROL written 0 and then 1 while a transfer was in flight reached clk_core as one set with
       an unchanged framing, so the timebase did not re-arm.
     - None in hardware, since merging writes is what keeps the bus from waiting. Software waits for
       STATUS.pending = 0 between two framing writes that must both take effect.
     - bench run settings (enable off and on with pending awaited between them)
   * - DR-22
     - minor
     - The channel settings reach the partitions 1 to 4 cycles after clk_core takes them, so a set
       that arrives just before a frame start applies to that frame in the eastern channels and to
       the next one in the western channels.
     - None. Each channel still latches one whole set, and for a frame that starts within the
       transfer time of a write either set is correct in each channel.
     - bench run settings (profile writes stepped across frame starts, every split pattern seen)
   * - DR-23
     - serious
     - The ECO compared the base and patched netlists register by register in structure. Synthesis
       runs ABC on each module, so the patched clutter stage is mapped anew, and 584 of its 1,016
       register cones differ in structure although only four change in function. The mask
       registers are also renamed by synthesis, so a lookup by full name finds nothing.
     - Changed registers are found by function, with registers as cut points and matched by name
       without their cell suffix. Only their cones are copied into the routed database, which
       gives one AND2 for each mask register.
     - ECO stage (stops unless exactly the four mask registers change), sign-off equiv, rtl and
       frozen of the revision
   * - DR-24
     - serious
     - The background is not visible at the ports, so the worked frames 0 to 2 give equal reports in
       both revisions. The held values first show in frame 3 (peak 0x37 against 0x33).
     - Every ECO case runs at least one more DETECT frame with the profile on after each masked
       dump, and the revised bench must fail on the base RTL.
     - revised bench on the base RTL (fails), mutants of the revision
   * - DR-25
     - minor
     - The revision's flow variant and the sign-off variant named different result folders.
     - Both use the flow variant base-eco.
     - sign-off lock and design of the revision
   * - DR-26
     - moderate
     - For a change that the spares cannot make, the plan only offered moving or adding spares in
       the base layout. After the base's masks exist that edits a frozen base. A sequencer fix that
       needs one more flop had no permitted route.
     - A change beyond the spares takes a base-layer change, made by the change script with at most
       200 added cells and new flops on existing clock leaves and scan chains. Moving or adding
       spares in the base is only for this revision, which is designed together with its base.
     - specification, sections "Spare cells" and "ECO revision"
   * - DR-27
     - moderate
     - The mix held no register, although the requirements expect a few flops in an ECO, and the
       reason given was a check that had not been run.
     - Each cluster of the clutter stage and of the south band holds an SDFHx1, on clk_core and on
       a scan chain from the start, with D tied low. The base's sign-off, its equivalence check
       among them, runs with them in the netlist.
     - run spares-1 (sign-off of the base with 24 spare flops), scan flush on the final netlist
   * - DR-28
     - moderate
     - Every per-bin compare and adder exists four times, so a change from ``mag > thr`` to
       ``mag >= thr`` needs about 29 XOR-class cells against 18 in the clutter stage.
     - The specification states the spares' scope (single-bit control, enable and select
       changes, a flop or two, hold fixes) and sends datapath changes to a base-layer change.
     - specification, section "Spare cells"
   * - DR-29
     - minor
     - The 48 clusters add about 37 um2 of cells after the floorplan, seven times the 5 um2 left
       over at 52%, so the placed core is fuller than the 52.0% that the sizing gives.
     - The specification says that the 52% is measured at the floorplan, before the spares, and
       gives the fill with them. The outline stays as locked.
     - floorplan check (starting utilization at the floorplan), run spares-1
   * - DR-30
     - minor
     - "About 1.4% of the partition's cells" matched no count, and the coarse grid's count of
       clusters held only for one origin that the plan did not give.
     - The specification gives the grid origins and the counts, and the share from the routed
       partition.
     - spare check (counts), run spares-1
   * - DR-31
     - minor
     - The claim that each mask register lies within a few microns of a cluster did not hold for
       the second register on each side, about 12 um from the AND gate that it takes.
     - The specification gives the distances of the four gates that the change takes.
     - ECO stage (distance of each spare from its loads), run eco-4

The review also noted that event counters kept in hclk would miss events from
frames that overrun every 8 cycles, so the counters count in clk_core and reach
hclk as snapshots.
