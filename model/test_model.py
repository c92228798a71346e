#!/usr/bin/env python3
"""Self-checks of the synchronizer model."""

import math
import os
import sys
from dataclasses import replace

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fixed import (CORDIC_ANGLES, CORDIC_GUARD_BITS, cordic_angle, golay_pair,  # noqa: E402
                   leading_one, normalize)
from preamble import (CEF_START, PREAMBLE_SAMPLES, SEGMENT, STF_BLOCKS, Scene,  # noqa: E402
                      offset_weights, pack_beats, unpack_beats)
from sync_model import (ARBITRATION_CYCLES, LATEST_MARKER, Config, LaneRun, Model,  # noqa: E402
                        StreamState, correlate)

CHECKS = []
CASE_CONFIG = Config()
CLEAN_TOLERANCE_PPM = 0.1


def check(function):
    CHECKS.append(function)
    return function


def random_samples(seed, length=2000, span=128):
    rng = np.random.default_rng(seed)
    return (rng.integers(-span, span, length), rng.integers(-span, span, length))


def direct_correlation(i, q, sequence):
    """Floating-point correlation of the derotated samples, newest sample last."""
    n = np.arange(len(i))
    x = (i + 1j * q) * (-1j) ** (n % 4)
    out = np.full(len(i), np.nan + 0j)
    for end in range(127, len(i)):
        out[end] = np.dot(x[end - 127:end + 1], sequence)
    return out


@check
def golay_pair_is_complementary(pair=None):
    ga, gb = pair if pair is not None else golay_pair()
    auto = np.correlate(ga, ga, "full") + np.correlate(gb, gb, "full")
    expected = np.zeros(255, dtype=np.int64)
    expected[127] = 256
    assert np.array_equal(auto, expected), "Ga128 and Gb128 are not complementary"


@check
def golay_pair_in_the_standard_order(first=(1, 1, -1, -1, -1, -1, -1, -1, -1, 1, -1, 1)):
    ga, gb = golay_pair()
    assert tuple(ga[:12]) == first, "Ga128 begins %s" % (tuple(ga[:12]),)
    assert np.array_equal(ga[64:], gb[64:]) and np.array_equal(ga[:64], -gb[:64]), \
        "Ga128 and Gb128 do not share their last 64 chips"


@check
def correlator_equals_direct_correlation(delay_rounding=False):
    ga, gb = golay_pair()
    i, q = random_samples(1)
    corr_i, corr_q, gb_mag = correlate(i, q, delay_rounding)
    probe = {}
    correlate(i, q, delay_rounding, probe)
    exact_a = direct_correlation(i, q, ga)[127:]
    exact_b = direct_correlation(i, q, gb)[127:]
    assert np.array_equal(corr_i[127:], exact_a.real.astype(np.int64)), "Ga I differs"
    assert np.array_equal(corr_q[127:], exact_a.imag.astype(np.int64)), "Ga Q differs"
    b_i, b_q = probe["b7"]
    assert np.array_equal(b_i[127:], exact_b.real.astype(np.int64)), "Gb I differs"
    assert np.array_equal(b_q[127:], exact_b.imag.astype(np.int64)), "Gb Q differs"


@check
def delay_rounding_error_is_bounded(bound=(4, 8)):
    i, q = random_samples(2)
    exact_i, exact_q, _ = correlate(i, q, False)
    rounded_i, rounded_q, _ = correlate(i, q, True)
    error_i = np.abs(rounded_i[127:] - exact_i[127:]).max()
    error_q = np.abs(rounded_q[127:] - exact_q[127:]).max()
    assert error_i <= bound[0] and error_q <= bound[1], \
        "rounding error %d, %d beyond %s" % (error_i, error_q, bound)
    assert error_i > 0 and error_q > 0, "rounding had no effect"


@check
def correlator_handles_full_scale(amplitude=-128):
    ga, _ = golay_pair()
    n = np.arange(1024)
    symbols = np.tile(ga, 8) * (1j ** (n % 4)) * amplitude
    i = np.clip(symbols.real, -128, 127).astype(np.int64)
    q = np.clip(symbols.imag, -128, 127).astype(np.int64)
    corr_i, corr_q, _ = correlate(i, q, True)
    peak = np.abs(corr_i[127:] + 1j * corr_q[127:]).max()
    assert peak >= 128 * 127, "full-scale peak %d" % peak


