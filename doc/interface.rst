=======================
Cerussite-FPT interface
=======================

``fpt_top`` takes the samples of eight receive channels on clk_core, sends one
report per channel and frame on a 64-bit AXI4-Stream, and is set up through an
AHB-Lite slave on hclk. Inside it, ``fpt_channel`` is placed eight times. This
document gives what is seen at the ports of both levels and in the registers,
including the outcome wherever two requests meet on one address or resource.
The meaning of the report fields and the arithmetic behind them are in the
*Cerussite-FPT specification*, and the figures that come from the RTL are in its
section "Figures from the RTL".

fpt_top ports
=============

All ports are on the south edge, listed from west to east. The clock column
gives the clock that a port is timed against.

.. list-table::
   :header-rows: 1
   :widths: 24 7 8 11 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``smp_data``
     - in
     - 160
     - clk_core
     - samples, channel c in bits 20c+19:20c (see `Sample bus`_)
   * - ``clk_core``
     - in
     - 1
     -
     - 1.125 GHz core clock, between channel 3's and channel 4's sample pins
   * - ``rst_core_n``
     - in
     - 1
     - async
     - clk_core domain reset, active low, next to ``clk_core``
   * - ``smp_valid``
     - in
     - 1
     - clk_core
     - qualifies the whole sample bus
   * - ``m_axis_tdata``
     - out
     - 64
     - clk_core
     - report word
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk_core
     - word valid
   * - ``m_axis_tlast``
     - out
     - 1
     - clk_core
     - last word of a packet
   * - ``m_axis_tready``
     - in
     - 1
     - clk_core
     - receiver takes the word
   * - ``hsel``
     - in
     - 1
     - hclk
     - slave select
   * - ``haddr``
     - in
     - 12
     - hclk
     - byte address
   * - ``htrans``
     - in
     - 2
     - hclk
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``hwrite``
     - in
     - 1
     - hclk
     - write when high
   * - ``hsize``
     - in
     - 3
     - hclk
     - transfer size, only 3'b010 (word) is legal
   * - ``hwdata``
     - in
     - 32
     - hclk
     - write data, in the data phase
   * - ``hready``
     - in
     - 1
     - hclk
     - previous transfer on the bus has ended
   * - ``hreadyout``
     - out
     - 1
     - hclk
     - this slave's transfer ends
   * - ``hrdata``
     - out
     - 32
     - hclk
     - read data
   * - ``hresp``
     - out
     - 1
     - hclk
     - 0 OKAY, 1 ERROR
   * - ``hclk``
     - in
     - 1
     -
     - 400 MHz fabric clock, asynchronous to clk_core
   * - ``hresetn``
     - in
     - 1
     - async
     - hclk domain reset, active low
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 10
     - shift
     - chain inputs
   * - ``scan_out``
     - out
     - 10
     - shift
     - chain outputs, tied low in the RTL and driven by the chains after scan insertion

In functional mode ``scan_en`` and ``test_mode`` must be low. ``scan_out`` carries data only
while the chains shift, so the tester samples it at the shift rate. Each chain output passes a gate
with ``scan_en`` after scan insertion, so it stays low in functional mode, as in the RTL.

Sample bus
----------

A cycle with ``smp_valid`` high is one beat. It carries two signed 10-bit
samples for every channel. For channel c, bits 20c+9:20c hold the sample of bin
2w and bits 20c+19:20c+10 the sample of bin 2w+1, where w is the beat's index in
its pulse. The bus carries no marker, so ``pulse_timebase`` counts the beats:
W/2 beats make a pulse and P pulses a frame, and frames follow each other. A
cycle with ``smp_valid`` low is a stall at any point, and ``smp_data`` is then
ignored.

The timebase takes the first valid beat after an idle cycle in ARMED as word 0
of pulse 0 of frame 0. The front end must therefore begin its burst only after
software has read STATUS.armed = 1, must hold ``smp_valid`` low for at least one
cycle before a burst, and must restart its burst after a clk_core reset. Beats
presented while the timebase is DISABLED, or ARMED before an idle cycle, are
discarded without any effect. The samples of a disabled channel are ignored.

Report stream
-------------

``m_axis_*`` follows AXI4-Stream without tkeep, tstrb, tid, tdest or tuser. A
word is transferred at a clk_core edge with ``m_axis_tvalid`` and
``m_axis_tready`` high. Once ``m_axis_tvalid`` is high, it and
``m_axis_tdata`` and ``m_axis_tlast`` stay unchanged until the word is taken,
except by ``rst_core_n``. ``m_axis_tready`` may stay low for any time.

