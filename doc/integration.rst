===============================
Cerussite-FPT integration notes
===============================

``fpt_top`` is a hard block of 768.96 x 147.96 um that sits in a die corner
against the receiver's ADC strip. All its signal pins are on the south edge, where the
sample bus arrives from the front end and the fabric's route comes in. It holds
eight ``fpt_channel`` partitions, each a hard macro of its own, and the register
file, timebase, sample distribution and report collector in a spine along the
south edge.

Views
=====

Each level is delivered with GDS, LEF, Liberty timing views at the slow, typical
and fast corners, the netlist, SPEF and the SDC of each mode at each speed grade. ``make handoff``
collects them in ``build/handoff/base/`` and ``build/handoff/eco/`` once both
revisions are routed, with a folder for each level. Each Liberty view
is written in a session with that corner alone, from the clock and port
constraints without driving cells. In the views of both levels, each input's setup and
hold constraint includes the on-chip variation derates of the block's own clock and data paths
(5%, 10% on the SRAM macro), so that a check at the integrating level equals flat timing across
the block's edge. A constraint against a clock other than the one that the input's budget
counts from keeps ``write_timing_model``'s value without those derates: in the views of
``fpt_top``, the setup of ``scan_en``, ``test_mode`` and ``rst_core_n`` against ``hclk``, and the
hold of ``scan_en`` against ``hclk`` (eight constraints at each corner), all of them test and
reset controls. The hold of ``test_mode`` against ``hclk``, which the crossings' false path
removes, also stays as written. An integrator adds the block's derated share of its clock
latency and input paths to those margins. Release 1.1's hand-off, built from commit ``ab1b0ca``,
gives every input of ``fpt_top`` without the derates: on the same layout its hold constraints at
BC are then 18.4 to 22.8 ps short on the functional inputs and up to 30.0 ps on ``scan_in``, and
its setup constraints 16.0 to 26.1 ps short on the functional inputs (run release-3). The
clock-to-output arcs come without derates at both levels, and the integrating level derates
them as cell delays. ``fpt_channel`` appears
inside ``fpt_top`` only, so the chip sees one block. The SRAM macro
(``fakeregfile_128x64``) has a typical-only timing view, so every timing figure
that involves it is an estimate, and its views are taken with a 10% derate.

The main line's views of ``fpt_top`` (run rebuild-5) carry the derates, and come from a tree whose
clock balance target for clk_core lies 60 ps later than in release 1.1 (563.7 against 503.5 ps at
SS). Their hold constraints at BC lie
9 to 89 ps above release 1.1's on the functional inputs (``smp_data`` up to 89.4 ps), and those
of ``test_mode`` up to 77.7 ps below.

Revisions
=========

Both revisions are delivered. In the base design every bin's background moves
toward its accumulated sum in every dump. In the revised design (ECO), a bin
whose magnitude crosses the threshold in a DETECT dump keeps its old background,
so a target that stays in place is not learned into the clutter. LOAD and LEARN
dumps are unmasked in both. The register map, the reports' format and every
port are the same, and only the report values that follow a detection differ.

The revised design is a layout ECO on the routed base partition. It wires a
spare 2-input gate in front of each of the four background mask registers and
changes metal only, so the partition's pins, pin order, outline, clock tree and macros
are those of the base design, and sign-off checks that (its frozen check). The
top level is the base top, unchanged, with the revised partition inside. Chip
integration therefore takes from ``build/handoff/eco/`` the partition's GDS,
netlist, SPEF and Liberty and the top's GDS and Liberty. The LEF of both levels
and the top's netlist and SPEF are equal to the base ones.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Clock
     - Frequency
     - Notes
   * - ``clk_core``
     - 1.125 GHz or 1.2 GHz
     - from the ADC front end. Setup uncertainty 27 ps, hold 8 ps. The pin is between channel 3's
       and channel 4's sample pins.
   * - ``hclk``
     - 400 MHz
     - fabric clock, asynchronous to clk_core. Setup uncertainty 75 ps, hold 8 ps.
   * - shift
     - 100 MHz
     - both clock ports in scan shift

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Interface
     - Budget outside the block
   * - ``smp_*``
     - 320 ps input delay on clk_core (adjacent neighbour)
   * - ``m_axis_*``
     - 400 ps input and output delay on clk_core
   * - AHB-Lite
     - 1.25 ns input and output delay on hclk

Speed grades
------------

