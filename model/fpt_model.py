"""Bit-exact frame-level reference model of Cerussite-FPT.

The model takes the samples of every pulse of a frame and gives the report
packets that the channels form for it, word for word. It keeps the state that
the hardware keeps between frames: background, threshold, initialisation state,
tracker loop, frame number and event counters. Cycle timing is not modelled, so
the caller says which frames a channel drops (overrun) and which reports find
no room in the report FIFO.

Use from a generator script::

    from fpt_model import FptModel

    model = FptModel(track_bins=16, eco=False)
    model.set_framing(enable=1, window_code=0, pulses_code=9)   # W = 16, P = 10
    model.set_channel(0, enable=1, profile=1, shift=4, scale=0x40)
    reports = model.run_frame(samples, dropped=(), report_dropped=())
    reports = model.run_frame(sums=sums)     # sums[channel][bin] in place of samples
    for report in reports:
        print(report.channel, report.frame, [hex(w) for w in report.words])

samples is indexed [channel][pulse][bin] (a nested list or a numpy array of
shape (8, P, W)); a disabled channel may be None. run_frame returns one Report
per enabled channel that accepted the frame, in channel order. Report.words
holds the packet as the stream carries it (channel number in bits 63:61), and
Report.sent is False for a report that was dropped for lack of FIFO room.
set_framing and set_channel act like register writes that config_sync has
delivered: a framing change re-arms the timebase, so the next frame is frame 0
with tb_restart, and channel settings are latched at the next frame start.
reset_core() and reset_ahb() model rst_core_n and hresetn alone.
write_register() and read_register() model the AHB register map.
Channel is the model of one partition (channel number 0 in the header), with
run_frame() taking the tb_* and cfg_* values of the frame directly.
pack_beat() and unpack_report() convert to and from the bus formats.

Command line: ``python3 model/fpt_model.py CASE.json`` prints the expected
report words of a case file, one line per word ("channel frame index word"
in hex). A case file holds
{"track_bins": 16, "eco": false, "steps": [...]}, where each step is one of
{"framing": {"enable": 1, "window_code": 0, "pulses_code": 3}},
{"channel": 2, "enable": 1, "profile": 0, "shift": 4, "scale": 64},
{"frame": {"samples": [[[...]]], "dropped": [], "report_dropped": []}},
{"reset_core": true} or {"reset_ahb": true}.
"""

import argparse
import json
import sys
from dataclasses import dataclass, field

import numpy as np

CHANNELS = 8
MAX_BINS = 512
SAMPLE_BITS = 10
BACKGROUND_FRACTION_BITS = 6
TAU_FRACTION_BITS = 10
REPORTED_TAU_SHIFT = 4
GAIN_PHASE = 1
GAIN_VELOCITY = 3
TAU_LIMIT = (1 << 19) - 1
VELOCITY_MIN = -(1 << 15)
VELOCITY_MAX = (1 << 15) - 1
COUNTER_MASK = 0xFFFF
FRAME_MASK = 0xFFFF
TRACK_BINS_ALLOWED = (12, 16, 20, 24)

LOAD = "load"
LEARN = "learn"
DETECT = "detect"

ID_VALUE = 0x4650_5401
OKAY = "okay"
ERROR = "error"


def window_bins(window_code):
    return 16 * (window_code + 1)


def pulse_count(pulses_code):
    return pulses_code + 1


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        quotient = -quotient
    return quotient


def background_step(foreground, shift):
    """Step of the background for one bin, rounded half up (1/64 LSB)."""
    rounding = (1 << (shift - 1)) if shift > 0 else 0
    return (foreground + rounding) >> shift


def accumulate(pulses, bins):
    """Sum the samples of every pulse of one channel, bin by bin."""
    array = np.asarray(pulses, dtype=np.int64)
    if array.ndim != 2 or array.shape[1] != bins:
        raise ValueError(f"samples must be [pulse][bin] with {bins} bins, got shape {array.shape}")
    low = -(1 << (SAMPLE_BITS - 1))
    high = (1 << (SAMPLE_BITS - 1)) - 1
    if array.size and (array.min() < low or array.max() > high):
        raise ValueError("a sample is outside the signed 10-bit range")
    return [int(value) for value in array.sum(axis=0)]


@dataclass
class ChannelSettings:
    enable: int = 0
    profile: int = 0
    shift: int = 4
    scale: int = 0x40

    def check(self):
        if not 0 <= self.shift <= 15:
            raise ValueError("shift k must be 0..15")
        if not 0 <= self.scale <= 0xFF:
            raise ValueError("scale must be 0..255")