@check
def leaky_sums_settle(scale=None):
    for k in (1, 2, 4, 8):
        segments = 16 << k
        for mag in (0, 1, 300, 20000, 45056):
            lane = LaneRun(np.full(128 * segments, mag), np.zeros(128 * segments),
                           np.zeros(128 * segments), Config(leak_shift=k))
            settled = int(lane.sums[-1, 0])
            target = mag * (scale if scale is not None else 1 << k)
            assert target <= settled <= target + (1 << k) - 1, \
                "k %d mag %d settles at %d, not %d" % (k, mag, settled, target)
            assert int(lane.sums[0, 5]) == mag, "first visit is not an overwrite"
    top = 45056 << 15
    assert top - (top >> 15) + 45056 == top and top < 1 << 31, "k 15 does not hold below 2^31"


@check
def cordic_angle_error(guard_bits=CORDIC_GUARD_BITS):
    worst = 0.0
    for step in range(-90000, 90000):
        angle = step * 0.002
        for radius in (2 ** 18.2, 2 ** 18.9):
            x = int(round(radius * math.cos(math.radians(angle))))
            y = int(round(radius * math.sin(math.radians(angle))))
            z = cordic_angle(*normalize(x, y), guard_bits=guard_bits)
            true = math.degrees(math.atan2(y, x))
            error = (z * 180.0 / 32768 - true + 180.0) % 360.0 - 180.0
            worst = max(worst, abs(error))
    assert worst < 0.014, "CORDIC error %.4f degrees" % worst


