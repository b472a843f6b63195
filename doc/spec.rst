===========================
Cerussite-FPT specification
===========================

Cerussite-FPT tracks the first path of the echo in each of the eight receive
channels of our UWB radar and ranging sensor. Every clk_core cycle (1.125 GHz)
the ADC front end delivers two 10-bit samples per channel. We integrate the
pulses of a frame into up to 512 range bins, remove the static background, find
the first bin whose magnitude crosses an adaptive threshold and refine the delay
of that leading edge to 1/64 bin with an early-late tracking loop. Each channel
sends one report per frame on a 64-bit AXI4-Stream, optionally followed by the
magnitudes around the crossing. Software sets the design up over AHB-Lite.

The design is built in ASAP7 with OpenROAD-flow-scripts. Each channel is one
hardened partition, ``fpt_channel``, placed eight times in the top level
``fpt_top``. The whole design has about 220,000 placed cells and 48 SRAM macros.

The RTL of the base revision is frozen (``TRACK_BINS`` = 24), and its last change
is commit ``55faa62``. A later change to it needs a reason from a report, a review finding or a failing
test. The revised design is described in section `ECO revision`_.

Terms
=====

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Term
     - Meaning
   * - bin
     - One range cell, one sample per pulse. Bin b of a pulse is sample b.
   * - window, W
     - The bins of a pulse, W = 16 x (window_code + 1), so 16 to 512 bins.
   * - beat
     - One valid clk_core cycle on the sample bus. Beat w of a pulse carries bins 2w and 2w+1 of every
       channel, so a pulse is W/2 beats.
   * - pulses, P
     - Pulses per frame, P = pulses_code + 1, so 1 to 65,536.
   * - frame
     - P pulses integrated into one set of W sums, followed by one dump and one report per channel.
   * - k
     - Background step. The background moves by 1/2^k of the foreground in each frame (k = 0 to 15).
   * - scale
     - Threshold factor, 8 bits unsigned with 4 fraction bits (0x10 is 1.0).
   * - TRACK_BINS
     - Bins in the captured window around the crossing, a parameter of ``fpt_channel``
       (12, 16, 20 or 24, default 24).

Data flow
=========

The sample bus enters at the south edge. ``sample_distribution`` registers it at
the pins and sends each channel's 20 bits straight north into its partition,
together with the beat's timebase tags from ``pulse_timebase``. Each partition
integrates its frame into one SRAM bank while it dumps the previous frame from
the other bank, and forms one report packet per frame. The packets travel east
along the spine through a chain of eight ``collector_stage`` merges to
``stream_output`` at the pins. The AHB-Lite register file runs on hclk, and
``config_sync`` carries its settings to clk_core.

::

   smp_data, smp_valid
     -> sample_distribution (pin registers, equal-latency beat pipelines, tb_* tags)
     -> fpt_channel x 8 (accumulate, dump, threshold, track, report)
     -> collector_stage 0 .. 7 (whole packets, west to east)
     -> stream_output -> m_axis_*

   AHB-Lite -> ahb_regfile (hclk) -> config_sync -> pulse_timebase, cfg_* (clk_core)
   status and event counters (clk_core) -> snapshots -> ahb_regfile

Channel partition
=================

Memories
--------

Each channel holds six ``fakeregfile_128x64`` macros (128 words of 64 bits, one
read and one write port, bit write mask) behind the ``regfile_128x64`` wrapper.
A word holds two 32-bit bins, bin 2w in bits 31:0. Beat w goes to the even macro
when w is even and to the odd macro when w is odd, at address w >> 1, so address
a of a pair holds bins 4a to 4a+3. The background uses the same organisation.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Instance
     - Contents
   * - ``u_acc0_even``, ``u_acc0_odd``
     - accumulator bank 0, 32-bit two's complement sums
   * - ``u_acc1_even``, ``u_acc1_odd``
     - accumulator bank 1
   * - ``u_bg_even``, ``u_bg_odd``
     - background, 32-bit two's complement with 6 fraction bits

Accumulation
------------

``pulse_integrator`` reads, adds and writes back two bins per beat. Pulse 0 of a
frame writes the samples (sign-extended to 32 bits) and later pulses add to them,
so a bank never needs clearing. A sum of 65,536 samples of 10 bits needs 26 bits,
so the accumulator cannot overflow.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Stage
     - Work
   * - A0
     - input registers at the south edge, bank tag attached
   * - A1
     - read address and enable, registered beside the macros
   * - A2
     - read data registered beside the macro
   * - A3
     - two 32-bit adds, or the samples alone in pulse 0
   * - A4
     - write data, address and enable, registered beside the macro

A 16-bin window rereads a word 8 beats later, so the read, add and write-back
of a word must finish within 7 cycles. The loop from A1 to A4 takes 4 of them,
and 3 remain for wire stages if the placement needs them. Only the same beat of
a later pulse reads a word again, at least 8 cycles later, so a read and a write
of one macro address never meet in one cycle.

Each beat gets its bank tag at A0 and the tag travels with the address. The tag
flips with the first beat of a frame if the previous frame was accepted, so the
first words of frame N+1, which are in the pipeline while the last words of frame
N are written, go to the right bank. The dump of a bank starts after the last
write with its tag.

Dump and clutter removal
------------------------

``clutter_filter`` reads the idle bank and the background at one pair address
per cycle from all four macros, which is four bins per cycle, so the dump of W
bins takes W/4 cycles.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Stage
     - Work
   * - D1
     - address to the two bank macros and the two background macros
   * - D2
     - read data registered beside each macro
   * - D3
     - four 33-bit subtractions fg = (acc << 6) - bg
   * - D4
     - magnitudes, threshold compares and crossing flags registered, shifted foreground
   * - D5
     - new background, write data and ``wmask_in`` registered beside the background macros

For each bin the foreground is fg = (acc << 6) - bg, a 33-bit signed value in
1/64 LSB, and the magnitude is mag = \|fg\| >> 6, an integer below 2^26. The
new background is

   bg_new = bg + ((fg + r) >>> k), with r = 2^(k-1) for k >= 1 and r = 0 for k = 0,

which rounds the step half up. Section `Arithmetic`_ gives the dead band and
worked examples.

The background write mask comes from four half-word mask registers at D5, one
for each 32-bit half of each background word. In the base design they are cleared
by reset and load ones in every other cycle. They are kept through synthesis so
that the ECO revision can drive them (section `ECO revision`_).

Initialisation
--------------

The background macros hold nothing valid until a frame has been written into
them, so each channel steps through three states, advanced by completed dumps
only.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - State
     - Dump
     - Next
   * - LOAD
     - bg_new = acc << 6 for every bin, unmasked. Every magnitude is taken as 0, so the peak and the
       window are 0 and no mean is formed. The tracker loop is cleared (tau 0, velocity 0, invalid).
     - LEARN
   * - LEARN
     - normal background update, unmasked, and the first mean, so the threshold becomes valid.
       No detection.
     - DETECT
   * - DETECT
     - normal update, detection against the threshold of the previous completed dump, new mean
     - DETECT

