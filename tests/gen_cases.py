#!/usr/bin/env python3
"""Writes the testbench cases of tests/cases from the reference model."""

import argparse
import copy
import pathlib
import random
import re
import sys
from dataclasses import dataclass

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from fpt_model import TAU_LIMIT, FptModel, pack_report, pulse_count, window_bins  # noqa: E402

CASES = ROOT / "tests" / "cases"
MASK32 = 0xFFFF_FFFF

# Busy time B = W/4 + BUSY_FIXED of a channel in clk_core cycles, by TRACK_BINS, without and
# with profiles. A frame whose end beat comes at least B cycles after the end beat of the
# previous accepted frame is accepted.
BUSY_FIXED = {12: (54, 54), 16: (55, 55), 20: (55, 56), 24: (56, 59)}

# Stream cycles that the collector adds to each packet at saturation
COLLECTOR_GAP = 0

# A settings write started after the driver has sent this many beats of a frame less than its
# total is taken in clk_core about two cycles after the next frame's first beat reached the timebase.
WINDOW_LANDING_BEATS = 7

# Register offsets
ID = 0x000
CONTROL = 0x004
WINDOW = 0x008
PULSES = 0x00C
CH_ENABLE = 0x010
PROFILE = 0x014
STATUS = 0x018


def ch_config(channel):
    return 0x100 + 16 * channel


def ch_frames(channel):
    return 0x104 + 16 * channel


def ch_overruns(channel):
    return 0x108 + 16 * channel


def ch_drops(channel):
    return 0x10C + 16 * channel


# Script opcodes of the testbench
OP_END = 0x00
OP_WRITE = 0x01
OP_READ = 0x02
OP_SETTLE = 0x03
OP_FRAME = 0x04
OP_WAIT_BEAT = 0x05
OP_WAIT_DRIVER = 0x06
OP_EXPECT = 0x07
OP_DRAIN = 0x08
OP_COUNTERS = 0x09
OP_TREADY = 0x0A
OP_RESET = 0x0B
OP_CLOCK = 0x0C
OP_DELAY = 0x0D
OP_ABORT = 0x0E
OP_LOSE = 0x0F
OP_SEQUENCE = 0x10
OP_HOLD_RESET = 0x11
OP_MEASURE = 0x12
OP_PARAMS = 0x13
OP_NOTE = 0x14
OP_PINS = 0x15
OP_SPLIT = 0x16


def mix32(value):
    x = np.asarray(value, dtype=np.uint64) & np.uint64(MASK32)
    x ^= x >> np.uint64(16)
    x = (x * np.uint64(0x7FEB352D)) & np.uint64(MASK32)
    x ^= x >> np.uint64(15)
    x = (x * np.uint64(0x846CA68B)) & np.uint64(MASK32)
    x ^= x >> np.uint64(16)
    return x


@dataclass
class Echo:
    """One channel's return: static clutter, a triangular echo, a flat return and noise."""

    position: int = 0          # echo centre in 1/64 bin
    amplitude: int = 0         # signed peak of the echo per pulse
    width_log2: int = 1        # echo half-width 2**width_log2 bins
    clutter_seed: int = 0
    clutter: int = 0           # clutter amplitude, 0..255
    noise_bits: int = 0        # uniform noise of 2**noise_bits steps
    step_start: int = 0
    step_end: int = 0
    step: int = 0              # flat return over bins step_start..step_end-1

    def words(self):
        shape = self.position & 0x7FFF
        shape |= (self.amplitude & 0x3FF) << 16
        shape |= (self.width_log2 & 0xF) << 26
        shape |= (self.clutter_seed & 0xFFFF) << 32
        shape |= (self.clutter & 0xFF) << 48
        shape |= (self.noise_bits & 0xF) << 56
        step = self.step_start & 0x3FF
        step |= (self.step_end & 0x3FF) << 10
        step |= (self.step & 0x3FF) << 20
        return shape, step

    def samples(self, channel, frame_seed, pulses, bins):
        index = np.arange(bins, dtype=np.int64)
        value = np.zeros(bins, dtype=np.int64)
        if self.clutter:
            hashed = mix32(mix32(index) ^ np.uint64(self.clutter_seed))
            value += (((hashed & np.uint64(0x1FF)).astype(np.int64) - 256) * self.clutter) >> 8
        if self.amplitude:
            width = 64 << self.width_log2
            distance = np.abs(index * 64 - self.position)
            part = (abs(self.amplitude) * (width - distance)) >> (6 + self.width_log2)
            part = np.where(distance < width, part, 0)
            value += part if self.amplitude > 0 else -part
        if self.step:
            value += np.where((index >= self.step_start) & (index < self.step_end), self.step, 0)
        result = np.repeat(value[None, :], pulses, axis=0)
        if self.noise_bits:
            pulse = np.arange(pulses, dtype=np.int64)[:, None]
            key = (pulse << 12) | (channel << 9) | index[None, :]
            hashed = mix32(key.astype(np.uint64) ^ mix32(frame_seed))
            mask = np.uint64((1 << self.noise_bits) - 1)
            result = result + (hashed & mask).astype(np.int64) - (1 << (self.noise_bits - 1))
        return np.clip(result, -512, 511)


class Frame:
    """A frame on the sample bus, sent in one or more parts."""

    def __init__(self, case, echoes, stall, dropped, gap=0, other=None):
        model = case.model
        self.case = case
        self.other = other
        self.echoes = list(echoes)
        self.stall = stall
        self.gap = gap
        self.dropped = tuple(dropped)
        self.window_code = model.window_code
        self.pulses_code = model.pulses_code
        self.framing = model.applied_framing
        self.counted = model.timebase != "disabled"
        self.burst = model.timebase == "armed"
        self.settings = copy.deepcopy(model.settings)
        self.seed = case.next_seed()
        self.bins = window_bins(self.window_code)
        self.total = pulse_count(self.pulses_code) * self.bins // 2
        self.sent = 0
        self.reports = []

    def samples(self):
        pulses = pulse_count(self.pulses_code)
        return [echo.samples(c, self.seed, pulses, self.bins) for c, echo in enumerate(self.echoes)]


