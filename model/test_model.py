"""Tests of the reference model against numbers worked out by hand."""

import json
import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(__file__))

from fpt_model import (  # noqa: E402
    DETECT, LEARN, LOAD, OKAY, ERROR, Channel, ChannelSettings, FptModel,
    accumulate, background_step, pack_beat, run_case, unpack_report,
)

BINS = 16


def frame_samples(extra):
    """Two pulses on channel 0: pulse 0 carries bin b, pulse 1 carries 3 plus the extra."""
    first = list(range(BINS))
    second = [3 + extra.get(b, 0) for b in range(BINS)]
    return [[first, second]] + [None] * 7


# Five frames of one scene at W = 16, P = 2, k = 4, scale 4.0. The sum in bin b is
# b + 3 plus the extra below.
SCENE = [
    {},
    {5: 10, 9: -20},
    {7: 2, 8: 50, 9: 30, 10: 6},
    {8: 55, 9: 40, 10: 1},
    {8: 6, 9: 3, 10: 100},
]


def scene_model(eco=False):
    model = FptModel(track_bins=16, eco=eco)
    model.set_framing(enable=1, window_code=0, pulses_code=1)
    model.set_channel(0, enable=1, profile=1, shift=4, scale=0x40)
    return model


# accumulation and beats

def test_accumulation_adds_pulses():
    pulses = [[1, -2, 511, -512], [4, 5, 511, -512], [-7, 0, 511, -512]]
    assert accumulate(pulses, 4) == [-2, 3, 1533, -1536]


def test_accumulation_rejects_wide_samples():
    with pytest.raises(ValueError):
        accumulate([[512, 0]], 2)


def test_beat_packing():
    samples = [None] * 8
    samples[0] = [[-1, 2, 3, 4]]
    samples[7] = [[5, 6, -512, 511]]
    assert pack_beat(samples, 0, 0) == 0x3FF | (2 << 10) | ((5 | (6 << 10)) << 140)
    assert pack_beat(samples, 0, 1) == 3 | (4 << 10) | ((0x200 | (0x1FF << 10)) << 140)


# background arithmetic

def test_background_step_rounds_half_up():
    assert background_step(640, 4) == 40
    assert background_step(-1280, 4) == -80
    assert background_step(24, 4) == 2
    assert background_step(-24, 4) == -1
    assert background_step(-1280, 0) == -1280


def test_dead_band_at_k15():
    assert background_step(16383, 15) == 0
    assert background_step(16384, 15) == 1
    assert background_step(-16384, 15) == 0
    assert background_step(-16385, 15) == -1


def test_slow_reflector_still_moves_at_k15():
    # 100 LSB over 64 pulses is 6400 LSB of sum, 409600 in 1/64 LSB
    assert background_step(6400 * 64, 15) == 13


# the scene, frame by frame

def test_scene_reports():
    model = scene_model()
    reports = [model.run_frame(frame_samples(extra)) for extra in SCENE]
    assert all(len(r) == 1 for r in reports)
    load, learn, detect, tracking, holding = (r[0] for r in reports)

    assert load.state == LOAD
    assert load.words == [0x6000, 0] + [0] * 8

    assert learn.state == LEARN
    assert learn.words == [0x0000_0001_0000_6000, 0x0000_0014_0000_0000] + [0] * 8

    assert detect.state == DETECT
    assert detect.window == [0, 0, 0, 2, 50, 31, 6, 0, 0, 0, 0, 0, 0, 0, 0, 0]
    assert detect.words == [
        0x0000_0002_0208_2A08,
        0x0000_0032_0000_0004,
        0, 0x0000_0002_0000_0000, 0x0000_001F_0000_0032, 6, 0, 0, 0, 0,
    ]

    assert tracking.words == [
        0x0000_0003_0210_2608,
        0x0000_0033_0000_0014,
        0, 0, 0x0000_0027_0000_0033, 0, 0, 0, 0, 0,
    ]

    assert holding.words == [
        0x0000_0004_0210_320A,
        0x0000_0063_0000_0014,
        0, 0, 99, 0, 0, 0, 0, 0,
    ]