One layout serves both grades of clk_core. It is closed at 833.3 ps, and each grade is
signed off with its own clock constraints. The hand-off folder of each level holds the SDC
of each mode for each grade, and the other views are the same for both.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Grade
     - Functional mode
     - Shift mode
   * - 1.125 GHz
     - ``LEVEL_func.sdc``
     - ``LEVEL_shift.sdc``
   * - 1.2 GHz
     - ``LEVEL_1200_func.sdc``
     - ``LEVEL_1200_shift.sdc``, the same as at 1.125 GHz

The two functional files differ only in clk_core's period and in the bounds that follow it
(the crossings between clk_core and hclk, and ``rst_core_n``). The Liberty views of both
levels hold no period, so they serve both grades.

Resets
======

``rst_core_n`` and ``hresetn`` are active low and may be asserted
asynchronously. The block releases each through its own synchronizer. Each reset
must be held for at least its minimum length so that the synchronizer, the reset
pipeline and the settings handshake are cleared. hclk must run during
``rst_core_n``, while ``hresetn`` needs only hclk, and clk_core may then run or
be held in reset. clk_core may stop at any time while ``rst_core_n`` is low. The
minimum length counts 16 of its rising edges while the pin is low. The lengths are given in the *Cerussite-FPT specification*,
section "Figures from the RTL". Either reset can be applied alone.
``rst_core_n`` alone keeps the settings and sends them again, and ``hresetn``
alone returns the registers to their reset values, which disables the channels.
In ``test_mode`` the synchronizers are bypassed and the reset pins act directly.
The release that an AHB access at the first hclk edge after ``hresetn`` needs is
given in the *Cerussite-FPT interface*, section "Where requests meet", row "first
AHB access after ``hresetn``".

Front end
=========

The sample bus carries no marker, so the block counts beats from the start of a
burst. The front end must keep to these rules:

- start a burst only after software has read STATUS.armed = 1,
- hold ``smp_valid`` low for at least one clk_core cycle before every burst,
- restart its burst after every clk_core reset,
- send the beats of each pulse in order, two bins per beat, with any number of
  stall cycles in between.

A change of window length, pulses per frame or the global enable re-arms the
timebase, so the front end must then restart its burst in the same way.

Software sets WINDOW, PULSES, CH_CONFIG, CH_ENABLE and PROFILE, then sets
CONTROL.enable, waits for STATUS.pending = 0 and polls STATUS.armed until it
reads 1 before it starts the front end. To re-arm with unchanged framing it
writes CONTROL 0, waits for STATUS.pending = 0 and writes CONTROL 1, because two
writes that meet in one settings transfer cancel out. The first two reports of
each channel are learning reports without a detection.

Event counters and the armed, running and locked bits of STATUS read 0 after
either reset until the first status snapshot has arrived.

Report stream
=============

``m_axis_*`` is a 64-bit AXI4-Stream. A packet cut by a clk_core reset ends
without ``tlast``, and the receiver must discard it. To avoid dropped reports the
receiver must take the stream at the rate given in the *Cerussite-FPT
specification*, section "Budgets", and drops are counted in CH_DROPS.

Power
=====

The supply pins are VDD and VSS on M9, one 1.6 um strap of each rail every
20 um. The analysis holds every M9 strap at the supply along its whole length,
so the chip's bumps must feed each of them. From there the top's static drop is
2.0% on VDD and 1.9% on VSS, and a partition adds 0.26% (run rebuild-4), against
budgets of 2.5% and 0.5%. The analysis takes 4 mW for each of the 48 SRAM macros
and the logic power of the workload run, 379 mW for the whole block at TT.

Layers
======

The partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry the
block's power mesh, so the chip must not route signals over the block on them.

Closure records
===============

The run records in ``runs/`` keep the tool output behind each decision. The
partition's congestion and placement were settled in runs place-1 and place-2,
its clock tree, routing and hold in runs route-1 to route-3. The top's clock
trunk, hold and long-wire repairs are in runs top-1 to top-5. Run rebuild-4 is
the whole rebuild of the base design from a clean checkout that signs off both
levels, with the top's power grid as delivered. The revised partition's ECO is
recorded in runs eco-1 and eco-2. Run release-1 is release 1.0: one ``make
signoff`` from a clean checkout that built both revisions, wrote the hand-off
views of both and gave SIGNOFF PASS on all four configurations. Its layouts are
the same as those of runs rebuild-4 and eco-2.