@dataclass
class Report:
    channel: int
    frame: int
    state: str
    crossing: int
    detected: int
    locked: int
    restarted: int
    held: int
    profile: int
    learning: int
    tau: int
    threshold: int
    peak: int
    window: list
    words: list = field(default_factory=list)
    sent: bool = True


class Channel:
    """One receive channel partition, frame by frame."""

    def __init__(self, track_bins=16, eco=False, number=0):
        if track_bins not in TRACK_BINS_ALLOWED:
            raise ValueError(f"TRACK_BINS must be one of {TRACK_BINS_ALLOWED}")
        self.track_bins = track_bins
        self.eco = eco
        self.number = number
        self.reset()

    def reset(self):
        self.state = LOAD
        self.enabled = 0
        # None marks a background bin that no LOAD dump has written yet
        self.background = [None] * MAX_BINS
        self.threshold = 0
        self.tau_fine = 0
        self.velocity = 0
        self.loop_valid = False
        self.locked = 0
        self.frames = 0
        self.overruns = 0
        self.drops = 0

    def run_frame(self, pulses, window_code, frame_number, restart=False,
                  settings=None, dropped=False, report_dropped=False, sums=None):
        """Take one frame's samples [pulse][bin], or their sums; return its Report or None."""
        settings = settings or ChannelSettings()
        settings.check()
        bins = window_bins(window_code)

        # frame start latch
        if not settings.enable:
            self.enabled = 0
            return None
        if restart or not self.enabled:
            self.state = LOAD
        self.enabled = 1

        if dropped:
            self.overruns = (self.overruns + 1) & COUNTER_MASK
            return None

        if sums is None:
            sums = accumulate(pulses, bins)
        elif len(sums) != bins:
            raise ValueError(f"sums must have {bins} bins")
        else:
            sums = [int(value) for value in sums]
        return self.dump(sums, bins, frame_number, settings, report_dropped)

    def dump(self, sums, bins, frame_number, settings, report_dropped=False):
        """Dump of an accepted frame from its accumulated sums."""
        state = self.state
        magnitudes = [0] * bins
        crossings = [False] * bins

        # clutter stage
        for b in range(bins):
            accumulated = sums[b] << BACKGROUND_FRACTION_BITS
            if state == LOAD:
                self.background[b] = signed(accumulated, 32)
                continue
            old = self.background[b]
            if old is None:
                raise RuntimeError(f"background bin {b} read before a LOAD dump wrote it")
            foreground = accumulated - old
            magnitudes[b] = abs(foreground) >> BACKGROUND_FRACTION_BITS
            if state == DETECT:
                crossings[b] = magnitudes[b] > self.threshold
            if self.eco and crossings[b]:
                continue
            self.background[b] = signed(old + background_step(foreground, settings.shift), 32)

        # threshold and first crossing
        threshold_used = self.threshold if state == DETECT else 0
        detected = int(any(crossings))
        crossing = crossings.index(True) if detected else 0
        peak = max(magnitudes) if bins else 0
        if state != LOAD:
            mean = sum(magnitudes) // bins
            self.threshold = (mean * settings.scale) >> 4

        # window capture
        start = crossing - self.track_bins // 4
        window = [0] * self.track_bins
        if detected:
            for j in range(self.track_bins):
                if 0 <= start + j < bins:
                    window[j] = magnitudes[start + j]

        # tracker
        restarted = 0
        held = 0
        if state == LOAD:
            self.tau_fine = 0
            self.velocity = 0
            self.loop_valid = False
        if detected:
            restarted, held = self.track(crossing, start, window)
        locked = int(detected and not restarted and not held)
        self.locked = locked

        if state == LOAD:
            self.state = LEARN
        elif state == LEARN:
            self.state = DETECT

        report = Report(
            channel=self.number,
            frame=frame_number & FRAME_MASK,
            state=state,
            crossing=crossing,
            detected=detected,
            locked=locked,
            restarted=restarted,
            held=held,
            profile=int(bool(settings.profile)),
            learning=int(state != DETECT),
            tau=self.tau_fine >> REPORTED_TAU_SHIFT,
            threshold=threshold_used,
            peak=peak,
            window=window,
            sent=not report_dropped,
        )
        report.words = pack_report(report)
        self.frames = (self.frames + 1) & COUNTER_MASK
        if report_dropped:
            self.drops = (self.drops + 1) & COUNTER_MASK
        return report

    def needed_bins(self):
        early = (self.tau_fine >> 4) - 32
        return early >> 6, early & 63

    def track(self, crossing, start, window):
        restarted = 0
        early_bin, fraction = self.needed_bins()
        inside = start <= early_bin and early_bin + 2 <= start + self.track_bins - 1
        if not self.loop_valid or not inside:
            self.tau_fine = crossing << TAU_FRACTION_BITS
            self.velocity = 0
            self.loop_valid = True
            restarted = 1
            early_bin, fraction = self.needed_bins()

        def value(bin_index):
            return window[bin_index - start]

        early = value(early_bin) * (64 - fraction) + value(early_bin + 1) * fraction
        late = value(early_bin + 1) * (64 - fraction) + value(early_bin + 2) * fraction
        if early + late == 0:
            return restarted, 1

        error = divide_toward_zero((late - early) * 1024, late + early)
        self.velocity = clamp(self.velocity + (error >> GAIN_VELOCITY), VELOCITY_MIN, VELOCITY_MAX)
        self.tau_fine = clamp(self.tau_fine + (error >> GAIN_PHASE) + self.velocity, 0, TAU_LIMIT)
        return restarted, 0