A packet is header 0, header 1 and, with profiles on, TRACK_BINS/2 window words,
with ``m_axis_tlast`` on its final word. At the default TRACK_BINS = 24 a packet
has 2 words, or 14 with the profile. Bits 63:61 of header 0 hold the channel
number. The fields are given in the *Cerussite-FPT specification*, section
"Report packet". Packets are never interleaved, and the packets of one channel
leave in frame order.

AHB-Lite slave
--------------

The slave takes an address phase at an hclk edge with ``hsel``, ``hready`` and
``htrans[1]`` high (NONSEQ or SEQ, each handled as a single transfer). IDLE and
BUSY get an OKAY response without wait and have no effect. Every legal transfer
completes with no wait state. ``hreadyout`` is high and ``hresp`` low in its data
phase, ``hwdata`` is taken at the end of a write's data phase, and ``hrdata`` is
valid in a read's data phase. ``hrdata`` has no defined value outside a read's
data phase.

An access with ``hsize`` other than 3'b010, with ``haddr[1:0]`` not zero, or to
an offset not in the register map gets the two-cycle ERROR response
(``hreadyout`` low and ``hresp`` high, then both high) and has no effect. A write
to a read-only register is ignored with OKAY. The first cycle of an ERROR is the
only one in which ``hreadyout`` is low, also around ``hresetn``.

Registers
=========

All registers are 32 bits wide and only word accesses are legal. Bits that are
not listed read as 0 and ignore writes. The RW registers hold the settings in
hclk, and every write to one of them is carried to clk_core as described in the
*Cerussite-FPT specification*, section "Settings transfer".

.. list-table::
   :header-rows: 1
   :widths: 13 16 8 45 18

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ID
     - RO
     - [31:0] 0x4650_5401
     - 0x4650_5401
   * - 0x004
     - CONTROL
     - RW
     - [0] global enable
     - 0
   * - 0x008
     - WINDOW
     - RW
     - [4:0] window_code, W = 16 x (code + 1)
     - 31 (512 bins)
   * - 0x00C
     - PULSES
     - RW
     - [15:0] pulses_code, P = code + 1
     - 63 (64 pulses)
   * - 0x010
     - CH_ENABLE
     - RW
     - [7:0] enable of channel c in bit c
     - 0
   * - 0x014
     - PROFILE
     - RW
     - [7:0] profile words of channel c in bit c
     - 0
   * - 0x018
     - STATUS
     - RO
     - [0] settings transfer pending, [1] clk_core domain in reset, [2] armed, [3] running,
       [15:8] locked bit of channel c's last report in bit 8+c
     - see below
   * - 0x100 + 16c
     - CH_CONFIG(c)
     - RW
     - [3:0] background step k, [15:8] scale (4 fraction bits)
     - 0x0000_4004
   * - 0x104 + 16c
     - CH_FRAMES(c)
     - RO
     - [15:0] reports formed (sent or dropped), wraps
     - 0
   * - 0x108 + 16c
     - CH_OVERRUNS(c)
     - RO
     - [15:0] frames dropped by overrun, wraps
     - 0
   * - 0x10C + 16c
     - CH_DROPS(c)
     - RO
     - [15:0] reports dropped for lack of FIFO room, wraps
     - 0

Writes to CONTROL, WINDOW and PULSES change the framing. The timebase applies a
delivered set only when one of these three differs from what it runs with, so
writing the current value again changes nothing. A change abandons the frame in
progress (no report, no count), and the timebase goes to ARMED, or DISABLED with
the global enable off. The next frame is frame 0, which reloads every enabled
channel's background. Writes made while a transfer is in flight reach clk_core
as one set, so software must wait for STATUS.pending = 0 between two framing
writes that must both take effect (for example CONTROL 0 and then 1 to re-arm).

Writes to CH_ENABLE, PROFILE and CH_CONFIG apply from each channel's next frame
start and never disturb the framing. A channel whose enable goes from 0 to 1
reloads its background.

STATUS bit 0 (pending) is set from a write to any RW register until clk_core has
taken a set that contains it, and also while the clk_core domain is in reset.
Bit 1 is set while the clk_core domain is in reset, as seen through its
synchronizer. Both are kept in hclk and are always current. Bits 2, 3 and 15:8
come from the status snapshot, like the counters.