A channel enters LOAD after ``rst_core_n``, when its latched enable goes from 0
to 1, and with a frame that carries ``tb_restart``. The request is latched with
the frame start and takes effect with the dump of the next accepted frame. A
dump, tracker run or report of an earlier frame that is still in progress is not
affected. A frame that is dropped by overrun does not advance the state, so the
channel stays in LOAD until a LOAD dump has been completed.

Threshold and first crossing
----------------------------

``adaptive_threshold`` sums the magnitudes of the W bins during every LEARN and
DETECT dump. After the dump it forms

   mean = floor(sum / W), thr = (mean x scale) >> 4

with an iterative divider, using the scale latched with that frame. For example,
a sum of 89 over 16 bins gives a mean of 5, which makes a threshold of 20 with
the reset scale 0x40 (4.0) and (5 x 24) >> 4 = 7 with scale 0x18 (1.5). The result
is the threshold of the next completed dump, so none of this is on the report
path. In DETECT, bin b crosses when mag[b] > thr (strictly), and the first
crossing c is the lowest crossing bin. The peak is the largest magnitude of the
frame (0 in LOAD).

Window capture
--------------

A window of TRACK_BINS magnitudes is captured around the first crossing, starting
s = c - TRACK_BINS/4. Window bin j holds mag[s + j] when 0 <= s + j < W and 0
otherwise. A dump without a detection (LOAD, LEARN, or DETECT with no crossing)
gives a window of zeros. At the default TRACK_BINS = 24 the window starts 6 bins
before the crossing and ends 17 bins after it, so a crossing at bin 8 captures
bins 2 to 25.