class Case:
    """A testbench script with the model that predicts it."""

    def __init__(self, name, track_bins, seed):
        self.name = name
        self.model = FptModel(track_bins=track_bins)
        self.track_bins = track_bins
        self.random = random.Random(seed)
        self.lines = []
        self.records = 0
        self.frame_seed = seed & 0xFFFF
        self.armed_read = False
        self.steps = 0
        self.reports = []
        self.emit((OP_PARAMS << 56) | track_bins, f"track_bins {track_bins}")

    def emit(self, word, comment=""):
        self.lines.append((word & ((1 << 64) - 1), comment))

    def next_seed(self):
        self.frame_seed = (self.frame_seed * 0x2F + 0x3B1) & 0xFFFF
        return self.frame_seed

    def note(self, text):
        self.steps += 1
        self.emit((OP_NOTE << 56) | self.steps, f"step {self.steps}: {text}")

    # registers

    def write(self, offset, value, model=True):
        """model=False emits a write that the model has already been given."""
        self.emit((OP_WRITE << 56) | (offset << 32) | (value & MASK32), f"write {offset:03x} = {value & MASK32:08x}")
        if model:
            self.model.write_register(offset, value)

    def read(self, offset, expect=None, mask=MASK32):
        if expect is None:
            expect, _ = self.model.read_register(offset)
        self.emit((OP_READ << 56) | (offset << 32) | (expect & MASK32), f"read {offset:03x}")
        self.emit(mask & MASK32, f"mask {mask & MASK32:08x}")

    def sequence(self, accesses):
        """Back-to-back accesses: dicts with offset, write, value, size, error, idle, other, away, mask."""
        if len(accesses) > 64:
            raise ValueError("the testbench takes at most 64 accesses back to back")
        self.emit((OP_SEQUENCE << 56) | len(accesses), f"{len(accesses)} accesses back to back")
        for access in accesses:
            offset = access["offset"]
            write = access.get("write", False)
            size = access.get("size", 2)
            away = access.get("away", False)
            value = access.get("value", 0)
            kind = access.get("kind", "nonseq")
            transfer = kind in ("nonseq", "seq") and not away
            legal = size == 2 and self.model.read_register(offset)[1] == "okay"
            error = access.get("error", not legal and transfer)
            if write and transfer and legal:
                self.model.write_register(offset, value)
            if not write and "value" not in access and transfer:
                value = self.model.read_register(offset)[0] if legal else 0
            check = not write and transfer and not error
            word = offset & 0xFFF
            word |= (size & 7) << 12
            word |= int(write) << 15
            word |= int(error) << 16
            word |= int(access.get("waits", False)) << 17
            word |= int(check) << 18
            word |= int(away) << 19
            word |= (access.get("idle", 0) & 0xF) << 20
            word |= (access.get("other", 0) & 0xF) << 24
            word |= {"nonseq": 0, "seq": 1, "busy": 2}[kind] << 28
            direction = "write" if write else "read"
            self.emit(word, f"{kind} {direction} {offset:03x} size {size}{' error' if error else ''}"
                            f"{' to another slave' if away else ''}")
            self.emit(((access.get("mask", MASK32) & MASK32) << 32) | (value & MASK32), f"data {value & MASK32:08x}")

    def settle(self, armed=False, disabled=False, running=False):
        flags = int(armed) | (int(disabled) << 1) | (int(running) << 2)
        self.emit((OP_SETTLE << 56) | flags, "settle" + (" armed" if armed else "") + (" disabled" if disabled else ""))
        if armed:
            self.armed_read = True

    def program(self, enable=1, window_code=31, pulses_code=1, channels=0xFF, profile=0,
                configs=None, settle=True):
        """Writes the whole set, global enable last, so the timebase always arms afresh."""
        if self.model.enable:
            self.write(CONTROL, 0)
            self.settle(disabled=True)
        self.write(WINDOW, window_code)
        self.write(PULSES, pulses_code)
        self.write(CH_ENABLE, channels)
        self.write(PROFILE, profile)
        for c in range(8):
            shift, scale = configs[c] if configs else (4, 0x40)
            self.write(ch_config(c), shift | (scale << 8))
        self.write(CONTROL, enable)
        if settle:
            self.settle(armed=bool(enable))

    # frames

    def frame(self, echoes, stall=0, dropped=(), upto=None, may_drop=False, may_lose=False, gap=0, other=None):
        """Starts a frame and sends it up to beat upto (whole frame by default). gap idle
        cycles come before the frame's last beat. other holds the channel settings before a
        write that may reach a channel just before or just after the frame start."""
        if self.model.timebase == "armed" and not self.armed_read:
            self.settle(armed=True)
        frame = Frame(self, echoes, stall, dropped, gap, other)
        if frame.burst:
            self.armed_read = False
        frame.records = [self.send(frame, upto, may_drop, may_lose)]
        return frame

    def send(self, frame, upto=None, may_drop=False, may_lose=False):
        end = frame.total if upto is None else upto
        if frame.sent > 0 and (self.model.applied_framing != frame.framing or self.model.timebase != "running"):
            raise RuntimeError("a frame continues after its framing changed")
        head = frame.window_code
        head |= int(frame.burst and frame.sent == 0) << 5
        head |= frame.pulses_code << 6
        head |= (frame.gap & 0x3FF) << 22
        head |= (frame.stall & 0xFF) << 32
        head |= frame.seed << 40
        self.emit((OP_FRAME << 56) | head,
                  f"frame record {self.records}: W {frame.bins} P {pulse_count(frame.pulses_code)} beats {frame.sent}..{end - 1}")
        self.emit((end << 32) | frame.sent)
        for c, echo in enumerate(frame.echoes):
            shape, step = echo.words()
            self.emit(shape, f"channel {c}")
            self.emit(step)
        self.emit(self.records)
        record = self.records
        self.records += 1
        frame.sent = end
        if end == frame.total and frame.counted:
            self.complete(frame, may_drop, may_lose)
        return record

    def complete(self, frame, may_drop, may_lose):
        model = self.model
        current = model.settings
        model.settings = frame.settings
        if model.timebase == "running" or model.timebase == "armed":
            reports = model.run_frame(frame.samples(), dropped=frame.dropped)
        else:
            reports = []
        model.settings = current
        frame.reports = reports
        for report in reports:
            old = None
            if frame.other is not None and frame.other[report.channel].profile != frame.settings[report.channel].profile:
                old = copy.copy(report)
                old.profile = frame.other[report.channel].profile
                old.words = pack_report(old)
            if old is not None:
                self.expect(old, may_drop=may_drop, may_lose=may_lose, alternative=True)
            self.expect(report, may_drop=may_drop, may_lose=may_lose)
        self.reports += reports

    def expect(self, report, may_drop=False, may_lose=False, alternative=False):
        """alternative: this report and the next one are the outcomes of the old and the new settings."""
        word = (OP_EXPECT << 56) | (report.channel << 53) | (int(may_drop) << 52) | (int(may_lose) << 51)
        word |= int(alternative) << 50
        word |= (report.frame << 32) | len(report.words)
        flags = [name for name in ("detected", "locked", "restarted", "held", "learning") if getattr(report, name)]
        kind = "old settings, or" if alternative else "expect"
        self.emit(word, f"{kind} channel {report.channel} frame {report.frame} ({report.state}: {' '.join(flags)})")
        for w in report.words:
            self.emit(w)

    def wait_beat(self, record, beat):
        self.emit((OP_WAIT_BEAT << 56) | (record << 32) | beat, f"wait for beat {beat} of record {record}")

    def not_reached(self, record, beat):
        """Fails the run if the driver has already sent this beat (a case that relies on timing)."""
        self.emit((OP_WAIT_BEAT << 56) | (1 << 48) | (record << 32) | beat, f"beat {beat} of record {record} not sent yet")

    def wait_driver(self):
        self.emit(OP_WAIT_DRIVER << 56, "wait for the sample driver")

    def drain(self, quiet=800):
        self.emit((OP_DRAIN << 56) | quiet, "drain")

    def counters(self, channels=range(8), drops=True, need_drops=False, frames=True, some_drops=False):
        """Reads the counters; drops are compared with the reports missing on the stream."""
        channels = list(channels)
        for c in channels:
            channel = self.model.channels[c]
            word = (OP_COUNTERS << 56) | (c << 53) | (int(frames) << 52) | (int(drops) << 51)
            word |= int(need_drops) << 50
            word |= int(some_drops and c == channels[-1]) << 49
            word |= (channel.frames << 32) | (channel.overruns << 16)
            self.emit(word, f"counters of channel {c}: frames {channel.frames} overruns {channel.overruns}")

    def tready(self, mode, probability=128, before=None):
        """Sets m_axis_tready from the first beat of frame before on (at once without it)."""
        if before is not None:
            self.wait_beat(before.records[0], 0)
        self.emit((OP_TREADY << 56) | (probability << 8) | mode, f"m_axis_tready mode {mode}")

    def measure(self, latency=False, pulses=False, bins=512):
        self.emit((OP_MEASURE << 56) | (bins << 16) | (int(pulses) << 1) | int(latency), "measure")

    def delay(self, cycles, hclk=False, randomised=False):
        self.emit((OP_DELAY << 56) | (int(randomised) << 33) | (int(hclk) << 32) | cycles,
                  f"delay {cycles} {'hclk' if hclk else 'clk_core'} cycles")

    def abort(self, garbage=False, idles=False):
        """The driver stops, or sends valid garbage in every cycle, or in three cycles of four."""
        self.emit((OP_ABORT << 56) | int(garbage) | (int(idles) << 1),
                  "sample driver stops" + (", sends garbage" if garbage else "") + (" with idle cycles" if idles else ""))

    def split(self, needed=True):
        """Checks the channels' choices between alternative reports, and that some frame split them."""
        self.emit((OP_SPLIT << 56) | int(needed), "order of the channels that took new settings")

    def lose(self):
        self.emit(OP_LOSE << 56, "reports still expected may be lost")

    def test_mode(self, on):
        self.emit((OP_PINS << 56) | int(on), "test_mode " + ("high" if on else "low"))

    def clock(self, running):
        self.emit((OP_CLOCK << 56) | int(running), "clk_core " + ("runs" if running else "stopped"))

    def reset(self, core=False, ahb=False, random_phase=False, garbage=False, idles=False, skew_ps=0, first=None,
              again=False):
        """Resets at their minimum length. first is an access in the first hclk cycle after the
        reset (after hresetn when both are given). With garbage the driver streams through the
        reset, and with idles it leaves idle cycles until a few cycles after rst_core_n rises.
        With again, hresetn falls once more in the first access's data cycle, which loses it."""
        assert not again or (ahb and first is not None)
        word = (OP_RESET << 56) | int(core) | (int(ahb) << 1) | (int(random_phase) << 2)
        word |= (int(first is not None) << 3) | (int(garbage) << 4) | (int(idles) << 5) | (int(again) << 6)
        word |= (skew_ps & 0xFFFF) << 16
        names = [n for n, on in (("rst_core_n", core), ("hresetn", ahb)) if on]
        self.emit(word, "reset " + " and ".join(names) + (", hresetn again in the first access" if again else ""))
        if core and ahb:
            self.model.reset_core()
            self.model.reset_ahb()
        elif core:
            self.model.reset_core()
        elif ahb:
            self.model.reset_ahb()
        if core:
            self.armed_read = False
        if first is not None:
            offset = first["offset"]
            write = first.get("write", False)
            size = first.get("size", 2)
            value = first.get("value", 0)
            legal = size == 2 and self.model.read_register(offset)[1] == "okay"
            assert not (again and legal)
            if not legal:
                value = 0
            elif write:
                self.model.write_register(offset, value)
            else:
                value = self.model.read_register(offset)[0]
            access = offset | (size << 12) | (int(write) << 15) | (int(not legal) << 16) | (1 << 17)
            access |= int(legal and not write) << 18
            self.emit(access, f"first access: {'write' if write else 'read'} {offset:03x}"
                              f"{'' if size == 2 else f' size {size}'}{'' if legal else ' error'}")
            self.emit((MASK32 << 32) | value)
        if again:
            self.model.reset_ahb()

    def hold_core_reset(self, asserted, garbage=False):
        self.emit((OP_HOLD_RESET << 56) | 1 | (int(asserted) << 1) | (int(garbage) << 2),
                  "rst_core_n " + ("held low" if asserted else "released"))
        if asserted:
            self.model.reset_core()
            self.armed_read = False

    def save(self):
        self.emit(OP_END << 56, "end")
        path = CASES / f"{self.name}.hex"
        with open(path, "w") as handle:
            for word, comment in self.lines:
                handle.write(f"{word:016x}" + (f" // {comment}" if comment else "") + "\n")
        return path