def pack_report(report):
    header = report.crossing & 0x1FF
    header |= report.detected << 9
    header |= report.locked << 10
    header |= report.restarted << 11
    header |= report.held << 12
    header |= report.profile << 13
    header |= report.learning << 14
    header |= (report.tau & 0x7FFF) << 16
    header |= (report.frame & FRAME_MASK) << 32
    header |= (report.channel & 0x7) << 61
    words = [header, (report.peak << 32) | report.threshold]
    if report.profile:
        for j in range(0, len(report.window), 2):
            words.append((report.window[j + 1] << 32) | report.window[j])
    return words


def unpack_report(words):
    """Decode a packet's words into a dict of its fields."""
    header = words[0]
    fields = {
        "crossing": header & 0x1FF,
        "detected": (header >> 9) & 1,
        "locked": (header >> 10) & 1,
        "restarted": (header >> 11) & 1,
        "held": (header >> 12) & 1,
        "profile": (header >> 13) & 1,
        "learning": (header >> 14) & 1,
        "tau": (header >> 16) & 0x7FFF,
        "frame": (header >> 32) & FRAME_MASK,
        "channel": header >> 61,
        "threshold": words[1] & 0xFFFF_FFFF,
        "peak": words[1] >> 32,
        "window": [],
    }
    for word in words[2:]:
        fields["window"] += [word & 0xFFFF_FFFF, word >> 32]
    return fields


def pack_beat(samples, pulse, word):
    """smp_data[159:0] for beat `word` of `pulse`; samples is [channel][pulse][bin]."""
    data = 0
    for c in range(CHANNELS):
        if samples[c] is None:
            continue
        first = int(samples[c][pulse][2 * word]) & 0x3FF
        second = int(samples[c][pulse][2 * word + 1]) & 0x3FF
        data |= (first | (second << 10)) << (20 * c)
    return data