The counters count in clk_core and are cleared by ``rst_core_n`` only. hclk
reads a snapshot of the counters, the locked bits, armed and running, which is
refreshed continuously. All its fields come from one clk_core cycle, so a read
is never torn. The snapshot fields read 0 until a snapshot has arrived since the
end of ``hresetn`` and since the clk_core domain left reset, so they read 0
while clk_core is in reset as well. After ``hresetn`` alone, STATUS reads 0x1
(0x3 with clk_core in reset) until the first snapshot has arrived, which can be
before pending reads 0 and then still shows the timebase running. The first new
snapshot shows the counts that continued in clk_core.

Because armed comes from the snapshot, it can still show the old state for one
snapshot period after pending has read 0. Software waits for pending = 0 after a
framing write and then polls armed until it reads 1.

fpt_channel ports
=================

All ports are on the south edge and, except the scan pins, are timed against
clk_core. Every functional input is registered inside the partition (stage A0)
before use and every output comes straight from a flop. ``scan_en`` and
``test_mode`` are static test controls and are used without a register.

.. list-table::
   :header-rows: 1
   :widths: 24 7 8 61

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``
     - in
     - 1
     - clock
   * - ``rst_core_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset pipeline
   * - ``smp_valid``
     - in
     - 1
     - beat valid
   * - ``smp_data``
     - in
     - 20
     - two samples, bin 2w in bits 9:0, bin 2w+1 in bits 19:10
   * - ``tb_word``
     - in
     - 8
     - beat index w in the pulse (0 to W/2 - 1)
   * - ``tb_first_pulse``
     - in
     - 1
     - beat belongs to pulse 0 of the frame
   * - ``tb_last_pulse``
     - in
     - 1
     - beat belongs to the last pulse of the frame
   * - ``tb_window``
     - in
     - 5
     - window_code of this beat's frame
   * - ``tb_restart``
     - in
     - 1
     - this beat's frame is frame 0 after the timebase armed, so the background is reloaded
   * - ``tb_frame``
     - in
     - 16
     - frame number of this beat's frame
   * - ``cfg_enable``
     - in
     - 1
     - channel enable
   * - ``cfg_profile_enable``
     - in
     - 1
     - append the window words to the report
   * - ``cfg_shift``
     - in
     - 4
     - background step k
   * - ``cfg_scale``
     - in
     - 8
     - threshold scale, 4 fraction bits
   * - ``rpt_tdata``
     - out
     - 64
     - report word, bits 63:61 zero
   * - ``rpt_tvalid``
     - out
     - 1
     - word valid, at most one per cycle, spends one credit
   * - ``rpt_tlast``
     - out
     - 1
     - last word of a packet
   * - ``rpt_credit``
     - in
     - 1
     - each cycle high returns one credit
   * - ``sts_overrun``
     - out
     - 1
     - one-cycle pulse for each frame dropped by overrun
   * - ``sts_report_drop``
     - out
     - 1
     - one-cycle pulse for each report dropped for lack of FIFO room
   * - ``sts_frame_done``
     - out
     - 1
     - one-cycle pulse for each report formed, sent or dropped
   * - ``sts_locked``
     - out
     - 1
     - level, locked bit of the last report formed
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode
   * - ``scan_in``
     - in
     - 4
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - chain outputs, tied low in the RTL

``smp_data`` and the ``tb_*`` inputs are meaningful only with ``smp_valid``
high. The ``cfg_*`` inputs are sampled together with the first beat of a frame
(``tb_first_pulse`` high and ``tb_word`` = 0) and ignored otherwise, so the top
must present them in the same cycle as that beat. The ``tb_*`` values of one
frame are constant except ``tb_word``, ``tb_first_pulse`` and ``tb_last_pulse``.

The partition starts with 8 credits after reset, sends a word only while it holds
a credit, and never holds more than 8. The top must return exactly one credit for
each word that it has taken. A word sent and a credit returned in the same cycle
leave the count unchanged. ``rpt_credit`` is registered once inside the
partition, so a credit returned in cycle n can be spent by a word on
``rpt_tvalid`` in cycle n + 3 at the earliest.