The window length was left open from 12 to 24 bins until the partition had been
synthesized, to be set where the partition comes nearest to the estimate of
26,000 cells. The first synthesis of the partition (ORFS synthesis in ASAP7 with
the flow's settings) gave 23,320 cells at TRACK_BINS = 16 and 26,040 at 24. The
partition placed 22,222 cells at 16, so we expect about 24,800 placed cells at
24. We therefore chose 24. It adds one cycle to the busy time without the
profile and four with it, and the cycles per pulse do not change (section
`Figures from the RTL`_).

Tracker
-------

``early_late_tracker`` keeps tau_fine (19 bits unsigned, 9 integer and 10
fraction bits, in bins), a velocity (16 bits signed, in 1/1024 bin per frame) and
a valid flag. It runs once after each DETECT dump with a detection. Let m(x) be
the window value of bin x.

1. The bins that the loop needs follow from e = (tau_fine >> 4) - 32, the early
   point tau - 1/2 in 1/64 bin: iE = floor(e / 64) and f = e mod 64. If the loop
   is invalid, or iE < s, or iE + 2 > s + TRACK_BINS - 1, the loop restarts at
   the crossing: tau_fine = c << 10, velocity 0, valid, restarted. iE and f are
   then formed again, which gives iE = c - 1 and f = 32, and the run goes on
   with step 2.
2. E = m(iE) x (64 - f) + m(iE+1) x f and L = m(iE+1) x (64 - f) + m(iE+2) x f,
   both unsigned and below 2^32.
3. If E + L = 0 the loop holds (tau and velocity unchanged) and the report says
   held.
4. Otherwise q = (L - E) x 1024 / (L + E), truncated toward zero (-1024 to 1024).
   The velocity is updated first, velocity = clamp(velocity + (q >>> 3), -32768,
   32767), and the new velocity then moves tau,
   tau_fine = clamp(tau_fine + (q >>> 1) + velocity, 0, 2^19 - 1), where >>> is
   the arithmetic shift (floor).

The velocity clamp is kept as a guard, but the ports cannot reach it. At tau = 0 the
discriminator cannot be negative and at the top of the range it cannot be positive, so a
velocity near the clamp would have to move tau much further than its range of 2^19. The
velocity stays within about +/-12,300, and the tracker run of the testbench takes it to
+/-11,104 while it holds tau at both of its clamps.

The discriminator q is positive when the late point sees more energy than the
early one, that is when the edge lies later than tau, so tau always moves toward
the edge. The reported tau is tau_fine >> 4 (9 integer and 6 fraction bits). The
report is locked when it detected, did not restart and did not hold. A report
without a detection leaves the loop alone and carries the current tau with
restarted, held and locked all 0. The tracker takes the same number of cycles
whether or not the dump detected anything.

Sequencing
----------

``frame_sequencer`` latches the beat's tb_window, tb_restart and tb_frame and
the channel settings (cfg_enable, cfg_profile_enable, cfg_shift, cfg_scale) with
the first beat of a frame (tb_first_pulse and tb_word = 0) into the copy that
belongs to the frame's bank. The dump, threshold, tracker and report of that
frame use this copy, so a setting may change at any time without affecting a
frame that has started.

A frame with cfg_enable = 0 is ignored entirely (no writes, no report, no status
pulse). A new frame start while a frame is open abandons the open frame.

The frame ends with its last beat (tb_last_pulse and tb_word = W/2 - 1). It is
accepted when the channel is idle, that is when no earlier accepted frame is
still in drain, dump, threshold computation, tracker or report assembly (the
busy set). Otherwise it is dropped. ``sts_overrun`` pulses, its bank is reused
for the next frame and nothing else changes, while the timebase still consumes
its frame number.

The busy set lasts B after the end beat of an accepted frame whose report is
pushed, and W/4 + 54 after one whose report is dropped, since a dropped report
is not assembled. An end beat that reaches the partition B or more cycles after the end beat of
the last accepted frame is accepted, so at full rate a frame never overruns when

   P x W/2 >= B(W, TRACK_BINS, profile enable).

Backpressure never lengthens it. Its values are in section `Figures from the
RTL`_.

Report packet
-------------

Every accepted frame of an enabled channel forms one packet, also in LOAD and
LEARN (with detected 0). Reports of one channel leave in frame order.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Word
     - Bits
     - Field
   * - header 0
     - 8:0
     - first crossing bin c (0 without a detection)
   * -
     - 9
     - detected
   * -
     - 10
     - locked
   * -
     - 11
     - restarted
   * -
     - 12
     - held
   * -
     - 13
     - profile words follow (latched cfg_profile_enable)
   * -
     - 14
     - learning (the dump ran in LOAD or LEARN)
   * -
     - 30:16
     - tau, 9 integer and 6 fraction bits
   * -
     - 47:32
     - frame number (latched tb_frame)
   * -
     - 63:61
     - channel number, 0 from the partition, written by the collector
   * -
     - 15, 31, 60:48
     - 0
   * - header 1
     - 31:0
     - threshold used by this dump (0 unless DETECT)
   * -
     - 63:32
     - peak magnitude
   * - profile j
     - 63:0
     - window bin 2j in bits 31:0 and bin 2j+1 in bits 63:32, zero-extended, for j = 0 to
       TRACK_BINS/2 - 1, only with the profile bit

``rpt_tlast`` marks the final word of a packet. At the default TRACK_BINS = 24 a
packet has 2 words without the profile and 2 + 12 = 14 words with it.

Report FIFO and credits
-----------------------

``report_fifo`` holds exactly one packet of the longest kind (2 + TRACK_BINS/2
words, so 14 words at the default). The sequencer pushes a report only when the
previous packet has left the FIFO completely, so a report that is formed while
any word of the previous one is still waiting is dropped and
``sts_report_drop`` pulses. ``sts_frame_done`` pulses for every packet formed,
sent or dropped, and ``sts_locked`` holds the locked bit of the last packet
formed.

Every functional partition port is registered inside the partition and again in
the top, so a ready signal would be four cycles late. The FIFO therefore sends
against credits. It starts with 8 credits after reset, spends one for each word
and gets one back with each ``rpt_credit`` pulse. The collector stage has an
8-word input buffer per channel and returns a credit for each word that it
forwards.

Top level
=========

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Work
   * - ``ahb_regfile``
     - AHB-Lite slave on hclk with the settings and the status
   * - ``config_sync``
     - transfer of the settings to clk_core, status and counter snapshots back
   * - ``pulse_timebase``
     - beats counted into words, pulses and frames, with the armed rule
   * - ``sample_distribution``
     - pin registers, equal-latency beat pipelines and the channel settings to every partition
   * - ``report_collector``
     - eight ``collector_stage`` merges along the spine and ``stream_output`` at the pins
   * - ``reset_sync``, ``bit_sync``
     - synchronizer wrappers

Register file
-------------

The register map, the access rules and the responses are given in the
*Cerussite-FPT interface*, section "Registers". The settings are the global
enable, window_code, pulses_code, and for each channel its enable, profile
enable, k and scale. The event counters (reports formed, overruns, report drops)
count in clk_core, where the events are, and are read in hclk as snapshots.

A status handshake of its own runs continuously and copies the counters, the
locked bits and the timebase state (armed, running) into an hclk snapshot, at
the rate given in section `Figures from the RTL`_. The snapshot has no reset.
Its fields read 0 until a snapshot has arrived since the end of ``hresetn`` and
since the clk_core domain left reset, so they read 0 while clk_core is in reset
too. STATUS bits 0 and 1 (pending and clk_core in reset) are kept in hclk and
are always current.

Settings transfer
-----------------

A write never waits for clk_core. It updates the register and marks the set
dirty. When the set is dirty and no transfer is in flight, ``config_sync``
copies all settings into a hold register, clears dirty and sends the copy to
clk_core with a four-phase request and acknowledge handshake. A write during the
transfer marks the set dirty again, so another transfer follows. The clk_core
side therefore sees whole sets only, and the last set it receives equals the
registers. STATUS.pending reads 1 from the write until clk_core has taken a set
that contains it.

Note that writes made while a transfer is in flight travel together in the next
set. The timebase compares a set with its running framing as a whole, so CONTROL
written 0 and then 1 within one transfer reaches clk_core as an unchanged
framing and does not re-arm the timebase. The *Cerussite-FPT interface*, section
"Registers", gives the rule that software keeps to avoid this.

While clk_core is in reset the handshake stays idle, and STATUS shows the
transfer pending and the clk_core domain in reset. After ``rst_core_n`` ends,
the whole set is sent again without a write. After ``hresetn`` alone the reset
values are sent, so the timebase abandons the frame in progress and stops, and
every channel is disabled.

Timebase
--------

The sample bus has no start-of-pulse marker, so ``pulse_timebase`` decides where
word 0 of a frame is. It has three states.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - State
     - Behaviour
   * - DISABLED
     - global enable 0, or after ``rst_core_n`` until the settings have arrived again. Beats are
       ignored.
   * - ARMED
     - beats are ignored until one clk_core cycle with ``smp_valid`` low has been seen. The next
       valid beat is word 0 of pulse 0 of frame 0, and the state becomes RUNNING.
   * - RUNNING
     - valid beats advance the word (0 to W/2 - 1), then the pulse (0 to P - 1), then the frame
       number (wrapping at 65,536). Cycles with ``smp_valid`` low are stalls.

The timebase compares each delivered set with the framing that it applies
(global enable, window_code, pulses_code). When any of them differs, the frame in
progress is abandoned without a report or a count, and the timebase goes to
ARMED, or to DISABLED with the enable off. Every beat of frame 0 after entering
RUNNING carries ``tb_restart``, which puts every enabled channel into LOAD. A
change of the channel settings never disturbs the framing.

STATUS shows ARMED and RUNNING through the status snapshot. The front end must
begin its burst only after software has seen armed, and must begin every burst
after an idle cycle (*Cerussite-FPT integration notes*, section "Front end").

Sample distribution
-------------------

The pin registers sit at the south edge under each channel. The timebase sits
at the east end, and its tags (tb_word, tb_first_pulse, tb_last_pulse,
tb_window, tb_restart, tb_frame) travel west through a register tree of a trunk,
two halves and four quarters. Each channel's samples wait in a delay line of the
same depth below its partition, so a beat reaches all eight partition ports 6
cycles after the pins and the partitions run in lock step. The window length
travels with each beat as tb_window, so the timebase and the partitions can never
use different window lengths for one beat.

The channel settings ``cfg_*`` take a shorter path, with one register for about
every two partitions of distance from the east end, so they reach the partition
ports 1 to 4 cycles after clk_core has taken a set, fewest at the east end. A
set that re-arms the timebase always reaches every partition before the first
beat of frame 0, because the timebase arms one cycle after it takes the set and
needs an idle cycle before word 0, and word 0 then takes as many cycles to the
partitions as the longest settings path. A set that changes only channel
settings can arrive at some partitions before a frame start and at others after
it, so for a frame that starts within those few cycles some channels use the old
set and others the new one. Each channel still latches one whole set for the
frame.

Collector and stream
--------------------

The collector is a chain from channel 0 in the west to the stream pins in the
east, which keeps one 64-bit bus along the spine. Stage c merges whole packets
from upstream (channels 0 to c-1) with its own channel's. When both have a
packet waiting it sends at most c upstream packets between two of its own, so
under saturation every channel gets one eighth of the stream. Stage c writes c
into bits 63:61 of its own channel's header 0. Each stage ends in a register
slice, and ``stream_output`` registers ``m_axis_*`` at the pins with a skid
buffer. Packets are never interleaved.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Clock
     - Period
     - Use
   * - clk_core
     - 888.8 ps (1.125 GHz) or 833.3 ps (1.2 GHz)
     - samples, timebase, partitions, collector, stream, counters. Setup uncertainty 27 ps,
       hold 8 ps, at both speed grades.
   * - hclk
     - 2.5 ns (400 MHz)
     - register file and the hclk side of ``config_sync``. Setup uncertainty 75 ps, hold 8 ps.
   * - shift
     - 10 ns (100 MHz)
     - both clock ports in scan shift

The block comes in two speed grades of clk_core, 1.125 GHz and 1.2 GHz, with the same
layout. It is closed at 833.3 ps and signed off at each grade with that grade's clock
constraints (``clock_func.sdc`` for 1.125 GHz, ``clock_func_1200.sdc`` for 1.2 GHz, at each
level). Only clk_core's period and the bounds that follow it differ between the two. Shift
mode has one set of constraints for both grades.

clk_core and hclk are asynchronous. Signals cross between them only through
``config_sync`` (settings one way, status and counter snapshots the other, each
as a hold register with a request and acknowledge handshake) and through
``bit_sync`` for single status bits. The data of a hold register is stable for
at least two destination cycles before its request is seen, so every crossing is
bounded in the SDC by ``set_max_delay -ignore_clock_latency`` of one clk_core
period of the grade, with its hold check removed.

In functional mode the paths from ``scan_in`` are bounded by one shift period
(10 ns). With ``scan_en`` low each pin reaches only the SI pin of its chain's
first flop, which the flop does not select, and the equivalence check of the
netlist against the RTL (which never reads ``scan_in``) confirms that no register
depends on it then.

Resets
======

``rst_core_n`` and ``hresetn`` are active low and asserted asynchronously at the
pins. Each is released through a ``reset_sync`` (two flops and a pipeline) in the
top and pipelined to its users, where every other flop has a synchronous reset,
because no ASAP7 scan flop has an asynchronous one. In ``test_mode`` the
synchronizers are bypassed.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Clears
     - Survives and what follows
   * - rst_core_n alone
     - timebase, partitions (state LOAD, tracker cleared, credits back to 8), collector, stream output,
       event counters, the clk_core side of ``config_sync``
     - all settings in hclk. They are sent again without a write, then the timebase arms (with the
       global enable set) and waits for an idle cycle. The snapshot fields read 0 until the first
       snapshot after the release.
   * - hresetn alone
     - register file (reset values), the hclk side of ``config_sync``
     - clk_core state and event counters. The reset values are sent, so the timebase abandons its
       frame and stops, and every channel is disabled. The snapshot fields read 0 until the first
       snapshot after the release, which shows the counts kept in clk_core.
   * - both
     - everything
     - as after power-up

No port accepts a transfer while the logic behind it is in reset. Beats are
ignored and ``m_axis_tvalid`` goes low a few cycles after ``rst_core_n`` falls
(section `Figures from the RTL`_), so a packet on the stream is cut without
``m_axis_tlast``.

While ``hresetn`` is low, ``hreadyout`` is high and ``hresp`` low, and the
master must drive IDLE as AHB-Lite requires.

The hclk side is released straight from its synchronizer, so the register file
is out of reset from the third hclk edge after ``hresetn`` rises. An access
whose address phase comes at the first edge would still see the synchronous
reset in its data phase. To avoid losing it, the address phase is captured in
registers without reset and a write takes priority over the synchronous reset.
The response is enabled by an address phase taken while the synchronous reset
is still low, which the master's IDLE in reset confines to that first edge. The
access is then served like any other access, against the reset values: a legal
one in its one data cycle without a wait state, an illegal one with the
two-cycle ERROR.

The response and the writes are also enabled by ``first_n`` of ``reset_sync``.
It comes from ``in_reset``, a flop beside the synchronizer's chain, which
``hresetn`` sets at once and the first hclk edge after the release clears; the
chain's first stage feeds only its second. So at every hclk edge while
``hresetn`` is low, ``hreadyout`` is high, ``hresp`` low and no write takes
effect, whatever the registers without reset hold. This includes an edge within
the first access's data cycle, when ``hresetn`` falls again there: that access
is lost like any transfer during ``hresetn``. The release that the first access
needs is given in the *Cerussite-FPT interface*, section "Where requests meet",
row "first AHB access after ``hresetn``". After a release within the flop's
recovery time, ``in_reset`` may settle late in the following cycle; the master
then drives IDLE at that edge, so no access is in its data phase and every load
of ``first_n`` is held by the idle access.

Each reset must be held for at least its minimum length, which covers its
synchronizer, its reset pipeline and the handshake of ``config_sync`` in both
clocks. The lengths are in section `Figures from the RTL`_.

Test
====

Scan is full. After synthesis the flops are swapped to SDFH scan cells and
stitched by location with our own odb scripts, because scan_replace does not
work on ASAP7 and SDFH has only a QN output. Each partition has four clk_core
chains. Top chains 0 to 7 run through the top's flops near channel c and then its
four partition chains, chain 8 holds the other clk_core flops and chain 9 the
hclk flops.

Clock gates are ICG cells behind ``clock_gate``, with the test enable on
``scan_en``. The two gates on each SRAM's clock pins drive 25 fF, so they use
the x8 cell to meet the 60 ps clock slew limit. In the top the wide register
banks (the settings and status hold registers, the snapshot, the event counters
and the collector's register slices) are gated the same way, with 110 gates in
all. The SRAM read and write enables are held off while ``scan_en`` is high, so
shift does not disturb the memories.

``scan_en`` and ``test_mode`` are static test controls and reach the partitions
without registers. In the RTL the partitions' ``scan_in`` is tied low and their
``scan_out`` is left open, and both are connected when the chains are stitched.
The top's ``scan_out`` pins are tied low in the RTL. After stitching, each chain
end reaches its pin through an AND gate with ``scan_en``, so the pins stay low in
functional mode at gate level as well.

Floorplan
=========

Partition
---------

The partition die is 82.296 x 123.12 um. Its core of 81.216 x 120.96 um is inset
0.54 um from the east and west edges and 1.08 um from the north and south edges.
The core was sized from the first synthesis at TRACK_BINS = 24, so that the
scan-swapped netlist, the taps and the macros fill 52% of it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Area
   * - cells after the scan swap
     - 3,382 um2, of which 1,473 um2 are scan flops
   * - taps
     - 39 um2
   * - six macros of 8.36 x 33.6 um
     - 1,685 um2
   * - total
     - 5,106 um2, which asks for 9,819 um2 of core at 52%
   * - core, 81.216 x 120.96 um
     - 9,824 um2, 52.0%

The core is about 1.5 times as high as wide, so that three macros stack in each
column above a band for the logic behind the ports. Its height is rounded to
2.16 um (eight rows, 45 M4 tracks) and then its width to 0.432 um (eight sites,
nine M5 tracks). ``make channel-size`` repeats the sum on the floorplan database.
The swap to SDFH cells makes the flops 25% larger (1,178 um2 before it), so an
outline sized from the plain netlist would start at about 55%.

The macros stand in two columns flush with the west and east core edges, the even
macros in the west column mirrored (MY) and the odd ones in the east column
(R0), so all their pins face the central channel. From south to north the rows
are ``acc0``, ``bg``, ``acc1``, so each bank is next to the background for the
dump. Stacked macros are two M4 tracks (0.096 um) apart, which keeps their supply
rails apart and leaves no row between them. Every macro origin lies on a multiple
of 0.048 um, which puts all macro pins on M4 tracks. The three rows take
3 x 33.6 + 2 x 0.096 = 100.992 um and are pushed against the north core edge, so
after rounding to the track they stand from 21.024 to 122.016 um and leave a
south band of 19.944 um. The central channel is 81.216 - 2 x 8.36 = 64.496 um
wide.

Rows stop 1.512 um (28 sites) short of the macros' pin sides and 0.81 um (three
rows) below the ``acc0`` macros. The gap at the pin side is there for the M4
escapes and the hold buffers of each macro's 210 signal pins. This leaves
7,807 um2 of rows, which the cells and taps fill to 44%. The integrator, clutter
and threshold logic fill the central channel between the macros, and the
sequencer, tracker and report FIFO sit in the south band behind the ports. Run
place-2 placed 24,643 cells and 1,383 taps, with 15.1% of the cells in SLVT and
a setup slack of +118.4 ps at SS before the clock tree.

The partition has 150 signal pins, all on the south edge (76 inputs, 74
outputs). They stand on M5 tracks, spread evenly with 2 um kept free at each
corner. The 78.296 um between the corners give 0.522 um per pin, which rounds
down to ten tracks, so the pitch is 0.48 um and the pins run from 5.388 um to
76.908 um. From west to east the groups are ``scan_in`` with ``scan_en`` and
``test_mode``, then ``smp_*``, ``tb_*``, ``clk_core`` with ``rst_core_n``,
``cfg_*``, ``rpt_*``, ``sts_*`` and ``scan_out``, each bus LSB first, so the
report bus is on the side of the next collector stage.

Spare cells
-----------

The partition carries spare cells, so that the next stepping can change its logic in metal
alone. The mix follows the changes that this block is likely to need. The background mask
needs one 2-input gate for each of its four mask registers, and a fix in the threshold,
tracker or sequencer would need a few inverters, NAND and NOR gates, a multiplexer, an XOR
for a compare, a buffer for a hold fix and now and then a flop. Each cluster holds one of
each gate, with two inverters, and a tie-low cell that drives all of their inputs. The
clusters of the clutter stage and of the south band also hold a scan flop.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - ``INVx1``
     - 2
     - inversions, and the select of the multiplexer
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``
     - 1 each
     - 2-input terms, the mask gate among them
   * - ``AO22x1``
     - 1
     - 2:1 multiplexer with a spare inverter, since the kit has no multiplexer cell
   * - ``XOR2x1``
     - 1
     - a compare bit
   * - ``BUFx2``
     - 1
     - a delay for a hold fix
   * - ``SDFHx1``
     - 1, in the clutter stage and the south band
     - a register, on the clock and on a scan chain from the start
   * - ``TIELOx1``
     - 1
     - holds every gate input and the flop's D input low

All spares are LVT, the lower-leakage flavour of the two libraries in use. The gates'
outputs stay open and the instance names start with ``spare_`` (``spare_NN_<cell>_<index>``,
the tie cell ``spare_NN_tie_0`` on net ``spare_NN_tie``), so a query finds them.

The clusters stand on a grid of 13.5 um over the rows, with the first centre 6.75 um in from
the core's south-west corner, in the south band and in the central channel. In the clutter
stage between the two background macros, where a change is most likely and the path is
already near the period, a finer grid of 10.242 by 11.2 um over the rows of the channel
(6 by 3 tiles, a cluster at each tile's centre) takes the place of the coarse one. This
gives 48 clusters: 24 in the channel outside the clutter stage, 18 in the clutter stage and
6 in the south band, so 384 spare gates, 24 spare flops and 48 tie cells. The 408 spares are
1.45% of the routed partition's 28,115 cells, and no flop lies more than 17.2 um from a cluster's
centre (run spares-1).

The spare flops are sinks of clk_core from the start, and the scan stitch after them puts
them on the chains by location like every other flop, so the tree and the chains that every
later change must keep already include them. Their D input is tied low, so in functional
mode they hold 0 and drive nothing, and in shift mode they pass the chain on.

The spares are placed by ``flow/common/spare_cells.tcl`` right after global placement and
before the scan stitch, timing repair and the clock tree. The script finds the row under
each grid point, places the cluster along it from the point eastwards on free sites, and
fixes every cell (placement status FIXED). After the stitch every spare is marked
dont_touch, so that legalisation, repair and the tree work around the spares and never move
or size them. Fill is added later, around them.

The starting utilization of 52% is measured at the floorplan, before the spares exist. They
add 456 cells and about 46 um2, which raises the core's fill at placement to about 52.4%.

The spares serve single-bit control, enable and select changes, a flop or two, and hold
fixes. A change in the per-bin datapath, which exists four times, or in a multi-bit value
needs more cells of one kind than the spares hold. Such a change, or one that the spares
cannot make at timing, takes a base-layer change. The change script then adds cells on free
sites, at most 200, with new flops on existing clock leaves and scan chains.

Top
---

The eight partitions stand unrotated in one row along the north core edge,
channel 0 in the west. Below them runs the spine, which holds all top logic.
Each channel's sample pins lie under its partition, and the fabric pins lie east
of the sample bus, so the collector's output stage and the register file sit at
the east end of the spine. The core is inset from the die as in the partition,
0.54 um at the east and west edges and 1.08 um at the north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Size
     - Derivation
   * - channels 10.152 um
     - The partition origins must lie on multiples of 0.432 um, so that the partitions' M5 pins
       meet the top's M5 tracks. The partition is 82.296 um (190.5 x 0.432 um) wide, and 10.152 um
       is the narrowest channel of at least 10 um that gives such a pitch (92.448 um). It stays
       under the 12 um limit.
   * - width 768.96 um
     - 4.752 um (11 x 0.432 um) at the west edge, 8 x 82.296 + 7 x 10.152 = 729.432 um of
       partitions, and 34.776 um past the row in the east for the fabric pins, the stream output
       and the register file
   * - height 147.96 um
     - 1.08 um at the south edge, 22.68 um of spine, 123.12 um of partitions and 1.08 um at the
       north edge

The channels and the east end of the row carry no logic, so there are no rows,
taps or rails beside the partitions. Rows stop 0.54 um short of the partitions.

The spine height follows from its wiring. At the east end of channel 7 about 250
wires run along the spine: the collector bus (66), the timebase tags and
``smp_valid`` (33), the channel settings (8 x 14 = 112), the status bits (32) and
scan and reset. M4 and M6 give 1/0.048 + 1/0.064 = 36 tracks per um, and with half
of them kept for power and local wiring the bus needs 250 / 18 = 14 um. We add the
rows for the collector stages, which sit under their partitions, and make the
spine 22.68 um (84 rows) high. In run place-1 the top's 23,495 placed cells took
about 4,800 um2 with their taps, so the spine's 17,416 um2 (767.88 x 22.68 um) is
a little over a quarter full.

The top has 340 signal pins on the south edge, on M5 tracks at 0.48 um. Each
channel's 20 ``smp_data`` pins lie straight under the partition's own sample
pins, in lane order (channel 0 at the west end, LSB first), so the sample bus
runs from 13.5 um to 669.756 um. ``clk_core`` and ``rst_core_n`` sit in the
channel between partitions 3 and 4, at the middle of the clock trunk. The 178
fabric pins start two pitches east of the last sample pin: ``smp_valid``, the
stream (67), the AHB-Lite port (86), ``hclk`` and ``hresetn``, and the scan pins
(22). They take 177 x 0.48 = 84.96 um, from 670.716 um to 755.676 um, which is
21.5 um past the partition row and 13.3 um short of the east die edge.

The top carries fewer spare cells than the partition, in the partition's mix and with the
same script. Clusters stand every 48 um along the middle of the spine, two under each
partition, near each collector stage. At the east end, where the collector's output
stage, the stream output and the register file sit, a grid of 17.1 by 11.34 um takes their
place. This gives 23 clusters, so 184 spare gates and 23 tie cells.

Power
-----

A partition uses M1 and M2 rails, M5 and M6 straps, extra M5 straps over the
macros' M4 pins, and supply pins (VDD, VSS) on M6. The top repeats that grid
around the partitions and adds M7 straps and an M8 and M9 mesh over the whole
die. The M7
straps reach the partitions' M6 pins with vias. The supply is modelled as the M9
supply pins, one strap of each rail every 20 um, each fed along its whole length.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Layer
     - Partition
     - Top
   * - M1, M2
     - 0.018 um rails on every row boundary
     - as in the partition, on the spine's rows
   * - M5
     - 0.12 um straps at a 5.4 um pitch, and at 1.08 um over each macro
     - 0.12 um straps at 5.4 um
   * - M6
     - 0.288 um straps at 5.4 um, supply pins
     - 0.288 um straps at 5.4 um
   * - M7
     -
     - 0.544 um straps at 10.8 um
   * - M8
     -
     - 1.6 um straps at 10 um
   * - M9
     -
     - 1.6 um straps at 20 um, supply pins

The vias from M6 to M7 and from M8 to M9 use cut pitches of 0.078 um and
0.114 um, because the stock pitches break the V6 and V8 spacing rules of the
deck.

The static drop of 3% per rail is shared between the levels, 0.5% (3.5 mV at
0.7 V) inside a partition and 2.5% (17.5 mV) in the top, because their drops
add. The SRAMs alone draw 6 x 4 mW = 24 mW in each partition, about
2.4 W/mm2 over its 10,132 um2 of die. With the logic, the workload run gives
45.6 mW for a partition (65 mA) and 379 mW for the whole design.

The top's drop is analysed with the M9 supply pins as ideal sources. Most of it
lies in the M8 runs that carry each partition's current from the M9 straps to
the M7 straps over it. With M8 at a 20 um pitch, VDD dropped 2.65% at the top,
and halving the pitch brings it to about 2.0%. Halving the M9 pitch as well
gives only another 0.15%, so M9 stays at 20 um.

Clock tree
----------

In the partition, the tree builder clocks the registers from the ``clk_core``
pin, and the twelve register-file clock gates hang on a branch of their own that
leaves the root ahead of the register tree, one buffer for each macro column and one
beside each macro, so the macros are clocked before the flops.

In the top, the upper levels of both clock trees are our own
(``flow/fpt_top/spine_tree.tcl``). The spine is cut into taps of 48 um, and a binary
tree of BUFx12, split at the median tap and repeated at least every 100 um, reaches
each tap from the clock pin. A tap drives the partition clock pin in it, the clock
gates with more than 200 registers behind them, and two root buffers, one for its
ungated registers and one for its other clock gates. The tree builder then builds
only the local trees behind the root buffers and behind every clock gate. After the
tree is built, our own step (``flow/fpt_top/clock_balance.tcl``) delays every group
that arrives ahead of a target by a chain of BUFx2, so that its mean arrival at SS meets it.
A group is a clock gate, a partition (its pin plus the midpoint of the
min and max clock tree path of its view) or the ungated registers of one tap. The target
is the latest partition's arrival, raised to the latest group that arrives up to 70 ps
after it (``CLOCK_BALANCE_REACH``): left under a later group, the registers that feed it
need hold buffers for the whole difference, as the collector's last stages did. A group
that is later still, such as the settings register behind its single gate, stays late.
Each group gets the whole number of buffers nearest its deficit, in two passes, the second
on the arrivals that the first gives. A group that holds a register on a port path gets
that number rounded down, so that it never ends past the target: the port budgets count
from the mean arrival of all registers, and those registers must lie within 5% of the
period of it. hclk serves the east half of the spine and is balanced the same way.

Before global routing (``flow/fpt_top/clock_leaves.tcl``), every register clock pin
more than 40 um from its leaf buffer moves to a new BUFx8 at the centroid of those
pins, and a leaf buffer far from all of its registers moves to them, since the clock
slew limit of 60 ps at TT is lost on the wire alone. Hold is repaired after the tree
and again on the global routes' parasitics.

The scan chains at the top are stitched by location after global placement, and
ordered again once the tree is built (``flow/fpt_top/scan_reorder.tcl``): the registers
of one clock gate in a row, each gate's leaf buffers from east to west and each leaf's
registers in columns, so that a shift path rarely joins two branches of the tree.

The clock gate ICGx8DC carries V1 cuts in its own pins. The technology LEF gives the
router only 18 nm between cuts, while the kit's rules want 23 to 30 nm corner to corner
(V1.S.2 to V1.S.4). For the top's detailed routing, and the hold stage's, each V1 shape of
the gates gets a V1 obstruction 30 nm larger on each side, so that the router reaches their
pins on M2 (``flow/fpt_top/v1_keepout.tcl``). The hold stage removes the obstructions before
it writes its database. The partition's routed layout holds no router cut closer than 23 nm
corner to corner to another cut (run top-6), so it has none.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure
   * - clock period
     - 833.3 ps at the 1.2 GHz grade, at which the layout is closed, less 27 ps uncertainty is
       806.3 ps (861.8 ps at 1.125 GHz). With the 5% derate on data and clock paths,
       a scan flop (about 70 ps from clock to output, 40 ps setup at SS) and about 10 ps of clock
       derate, about 650 ps remain for logic (700 ps at 1.125 GHz), or 19 to 23 LVT gate levels.
   * - SRAM read
     - 218 ps typical-only view, 240 ps with its 10% derate, straight into a flop beside the macro
   * - accumulator loop
     - 4 of 7 cycles (section `Accumulation`_)
   * - report latency, 512 bins
     - 186 to 193 of 300 cycles (section `Figures from the RTL`_)
   * - shortest frame without overrun
     - P x W/2 >= B (section `Sequencing`_)
   * - shortest frame without dropped reports
     - with profiles on, 8 x (2 + TRACK_BINS/2) stream words per frame, 112 at the default
       TRACK_BINS = 24 (80 at 16), because the collector leaves no gap between packets
   * - cells
     - 26,000 per partition (26,040 in its first synthesis at TRACK_BINS = 24), 12,000 in the
       top
   * - static drop
     - 0.5% in the partition, 2.5% in the top, at 4 mW per SRAM
   * - SLVT
     - at most 28% of the cells at each level

Figures from the SRAM model are estimates, because its view is typical only.

Figures from the RTL
--------------------

The figures below follow from the RTL at the default TRACK_BINS = 24. Those
marked measured are printed by the testbench, and those marked derived are
counted from the pipeline and checked by the testbench only where a run depends
on them. Cycle counts are in clk_core unless stated. The partition's cycle 0 is
the cycle in which a frame's end beat is at the partition's input ports.

.. list-table::
   :header-rows: 1
   :widths: 38 40 22

   * - Figure
     - Value
     - Source
   * - cycles per 512-bin pulse, sustained run
     - 256
     - measured in the workload run (``FIGURE pulse_cycles``)
   * - report latency, end beat at the pins to the first word of channel c's report accepted,
       idle collector and ``m_axis_tready`` high, at every frame rate that drops no report (at most
       186 cycles to the first report at 512 bins)
     - 6 + (W/4 + S + T + 14) + (11 - c), which is W/4 + 65 - c, so 186 to 193 at 512 bins
     - measured 186 in the workload run (``FIGURE report_latency_cycles``, channel 7 first),
       the terms derived
   * - pins to the partition ports, every channel
     - 6 (pin register, timebase, trunk, half, quarter, partition input register)
     - derived
   * - partition, cycle 0 to the first ``rpt_tvalid``
     - W/4 + S + T + 14, with S = 8 and T = 26, so W/4 + 48
     - derived
   * - partition output to ``m_axis_tvalid``
     - 11 - c
     - derived
   * - tracker, start to done, with or without a detection
     - T = 26
     - derived
   * - busy time B, the least spacing of two accepted end beats when the first one's report is
       pushed
     - W/4 + 10 + max(43, S + T + 12, S + T + 1 + words), with words = 2, or 2 + TRACK_BINS/2 = 14
       with the profile, so W/4 + 56 without and W/4 + 59 with the profile
     - derived, the overrun run checks it at 16 and 64 bins
   * - busy time after a frame whose report is dropped
     - W/4 + 10 + max(43, S + T + 10), so W/4 + 54 with or without the profile
     - derived
   * - collector gap between packets at saturation
     - 0
     - derived, the overrun run checks the shortest frame without dropped reports
   * - ``report_fifo``, word pushed to ``rpt_tvalid``
     - 2 at the earliest
     - derived
   * - ``rpt_credit`` pulse to the word that it releases on ``rpt_tvalid``
     - 3 at the earliest
     - derived
   * - ``cfg_*``, settings taken in clk_core to the partition ports
     - 1 for channels 6 and 7, 2 for 4 and 5, 3 for 2 and 3, 4 for 0 and 1
     - derived
   * - settings transfer, end of the write's data phase to the set taken in clk_core, no transfer
       in flight
     - 1 hclk cycle and then 3 to 4 clk_core cycles
     - derived
   * - settings transfer, end of the write's data phase to the set taken in clk_core, a transfer
       in flight
     - at most 9 hclk and 12 clk_core edges (7 and 9 when every synchronizer takes the first edge
       after its input changes), about 33 ns at 1.125 GHz
     - derived
   * - status snapshot refresh
     - every 6 to 8 hclk cycles (15 to 20 ns)
     - derived
   * - age of a snapshot field at the end of a read's data phase
     - at most 11 hclk cycles (27.5 ns)
     - derived
   * - minimum length of ``rst_core_n``
     - 16 clk_core cycles, with hclk running
     - derived
   * - minimum length of ``hresetn``
     - 4 hclk cycles, with clk_core running or in reset
     - derived
   * - wait states of an access in the first hclk cycle after ``hresetn``
     - 0 for a legal access
     - derived, the reset_traffic run checks it
   * - ``rst_core_n`` asserted to ``m_axis_tvalid`` low
     - low from the third clk_core edge after the pin falls
     - derived, the reset_traffic run checks it

The pipeline constants depend on TRACK_BINS as below. The tracker starts S + 1
cycles after the last dump group, and T does not change.

.. list-table::
   :header-rows: 1
   :widths: 14 8 20 20 20 18

   * - TRACK_BINS
     - S
     - B, profile off
     - B, profile on
     - busy time, report dropped
     - partition latency
   * - 12
     - 6
     - W/4 + 54
     - W/4 + 54
     - W/4 + 53
     - W/4 + 46
   * - 16
     - 7
     - W/4 + 55
     - W/4 + 55
     - W/4 + 53
     - W/4 + 47
   * - 20
     - 7
     - W/4 + 55
     - W/4 + 56
     - W/4 + 53
     - W/4 + 47
   * - 24
     - 8
     - W/4 + 56
     - W/4 + 59
     - W/4 + 54
     - W/4 + 48

At TRACK_BINS = 24 the shortest frames at full rate are the following. The last
column is for eight channels with profiles, which fill the stream with 112 words
a frame.

.. list-table::
   :header-rows: 1
   :widths: 13 13 12 12 16 16 18

   * - window_code
     - W (bins)
     - B, profile off
     - B, profile on
     - pulses without overrun, profile off
     - pulses without overrun, profile on
     - pulses without dropped reports
   * - 0
     - 16
     - 60
     - 63
     - 8
     - 8
     - 14
   * - 1
     - 32
     - 64
     - 67
     - 4
     - 5
     - 7
   * - 2
     - 48
     - 68
     - 71
     - 3
     - 3
     - 5
   * - 3
     - 64
     - 72
     - 75
     - 3
     - 3
     - 4
   * - 4 and 5
     - 80 and 96
     - 76 and 80
     - 79 and 83
     - 2
     - 2
     - 3
   * - 6 to 12
     - 112 to 208
     - 84 to 108
     - 87 to 111
     - 2
     - 2
     - 2
   * - 13
     - 224
     - 112
     - 115
     - 1
     - 2
     - 2
   * - 14 to 31
     - 240 to 512
     - 116 to 184
     - 119 to 187
     - 1
     - 1
     - 1

Arithmetic
==========

Background fixed point
----------------------

The background keeps 6 fraction bits below 26 integer bits, so a step smaller
than one LSB is kept. The step (fg + 2^(k-1)) >>> k rounds half up, so the
background stops moving only while -2^(k-1) <= fg < 2^(k-1), in 1/64 LSB. That
is a dead band of 2^(k-7) LSB of the frame sum.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - k
     - dead band (1/64 LSB)
     - dead band (LSB of the sum)
   * - 0
     - none, bg_new = acc << 6
     - 0
   * - 1
     - -1 <= fg < 1
     - 1/64
   * - 2
     - -2 <= fg < 2
     - 1/32
   * - 3
     - -4 <= fg < 4
     - 1/16
   * - 4
     - -8 <= fg < 8
     - 1/8
   * - 5
     - -16 <= fg < 16
     - 1/4
   * - 6
     - -32 <= fg < 32
     - 1/2
   * - 7
     - -64 <= fg < 64
     - 1
   * - 8
     - -128 <= fg < 128
     - 2
   * - 9
     - -256 <= fg < 256
     - 4
   * - 10
     - -512 <= fg < 512
     - 8
   * - 11
     - -1,024 <= fg < 1,024
     - 16
   * - 12
     - -2,048 <= fg < 2,048
     - 32
   * - 13
     - -4,096 <= fg < 4,096
     - 64
   * - 14
     - -8,192 <= fg < 8,192
     - 128
   * - 15
     - -16,384 <= fg < 16,384
     - 256

The magnitude keeps whole LSBs only, so up to k = 6 a settled bin shows a
magnitude of 0.

For example, at k = 15 a foreground of 16,383 gives a step of 0 and one of
16,384 a step of 1. A new reflector of 100 LSB per pulse over 64 pulses is a sum
of 6,400 LSB, or fg = 409,600, and moves the background by
(409,600 + 16,384) >> 15 = 13 each frame, so it is learned with a time constant
of about 2^15 frames. Without rounding and fraction bits it would never be
learned at all.

Worked frames
-------------

One channel at W = 16, P = 2, k = 4, scale 0x40 (4.0) and the default
TRACK_BINS = 24. The sum of bin b is b + 3 plus the change listed. The model's
tests run the same frames at TRACK_BINS = 16, where only the window and the
profile words differ (the window then starts at bin 4 and holds 16 bins).

1. Frame 0 (LOAD) has no change. The background becomes (b + 3) x 64. The report
   is header 0 = 0x6000 (learning, profile) and header 1 = 0.
2. Frame 1 (LEARN) adds 10 in bin 5 and -20 in bin 9. Bin 5 has fg = 640 and mag
   10, bin 9 has fg = -1280 and mag 20. The steps are (640 + 8) >>> 4 = 40 and
   (-1280 + 8) >>> 4 = -80, so bg[5] = 552 and bg[9] = 688. The sum of
   magnitudes is 30, the mean floor(30/16) = 1 and thr = (1 x 64) >> 4 = 4. The
   peak is 20.
3. Frame 2 (DETECT) adds 2, 50, 30 and 6 in bins 7 to 10. The magnitudes are 2,
   50, 31 (fg = 2000) and 6. Bins 8, 9 and 10 are above 4, so c = 8, s = 2, and
   the window is 0, 0, 0, 0, 0, 2, 50, 31, 6 and fifteen zeros. The mean is
   floor(89/16) = 5, so the next threshold is 20.

Tracker loop
------------

Frame 2 above restarts the loop at tau_fine = 8 << 10 = 8192. Then
e = 512 - 32 = 480, iE = 7 and f = 32, so

   E = 2 x 32 + 50 x 32 = 1664, L = 50 x 32 + 31 x 32 = 2592,

q = trunc(928 x 1024 / 4256) = 223, the velocity becomes 223 >>> 3 = 27 and
tau_fine = 8192 + 111 + 27 = 8330. The report carries tau = 8330 >> 4 = 520
(8.125 bins), restarted and not locked. Its header 0 is 0x0000_0002_0208_2A08.

In frame 3 the magnitudes of bins 8 and 9 are 51 and 39. Now e = 520 - 32 = 488,
so iE = 7 and f = 40, all three bins lie in the window 2 to 25, and

   E = 0 x 24 + 51 x 40 = 2040, L = 51 x 24 + 39 x 40 = 2784,

q = trunc(744 x 1024 / 4824) = 157, the velocity is 27 + 19 = 46 and
tau_fine = 8330 + 78 + 46 = 8454, or tau = 528 (8.25 bins), locked.

If instead the crossing moves to bin 10 while bins 7 to 9 fall to 0, the needed
bins still lie in the window 4 to 27, E + L = 0, and the loop holds. A crossing
far enough away that iE leaves the window restarts the loop at the new crossing
(with tau at bin 200 and a crossing at 206, s = 200 > iE = 199).

ECO revision
============

Our in-cabin occupancy customer has not approved holding the background under a
detected target, so the base revision ships without it and the next stepping
carries it. In the revised design, a bin whose magnitude crosses the threshold
in a DETECT dump keeps its old background, because its half of the background
write is masked. LOAD and LEARN dumps stay unmasked in both revisions, otherwise
a bin that starts above the threshold would never be learned.

The change lies between existing registers. The crossing flags are registered at
D4 and are set in DETECT dumps only, so the D input of each half-word mask
register at D5 becomes the inverted crossing flag of its bin, with no new flop. The base
netlist keeps these registers with their fanout, and it is checked for them
before the ECO starts. The ECO is a patch to the RTL and a script on the routed partition
database, with the clock tree, macros, top and partition pins frozen and at most
200 cells added or moved per partition.

The revised design changes metal only. The patched RTL is synthesised with the base
settings, and the next-state function of every register is compared with the base
netlist's, with registers matched by name and taken as cut points. The comparison is by
function because synthesis maps the changed module afresh, so that hundreds of its cones
change in structure while their function does not. The D-input cones of the changed
registers are then built from the spare cells of the routed base (see "Spare cells" under
"Floorplan"). Each new gate takes the nearest free spare of its cell, or of the same function
at another drive, measured from its loads. The spare's inputs leave its tie net and join the
cone's nets, while the tie cell stays in place with its other loads. No cell is added,
removed, moved or resized, fill included, and only the nets whose pins changed lose their
wires before routing. The change needs one 2-input AND for each mask register (the crossing
flop's inverted output and the clutter stage's reset), so it takes the AND2x2 spares of
four clusters of the clutter stage. Two clusters stand near each background macro's mask
pins, and each mask register takes the nearer free one, so the gates stand 2.1 to 14.8 um
(Manhattan) from their registers (run eco-4).

For this revision, which is designed together with its base, a change that the spares could
not make at timing would be recorded with its cause and met by moving or adding spares in the
base layout before its masks are made, never by adding cells in the change.

In the worked frames above, the revised design keeps bg[8] = 704, bg[9] = 688 and
bg[10] = 832 after frame 2, where the base design writes 904, 813 and 856.

Reference model
===============

The reference model in the model directory is bit-exact at frame level. It takes
the settings and the samples of every pulse and gives every report word, with
an option for the ECO revision and TRACK_BINS as a parameter. Cycle timing is not
modelled, so the testbench tells it which frames a channel dropped and which
reports found no FIFO room.