@check
def normalization_puts_leading_one_on_bit_18(bit=18):
    for value in (1, 3, 1 << 18, (1 << 19) - 1, 12345678, (1 << 33) - 1, -(1 << 33)):
        for other in (0, value // 3, -value // 2):
            nx, ny = normalize(value, other)
            assert leading_one(max(abs(nx), abs(ny))) == bit, "normalized %d, %d" % (nx, ny)


@check
def cordic_table(expected_first=(32768, 19344, 10221, 5188)):
    assert CORDIC_ANGLES[:4] == expected_first, "CORDIC table %s" % (CORDIC_ANGLES[:4],)
    assert CORDIC_ANGLES[-1] == 5, "last CORDIC angle %d" % CORDIC_ANGLES[-1]


@check
def weights_match_the_specification(carriers=(60.48, 62.64)):
    both, one = offset_weights(carriers)
    assert both == [8023, 8309] and one == [16629, 16055], "weights %s %s" % (both, one)


@check
def beat_packing_round_trip(corrupt=False):
    i, q = random_samples(4, 64)
    i = np.vstack([i, -i, q, -q])
    q = np.vstack([q, i[0], -q, q])
    lines = pack_beats(i, q)
    if corrupt:
        lines[3] = lines[3][1:] + lines[3][0]
    back_i, back_q = unpack_beats(lines)
    assert np.array_equal(back_i, i) and np.array_equal(back_q, q), "packing does not round-trip"
    assert lines[0][-4:] == "%02x%02x" % (q[0, 0] & 255, i[0, 0] & 255), "lane 0 is not last"


def clean_run(config, streams, offset_ppm, seed, snr_db=None, true_offset=None, delays=(0, 0)):
    rng = np.random.default_rng(seed)
    lines = 2600
    scene = Scene(2 * lines, rng)
    start = 2 * 300 + 1
    scene.add_packet(start, streams, 2 * lines - start - PREAMBLE_SAMPLES, delays=delays)
    i, q = scene.finish(offset_ppm, snr_db)
    model = Model(config)
    packets = model.run(i, q)
    assert len(packets) == 1, "%d packets" % len(packets)
    packet = packets[0]
    cef = start + CEF_START - 2 * packet["origin_line"]
    for lane in range(4):
        for stream, spec in enumerate(streams):
            if spec is None:
                continue
            lag, valid = packet["timing"][(lane, stream)]
            assert valid and lag == (cef - 1 + spec[0] + delays[stream]) % SEGMENT, \
                "lane %d stream %d timing %d" % (lane, stream, lag)
    expected = offset_ppm if true_offset is None else true_offset
    assert packet["offset_valid"] and packet["lanes_used"] == 15, "lanes used %d" % packet["lanes_used"]
    assert abs(packet["offset_ppm"] - expected) < CLEAN_TOLERANCE_PPM, \
        "offset %.4f ppm, true %.4f" % (packet["offset_ppm"], expected)
    return packet, cef


@check
def chain_recovers_single_stream(true_offset=None):
    for seed, ppm in ((1, 20.0), (2, -35.0), (3, 45.0)):
        config = replace(CASE_CONFIG, two=0)
        packet, cef = clean_run(config, [(0, 0.0), None], ppm, seed, true_offset=true_offset)
        assert packet["marker_time"] == cef + 127, "marker %d, CEF at %d" % (packet["marker_time"], cef)


@check
def chain_recovers_two_streams(true_offset=None):
    for seed, (shift, ppm) in enumerate(((96, 20.0), (32, -40.0), (112, 35.0))):
        config = replace(CASE_CONFIG, shift1=shift)
        clean_run(config, [(0, 0.0), (shift, -1.0)], ppm, 10 + seed, true_offset=true_offset)


@check
def stream_labels_follow_paths_of_unequal_delay(delays=(1, 2)):
    for seed, ppm in ((30, 5.0), (31, -20.0), (32, 35.0)):
        clean_run(CASE_CONFIG, [(0, 0.0), (96, 0.0)], ppm, seed, delays=delays)


@check
def taken_passes_end_before_the_last_stf_segment(slack=0):
    for seed, shift in enumerate((32, 96)):
        config = replace(CASE_CONFIG, shift1=shift)
        packet, cef = clean_run(config, [(0, 0.0), (shift, 0.0)], 30.0, 20 + seed)
        for (lane, stream), tag in packet["taken"].items():
            assert tag <= cef - SEGMENT - 1 + slack, \
                "lane %d stream %d takes the pass at %d, last STF segment at %d" \
                % (lane, stream, tag, cef - SEGMENT)


@check
def idle_noise_never_arms(config=None):
    config = config or Config()
    rng = np.random.default_rng(7)
    scene = Scene(2 * 64 * 204, rng)
    i, q = scene.finish(0.0, 0.0)
    model = Model(config)
    armed = []
    model.on_arm = armed.append
    assert not model.run(i, q), "a packet on noise"
    assert not armed, "armed on noise at segments %s" % armed


@check
def lone_stream_marks_within_the_latency_limit(own=None, shifts=(*range(31, 40), *range(90, 102)), seeds=6):
    wrong = []
    for ppm in (0.0, 20.0):
        for shift in shifts:
            for seed in range(seeds):
                rng = np.random.default_rng(40 + 11 * shift + seed + int(ppm))
                scene = Scene(2 * 2400, rng)
                start = 2 * 300 + 1
                scene.add_packet(start, [None, (shift, 0.0)], 2 * 2400 - start - PREAMBLE_SAMPLES)
                i, q = scene.finish(ppm, 5.0)
                config = replace(CASE_CONFIG, shift1=shift)
                if own is not None:
                    config = replace(config, marker_own=own)
                packets = Model(config).run(i, q)
                if not packets:
                    wrong.append("none at shift %d, %.0f ppm" % (shift, ppm))
                    continue
                marker = packets[0]["marker_time"] - (start + CEF_START - 2 * packets[0]["origin_line"])
                # the earliest response ends the -Ga128 block, at C - 129 + shift
                if not shift - 129 - 8 <= marker <= LATEST_MARKER:
                    wrong.append("C%+d at shift %d, %.0f ppm" % (marker, shift, ppm))
    assert not wrong, "markers %s" % ", ".join(wrong)


@check
def reset_values_match_the_register_table(config=None):
    config = config or Config()
    table = {"leak_shift": 1, "arm_segments": 4, "arm_ratio": 32, "marker_own": 144,
             "marker_coarse": 128, "streams_shift0": 0, "streams_shift1": 96, "streams_two": 1,
             "holdoff": 4096, "weight_both_w0": 8023, "weight_both_w1": 8309,
             "weight_one_w0": 16629, "weight_one_w1": 16055}
    assert config.registers() == table, "registers %s" % config.registers()
    assert not config.changed_registers(), "changed %s" % config.changed_registers()


@check
def marker_arbitration_takes_the_earliest_lane_time(timings=((11, None), (11, 10), (10, None), (None, None))):
    n, m = 5, 5
    lanes = []
    for lane_timings in timings:
        zeros = np.zeros(SEGMENT * (n + 1), dtype=np.int64)
        lane = LaneRun(zeros, zeros, zeros.copy(), CASE_CONFIG)
        lane.armed = True
        lane.streams = {}
        for stream, timing in enumerate(lane_timings):
            lane.streams[stream] = StreamState(valid=timing is not None, timing=timing or 0, peak=1)
            if timing is not None:
                lane.gb_mag[SEGMENT * n + timing] = 1
        lanes.append(lane)
    winner = Model(CASE_CONFIG).marker_tests(lanes, n, m)[0]
    assert winner == (SEGMENT * n + 10, 1, 1), "winner %s" % (winner,)


@check
def markers_reach_the_sequencer_within_the_window(window=ARBITRATION_CYCLES, n=5):
    """The winner waits for a threshold behind a coarse peak on lag 127, a later marker does not."""
    lanes = []
    for lane_index, (coarse_lag, timing) in enumerate(((127, 0), (0, 2), (0, 3), (0, 40))):
        zeros = np.zeros(SEGMENT * (n + 1), dtype=np.int64)
        lane = LaneRun(zeros, zeros, zeros.copy(), CASE_CONFIG)
        lane.coarse_lag[n - 1] = coarse_lag
        lane.armed = True
        lane.streams = {0: StreamState(valid=True, timing=timing, peak=1),
                        1: StreamState(valid=False)}
        lane.gb_mag[SEGMENT * n + timing] = 1
        lanes.append(lane)
    model = Model(CASE_CONFIG)
    spread = model.arbitration_spread(lanes, 0, SEGMENT * n)
    assert model.marker_tests(lanes, n, 0)[0] == (SEGMENT * n, 0, 0), "lane 0 does not win"
    assert spread <= window, "markers %.1f cycles apart, window %d" % (spread, window)


def synthetic_lane(peaks, config, floor=10):
    """A lane whose Ga magnitude is floor at every lag but the (lag, value) of each segment."""
    magnitudes = np.full(SEGMENT * len(peaks), floor, dtype=np.int64)
    for n, (lag, value) in enumerate(peaks):
        magnitudes[SEGMENT * n + lag] = value
    zeros = np.zeros_like(magnitudes)
    return LaneRun(magnitudes, zeros, zeros.copy(), config)


def segment_states(lane, config):
    """Armed flag and stability count of the lane after each segment end."""
    model = Model(config)
    states = []
    for n in range(len(lane.coarse_peak)):
        model.segment_end(0, lane, n, True)
        states.append((lane.armed, lane.stable))
    return states


@check
def stability_follows_a_peak_between_streams(two=1):
    """Both streams stay present while the stronger one changes from segment to segment."""
    config = replace(CASE_CONFIG, two=two, shift1=96)
    lane = synthetic_lane([(20 + 96 * (n % 2), 2000) for n in range(8)], config)
    for n in range(8):
        lane.ga_mag[SEGMENT * n + 20 + 96 * (1 - n % 2)] = 1600
    lane = LaneRun(lane.ga_mag, np.zeros_like(lane.ga_mag), np.zeros_like(lane.ga_mag), config)
    assert list(lane.coarse_lag[:4]) == [20, 116, 20, 116], "coarse lags %s" % list(lane.coarse_lag)
    states = segment_states(lane, config)
    assert states[4] == (False, 4) and states[5] == (True, 5), "states %s" % states


def fading_peaks(rate=0.85, segments=14):
    """Seven segments of a steady peak, then a peak that fades slowly enough to pass every segment test."""
    return [(30, 2000)] * 7 + [(30, int(2000 * rate ** j)) for j in range(1, segments + 1)]


@check
def lane_disarms_below_half_its_highest_peak(expected=(13, 1)):
    config = replace(CASE_CONFIG, two=0)
    states = segment_states(synthetic_lane(fading_peaks(), config), config)
    assert states[5] == (True, 5), "states %s" % states
    first = next((n for n, (armed, _) in enumerate(states) if n > 5 and not armed), None)
    assert first is not None, "still armed after segment %d" % (len(states) - 1)
    assert (first, states[first][1]) == expected, \
        "disarmed after segment %d with stability count %d" % (first, states[first][1])


@check
def stability_counts_only_segments_that_meet_the_ratio(expected=10):
    config = replace(CASE_CONFIG, two=0)
    peaks = [(30, 30)] * 6 + [(30, 2000)] * 6
    states = segment_states(synthetic_lane(peaks, config), config)
    first = next((n for n, (armed, _) in enumerate(states) if armed), None)
    assert first == expected, "armed after segment %s, states %s" % (first, states)


@check
def lane_rearms_only_on_a_growing_peak(expected=22):
    config = replace(CASE_CONFIG, two=0)
    peaks = fading_peaks() + [(30, 2000)] * 6
    states = segment_states(synthetic_lane(peaks, config), config)
    assert not states[16][0], "states %s" % states
    first = next((n for n in range(17, len(states)) if states[n][0]), None)
    assert first == expected, "armed again after segment %s, states %s" % (first, states)


@check
def alternating_ga_and_gb_blocks_never_arm(gb_share=0.1):
    """A lane that starts inside a CEF sees Ga128 only in every other segment."""
    config = replace(CASE_CONFIG, two=0)
    peaks = [(30, 2000), (30, int(2000 * gb_share))] * 8
    states = segment_states(synthetic_lane(peaks, config), config)
    assert not any(armed for armed, _ in states), "states %s" % states


@check
def partial_cef_blocks_never_arm(share=0.64):
    """Windows that straddle two CEF blocks give a lower magnitude in every other segment."""
    config = replace(CASE_CONFIG, two=0)
    peaks = [(30, 2000), (30, int(2000 * share))] * 8
    states = segment_states(synthetic_lane(peaks, config), config)
    assert not any(armed for armed, _ in states), "states %s" % states


@check
def magnitude_test_compares_with_the_previous_segment(drop=900):
    """A raw magnitude below three quarters of the previous segment's clears the count, the first segment fails."""
    config = replace(CASE_CONFIG, two=0)
    peaks = [(30, 2000)] * 7 + [(30, drop)] + [(30, 2000)] * 2
    lane = synthetic_lane(peaks, config)
    model = Model(config)
    texts = []
    model.trace = texts.append
    stable = []
    for n in range(len(peaks)):
        model.segment_end(0, lane, n, True)
        stable.append(lane.stable)
    first = next(text for text in texts if text.startswith("segment 0 lane 0: coarse lag"))
    assert first.endswith("magnitude not met"), first
    assert stable[6:] == [6, 0, 1, 2], "stability counts %s" % stable


@check
def sample_reset_loses_the_beats_in_flight(lost=8, released=2):
    sample_runs, lane_runs = Model(CASE_CONFIG).restarts(2000, [("smp_reset", 500, 20, None)])
    restart = 520 + released
    assert sample_runs == [(0, 500 - lost), (restart, 2000)], "sample runs %s" % sample_runs
    assert lane_runs == [(0, 64, 500 - lost, False), (restart, restart + 64, 2000, False)], \
        "lane runs %s" % lane_runs


@check
def lanes_start_at_the_restart_word_unless_a_core_reset_hides_it(expected=(64, 1064, 1088, 64, 1064)):
    """Lane time 0 after the samples start, a configure gap, a core-domain reset in mid-run,
    a core-domain reset that ends before the restart word, and one that ends just before a gap."""
    model = Model(CASE_CONFIG)
    starts = []
    cases = ([], [("configure", 1000, 0, CASE_CONFIG)], [("core_reset", 1000, 20, None)],
             [("core_reset", 20, 20, None)], [("core_reset", 990, 8, None), ("gap", 1000, 1, None)])
    for disturbances in cases:
        _, lane_runs = model.restarts(3000, disturbances)
        starts.append(lane_runs[-1][1])
        if any(kind == "core_reset" for kind, *_ in disturbances):
            assert lane_runs[-1][3], "the lane run from line %d does not follow the core reset" % starts[-1]
    assert tuple(starts) == expected, "lane time 0 at lines %s" % (starts,)


@check
def decisions_take_effect_one_segment_late(delay=1):
    config = replace(CASE_CONFIG, two=0)
    peaks = [(30, 2000)] * 7 + [(30, 10)] * 5
    lane = synthetic_lane(peaks, config)
    model = Model(config)
    decided = []
    model.on_arm = decided.append
    texts = []
    model.trace = texts.append
    armed = []
    for n in range(len(peaks)):
        model.segment_end(0, lane, n, True)
        armed.append(lane.armed)
    disarm = next(int(text.split()[1]) for text in texts if text.endswith("disarms"))
    arm = decided[0][1]
    assert armed.index(True) == arm + delay, "arms at %d, decided at %d" % (armed.index(True), arm)
    assert armed.index(False, arm + delay) == disarm + delay, \
        "disarms at %d, decided at %d" % (armed.index(False, arm + delay), disarm)


@check
def arm_segments_0_disarms_after_one_failing_segment(segments=0):
    config = replace(CASE_CONFIG, two=0, arm_segments=segments)
    # a flat segment fails the ratio test
    magnitudes = np.full(SEGMENT * 11, 10, dtype=np.int64)
    magnitudes[30::SEGMENT] = 2000
    magnitudes[SEGMENT * 8:SEGMENT * 9] = 30000
    zeros = np.zeros_like(magnitudes)
    lane = LaneRun(magnitudes, zeros, zeros.copy(), config)
    states = segment_states(lane, config)
    assert all(armed for armed, _ in states[4:9]), "states %s" % states
    assert not states[9][0], "states %s" % states


def stf_then_preamble(cut_cef, seed=31, snr_db=10.0, offset_ppm=20.0):
    """A preamble whose CEF is replaced by silence, then a whole one."""
    rng = np.random.default_rng(seed)
    lines = 4800
    scene = Scene(2 * lines, rng)
    first = 2 * 300 + 1
    second = 2 * 2700 + 1
    scene.add_packet(first, [(0, 0.0), None], 600)
    if cut_cef:
        scene.signal[:, first + len(STF_BLOCKS) * SEGMENT:second] = 0
    scene.add_packet(second, [(0, 0.0), None], 2 * lines - second - PREAMBLE_SAMPLES)
    i, q = scene.finish(offset_ppm, snr_db)
    return i, q, second


@check
def lane_without_a_marker_disarms(cut_cef=True):
    i, q, second = stf_then_preamble(cut_cef)
    lines = []
    model = Model(replace(CASE_CONFIG, two=0))
    model.trace = lines.append
    packets = model.run(i, q)
    disarmed = set()
    for text in lines:
        if " marker: " in text:
            break
        if text.endswith("disarms"):
            disarmed.add(int(text.split()[3]))
    assert len(disarmed) == 4, "lanes %s disarmed before the first marker" % sorted(disarmed)
    assert len(packets) == 1, "%d packets" % len(packets)
    packet = packets[0]
    cef = second + CEF_START - 2 * packet["origin_line"]
    assert packet["marker_time"] == cef + 127, "marker %d, CEF at %d" % (packet["marker_time"], cef)
    assert abs(packet["offset_ppm"] - 20.0) < 0.5, "offset %.4f ppm" % packet["offset_ppm"]


@check
def lane_armed_on_a_lost_stf_returns_to_the_search(noise_segments=(1, 2), arm_segments=(3, 4)):
    """Twelve STF segments without an end, noise, then a stronger preamble 44 lags away."""
    for segments in noise_segments:
        for arm in arm_segments:
            rng = np.random.default_rng(47)
            lines = 4000
            scene = Scene(2 * lines, rng)
            lost = 2 * 300 + 1
            found = lost + (12 + segments) * SEGMENT + 44
            scene.add_packet(lost, [(0, -8.0), None], 0, lost_after=12 * SEGMENT, offset_ppm=-16.1)
            scene.add_packet(found, [(0, 6.0), None], 600)
            i, q = scene.finish(10.2, 15.0)
            packets = Model(replace(CASE_CONFIG, two=0, arm_segments=arm)).run(i, q)
            assert len(packets) == 1, "%d packets after %d noise segments at ARM.SEGMENTS %d" \
                % (len(packets), segments, arm)
            packet = packets[0]
            cef = found + CEF_START - 2 * packet["origin_line"]
            assert packet["marker_time"] == cef + 127, "marker %d, CEF at %d" % (packet["marker_time"], cef)
            assert abs(packet["offset_ppm"] - 10.2) < 0.5, "offset %.4f ppm" % packet["offset_ppm"]


@check
def marker_without_a_pass_still_holds_off(holdoffs=((1536, 1), (4096, 0)), cut_line=724):
    rng = np.random.default_rng(19)
    lines = 4828
    scene = Scene(2 * lines, rng)
    first = 2 * 200 + 1
    second = 2 * 2764 + 1
    scene.add_packet(first, [(0, 0.0), (96, -3.0)], 1800)
    scene.add_packet(second, [(0, 0.0), (96, -3.0)], 2 * lines - second - PREAMBLE_SAMPLES)
    i, q = scene.finish(20.0, 5.0)
    for holdoff, count in holdoffs:
        lines_traced = []
        model = Model(replace(CASE_CONFIG, holdoff=holdoff))
        model.trace = lines_traced.append
        packets = model.run(i, q, [("core_reset", cut_line, 20)])
        empty = [text for text in lines_traced if text.endswith("no packet")]
        assert empty, "no marker without a pass"
        assert len(packets) == count, "HOLDOFF %d: %d packets" % (holdoff, len(packets))
        for packet in packets:
            cef = second + CEF_START - 2 * packet["origin_line"]
            assert 0 < packet["marker_time"] - cef < 256, \
                "marker %d, second CEF at %d" % (packet["marker_time"], cef)


@check
def no_packet_from_data_after_a_sample_reset_in_the_cef(resets=range(1090, 1670, 24), offsets=(20.0, -40.0)):
    """A sample-domain reset at lines from the start of the preamble, most of them in its CEF."""
    found = []
    for ppm in offsets:
        rng = np.random.default_rng(23)
        lines = 2800
        scene = Scene(2 * lines, rng)
        start = 2 * 150 + 1
        scene.add_packet(start, [(0, 0.0), (96, -3.0)], 2 * lines - start - PREAMBLE_SAMPLES)
        i, q = scene.finish(ppm, 5.0)
        for reset_after in resets:
            reset = 150 + reset_after
            packets = Model(replace(CASE_CONFIG, holdoff=1536)).run(i, q, [("smp_reset", reset, 20)])
            found += ["reset at %+d, %.0f ppm" % (reset_after, ppm)
                      for p in packets if p["origin_line"] > reset]
    assert not found, "packets from the data after the reset: %s" % ", ".join(found)


@check
def result_dropped_while_a_packet_waits(ready_low=(0, 5000)):
    rng = np.random.default_rng(32)
    lines = 6200
    scene = Scene(2 * lines, rng)
    starts = (2 * 200 + 1, 2 * 3200 + 1)
    for start, end in zip(starts, starts[1:] + (2 * lines,)):
        scene.add_packet(start, [(0, 0.0), (96, -3.0)], end - start - PREAMBLE_SAMPLES)
    i, q = scene.finish(20.0, 10.0)
    model = Model(replace(CASE_CONFIG, holdoff=1536))
    model.ready_low = ready_low
    assert model.status_registers() == {"last_offset": 0, "last_marker": 0}, \
        "before any packet %s" % model.status_registers()
    packets = model.run(i, q)
    assert [p["dropped"] for p in packets] == [False, True], \
        "dropped %s" % [p["dropped"] for p in packets]
    assert [p["port_sequence"] for p in packets] == [0, 1], \
        "port sequence %s" % [p["port_sequence"] for p in packets]

    # the dropped result leaves the registers at beat 0 of the packet sent
    beat0 = packets[0]["beat0"]
    expected = {"last_offset": beat0 & 0xFFFFFF | (beat0 >> 56) << 24,
                "last_marker": (beat0 >> 40) & 0xFFFF | ((beat0 >> 32) & 7) << 16 | (beat0 >> 56) << 24}
    assert model.status_registers() == expected, \
        "registers %s, expected %s" % (model.status_registers(), expected)


def main():
    passed = failed = 0
    for function in CHECKS:
        try:
            function()
        except AssertionError as error:
            failed += 1
            print("FAIL %s: %s" % (function.__name__, error))
        else:
            passed += 1
            print("pass %s" % function.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