def test_scene_background_and_threshold():
    model = scene_model()
    channel = model.channels[0]
    model.run_frame(frame_samples(SCENE[0]))
    assert channel.background[:BINS] == [(b + 3) * 64 for b in range(BINS)]

    model.run_frame(frame_samples(SCENE[1]))
    assert channel.background[5] == 552
    assert channel.background[9] == 688
    assert channel.threshold == 4

    model.run_frame(frame_samples(SCENE[2]))
    assert [channel.background[b] for b in (5, 7, 8, 9, 10)] == [550, 648, 904, 813, 856]
    assert channel.threshold == 20
    assert (channel.tau_fine, channel.velocity) == (8330, 27)

    model.run_frame(frame_samples(SCENE[3]))
    assert (channel.tau_fine, channel.velocity) == (8454, 46)

    model.run_frame(frame_samples(SCENE[4]))
    assert channel.threshold == 24
    assert (channel.tau_fine, channel.velocity) == (8454, 46)


def test_eco_keeps_background_of_crossing_bins():
    model = scene_model(eco=True)
    channel = model.channels[0]
    for extra in SCENE[:3]:
        model.run_frame(frame_samples(extra))
    assert [channel.background[b] for b in (5, 7, 8, 9, 10)] == [550, 648, 704, 688, 832]


def test_eco_does_not_mask_the_learning_frames():
    base = scene_model()
    revised = scene_model(eco=True)
    for extra in SCENE[:2]:
        base.run_frame(frame_samples(extra))
        revised.run_frame(frame_samples(extra))
    assert base.channels[0].background == revised.channels[0].background


# threshold

def test_threshold_uses_floor_of_mean_and_scale():
    channel = Channel()
    channel.state = LEARN
    channel.background[:BINS] = [0] * BINS
    settings = ChannelSettings(enable=1, shift=0, scale=0x18)
    channel.dump([5] * 15 + [6], BINS, 0, settings)
    assert channel.threshold == 7


def test_crossing_is_strictly_above_threshold():
    channel = Channel()
    channel.state = DETECT
    channel.threshold = 20
    channel.background[:BINS] = [0] * BINS
    sums = [0] * BINS
    sums[3] = 20
    sums[12] = 21
    report = channel.dump(sums, BINS, 0, ChannelSettings(enable=1, shift=4))
    assert (report.detected, report.crossing) == (1, 12)


def test_track_bins_12_window_and_packet():
    channel = Channel(track_bins=12)
    channel.state = DETECT
    channel.threshold = 3
    channel.background[:BINS] = [0] * BINS
    sums = [0] * BINS
    sums[1] = 5
    sums[2] = 9
    report = channel.dump(sums, BINS, 0, ChannelSettings(enable=1, profile=1, shift=4))
    assert report.window == [0, 0, 0, 5, 9, 0, 0, 0, 0, 0, 0, 0]
    assert report.words == [0x0052_2A01, 0x0000_0009_0000_0003, 0, 5 << 32, 9, 0, 0, 0]
    assert channel.threshold == 0


def test_track_bins_must_be_allowed():
    with pytest.raises(ValueError):
        Channel(track_bins=18)


# tracker

def test_tracker_at_bin_zero_reads_zeros_below_the_range():
    channel = Channel()
    channel.state = DETECT
    channel.threshold = 5
    channel.background[:BINS] = [0] * BINS
    sums = [0] * BINS
    sums[0] = 9
    sums[1] = 7
    report = channel.dump(sums, BINS, 0, ChannelSettings(enable=1, shift=4))
    assert report.window[:6] == [0, 0, 0, 0, 9, 7]
    assert (report.restarted, report.locked) == (1, 0)
    assert (channel.tau_fine, channel.velocity) == (178, 35)
    assert report.tau == 11


def test_tracker_restarts_when_needed_bins_leave_the_window():
    channel = Channel()
    channel.loop_valid = True
    channel.tau_fine = 200 << 10
    window = [0] * 16
    window[3] = 0
    window[4] = 64
    window[5] = 64
    restarted, held = channel.track(206, 202, window)
    assert (restarted, held) == (1, 0)
    assert (channel.tau_fine, channel.velocity) == (211156, 42)


def test_tracker_negative_error_uses_floor_shifts():
    channel = Channel()
    channel.loop_valid = True
    channel.tau_fine = 8192
    window = [0] * 16
    window[4] = 50
    window[5] = 31
    window[6] = 2
    restarted, held = channel.track(7, 3, window)
    assert (restarted, held) == (0, 0)
    assert (channel.tau_fine, channel.velocity) == (7922, -54)


def test_tracker_clamps_tau_at_zero():
    channel = Channel()
    channel.loop_valid = True
    channel.tau_fine = 100
    channel.velocity = -500
    window = [0] * 16
    window[4] = 10
    channel.track(0, -4, window)
    assert (channel.tau_fine, channel.velocity) == (0, -524)