def rtl_track_bins():
    source = ROOT / "rtl" / "fpt_channel.sv"
    if source.exists():
        found = re.search(r"parameter\s+int\s+TRACK_BINS\s*=\s*(\d+)", source.read_text())
        if found:
            return int(found.group(1))
    return 16


# stimulus

def quiet_channels(case, clutter=(30, 160), noise_bits=3):
    r = case.random
    return [Echo(clutter_seed=r.randrange(1 << 16), clutter=r.randrange(*clutter), noise_bits=noise_bits)
            for _ in range(8)]


def with_echo(base, position, amplitude, width_log2=1):
    echo = copy.copy(base)
    echo.position = max(0, position)
    echo.amplitude = amplitude
    echo.width_log2 = width_log2
    return echo


def random_configs(case, shifts=range(0, 8), scales=range(0x18, 0x60)):
    r = case.random
    return [(r.choice(list(shifts)), r.choice(list(scales))) for _ in range(8)]


def busy(case, window_code, profile):
    return window_bins(window_code) // 4 + BUSY_FIXED[case.track_bins][int(bool(profile))]


def shortest(case, window_code, profile):
    """Shortest pulses per frame without an overrun at full rate."""
    half = window_bins(window_code) // 2
    return max(1, -(-busy(case, window_code, profile) // half))


def shortest_no_drop(window_code, track_bins):
    """Shortest pulses per frame without dropped reports, eight channels with profiles."""
    words = 8 * (2 + track_bins // 2 + COLLECTOR_GAP)
    return -(-words // (window_bins(window_code) // 2))


# runs

def workload(case):
    r = case.random
    case.note("sustained full-rate 512-bin pulses on all eight channels")
    configs = [(2 + c % 5, 0x30 + 8 * c) for c in range(8)]
    case.program(window_code=31, pulses_code=1, channels=0xFF, profile=0x55, configs=configs)
    case.measure(latency=True, pulses=True, bins=512)
    base = quiet_channels(case)
    start = [r.randrange(40, 380) * 64 for _ in range(8)]
    for f in range(10):
        echoes = list(base)
        if f >= 2:
            echoes = [with_echo(base[c], start[c] + (f - 2) * (24 + 9 * c), 140 + 12 * c) for c in range(8)]
        case.frame(echoes)
    case.drain()
    case.counters()
    case.read(STATUS)


def banks(case):
    r = case.random
    for window_code, frames in ((0, 14), (31, 6)):
        pulses = shortest(case, window_code, 1)
        case.note(f"back-to-back frames of {window_bins(window_code)} bins and {pulses} pulses, echoes in bins 0 to 3")
        configs = [(c % 4, 0x10 + 4 * c) for c in range(8)]
        case.program(window_code=window_code, pulses_code=pulses - 1, channels=0xFF, profile=0x5A,
                     configs=configs)
        case.measure(latency=True)
        base = quiet_channels(case, clutter=(10, 60), noise_bits=2)
        for f in range(frames):
            echoes = [with_echo(base[c], r.randrange(0, 4 * 64), r.choice((-1, 1)) * r.randrange(80, 300))
                      for c in range(8)]
            case.frame(echoes)
        case.drain()
        case.counters()


def backpressure(case):
    r = case.random
    # Frames with room on the stream, so the backlog drains once m_axis_tready is high again
    window_code = 1
    pulses = shortest_no_drop(window_code, case.track_bins) + 3
    case.note("all eight channels with profiles, m_axis_tready toggled and held low")
    case.program(window_code=window_code, pulses_code=pulses - 1, channels=0xFF, profile=0xFF,
                 configs=random_configs(case, shifts=range(0, 5)))
    base = quiet_channels(case, clutter=(20, 100))

    def echoes():
        return [with_echo(base[c], r.randrange(2, 30) * 64, r.randrange(60, 250)) for c in range(8)]

    case.tready(1, 128)
    for _ in range(24):
        case.frame(echoes(), may_drop=True)
    frame = case.frame(echoes(), may_drop=True)
    case.tready(2, before=frame)
    for _ in range(15):
        frame = case.frame(echoes(), may_drop=True)
    frame = case.frame(echoes(), may_drop=True)
    case.tready(1, 40, before=frame)
    for _ in range(9):
        case.frame(echoes(), may_drop=True)
    frame = case.frame(echoes(), may_drop=True)
    case.tready(0, before=frame)
    case.frame(echoes(), may_drop=True)
    for _ in range(4):
        case.frame(echoes())
    case.drain()
    case.counters(need_drops=True)


def overrun(case):
    r = case.random
    base = quiet_channels(case)
    for window_code in (0, 3):
        bins = window_bins(window_code)
        pulses = shortest(case, window_code, 0)
        if pulses < 2:
            raise RuntimeError(f"no frame one pulse shorter than {pulses} pulses")
        case.note(f"{bins}-bin frames of {pulses} pulses, the shortest without an overrun")
        case.program(window_code=window_code, pulses_code=pulses - 1, channels=0xFF, profile=0,
                     configs=random_configs(case))
        for _ in range(8):
            case.frame([with_echo(base[c], r.randrange(bins * 16, bins * 48), 200) for c in range(8)])
        case.drain()
        case.counters()

        case.note(f"{bins}-bin frames of {pulses - 1} pulses, every second frame overruns")
        case.program(window_code=window_code, pulses_code=pulses - 2, channels=0x7F, profile=0,
                     configs=random_configs(case))
        for f in range(9):
            dropped = range(8) if f % 2 else ()
            case.frame([with_echo(base[c], r.randrange(bins * 16, bins * 48), 200) for c in range(8)],
                       dropped=dropped)
        case.drain()
        case.counters()

    # Frames of exactly the busy time and one cycle less, the end beat delayed by idle cycles.
    # Two channels report profiles, which may lengthen their busy time, so each busy time gets
    # both frame lengths.
    profile = 0x81
    for window_code in (0, 3):
        bins = window_bins(window_code)
        limits = [busy(case, window_code, (profile >> c) & 1) for c in range(8)]
        for length in sorted({limit - edge for limit in limits for edge in (0, 1)}, reverse=True):
            pulses = length // (bins // 2)
            gap = length - pulses * bins // 2
            case.note(f"{bins}-bin frames of exactly {length} cycles ({pulses} pulses and {gap} idle cycles)")
            case.program(window_code=window_code, pulses_code=pulses - 1, channels=0xFF, profile=profile,
                         configs=random_configs(case))
            for f in range(7):
                dropped = [c for c in range(8) if f % 2 and length < limits[c]]
                case.frame([with_echo(base[c], r.randrange(bins * 16, bins * 48), 200) for c in range(8)],
                           dropped=dropped, gap=gap)
            case.drain()
            case.counters()

    # The stream limits the frame only where eight profiles take longer than the channel's busy
    # time. With no such window the frame one pulse shorter overruns instead.
    window_code = next((code for code in range(4)
                        if shortest_no_drop(code, case.track_bins) > shortest(case, code, 1)), 0)
    bins = window_bins(window_code)
    pulses = max(shortest_no_drop(window_code, case.track_bins), shortest(case, window_code, 1))
    stream_bound = shortest_no_drop(window_code, case.track_bins) > shortest(case, window_code, 1)
    case.note(f"{bins}-bin frames of {pulses} pulses with eight profiles, the shortest without dropped reports")
    case.program(window_code=window_code, pulses_code=pulses - 1, channels=0xFF, profile=0xFF,
                 configs=random_configs(case, shifts=range(0, 4)))
    for _ in range(10):
        case.frame([with_echo(base[c], r.randrange(bins * 16, bins * 48), 220) for c in range(8)])
    case.drain()
    case.counters()

    case.note(f"{bins}-bin frames of {pulses - 1} pulses with eight profiles, one pulse shorter")
    case.program(window_code=window_code, pulses_code=pulses - 2, channels=0xFF, profile=0xFF,
                 configs=random_configs(case, shifts=range(0, 4)))
    for f in range(16):
        dropped = range(8) if f % 2 and not stream_bound else ()
        case.frame([with_echo(base[c], r.randrange(bins * 16, bins * 48), 220) for c in range(8)],
                   dropped=dropped, may_drop=stream_bound)
    case.drain()
    case.counters(some_drops=stream_bound)

    # 64-bin frames of one pulse end every 32 cycles against a busy time of 65 to 96 cycles, so only
    # every third frame is accepted. The channels are disabled for one frame right after an accepted
    # one, so the frame that asks for the background reload overruns, and so do the two frames
    # after the reload. Detection must still start with the third completed dump.
    window_code = 3
    profile = 0x0F
    case.note("the background's loading frame and learning frames dropped by overrun")
    case.program(window_code=window_code, pulses_code=0, channels=0xFF, profile=profile,
                 configs=random_configs(case))
    half = window_bins(window_code) // 2
    limits = [busy(case, window_code, (profile >> c) & 1) for c in range(8)]
    if not all(2 * half < limit <= 3 * half for limit in limits):
        raise RuntimeError(f"busy times {limits} do not accept exactly every third frame")
    accepted_end = [None] * 8
    position = [r.randrange(12, 52) * 64 for _ in range(8)]
    frames = []
    for f in range(16):
        end = f * half
        enabled = f != 4
        dropped = []
        for c in range(8):
            if not enabled:
                continue
            if accepted_end[c] is not None and end - accepted_end[c] < limits[c]:
                dropped.append(c)
            else:
                accepted_end[c] = end
        echoes = list(base) if f < 12 else [with_echo(base[c], position[c], 200) for c in range(8)]
        frames.append((echoes, dropped))

    # The enable writes land within frames 3 and 4, each on its own transfer
    for f, (echoes, dropped) in enumerate(frames):
        frame = case.frame(echoes, dropped=dropped)
        if f == 3:
            case.wait_beat(frame.records[0], 2)
            case.write(CH_ENABLE, 0x00)
            case.not_reached(frame.records[0], 22)
        elif f == 4:
            case.wait_beat(frame.records[0], 0)
            case.read(STATUS, expect=0, mask=0x1)
            case.write(CH_ENABLE, 0xFF)
            case.not_reached(frame.records[0], 22)
    case.drain()
    case.counters()


def settings(case):
    r = case.random
    base = quiet_channels(case)
    place = [r.randrange(20, 80) for _ in range(8)]

    def echoes(f, bins):
        if f < 2:
            return list(base)
        return [with_echo(base[c], (bins * place[c] // 100 + (f % 5)) * 64, 150 + 12 * c) for c in range(8)]

    def configs():
        return random_configs(case, shifts=range(0, 16), scales=range(0x10, 0x80))

    w16 = max(12, shortest(case, 0, 1))

    case.note("512-bin frames, channel settings written while the front end stalls in mid-frame")
    case.program(window_code=31, pulses_code=1, channels=0x7F, profile=0x0F, configs=configs())
    case.measure(latency=True)
    for f in range(3):
        case.frame(echoes(f, 512), stall=12)
    frame = case.frame(echoes(3, 512), stall=12, upto=200)
    case.wait_driver()
    for c, (shift, scale) in enumerate(configs()[:4]):
        case.write(ch_config(c), shift | (scale << 8))
    case.write(PROFILE, 0xF0)
    case.write(CH_ENABLE, 0xDF)
    case.settle()
    case.send(frame)
    case.frame(echoes(4, 512))

    case.note("channel settings written while the frame runs")
    frame = case.frame(echoes(5, 512))
    case.wait_beat(frame.records[0], 60)
    case.write(CH_ENABLE, 0xFF)
    for c, (shift, scale) in list(enumerate(configs()))[4:]:
        case.write(ch_config(c), shift | (scale << 8))
    case.settle()
    case.not_reached(frame.records[0], 511)
    case.frame(echoes(6, 512))

    case.note("only CH_CONFIG written in mid-frame, seen in the frames after")
    frame = case.frame(echoes(7, 512), upto=120)
    case.wait_driver()
    for c in (1, 6):
        shift, scale = configs()[c]
        case.write(ch_config(c), shift | (scale << 8))
    case.settle()
    case.send(frame)
    for f in range(2):
        case.frame(echoes(8 + f, 512))

    case.note("window 512 to 16 bins in mid-frame")
    frame = case.frame(echoes(7, 512), upto=300)
    case.wait_driver()
    case.write(WINDOW, 0)
    case.write(PULSES, 23)
    case.settle(armed=True)
    for f in range(2):
        case.frame(echoes(f, 16))

    case.note("pulses per frame in mid-frame")
    frame = case.frame(echoes(2, 16), upto=100)
    case.wait_driver()
    case.write(PULSES, w16 - 1)
    case.settle(armed=True)
    for f in range(3):
        case.frame(echoes(f, 16), stall=20)

    case.note("window 16 to 512 bins in mid-frame")
    frame = case.frame(echoes(3, 16), upto=40)
    case.wait_driver()
    case.write(WINDOW, 31)
    case.write(PULSES, 0)
    case.settle(armed=True)
    for f in range(4):
        case.frame(echoes(f, 512))

    case.note("window 512 to 16 bins right after a frame end, while its dump runs")
    case.wait_driver()
    case.write(WINDOW, 0)
    case.write(PULSES, 23)
    case.settle(armed=True)
    for f in range(3):
        case.frame(echoes(f, 16))

    case.note("window 16 to 512 bins right after a frame end")
    case.wait_driver()
    case.write(WINDOW, 31)
    case.write(PULSES, 0)
    case.settle(armed=True)
    for f in range(3):
        case.frame(echoes(f, 512))

    case.note("global enable off in mid-frame and on again")
    frame = case.frame(echoes(3, 512), upto=150)
    case.wait_driver()
    case.write(CONTROL, 0)
    case.settle(disabled=True)
    case.write(CONTROL, 1)
    case.settle(armed=True)
    for f in range(3):
        case.frame(echoes(f, 512))

    case.note("the same window written again in mid-frame leaves the frame alone")
    frame = case.frame(echoes(3, 512), upto=100)
    case.wait_driver()
    case.write(WINDOW, 31)
    case.write(CONTROL, 1)
    case.settle()
    case.send(frame)
    case.frame(echoes(4, 512))
    case.drain()
    case.counters()

    # A window write is started a few beats before a frame end, so that clk_core takes it just after
    # the next frame's first beat has passed the timebase and while that beat is still on its way to
    # the partitions. The frame before must be reported, and the new window must hold from frame 0.
    # From 512 bins the new frames also integrate while the last 512-bin dump runs, once with each bank.
    for old_code, old_pulses, new_code, new_pulses, before in ((0, 24, 31, 1, 2), (31, 1, 0, 24, 3), (31, 1, 0, 24, 2)):
        old_bins = window_bins(old_code)
        new_bins = window_bins(new_code)
        case.note(f"window {old_bins} to {new_bins} bins landing just after a frame start")
        case.program(window_code=old_code, pulses_code=old_pulses - 1, channels=0xFF, profile=0x3C,
                     configs=configs())
        for f in range(before):
            last = case.frame(echoes(f, old_bins))
        case.frame(echoes(before, old_bins), upto=24)
        case.wait_beat(last.records[0], last.total - WINDOW_LANDING_BEATS)
        case.write(WINDOW, new_code)
        case.write(PULSES, new_pulses - 1)
        for f in range(3):
            case.frame(echoes(f, new_bins))
        case.drain()
        case.counters()

    # With k = 15 a background left from 10 pulses would show the clutter of 20 pulses as targets
    # for thousands of frames, so the new pulse count must reload it.
    case.note("pulses per frame changed between frames, strong static clutter at k = 15")
    clutter = quiet_channels(case, clutter=(180, 250), noise_bits=1)
    position = [r.randrange(8, 24) * 64 for _ in range(8)]

    def scene(f):
        if f < 4:
            return list(clutter)
        return [with_echo(clutter[c], position[c], 40 + 4 * c) for c in range(8)]

    case.program(window_code=1, pulses_code=9, channels=0xFF, profile=0xC3,
                 configs=[(15, 0x30 + 4 * c) for c in range(8)])
    for f in range(4):
        case.frame(scene(f))
    case.wait_driver()
    case.write(PULSES, 19)
    case.settle(armed=True)
    for f in range(6):
        case.frame(scene(f))
    case.drain()
    case.counters()

    # Profile writes start one beat later in each frame, from 14 beats before its end to the
    # last beat, so that some set reaches the eastern partitions before a frame start and the
    # western ones after it. Each channel must report with one whole set, and no channel may take
    # the new set before a channel nearer the east end.
    case.note("channel settings landing around frame starts, reaching the partitions 1 to 4 cycles apart")
    pulses = shortest_no_drop(0, case.track_bins) + 2
    beats = pulses * window_bins(0) // 2
    case.program(window_code=0, pulses_code=pulses - 1, channels=0xFF, profile=0x00, configs=configs())
    frame = case.frame(echoes(0, 16))
    frame = case.frame(echoes(1, 16))
    for step in range(14):
        # The next frame is queued before the write, so the frames follow without a gap
        old = copy.deepcopy(case.model.settings)
        value = 0xFF if step % 2 == 0 else 0x00
        case.model.write_register(PROFILE, value)
        following = case.frame(echoes(2 + step % 5, 16), other=old)
        case.wait_beat(frame.records[0], beats - 14 + step)
        case.write(PROFILE, value, model=False)
        frame = following
    case.drain()
    case.split()
    case.counters()


def reset_traffic(case):
    r = case.random
    base = quiet_channels(case)
    configs = random_configs(case)

    def echoes(f):
        if f < 2:
            return list(base)
        return [with_echo(base[c], r.randrange(10, 50) * 64, 160 + 10 * c) for c in range(8)]

    def setup():
        case.program(window_code=3, pulses_code=7, channels=0xFF, profile=0x33, configs=configs)

    case.note("rst_core_n alone in mid-traffic, the front end streaming through it")
    setup()
    for f in range(4):
        case.frame(echoes(f))
    frame = case.frame(echoes(4))
    case.wait_beat(frame.records[0], 100)
    case.reset(core=True, garbage=True, idles=True,
               first={"offset": ch_config(6), "write": True, "value": 0x3805})
    case.read(ch_config(6))
    case.settle(armed=True)

    # The idle cycles came before the timebase armed, so it must not have started on the stream
    case.delay(200)
    case.read(STATUS, mask=0x0C)
    case.settle(armed=True)
    case.abort()
    for f in range(4):
        case.frame(echoes(f))
    case.drain()
    case.counters()

    case.note("rst_core_n while the stream holds a word")
    frame = case.frame(echoes(2))
    case.tready(2, before=frame)
    case.frame(echoes(3))
    case.wait_driver()
    case.delay(300)
    case.reset(core=True)
    case.tready(0)
    case.settle(armed=True)
    case.abort()
    for f in range(3):
        case.frame(echoes(f))
    case.drain()
    case.counters()

    case.note("hresetn alone in mid-traffic, a write in the first hclk cycle after it")
    frame = case.frame(echoes(4), upto=250)
    case.wait_beat(frame.records[0], 40)
    case.reset(ahb=True, first={"offset": PROFILE, "write": True, "value": 0xA5})
    case.settle(disabled=True)
    case.abort()
    case.read(ID)
    case.read(WINDOW)
    case.read(PROFILE)
    case.drain()
    case.counters()
    setup()
    for f in range(3):
        case.frame(echoes(f))

    case.note("hresetn alone, a read in the first hclk cycle after it")
    frame = case.frame(echoes(3), upto=250)
    case.wait_beat(frame.records[0], 40)
    case.reset(ahb=True, first={"offset": WINDOW})
    case.settle(disabled=True)
    case.abort()
    case.drain()
    case.counters()
    setup()
    for f in range(3):
        case.frame(echoes(f))

    case.note("both resets in mid-traffic")
    frame = case.frame(echoes(3), upto=250)
    case.wait_beat(frame.records[0], 120)
    case.reset(core=True, ahb=True, garbage=True, skew_ps=1700, first={"offset": ID})
    case.settle(disabled=True)
    case.abort()
    case.read(CH_ENABLE)
    case.counters()
    setup()
    for f in range(3):
        case.frame(echoes(f))
    case.drain()
    case.counters()

    case.note("hresetn alone, an illegal access in the first hclk cycle after it")
    case.reset(ahb=True, first={"offset": 0x01C})
    case.settle(disabled=True)
    case.reset(ahb=True, first={"offset": CONTROL, "write": True, "size": 0, "value": 1})
    case.settle(disabled=True)
    case.read(CONTROL)

    case.note("hresetn again in the data cycle of an illegal access in the first hclk cycle after hresetn")
    case.reset(ahb=True, first={"offset": 0x01C}, again=True)
    case.settle(disabled=True)
    case.reset(ahb=True, first={"offset": CONTROL, "write": True, "size": 0, "value": 1}, again=True)
    case.settle(disabled=True)
    case.read(CONTROL)


def reset_minimum(case):
    r = case.random
    base = quiet_channels(case)
    kinds = (("rst_core_n", True, False), ("hresetn", False, True), ("both resets", True, True))

    def echoes(f, bins):
        if f < 2:
            return list(base)
        return [with_echo(base[c], r.randrange(bins * 10, bins * 54), r.randrange(100, 250)) for c in range(8)]

    def checked_frames(window_code, pulses_code):
        case.program(window_code=window_code, pulses_code=pulses_code, channels=0xFF, profile=0x0F,
                     configs=random_configs(case))
        for f in range(3):
            case.frame(echoes(f, window_bins(window_code)))
        case.drain()

    # Each reset is followed by an access in the first hclk cycle after it, with hready high from
    # another slave. After both resets the access follows hresetn.
    firsts = {
        "rst_core_n": {"offset": ch_config(r.randrange(8)), "write": True, "value": r.getrandbits(16)},
        "hresetn": {"offset": PROFILE, "write": True, "value": r.getrandbits(8)},
        "both resets": {"offset": WINDOW},
    }

    for name, core, ahb in kinds:
        case.note(f"{name} at minimum length from a random state, an access right after it")
        window_code = r.choice((0, 1, 3))
        pulses = shortest(case, window_code, 1) + r.randrange(0, 4)
        case.program(window_code=window_code, pulses_code=pulses - 1, channels=r.randrange(1, 256),
                     profile=r.randrange(256), configs=random_configs(case))
        total = 0
        for f in range(4):
            frame = case.frame(echoes(f, window_bins(window_code)), stall=r.randrange(0, 40), may_lose=True)
            total += frame.total
        case.delay(total, randomised=True)
        case.reset(core=core, ahb=ahb, random_phase=True, garbage=core, idles=core, skew_ps=r.randrange(0, 3000),
                   first=firsts[name])
        case.read(firsts[name]["offset"])
        if ahb:
            case.lose()
            case.settle(disabled=True)
        else:
            case.settle(armed=True)
        case.abort()
        case.drain()
        case.read(ID)
        case.read(STATUS, mask=0xFF)
        checked_frames(0, shortest(case, 0, 1) - 1)
        case.counters(frames=core, drops=True)

    for name, core, ahb in kinds:
        case.note(f"{name} at minimum length in each cycle of a settings transfer")
        case.program(window_code=0, pulses_code=shortest(case, 0, 1) - 1, channels=0xFF, profile=0, configs=None)
        for offset in range(44):
            if ahb:
                case.write(CONTROL, 1)
            case.write(WINDOW, offset % 2)
            case.delay(offset)
            case.reset(core=core, ahb=ahb)
            case.settle(armed=not ahb, disabled=ahb)
            case.read(WINDOW)
            case.read(STATUS, mask=0xFF)
        case.abort()
        checked_frames(case.model.window_code if not ahb else 1, shortest(case, 1, 1) - 1)
        case.counters()


def reset_hold(case):
    r = case.random
    base = quiet_channels(case)

    def echoes(f, bins):
        if f < 2:
            return list(base)
        return [with_echo(base[c], r.randrange(bins * 10, bins * 54), r.randrange(100, 250)) for c in range(8)]

    case.note("traffic before the reset")
    case.program(window_code=1, pulses_code=shortest(case, 1, 1) + 1, channels=0xFF, profile=0x81,
                 configs=random_configs(case))
    for f in range(3):
        case.frame(echoes(f, 32))
    case.drain()
    case.counters()

    case.note("AHB writes and reads while rst_core_n is held low, STATUS in every cycle as it falls")
    case.hold_core_reset(True)
    case.sequence([{"offset": STATUS, "mask": 0} for _ in range(12)])
    case.delay(8, hclk=True)
    case.read(STATUS, expect=0x2, mask=0x2)
    configs = random_configs(case, shifts=range(0, 16), scales=range(0, 256))
    case.write(CONTROL, 0)
    case.write(WINDOW, 3)
    case.write(PULSES, shortest(case, 3, 1) + 2)
    case.write(CH_ENABLE, 0xBD)
    case.write(PROFILE, 0x3C)
    for c, (shift, scale) in enumerate(configs):
        case.write(ch_config(c), shift | (scale << 8))
    for offset in (CONTROL, WINDOW, PULSES, CH_ENABLE, PROFILE, ch_config(0), ch_config(7)):
        case.read(offset)
    case.read(STATUS, expect=0x3, mask=0x3)
    case.delay(300, hclk=True)
    case.read(STATUS, expect=0x3, mask=0x3)
    case.write(ch_config(5), 0x2A07)
    case.hold_core_reset(False)

    # Pending must read 0 between the two framing writes, or they could arrive as one set
    case.settle(disabled=True)
    case.write(CONTROL, 1)
    case.settle(armed=True)
    for f in range(3):
        case.frame(echoes(f, 64))
    case.drain()
    case.counters()

    case.note("both resets in test_mode, with the synchronizers bypassed")
    case.test_mode(True)
    case.reset(core=True, ahb=True)
    case.test_mode(False)
    case.settle(disabled=True)
    for offset in (CONTROL, WINDOW, PULSES, CH_ENABLE, PROFILE, ch_config(4)):
        case.read(offset)
    case.counters(drops=False)
    case.program(window_code=1, pulses_code=shortest(case, 1, 1) + 1, channels=0xFF, profile=0x18,
                 configs=random_configs(case))
    for f in range(3):
        case.frame(echoes(f, 32))
    case.drain()
    case.counters()

    # Eight profiles at 16 bins, so the frames must also be long enough for the stream
    case.note("AHB writes and reads with clk_core stopped")
    case.clock(False)
    case.write(WINDOW, 0)
    case.write(PULSES, max(shortest(case, 0, 1), shortest_no_drop(0, case.track_bins)) - 1)
    case.write(PROFILE, 0xFF)
    for c, (shift, scale) in enumerate(random_configs(case)):
        case.write(ch_config(c), shift | (scale << 8))
    for offset in (WINDOW, PULSES, PROFILE, ch_config(3)):
        case.read(offset)
    case.read(STATUS, expect=0x1, mask=0x3)
    case.delay(200, hclk=True)
    case.read(STATUS, expect=0x1, mask=0x3)
    case.clock(True)
    case.settle(armed=True)
    for f in range(3):
        case.frame(echoes(f, 16))
    case.drain()
    case.counters()


def tracker(case):
    r = case.random
    bins = 128
    pulses = 4
    case.note("leading edges that move by 4 to 11 bins between frames, and windows without energy")
    configs = [(14, 0x40), (13, 0x40), (15, 0x30), (15, 0x40), (12, 0x50), (15, 0x40), (14, 0x38), (15, 0x48)]
    case.program(window_code=bins // 16 - 1, pulses_code=pulses - 1, channels=0xFF, profile=0xA5,
                 configs=configs)
    case.measure(latency=True)
    base = quiet_channels(case, clutter=(20, 120), noise_bits=2)
    base[3] = Echo(clutter_seed=r.randrange(1 << 16), clutter=80, noise_bits=0)
    base[5] = Echo(clutter_seed=r.randrange(1 << 16), clutter=60, noise_bits=0)

    def bounce(position, move):
        position += move
        if position < 12 * 64 or position > (bins - 24) * 64:
            position -= 2 * move
        return position

    position = [r.randrange(20, 100) * 64 for _ in range(8)]
    frames = 16
    for f in range(frames):
        if f < 2:
            case.frame(list(base))
            continue
        if f > 2:
            position[0] = bounce(position[0], (4 + (f - 3) % 8) * 64 * (1 if f % 2 else -1))
            position[1] = bounce(position[1], r.choice((-1, 1)) * r.randrange(4, 12) * 64)
            position[2] = bounce(position[2], 17)
            position[3] = bounce(position[3], 3 * 64 if f % 4 == 1 else 16)
            position[4] = bounce(position[4], r.choice((-1, 1)) * r.randrange(4, 12) * 64)
            position[5] = bounce(position[5], (2 * 64 + 32) * (1 if f % 3 else -1))
            position[6] = bounce(position[6], r.randrange(-40, 41))
            position[7] = bounce(position[7], r.choice((-1, 1)) * r.randrange(4, 12) * 64)
        widths = (1, 1, 1, 0, 2, 0, 1, 1)
        echoes = [with_echo(base[c], position[c], 130 + 15 * c, widths[c]) for c in range(8)]
        case.frame(echoes, stall=8)
    case.drain()
    case.counters()
    case.read(STATUS)

    seen = {name: sum(getattr(report, name) for report in case.reports) for name in ("held", "restarted", "locked")}
    relocks = sum(1 for report in case.reports if report.restarted and report.state == "detect" and report.frame > 3)
    if not (seen["held"] and seen["locked"] and relocks):
        raise RuntimeError(f"tracker case misses a path: {seen}, restarts after lock {relocks}")

    tracker_range(case)


def tracker_range(case, frames=96):
    r = case.random
    bins = 512
    case.note("the loop pushed across all 512 bins at its largest velocity, into both ends of tau")
    case.program(window_code=bins // 16 - 1, pulses_code=0, channels=0xFF, profile=0x96,
                 configs=[(15, 0x0C)] * 8)
    channels = case.model.channels
    start = [0, bins - 1, 0, bins - 1, 0, 480, 0, 0]
    direction = [1, -1, 1, -1, 1, 1, 1, 1]
    wanted = [None] * 8

    def needed(c):
        early = (channels[c].tau_fine >> 4) - 32
        return early >> 6, early & 63

    def spike(position, amplitude=200):
        return Echo(position=64 * position, amplitude=amplitude, width_log2=0)

    def outcome(c, echo):
        trial = copy.deepcopy(channels[c])
        settings = copy.copy(case.model.settings[c])
        sums = echo.samples(c, 0, 1, bins).sum(axis=0)
        report = trial.run_frame(None, case.model.window_code, 0, settings=settings, sums=sums)
        return trial.tau_fine, report

    # An error of the clamp value below the reported bits of tau only shows when it carries into them.
    # After a clamp, channels 4 and 5 therefore look for a pair of bins that brings tau to 15 (above
    # 0) or 0 (below the top) modulo 16.
    def carry(c, early):
        for first in range(40, 260, 30):
            for second in range(40, 260, 30):
                echo = spike(max(0, early), first)
                echo.step_start, echo.step_end, echo.step = early + 2, early + 3, second
                tau, report = outcome(c, echo)
                if report.restarted or report.held or tau in (0, TAU_LIMIT):
                    continue
                if tau % 16 == wanted[c]:
                    wanted[c] = None
                    return echo
        return None

    # One bin at iE gives q = -1024 and one at iE + 2 gives q = 1024, the largest steps of the loop
    def push(c, f):
        if f < 2:
            return Echo()
        if not channels[c].loop_valid:
            return spike(start[c])
        early, fraction = needed(c)

        # turns at the ends and in mid-range
        if channels[c].tau_fine == TAU_LIMIT:
            direction[c] = -1
        elif channels[c].tau_fine == 0:
            direction[c] = 1
        elif c == 6 and f % 30 == 0:
            direction[c] = -direction[c]

        if c in (4, 5) and channels[c].tau_fine in (0, TAU_LIMIT):
            wanted[c] = 15 if channels[c].tau_fine == 0 else 0
        elif wanted[c] is not None:
            echo = carry(c, early)
            if echo is not None:
                return echo

        if c == 4:
            place = min(bins - 1, max(0, early + r.randrange(-1, 4)))
            return spike(place, r.randrange(40, 250))
        if direction[c] < 0:
            if c == 3:
                return Echo(step_start=max(0, early - 4), step_end=max(1, early + 2), step=100)
            return spike(max(0, early))
        late = min(bins - 1, early + 2 if fraction else early + 1)
        if c == 2:
            return Echo(step_start=min(bins - 1, early + 1), step_end=bins, step=100)
        if c == 7:
            echo = spike(late, 150)
            echo.step_start, echo.step_end, echo.step = late - 1, late, 60
            return echo
        return spike(late)

    low_clamps = 0
    high_clamps = 0
    lowest = 0
    highest = 0
    for f in range(frames):
        before = [(channel.tau_fine, channel.velocity) for channel in channels]
        frame = case.frame([push(c, f) for c in range(8)])
        for report in frame.reports:
            if not report.detected or report.held:
                continue
            tau, velocity = before[report.channel]
            if report.restarted:
                tau, velocity = report.crossing << 10, 0
            after = channels[report.channel].velocity

            # q >>> 1 lies between 4 (q >>> 3) and 4 (q >>> 3) + 3
            step = after - velocity
            if tau + 4 * step + 3 + after < 0:
                low_clamps += 1
            if tau + 4 * step + after > TAU_LIMIT:
                high_clamps += 1
            lowest = min(lowest, after)
            highest = max(highest, after)
    case.drain()
    case.counters()

    if not (low_clamps and high_clamps and lowest <= -10000 and highest >= 10000):
        raise RuntimeError(f"tracker range misses a clamp: tau below 0 {low_clamps} times, above the range "
                           f"{high_clamps} times, velocity {lowest} to {highest}")


def clutter(case):
    r = case.random
    case.note("a step in the static return at k = 0, 8 and 15, background settling")
    shifts = (0, 8, 15, 0, 8, 15, 15, 4)
    steps = (120, -90, 150, 60, 200, -110, 3, 80)
    case.program(window_code=0, pulses_code=63, channels=0xFF, profile=0xFF,
                 configs=[(shifts[c], 0x20 + 4 * c) for c in range(8)])
    case.measure(latency=True)
    base = quiet_channels(case, clutter=(40, 200), noise_bits=0)
    for c in (1, 4, 7):
        base[c].noise_bits = 2
    for f in range(12):
        echoes = list(base)
        if f >= 3:
            echoes = [copy.copy(base[c]) for c in range(8)]
            for c in range(8):
                echoes[c].step_start = 5 + c % 3
                echoes[c].step_end = 9 + c % 3
                echoes[c].step = steps[c]
        case.frame(echoes, stall=4)
    case.drain()
    case.counters()

    # Every sample swings from +511 to -512 between two frames of 2,053 pulses, so the learning
    # frame's peak magnitude is 1,023 x 2,053 = 2,100,219, which needs bit 21 of the field.
    pulses = 2053
    case.note(f"a full-scale swing of the return over {pulses} pulses")
    case.program(window_code=0, pulses_code=pulses - 1, channels=0xFF, profile=0x5A,
                 configs=[(c % 3, 0x10 + c) for c in range(8)])
    for level in (511, -512):
        case.frame([Echo(step_start=c, step_end=16, step=level) for c in range(8)])
    case.drain()
    case.counters()
    if max(report.peak for report in case.reports) < 1 << 21:
        raise RuntimeError("the full-scale swing does not reach bit 21 of the peak")


def control(case):
    r = case.random
    case.note("register values after reset")
    case.settle()
    registers = [ID, CONTROL, WINDOW, PULSES, CH_ENABLE, PROFILE, STATUS]
    for c in range(8):
        registers += [ch_config(c), ch_frames(c), ch_overruns(c), ch_drops(c)]
    for offset in registers:
        case.read(offset)

    case.note("a write to any settings register sets STATUS.pending, one to a read-only register does not")
    for offset in [CONTROL, WINDOW, PULSES, CH_ENABLE, PROFILE] + [ch_config(c) for c in range(8)]:
        case.write(offset, case.model.read_register(offset)[0])
        case.read(STATUS, expect=0x1, mask=0x1)
        case.settle()
    for offset in [ID, STATUS, ch_frames(0), ch_overruns(3), ch_drops(6)]:
        case.write(offset, MASK32)
        case.read(STATUS, expect=0x0, mask=0x1)

    case.note("register fields")
    writable = [CONTROL, WINDOW, PULSES, CH_ENABLE, PROFILE] + [ch_config(c) for c in range(8)]
    for value in (MASK32, 0, 0x5A5A_A5A5, r.getrandbits(32)):
        for offset in writable:
            case.write(offset, value)
        for offset in writable:
            case.read(offset)
    case.note("read-only registers ignore writes")
    for offset in [ID, STATUS, ch_frames(2), ch_overruns(5), ch_drops(7)]:
        case.write(offset, MASK32)
        case.read(offset)

    case.note("unmapped offsets and sizes other than a word give ERROR and no effect")
    case.write(WINDOW, 7)
    case.write(ch_config(1), 0x1234)
    accesses = []
    for offset in (0x01C, 0x020, 0x0FC, 0x180, 0x1F0, 0xFFC, 0x009, 0x102, 0x10E):
        accesses.append({"offset": offset, "write": True, "value": MASK32})
        accesses.append({"offset": offset, "idle": 1})
    for size in (0, 1, 3):
        accesses.append({"offset": WINDOW, "write": True, "value": 0x15, "size": size, "idle": 1})
        accesses.append({"offset": ch_config(1), "size": size, "idle": 1})
    case.sequence(accesses)
    case.read(WINDOW)
    case.read(ch_config(1))

    case.note("back-to-back accesses on one register and across registers")
    case.sequence([
        {"offset": ch_config(2), "write": True, "value": 0x7706},
        {"offset": ch_config(2)},
        {"offset": ch_config(3), "write": True, "value": 0x0E0B},
        {"offset": PROFILE, "write": True, "value": 0x3C},
        {"offset": PROFILE},
        {"offset": ch_config(3)},
        {"offset": 0x040},
        {"offset": WINDOW, "write": True, "value": 2},
        {"offset": 0x1FC, "write": True, "value": 2},
        {"offset": WINDOW},
        {"offset": ID},
    ])

    case.note("SEQ is a single transfer, BUSY has no effect")
    case.sequence([
        {"offset": PULSES, "write": True, "value": 33, "kind": "seq"},
        {"offset": PULSES, "kind": "seq"},
        {"offset": PULSES, "write": True, "value": 44, "kind": "busy"},
        {"offset": PULSES},
        {"offset": WINDOW, "kind": "busy"},
        {"offset": 0x0F0, "write": True, "value": 1, "kind": "busy"},
        {"offset": WINDOW, "idle": 1},
    ])

    case.note("another slave on the bus")
    case.sequence([
        {"offset": ID, "other": 3},
        {"offset": WINDOW, "write": True, "value": 9, "away": True},
        {"offset": WINDOW},
        {"offset": PULSES, "write": True, "value": 17, "other": 2},
        {"offset": PULSES, "away": True, "other": 1},
        {"offset": PULSES},
        {"offset": CH_ENABLE, "write": True, "value": 0x11, "idle": 2, "other": 4},
        {"offset": CH_ENABLE},
    ])

    case.note("a late global enable while the front end streams: beats while armed without an idle cycle are ignored")
    case.program(enable=0, window_code=0, pulses_code=11, channels=0xFF, profile=0x0F,
                 configs=random_configs(case), settle=False)
    case.settle(disabled=True)
    case.read(STATUS)
    case.abort(garbage=True, idles=True)
    case.delay(100)
    case.abort(garbage=True)
    case.write(CONTROL, 1)
    case.settle(armed=True)
    case.delay(200)
    case.read(STATUS)
    case.settle(armed=True)
    case.abort()
    base = quiet_channels(case)
    for f in range(4):
        echoes = list(base) if f < 2 else [with_echo(base[c], r.randrange(2, 14) * 64, 200) for c in range(8)]
        case.frame(echoes)
    case.drain()
    case.settle(running=True)
    case.read(STATUS)

    case.note("global enable off in mid-frame, beats while disabled")
    frame = case.frame(list(base), upto=40)
    case.wait_driver()
    case.write(CONTROL, 0)
    case.settle(disabled=True)
    case.frame(list(base))
    case.wait_driver()
    case.read(STATUS)
    case.write(CONTROL, 1)
    for f in range(3):
        case.frame(list(base))
    case.drain()
    case.counters()


def mixed(case):
    r = case.random
    for segment in range(7):
        window_code = r.choice((0, 1, 2, 3, 7, 15, 31))
        bins = window_bins(window_code)
        pulses = shortest(case, window_code, 1) + r.randrange(0, 3)
        frames = max(3, min(7, 1600 // (pulses * bins // 2)))
        case.note(f"random settings: {bins} bins, {pulses} pulses, {frames} frames")
        case.program(window_code=window_code, pulses_code=pulses - 1, channels=r.randrange(1, 256),
                     profile=r.randrange(256), configs=random_configs(case, shifts=range(0, 16), scales=range(0, 256)))
        case.tready(1, r.randrange(120, 256))
        base = quiet_channels(case, noise_bits=r.randrange(0, 5))
        for f in range(frames):
            echoes = [copy.copy(echo) for echo in base]
            if f >= 2:
                for echo in echoes:
                    echo.position = r.randrange(0, bins * 64)
                    echo.amplitude = r.randrange(-300, 300)
                    echo.width_log2 = r.randrange(0, 4)
                    if r.random() < 0.3:
                        echo.step_start = r.randrange(bins)
                        echo.step_end = min(bins, echo.step_start + r.randrange(1, 9))
                        echo.step = r.randrange(-200, 200)
            stall = r.choice((0, 0, 10, 60))
            if f >= 1 and r.random() < 0.4:
                frame = case.frame(echoes, stall=stall, upto=r.randrange(1, pulses * bins // 2), may_drop=True)
                case.wait_driver()
                for _ in range(r.randrange(1, 4)):
                    offset = r.choice([CH_ENABLE, PROFILE] + [ch_config(c) for c in range(8)])
                    case.write(offset, r.getrandbits(16))
                case.settle()
                case.send(frame, may_drop=True)
            else:
                case.frame(echoes, stall=stall, may_drop=True)
        case.drain()
        case.tready(0)
        case.counters()


RUNS = {
    "workload": workload,
    "banks": banks,
    "backpressure": backpressure,
    "overrun": overrun,
    "settings": settings,
    "reset_traffic": reset_traffic,
    "reset_minimum": reset_minimum,
    "reset_hold": reset_hold,
    "tracker": tracker,
    "clutter": clutter,
    "control": control,
    "mixed": mixed,
}


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--track-bins", type=int, default=rtl_track_bins(),
                        help="TRACK_BINS of fpt_channel (default: the RTL's)")
    options = parser.parse_args(arguments)
    CASES.mkdir(parents=True, exist_ok=True)
    for name in options.runs or RUNS:
        case = Case(name, options.track_bins, seed=1000 + 17 * list(RUNS).index(name))
        RUNS[name](case)
        path = case.save()
        shown = path.relative_to(ROOT) if path.is_relative_to(ROOT) else path
        print(f"{shown}: {len(case.lines)} words, {len(case.reports)} reports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