``rst_core_n`` is registered once inside the partition. A low of one cycle at the
partition pin resets it completely, the units and the outputs are in reset from
the third edge after the pin falls, and the first beat may arrive in the second
cycle after the pin is high again.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - two writes to one register back to back
     - Both complete without wait, in order. The register holds the second value and the clk_core
       side ends with a set that contains it.
   * - a read right after a write to the same register
     - The read returns the written value.
   * - a settings write while a transfer is in flight
     - The register changes at once and the set is marked dirty. When the transfer in flight has
       been acknowledged, another one carries the whole set. clk_core sees only whole sets, and may
       skip sets that were overtaken, but the last set it receives equals the registers.
   * - several framing writes within one transfer time
     - They can arrive as one set, which causes at most one re-arm. Each delivered set that differs
       from the running framing causes one re-arm. Writes that together restore the running framing
       (CONTROL 0 and then 1) cause none.
   * - channel settings arriving while a frame is open
     - The open frame keeps the settings latched at its start, and the new set applies from the
       next frame start. The set reaches the partitions up to 3 cycles apart, so for a frame whose
       first beat is at the pins within the transfer time of the write (with or without a transfer
       in flight) or up to 3 cycles after it, either set is correct in each channel. An earlier
       frame uses the old set and a later one the new set in every channel. A channel never mixes
       two sets in a frame.
   * - a framing write near a frame's end
     - A frame whose end beat is at the pins within the transfer time of a framing change may
       complete and report, or be abandoned.
   * - framing and channel settings in one set
     - Frame 0 after the re-arm uses the new channel settings.
   * - reports of several channels ready together
     - Whole packets leave one after another and are never interleaved. Each channel's packets keep
       their frame order. The order between channels is free, except that collector stage c sends at
       most c upstream packets between two of its own channel's when both are waiting.
   * - ``m_axis_tready`` low
     - The word is held. The channels keep working, and a report formed while the previous packet of
       its channel has not yet left the partition's one-packet FIFO is dropped (CH_DROPS, and
       CH_FRAMES still counts it). No packet is ever cut by backpressure, and backpressure never
       causes an overrun.
   * - a frame ends while its channel is busy
     - The frame is dropped (CH_OVERRUNS). Its frame number is consumed, no report is formed and the
       channel's state does not change.
   * - a new frame start while a frame is open (after a re-arm)
     - The open frame is abandoned without a report or a count.
   * - ``rpt_credit`` and ``rpt_tvalid`` in the same cycle
     - Both are counted, so the credit count is unchanged.
   * - ``rst_core_n`` during a settings transfer
     - The transfer is abandoned and STATUS shows pending and clk_core in reset. After the release the
       whole current set is sent without a write.
   * - ``hresetn`` during a settings transfer
     - The clk_core side ends with the reset values. It may take the set in flight first.
   * - ``rst_core_n`` within a stream packet
     - ``m_axis_tvalid`` goes low within the time given in the specification's figures and the
       packet ends without ``m_axis_tlast``. The receiver must discard a packet cut by a reset. The
       first packet after the reset starts with header 0.
   * - ``rst_core_n`` within a frame
     - The frame is lost. After the release the settings are sent again, the timebase arms and waits
       for an idle cycle, and the front end must restart its burst.
   * - ``hresetn`` during an AHB transfer
     - The transfer is lost and the registers take their reset values. While ``hresetn`` is low,
       ``hreadyout`` is high and ``hresp`` is low, and the master must drive IDLE as AHB-Lite
       requires.
   * - first AHB access after ``hresetn``
     - An address phase at the first hclk edge after ``hresetn`` rises is served like any other
       access, against the reset values: a legal one in its one data cycle without a wait state,
       an illegal one with the two-cycle ERROR. A legal write to a setting takes effect. This holds
       if ``hresetn`` rose at least 250 ps before that edge, as AHB-Lite's release after a rising
       edge of HCLK gives. After a later rise the next edge counts as the first, and the master
       must drive IDLE at this one.
   * - first AHB access after ``rst_core_n`` alone
     - Served without wait. STATUS shows clk_core in reset until the release has passed its
       synchronizer. The counters, armed, running and the locked bits read 0 until the first
       snapshot after the release.
   * - first beat after ``rst_core_n``
     - Ignored until the settings have arrived again, the timebase is armed and it has seen an idle
       cycle.
   * - first report after either reset
     - None before a frame has completed. After ``rst_core_n`` every enabled channel starts in LOAD.
   * - a counter read while it counts
     - Returns a snapshot with all 16 bits from one clk_core cycle, at most 11 hclk cycles old,
       modulo 2^16.
   * - a counter read while clk_core is in reset
     - Returns 0.
   * - ``hready`` low while this slave is selected
     - No address phase is taken in that cycle.