def test_tracker_clamps_velocity():
    channel = Channel()
    channel.loop_valid = True
    channel.tau_fine = 8192
    channel.velocity = 32760
    window = [0] * 16
    window[5] = 100
    channel.track(8, 4, window)
    assert (channel.tau_fine, channel.velocity) == (41471, 32767)


# sequencing

def test_dropped_load_frame_keeps_load_and_consumes_frame_number():
    model = scene_model()
    assert model.run_frame(frame_samples({}), dropped=(0,)) == []
    assert model.channels[0].overruns == 1
    report = model.run_frame(frame_samples({}))[0]
    assert report.state == LOAD
    assert report.frame == 1
    assert report.words[0] == 0x0000_0001_0000_6000


def test_dropped_frame_leaves_state_alone():
    model = scene_model()
    for extra in SCENE[:3]:
        model.run_frame(frame_samples(extra))
    channel = model.channels[0]
    before = (list(channel.background), channel.threshold, channel.tau_fine, channel.velocity)
    model.run_frame(frame_samples({8: 90}), dropped=(0,))
    after = (list(channel.background), channel.threshold, channel.tau_fine, channel.velocity)
    assert before == after
    report = model.run_frame(frame_samples(SCENE[3]))[0]
    assert report.frame == 4
    assert report.words[0] == 0x0000_0004_0210_2608


def test_sums_stand_in_for_samples():
    by_samples = scene_model()
    by_sums = scene_model()
    for extra in SCENE:
        expected = by_samples.run_frame(frame_samples(extra))[0].words
        sums = [[b + 3 + extra.get(b, 0) for b in range(BINS)]] + [None] * 7
        assert by_sums.run_frame(sums=sums)[0].words == expected


def test_report_drop_still_advances_state():
    model = scene_model()
    report = model.run_frame(frame_samples({}), report_dropped=(0,))[0]
    assert not report.sent
    channel = model.channels[0]
    assert (channel.state, channel.frames, channel.drops) == (LEARN, 1, 1)


def test_disabled_frame_then_enable_reloads():
    model = scene_model()
    for extra in SCENE[:3]:
        model.run_frame(frame_samples(extra))
    model.set_channel(0, enable=0)
    assert model.run_frame(frame_samples({})) == []
    model.set_channel(0, enable=1)
    report = model.run_frame(frame_samples({}))[0]
    assert (report.state, report.frame, report.tau, report.learning) == (LOAD, 4, 0, 1)


def test_framing_change_restarts_at_frame_zero():
    model = scene_model()
    for extra in SCENE[:3]:
        model.run_frame(frame_samples(extra))
    model.set_framing(pulses_code=1)
    assert model.run_frame(frame_samples({}))[0].frame == 3
    model.set_framing(pulses_code=0)
    report = model.run_frame([[list(range(BINS))]] + [None] * 7)[0]
    assert (report.state, report.frame) == (LOAD, 0)


def test_collector_writes_channel_number():
    model = FptModel()
    model.set_framing(enable=1, window_code=0, pulses_code=0)
    model.set_channel(5, enable=1)
    samples = [None] * 8
    samples[5] = [[0] * BINS]
    report = model.run_frame(samples)[0]
    assert report.words == [0xA000_0000_0000_4000, 0]
    assert unpack_report(report.words)["channel"] == 5


# register map

def test_register_defaults_and_errors():
    model = FptModel()
    assert model.read_register(0x000) == (0x4650_5401, OKAY)
    assert model.read_register(0x008) == (31, OKAY)
    assert model.read_register(0x00C) == (63, OKAY)
    assert model.read_register(0x100 + 16 * 3) == (0x4004, OKAY)
    assert model.read_register(0x01C)[1] == ERROR
    assert model.write_register(0x000, 0) == OKAY
    assert model.read_register(0x000)[0] == 0x4650_5401
    assert model.write_register(0x200, 1) == ERROR


def test_status_shows_armed_then_running():
    model = FptModel()
    model.write_register(0x004, 1)
    model.write_register(0x008, 0)
    model.write_register(0x00C, 0)
    assert model.read_register(0x018)[0] == 0x4
    model.run_frame([None] * 8)
    assert model.read_register(0x018)[0] == 0x8


def test_case_file(tmp_path):
    case = {
        "steps": [
            {"framing": {"enable": 1, "window_code": 0, "pulses_code": 0}},
            {"channel": 1, "enable": 1},
            {"frame": {"samples": [None, [[0] * BINS]] + [None] * 6}},
        ]
    }
    path = tmp_path / "case.json"
    path.write_text(json.dumps(case))
    assert run_case(json.loads(path.read_text())) == [
        "1 0 0 2000000000004000",
        "1 0 1 0000000000000000",
    ]