class FptModel:
    """The whole design: register settings, timebase and eight channels."""

    def __init__(self, track_bins=16, eco=False):
        self.track_bins = track_bins
        self.eco = eco
        self.channels = [Channel(track_bins, eco, number=c) for c in range(CHANNELS)]
        self.applied_framing = None
        self.timebase = "disabled"
        self.frame_number = 0
        self.reset_ahb()

    # register side (hclk)

    def reset_ahb(self):
        """hresetn alone: defaults in the registers, delivered to clk_core."""
        self.enable = 0
        self.window_code = 31
        self.pulses_code = 63
        self.settings = [ChannelSettings() for _ in range(CHANNELS)]
        self.deliver()

    def reset_core(self):
        """rst_core_n alone: clk_core state cleared, settings sent again."""
        for channel in self.channels:
            channel.reset()
        self.applied_framing = None
        self.timebase = "disabled"
        self.frame_number = 0
        self.deliver()

    def set_framing(self, enable=None, window_code=None, pulses_code=None):
        if enable is not None:
            self.enable = int(bool(enable))
        if window_code is not None:
            if not 0 <= window_code <= 31:
                raise ValueError("window_code must be 0..31")
            self.window_code = window_code
        if pulses_code is not None:
            if not 0 <= pulses_code <= 0xFFFF:
                raise ValueError("pulses_code must be 0..65535")
            self.pulses_code = pulses_code
        self.deliver()

    def set_channel(self, channel, enable=None, profile=None, shift=None, scale=None):
        settings = self.settings[channel]
        if enable is not None:
            settings.enable = int(bool(enable))
        if profile is not None:
            settings.profile = int(bool(profile))
        if shift is not None:
            settings.shift = shift
        if scale is not None:
            settings.scale = scale
        settings.check()

    def deliver(self):
        framing = (self.enable, self.window_code, self.pulses_code)
        if framing != self.applied_framing:
            self.applied_framing = framing
            self.timebase = "armed" if self.enable else "disabled"

    def write_register(self, offset, value):
        value &= 0xFFFF_FFFF
        if offset == 0x004:
            self.set_framing(enable=value & 1)
        elif offset == 0x008:
            self.set_framing(window_code=value & 0x1F)
        elif offset == 0x00C:
            self.set_framing(pulses_code=value & 0xFFFF)
        elif offset == 0x010:
            for c in range(CHANNELS):
                self.settings[c].enable = (value >> c) & 1
        elif offset == 0x014:
            for c in range(CHANNELS):
                self.settings[c].profile = (value >> c) & 1
        elif 0x100 <= offset < 0x180 and offset % 16 == 0:
            c = (offset - 0x100) // 16
            self.settings[c].shift = value & 0xF
            self.settings[c].scale = (value >> 8) & 0xFF
        elif self.read_register(offset)[1] == ERROR:
            return ERROR
        return OKAY

    def read_register(self, offset):
        if offset == 0x000:
            return ID_VALUE, OKAY
        if offset == 0x004:
            return self.enable, OKAY
        if offset == 0x008:
            return self.window_code, OKAY
        if offset == 0x00C:
            return self.pulses_code, OKAY
        if offset == 0x010:
            return sum(s.enable << c for c, s in enumerate(self.settings)), OKAY
        if offset == 0x014:
            return sum(s.profile << c for c, s in enumerate(self.settings)), OKAY
        if offset == 0x018:
            value = int(self.timebase == "armed") << 2
            value |= int(self.timebase == "running") << 3
            for c, channel in enumerate(self.channels):
                value |= channel.locked << (8 + c)
            return value, OKAY
        if 0x100 <= offset < 0x180 and offset % 4 == 0:
            c = (offset - 0x100) // 16
            register = offset % 16
            channel = self.channels[c]
            if register == 0x0:
                return self.settings[c].shift | (self.settings[c].scale << 8), OKAY
            if register == 0x4:
                return channel.frames, OKAY
            if register == 0x8:
                return channel.overruns, OKAY
            return channel.drops, OKAY
        return 0, ERROR

    # frames (clk_core)

    def run_frame(self, samples=None, dropped=(), report_dropped=(), sums=None):
        """One whole frame from the timebase; returns the reports formed for it.

        sums[channel][bin] may stand in for samples when the caller has added the
        pulses itself (long frames).
        """
        if self.timebase == "disabled":
            raise RuntimeError("the timebase is disabled (global enable 0)")
        restart = self.timebase == "armed"
        if restart:
            self.timebase = "running"
            self.frame_number = 0
        window_code = self.window_code
        pulses = pulse_count(self.pulses_code)
        reports = []

        for c, channel in enumerate(self.channels):
            settings = ChannelSettings(**vars(self.settings[c]))
            pulses_of_channel = None
            sums_of_channel = None
            if settings.enable and sums is not None:
                sums_of_channel = sums[c]
            elif settings.enable:
                pulses_of_channel = samples[c]
            if pulses_of_channel is not None and len(pulses_of_channel) != pulses:
                raise ValueError(f"channel {c} has {len(pulses_of_channel)} pulses, the frame has {pulses}")
            report = channel.run_frame(pulses_of_channel, window_code, self.frame_number,
                                       restart=restart, settings=settings,
                                       dropped=c in dropped,
                                       report_dropped=c in report_dropped,
                                       sums=sums_of_channel)
            if report is not None:
                reports.append(report)

        self.frame_number = (self.frame_number + 1) & FRAME_MASK
        return reports


def run_case(case):
    model = FptModel(track_bins=case.get("track_bins", 16), eco=case.get("eco", False))
    lines = []
    for step in case["steps"]:
        if "framing" in step:
            model.set_framing(**step["framing"])
        elif "channel" in step:
            arguments = dict(step)
            model.set_channel(arguments.pop("channel"), **arguments)
        elif "frame" in step:
            frame = step["frame"]
            reports = model.run_frame(frame["samples"], frame.get("dropped", ()),
                                      frame.get("report_dropped", ()))
            for report in reports:
                if not report.sent:
                    continue
                for index, word in enumerate(report.words):
                    lines.append(f"{report.channel} {report.frame} {index} {word:016x}")
        elif step.get("reset_core"):
            model.reset_core()
        elif step.get("reset_ahb"):
            model.reset_ahb()
        else:
            raise ValueError(f"unknown step {step}")
    return lines


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Expected report words of a Cerussite-FPT case file")
    parser.add_argument("case", help="case file (JSON)")
    options = parser.parse_args(arguments)
    with open(options.case) as handle:
        case = json.load(handle)
    for line in run_case(case):
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
