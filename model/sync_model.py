#!/usr/bin/env python3
"""Bit-accurate model of the Meadowlark-SYNC preamble synchronizer."""

import argparse
import math
import sys
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, __file__.rsplit("/", 1)[0])

from fixed import (GOLAY_DELAYS, GOLAY_WEIGHTS, cordic_angle, fits, leading_one,  # noqa: E402
                   magnitude, normalize, round_operands, saturate, unwrap_and_combine)
from preamble import LANES, SEGMENT, SEGMENT_SECONDS, unpack_beats  # noqa: E402

SAMPLES_PER_CORE_CYCLE = 1.76
BEATS_PER_CORE_CYCLE = 0.88
TIME_MASK = 0xFFFF

# Cycle figures the model needs where a result depends on timing. A pass is
# complete at the marker when its tag lies at least PASS_DONE samples before
# t_m. The packet is handed over REPORT_CYCLES after the marker, and hold-off
# counts from there. Without a usable pass the sequencer learns it
# SELECT_CYCLES after the marker, and hold-off counts from there instead. The
# hold-off slip of Config moves the end of hold-off, so that a case can be
# refused when its result rests on these figures.
PASS_DONE = 100
REPORT_CYCLES = 40
SELECT_CYCLES = 8
# Each domain leaves reset at the second edge of its clock that sees its reset
# pin high, so the sample domain loses the beats at those two edges.
SMP_RELEASE_BEATS = 2
# The correlator runs on through a core-domain reset while the FIFO write side
# is held by the synchronized reset. The first word that lane 0 presents after
# the reset is therefore that of the line presented about this many beats
# before core_rst_n rises.
CORE_FIRST_WORD_BEATS = 5
# Lanes that missed the restart word, because a core-domain reset held them
# through it, wait until lane 0 presents this lag pair and start at the next
# lag pair 0.
RUN_PAIR = 32
# Core cycles from the stage-1 cycle of the beat that last changed a segment's
# running maximum until its coarse marker threshold is ready, and the least
# number of cycles from the last beat of the segment.
THRESHOLD_CYCLES = 10
THRESHOLD_CLOSE_CYCLES = 3
# Input level of a lane: the means of |I| + |Q| over 16 and 64 beats. The
# fast one marks a rise from 1.5 times the slow one, as it stood at the end of
# the last segment, until it falls below 1.25 times that. A decision at P takes effect at the
# end of its segment when P lies in the first 61 lag pairs, and at the end of
# the next segment otherwise.
LEVEL_FAST_SHIFT = 4
LEVEL_SLOW_SHIFT = 6
LEVEL_LAST_PAIR = 60
# The sequencer takes markers for this many cycles after the first.
ARBITRATION_CYCLES = 10
# Beats before the fall of smp_rst_n that are still in the correlator or the
# FIFO, and are lost with it. The RTL's figure depends on its synchronizers, so
# the cases are checked with this point moved by a few beats either way.
SMP_RESET_LOST_BEATS = 8
# The marker sample must reach the pins within 95 core cycles of the last STF
# sample, which is 160 less the 65 of the specification's latency table behind
# the marker. That is 83 beats, so lane time C + 165 at most for either parity
# of the CEF start C.
LATEST_MARKER = 165


@dataclass
class Config:
    window: int = 8
    leak_shift: int = 1
    arm_segments: int = 4
    arm_ratio: int = 32
    marker_own: int = 144
    marker_coarse: int = 128
    shift0: int = 0
    shift1: int = 96
    two: int = 1
    holdoff: int = 4096
    weight_both: tuple = (8023, 8309)
    weight_one: tuple = (16629, 16055)
    # switches of the loss study; all True/0 is the specification
    delay_rounding: bool = True
    operand_rounding: bool = True
    fixed_angles: bool = True
    operand_margin: int = 0
    holdoff_slip: int = 0

    def streams(self):
        return (0, 1) if self.two else (0,)

    def shift_of(self, stream):
        return self.shift1 if stream else self.shift0

    def registers(self):
        return {
            "leak_shift": self.leak_shift,
            "arm_segments": self.arm_segments,
            "arm_ratio": self.arm_ratio,
            "marker_own": self.marker_own,
            "marker_coarse": self.marker_coarse,
            "streams_shift0": self.shift0,
            "streams_shift1": self.shift1,
            "streams_two": self.two,
            "holdoff": self.holdoff,
            "weight_both_w0": self.weight_both[0],
            "weight_both_w1": self.weight_both[1],
            "weight_one_w0": self.weight_one[0],
            "weight_one_w1": self.weight_one[1],
        }

    def changed_registers(self):
        """Register fields that differ from their reset values."""
        reset = Config().registers()
        return [key for key, value in self.registers().items() if value != reset[key]]


def delayed(values, delay):
    out = np.zeros_like(values)
    out[delay:] = values[:-delay]
    return out


def correlate(i, q, delay_rounding=True, probe=None):
    """Golay correlator of one lane from its restart.

    i and q are the samples since the restart. Returns the Ga128 correlation
    (I, Q) and the Gb128 magnitude of every sample; values before sample 127
    are not defined. A dict in probe receives the intermediate values.
    """
    phase = np.arange(len(i)) % 4
    xi = np.choose(phase, [i, q, -i, -q])
    xq = np.choose(phase, [q, -i, -q, i])
    ai, aq, bi, bq = xi, xq, xi, xq
    for stage, (delay, weight) in enumerate(zip(GOLAY_DELAYS, GOLAY_WEIGHTS)):
        if stage == 6:
            if np.max(np.abs(bi)) > 8192 or np.max(np.abs(bq)) > 8192:
                raise AssertionError("b6 out of range")
            if delay_rounding:
                stored_i = (bi + 4) >> 3
                stored_q = (bq + 8) >> 4
                if probe is not None:
                    probe["b6_stored_i"] = stored_i
                    probe["b6_stored_q"] = stored_q
                bi = stored_i << 3
                bq = stored_q << 4
        di = delayed(bi, delay)
        dq = delayed(bq, delay)
        ai, aq, bi, bq = weight * ai + di, weight * aq + dq, weight * ai - di, weight * aq - dq
        if probe is not None:
            probe["a%d" % (stage + 1)] = (ai, aq)
            probe["b%d" % (stage + 1)] = (bi, bq)
    return ai, aq, magnitude(bi, bq)


def level_rises(i, q):
    """Per beat, whether the input level has risen.

    The flag rises when the fast mean of |I| + |Q| reaches 1.5 times the slow
    mean held at the end of the last segment (lag pair 63 from the restart),
    and falls when it drops below 1.25 times.
    """
    beats = len(i) // 2
    level = (np.abs(i[0:2 * beats:2]) + np.abs(q[0:2 * beats:2])
             + np.abs(i[1:2 * beats:2]) + np.abs(q[1:2 * beats:2]))
    fast = 0
    slow = 0
    held = 0
    rising = False
    rises = np.zeros(beats, dtype=bool)
    for beat in range(beats):
        value = int(level[beat])
        fast = fast - (fast >> LEVEL_FAST_SHIFT) + value
        slow = slow - (slow >> LEVEL_SLOW_SHIFT) + value
        scaled = fast << (LEVEL_SLOW_SHIFT - LEVEL_FAST_SHIFT)
        if rising:
            rising = 4 * scaled >= 5 * held
        else:
            rising = 2 * scaled >= 3 * held
        rises[beat] = rising
        if beat % (SEGMENT // 2) == SEGMENT // 2 - 1:
            held = slow
    return rises


@dataclass
class Pass:
    tag: int
    sums: tuple


@dataclass
class StreamState:
    start: int = 0
    end: int = 0
    active: bool = False
    best: int = -1
    best_lag: int = 0
    timing: int = 0
    peak: int = 0
    valid: bool = False
    passes: list = field(default_factory=list)


class LaneRun:
    """One lane between two restarts: the correlator outputs and the lag sums."""

    def __init__(self, ga_i, ga_q, gb_mag, config, rises=None):
        self.ga_i = ga_i.astype(np.int64)
        self.ga_q = ga_q.astype(np.int64)
        self.ga_mag = magnitude(self.ga_i, self.ga_q)
        self.gb_mag = gb_mag.astype(np.int64)
        segments = (len(self.ga_mag) + SEGMENT - 1) // SEGMENT
        padded = np.zeros(segments * SEGMENT, dtype=np.int64)
        padded[:len(self.ga_mag)] = self.ga_mag
        mags = padded.reshape(segments, SEGMENT)
        self.sums = np.zeros_like(mags)
        k = config.leak_shift
        for n in range(segments):
            if n == 0:
                self.sums[0] = mags[0]
            else:
                previous = self.sums[n - 1]
                self.sums[n] = previous - (previous >> k) + mags[n]
        if self.sums.max() >= 1 << 32:
            raise AssertionError("lag sum overflow")
        self.coarse_lag = np.argmax(self.sums, axis=1)
        self.coarse_peak = self.sums[np.arange(segments), self.coarse_lag]
        self.peak_mag = mags[np.arange(segments), self.coarse_lag]
        self.total = self.sums.sum(axis=1)
        self.rises = np.zeros(len(ga_i) // 2, dtype=bool) if rises is None else rises
        self.blocked = False
        self.level_used = False
        self.level_decision = None
        self.hold_begins = False
        self.held_limit = 0
        self.held_before = 0
        self.stable = 0
        self.failures = 0
        self.highest = 0
        self.floor_highest = 0
        self.armed = False
        self.lost_preamble = False
        self.faded = False
        self.pending = None
        self.shift = 0
        self.streams = {}

    def sum_at(self, t):
        return int(self.sums[t // SEGMENT, t % SEGMENT])


class Model:
    def __init__(self, config, trace=False, out=sys.stdout):
        self.config = config
        self.tracing = trace
        self.out = out
        self.sequence = 0
        self.handed = 0
        self.last_handed = None
        self.packets = []
        self.on_arm = None
        self.dump_lane = None
        self.ready_low = None
        self.busy_until = None
        self.spreads = []

    def trace(self, text):
        if self.tracing:
            print(text, file=self.out)

    # restarts

    def restarts(self, lines, disturbances):
        """Sample runs and the lane runs inside them, as lists of line ranges.

        ENABLE is high before the samples of every run flow, so the lanes take
        the restart word 64 lines into the run, unless a core-domain reset holds
        them through it.
        """
        sample_runs = []
        start = 0
        for kind, beat, length, _ in sorted(disturbances, key=lambda d: d[1]):
            if kind in ("gap", "configure", "register_reset"):
                sample_runs.append((start, beat))
                start = beat
            elif kind == "smp_reset":
                sample_runs.append((start, max(start, beat - SMP_RESET_LOST_BEATS)))
                start = beat + length + SMP_RELEASE_BEATS
        sample_runs.append((start, lines))
        core_resets = sorted((beat, beat + math.ceil(length * BEATS_PER_CORE_CYCLE))
                             for kind, beat, length, _ in disturbances if kind == "core_reset")
        spans = []
        for run_start, run_end in sample_runs:
            first = run_start + 64
            begin = first
            for beat, rise in core_resets:
                if beat >= run_end or rise <= run_start:
                    continue
                if begin < beat:
                    spans.append((run_start, begin, beat))
                resume = rise - CORE_FIRST_WORD_BEATS
                begin = first if resume <= first else self.run_start(run_start, resume)
            if begin < run_end:
                spans.append((run_start, begin, run_end))
        # A lane run follows a core-domain reset when one began since the last lane run began
        lane_runs = []
        previous = -1
        for run_start, begin, end in spans:
            after_core_reset = any(previous <= beat < begin for beat, _ in core_resets)
            lane_runs.append((run_start, begin, end, after_core_reset))
            previous = begin
        return sample_runs, lane_runs

    @staticmethod
    def run_start(run_start, line):
        """Lane time 0 when run rises with the first lag pair RUN_PAIR of lane 0 from line on."""
        first = max(line, run_start + 64)
        pair_line = first + (RUN_PAIR - (first - run_start)) % 64
        return pair_line + 64 - RUN_PAIR

    def run(self, i, q, disturbances=()):
        """Run the block over sample arrays (4, 2 * lines) with the given disturbances.

        A disturbance is (kind, line, length, config): "gap" is an idle cycle
        before the line, "configure" is a gap during which the registers are
        written with config, "register_reset" is a gap during which the
        register domain alone is reset, which leaves the running core's
        configuration as it was, "smp_reset" drops length lines from the line on,
        the SMP_RESET_LOST_BEATS lines in flight before it and the
        SMP_RELEASE_BEATS lines after it, and
        "core_reset" holds the core domain in reset for length core cycles from
        the line on.
        """
        disturbances = [tuple(d) + (None,) * (4 - len(d)) for d in disturbances]
        lines = i.shape[1] // 2
        sample_runs, lane_runs = self.restarts(lines, disturbances)
        configs = {0: self.config}
        for kind, beat, _, config in disturbances:
            if kind == "configure":
                configs[beat] = config
        correlations = {}
        for run_start, run_end in sample_runs:
            for lane in range(LANES):
                segment = slice(2 * run_start, 2 * run_end)
                correlations[(run_start, lane)] = correlate(
                    i[lane, segment], q[lane, segment], self.config.delay_rounding) + (
                    level_rises(i[lane, segment], q[lane, segment]),)
        for run_start, begin, end, after_core_reset in lane_runs:
            self.config = configs[max(b for b in configs if b <= run_start)]
            if after_core_reset:
                self.sequence = 0
                self.handed = 0
                self.last_handed = None
                self.busy_until = None
            self.trace("restart: lane time 0 at line %d, run ends at line %d" % (begin, end))
            lanes = []
            offset = 2 * (begin - run_start)
            stop = 2 * (end - run_start)
            for lane in range(LANES):
                ga_i, ga_q, gb_mag, rises = correlations[(run_start, lane)]
                lanes.append(LaneRun(ga_i[offset:stop], ga_q[offset:stop], gb_mag[offset:stop],
                                     self.config, rises[offset // 2:stop // 2]))
            if self.dump_lane is not None:
                self.dump(i, q, run_start, begin, lanes[self.dump_lane])
            self.run_lanes(lanes, begin)
        return self.packets

    def dump(self, i, q, run_start, begin, lane):
        """Per-sample correlator and accumulator values of one lane."""
        segment = slice(2 * run_start, 2 * begin + len(lane.ga_mag))
        probe = {}
        correlate(i[self.dump_lane, segment], q[self.dump_lane, segment],
                  self.config.delay_rounding, probe)
        offset = 2 * (begin - run_start)
        print("# line lane_time lag b6_stored_i b6_stored_q ga_i ga_q ga_mag gb_mag sum", file=self.out)
        for t in range(len(lane.ga_mag)):
            stored_i = probe.get("b6_stored_i", [0] * (offset + t + 1))[offset + t]
            stored_q = probe.get("b6_stored_q", [0] * (offset + t + 1))[offset + t]
            print("%d %d %d %d %d %d %d %d %d %d"
                  % (begin + t // 2, t & TIME_MASK, t % SEGMENT, stored_i, stored_q,
                     lane.ga_i[t], lane.ga_q[t], lane.ga_mag[t], lane.gb_mag[t], lane.sum_at(t)),
                  file=self.out)

    # lane processing

    def run_lanes(self, lanes, origin):
        config = self.config
        beats = len(lanes[0].ga_mag) // 2
        searching = True
        holdoff_end = None
        for beat in range(beats):
            n, m = divmod(beat, SEGMENT // 2)
            if not searching and 2 * beat >= holdoff_end:
                self.trace("t=%d hold-off ends, lanes disarm" % (2 * beat))
                for lane in lanes:
                    self.disarm(lane)
                searching = True
            for lane in lanes:
                self.level_beat(lane, n, m)
            if searching:
                passed = self.marker_tests(lanes, n, m)
                if passed:
                    t, index, stream = passed[0]
                    marker = (index, stream, t)
                    spread = self.arbitration_spread(lanes, index, t)
                    self.spreads.append(spread)
                    self.trace("t=%d markers reach the sequencer within %.1f cycles" % (t, spread))
                    sent = self.report(lanes, marker, origin)
                    report_cycles = REPORT_CYCLES if sent else SELECT_CYCLES
                    holdoff_end = marker[2] + math.ceil(
                        (report_cycles + config.holdoff) * SAMPLES_PER_CORE_CYCLE) + config.holdoff_slip
                    searching = False
                else:
                    for index, lane in enumerate(lanes):
                        if lane.armed:
                            self.windows(index, lane, n, m)
            for index, lane in enumerate(lanes):
                self.level_check(index, lane, n, m)
            if m == SEGMENT // 2 - 1:
                for index, lane in enumerate(lanes):
                    self.level_end(index, lane, n)
                    self.segment_end(index, lane, n, searching)

    def disarm(self, lane):
        lane.armed = False
        lane.pending = None
        lane.failures = 0
        lane.stable = 0
        lane.highest = 0
        lane.lost_preamble = False
        lane.faded = False
        lane.blocked = False
        lane.level_used = False
        lane.level_decision = None
        lane.streams = {}

    # level rise

    def level_beat(self, lane, n, m):
        """A rise of the input level, or a Ga128 magnitude outside the windows above twice
        the highest peak, holds the marker tests of an armed lane to the raised level.

        A lane takes one rise of the level while armed: after a gain step it ignores the flag.
        The first held beat makes no test. Its limit for the held tests is 5/8 of the limit
        of the outside magnitude, rounded up, or the largest Ga128 magnitude outside the
        windows since the hold began, as it stood before the tested beat.
        """
        if not lane.armed:
            return
        was_blocked = lane.blocked
        if lane.rises[SEGMENT // 2 * n + m] and not lane.level_used:
            lane.blocked = True
        limit = (2 * lane.floor_highest) >> self.config.leak_shift
        outside_peak = 0
        for lag in (2 * m, 2 * m + 1):
            outside = not any(self.in_window(lag, state.start + self.config.window // 4)
                              for state in lane.streams.values())
            if outside:
                magnitude = int(lane.ga_mag[SEGMENT * n + lag])
                outside_peak = max(outside_peak, magnitude)
                if magnitude > limit:
                    lane.blocked = True
        lane.hold_begins = lane.blocked and not was_blocked
        if lane.hold_begins:
            lane.held_limit = max((5 * limit + 7) // 8, outside_peak)
        elif lane.blocked:
            lane.held_before = lane.held_limit
            lane.held_limit = max(lane.held_limit, outside_peak)

    def level_check(self, index, lane, n, m):
        """The first sample at P after the marker tests were held decides between a gain step and a new preamble."""
        if not lane.armed or not lane.blocked or lane.level_decision is not None:
            return
        previous = int(lane.coarse_lag[n - 1])
        if previous // 2 != m:
            return
        same = int(lane.ga_mag[SEGMENT * n + previous])
        kept = 4 * same >= 3 * int(lane.peak_mag[n - 1])
        lane.level_decision = (n if m <= LEVEL_LAST_PAIR else n + 1, kept)
        self.trace("segment %d lane %d: magnitude %d at P after a rise, %s"
                   % (n, index, same, "same STF" if kept else "STF lost"))

    def level_end(self, index, lane, n):
        if lane.level_decision is None or lane.level_decision[0] != n:
            return
        if lane.level_decision[1]:
            lane.blocked = False
            lane.level_used = True
            lane.level_decision = None
        else:
            # The tests stay held until the segment tests disarm the lane. The CEF's end
            # responses of a stream whose gain rose within its closing -Ga128 block pass them.
            lane.level_decision = (None, False)

    def marker_tests(self, lanes, n, m, tracing=True):
        """Marker tests of one beat that pass, as (lane time, lane, stream) in order."""
        config = self.config
        k = config.leak_shift
        passed = []
        for index, lane in enumerate(lanes):
            if not lane.armed or n < 1 or lane.faded or (lane.blocked and lane.hold_begins):
                continue
            coarse = int(lane.coarse_peak[n - 1])
            for stream in config.streams():
                state = lane.streams[stream]
                if not state.valid or state.timing // 2 != m:
                    continue
                t = SEGMENT * n + state.timing
                gb = int(lane.gb_mag[t])
                # Inside the STF the Ga128 response at the stream's own lag is
                # at its full height, while an end response has a lower one.
                shape = 4 * gb >= 3 * int(lane.ga_mag[t])
                own = (gb << k) * 256 >= config.marker_own * state.peak and shape
                # The floor holds while the sums fall after a preamble without
                # its CEF, so that data samples cannot reach the marker. At
                # three eighths it stays below the 0.5 response of a lone
                # stream at a shift near 96.
                cross = (gb << k) * 256 >= config.marker_coarse * coarse \
                    and (gb << k) * 8 >= 3 * lane.floor_highest
                # After a rise of the level the thresholds come from a weaker signal. An end
                # response of a stream whose gain rose stands above 5/4 of its old magnitude
                # and above every Ga128 magnitude outside the windows since the rise, while
                # the Gb response of a new preamble at the old lag does not.
                if lane.blocked:
                    cross = cross and gb >= lane.held_before
                if tracing and (own or cross):
                    self.trace("t=%d lane %d stream %d Gb test: gb %d window peak %d coarse %d own %d coarse %d"
                               % (t, index, stream, gb, state.peak, coarse, own, cross))
                if own and cross:
                    passed.append((t, index, stream))
        return sorted(passed)

    @staticmethod
    def arrival(lane, beat):
        """Core cycle in which a marker of this beat reaches the sequencer.

        A test waits for the coarse threshold of the segment just ended, which
        is ready THRESHOLD_CYCLES after the stage-1 cycle of the beat of that
        segment's coarse lag, and never before THRESHOLD_CLOSE_CYCLES after
        its last beat.
        """
        n = beat // (SEGMENT // 2)
        last_beat = SEGMENT // 2 * n - 1
        peak_beat = SEGMENT // 2 * (n - 1) + int(lane.coarse_lag[n - 1]) // 2
        ready = max(last_beat / BEATS_PER_CORE_CYCLE + THRESHOLD_CLOSE_CYCLES,
                    peak_beat / BEATS_PER_CORE_CYCLE + 1 + THRESHOLD_CYCLES)
        return max(beat / BEATS_PER_CORE_CYCLE, ready) + 1

    def arbitration_spread(self, lanes, winner_lane, t_m):
        """Cycles from the first marker to reach the sequencer to the winner, FIFO skew included.

        Later beats are tested with the lanes' state at the winner's beat,
        because a pending test holds back the windows that end behind it.
        """
        winner_beat = t_m // 2
        latest = self.arrival(lanes[winner_lane], winner_beat)
        first = latest
        beat = winner_beat
        while beat / BEATS_PER_CORE_CYCLE < latest:
            n, m = divmod(beat, SEGMENT // 2)
            if 2 * beat + 1 >= len(lanes[0].gb_mag):
                break
            for _, index, _ in self.marker_tests(lanes, n, m, tracing=False):
                first = min(first, self.arrival(lanes[index], beat))
            beat += 1
        return latest - first + 1

    def windows(self, index, lane, n, m):
        config = self.config
        for stream in config.streams():
            state = lane.streams[stream]
            for lag in (2 * m, 2 * m + 1):
                t = SEGMENT * n + lag
                if lag == state.start:
                    state.active = True
                    state.best = -1
                if not state.active:
                    continue
                value = lane.sum_at(t)
                if value > state.best:
                    state.best = value
                    state.best_lag = lag
                if lag == state.end:
                    state.active = False
                    state.timing = state.best_lag
                    state.peak = state.best
                    state.valid = True
                    self.start_pass(index, lane, stream, t)

    def start_pass(self, index, lane, stream, tag):
        config = self.config
        window = config.window
        first = tag - window + 1
        if first - 3 * SEGMENT < 0:
            raise AssertionError("pass before the history is full")
        taus = np.arange(first, tag + 1)
        values = []
        for age in range(3, -1, -1):
            yi = lane.ga_i[taus - age * SEGMENT]
            yq = lane.ga_q[taus - age * SEGMENT]
            if config.operand_rounding:
                yi = round_operands(yi, lane.shift)
                yq = round_operands(yq, lane.shift)
            values.append((yi, yq))
        sums = []
        for separation in (1, 2, 3):
            real = 0
            imag = 0
            for newer in range(separation, 4):
                ai, aq = values[newer]
                bi, bq = values[newer - separation]
                real += int(np.sum(ai * bi + aq * bq))
                imag += int(np.sum(aq * bi - ai * bq))
            if config.operand_rounding and not (fits(real, 28) and fits(imag, 28)):
                raise AssertionError("pass sum overflow")
            sums.append((real, imag))
        lane.streams[stream].passes.append(Pass(tag, tuple(sums)))
        self.trace("t=%d lane %d stream %d pass: window %d..%d shift %d P1 %s P2 %s P3 %s"
                   % (tag, index, stream, first % SEGMENT, tag % SEGMENT, lane.shift,
                      sums[0], sums[1], sums[2]))

    def segment_end(self, index, lane, n, searching):
        """Applies the decision of segment n - 1, then makes that of segment n."""
        config = self.config
        if lane.pending is not None:
            self.apply(index, lane, n)
        # After a gain step the operands of later passes take the scale of the new level.
        if lane.armed and lane.level_used:
            lane.shift = max(lane.shift, self.operand_shift(int(lane.coarse_peak[n - 1])))
        lane.floor_highest = lane.highest
        lag = int(lane.coarse_lag[n])
        peak = int(lane.coarse_peak[n])
        total = int(lane.total[n])
        d = (config.shift1 - config.shift0) % SEGMENT
        if config.two and d in (0, SEGMENT // 2):
            raise AssertionError("STREAMS.SHIFT1 - STREAMS.SHIFT0 is %d" % d)
        ratio_met = peak * 1024 >= config.arm_ratio * total
        # The magnitude is taken at the previous segment's coarse lag, so that
        # the other stream's lag cannot stand in for it inside a CEF, where
        # every lag changes between Ga128 and Gb128 blocks. The first segment
        # has nothing to compare with and fails.
        same_lag = int(lane.ga_mag[SEGMENT * n + int(lane.coarse_lag[n - 1])]) if n > 0 else 0
        magnitude_met = n > 0 and 4 * same_lag >= 3 * int(lane.peak_mag[n - 1])
        segment_met = ratio_met and magnitude_met
        if n == 0:
            lane.stable = 0
        else:
            previous = int(lane.coarse_lag[n - 1])
            # The peak may move between the two streams' main paths, anywhere
            # that the two label windows reach.
            near = (lag - previous) % SEGMENT in (0, 1, SEGMENT - 1)
            if config.two:
                near = near or self.in_window(lag, previous + d) or self.in_window(lag, previous - d)
            lane.stable = min(lane.stable + 1, 15) if near and segment_met else 0
        segment_ok = peak > 0 and segment_met
        arming_ok = searching and n >= 3 and lane.stable >= config.arm_segments and segment_ok
        # After the disarm rule the lost preamble's sums still stand above the
        # noise while they decay, so the lane rearms only on a growing peak.
        if lane.lost_preamble and not lane.armed:
            arming_ok = arming_ok and peak >= int(lane.coarse_peak[n - 1])
        self.trace("segment %d lane %d: coarse lag %d peak %d magnitude %d total %d stable %d ratio %s "
                   "magnitude %s" % (n, index, lag, peak, int(lane.peak_mag[n]), total, lane.stable,
                                     "met" if ratio_met else "not met",
                                     "met" if magnitude_met else "not met"))

        if lane.armed:
            lane.highest = max(lane.highest, peak)
            lane.failures = 0 if arming_ok else lane.failures + 1
            # The STF has ended when the magnitude at the coarse lag falls below
            # a quarter of the sums' estimate of it. The leaky sums take several
            # segments to fall, so the lane's marker tests stop at once. The
            # magnitude is also taken at the previous segment's coarse lag,
            # because with two streams the coarse lag can move to the stream
            # whose STF ends later, and the highest peak before this segment
            # gives a limit that does not fall with the sums.
            limit = lane.floor_highest >> (config.leak_shift + 2)
            if int(lane.peak_mag[n]) << (config.leak_shift + 2) < peak \
                    or min(int(lane.peak_mag[n]), same_lag) < limit:
                lane.faded = True
            # A coarse peak outside every window is a new and stronger
            # preamble, and the lane's own STF has ended.
            if not any(self.in_window(lag, state.start + self.config.window // 4)
                       for state in lane.streams.values()):
                lane.faded = True
            if lane.failures >= max(1, config.arm_segments) or 2 * peak < lane.highest or lane.faded:
                lane.pending = ("disarm",)
                self.trace("segment %d lane %d disarms" % (n, index))
            return
        if not arming_ok:
            return

        previous = int(lane.coarse_lag[n - 1])
        positions = {0: previous}
        if config.two:
            # the highest sum in the window that stream 1 would search with
            # stream 0 at P, and in the one that stream 0 would search with
            # stream 1 at P
            later = self.window_peak(lane, n, previous, d)
            earlier = self.window_peak(lane, n, previous, -d)
            if later >= earlier:
                positions = {0: previous, 1: (previous + d) % SEGMENT}
            else:
                positions = {0: (previous - d) % SEGMENT, 1: previous}
            self.trace("segment %d lane %d: window peaks around P+d %d, around P-d %d" % (n, index, later, earlier))
        shift = self.operand_shift(peak)
        windows = {}
        for stream, position in positions.items():
            start = (position - config.window // 4) % SEGMENT
            windows[stream] = (start, (start + config.window - 1) % SEGMENT)
        lane.pending = ("arm", windows, shift, peak)
        lane.lost_preamble = False
        if self.on_arm is not None:
            self.on_arm((index, n))
        self.trace("segment %d lane %d arms: P %d positions %s windows %s operand shift %d"
                   % (n, index, previous, positions, windows, shift))

    def operand_shift(self, peak):
        """Shift that leaves the magnitude estimate of a coarse peak with 8 bits."""
        estimate = peak >> self.config.leak_shift
        return max(0, leading_one(estimate) - 7 + self.config.operand_margin)

    def in_window(self, lag, position):
        """Whether lag lies in the window of a stream placed at position."""
        return (lag - position + self.config.window // 4) % SEGMENT < self.config.window

    def window_peak(self, lane, n, previous, distance):
        """Highest sum of segment n over the window of a stream placed at previous + distance.

        Only lags on the same side of previous + 64 as that position count, so
        that the two windows compared share no lag when distance lies near 64.
        """
        position = previous + distance
        start = position - self.config.window // 4
        side = (distance % SEGMENT) >> 6
        best = 0
        for j in range(self.config.window):
            lag = (start + j) % SEGMENT
            offset = (lag - previous) % SEGMENT
            if offset != SEGMENT // 2 and offset >> 6 == side:
                best = max(best, int(lane.sums[n, lag]))
        return best

    def apply(self, index, lane, n):
        """The decision of the segment before n takes effect at the end of segment n."""
        if lane.pending[0] == "disarm":
            self.disarm(lane)
            lane.lost_preamble = True
            self.trace("segment %d lane %d disarmed" % (n, index))
            return
        _, windows, shift, peak = lane.pending
        lane.pending = None
        lane.armed = True
        lane.failures = 0
        lane.highest = peak
        lane.shift = shift
        lane.streams = {stream: StreamState(start=start, end=end)
                        for stream, (start, end) in windows.items()}
        self.trace("segment %d lane %d armed" % (n, index))

    # report

    def report(self, lanes, marker, origin):
        """Pass selection, offset and packet of one marker. False when no lane had a pass."""
        config = self.config
        marker_lane, marker_stream, t_m = marker
        limit = (t_m - 256 - config.shift_of(marker_stream)) & TIME_MASK
        self.trace("t=%d marker: lane %d stream %d, T %d" % (t_m, marker_lane, marker_stream, limit))
        lane_sums = []
        used = []
        taken_tags = {}
        for index, lane in enumerate(lanes):
            totals = [[0, 0], [0, 0], [0, 0]]
            taken = False
            if lane.armed:
                for stream in config.streams():
                    state = lane.streams[stream]
                    done = [p for p in state.passes if ((t_m - p.tag) & TIME_MASK) >= PASS_DONE]
                    kept = done[-4:]
                    chosen = None
                    for candidate in reversed(kept):
                        if ((limit - (candidate.tag & TIME_MASK)) & TIME_MASK) < 1 << 15:
                            chosen = candidate
                            break
                    self.trace("lane %d stream %d: kept tags %s, taken %s"
                               % (index, stream, [p.tag & TIME_MASK for p in kept],
                                  None if chosen is None else chosen.tag & TIME_MASK))
                    if chosen is None:
                        continue
                    taken = True
                    taken_tags[(index, stream)] = chosen.tag
                    for j in range(3):
                        totals[j][0] += chosen.sums[j][0]
                        totals[j][1] += chosen.sums[j][1]
            for pair in totals:
                if config.operand_rounding and not (fits(pair[0], 32) and fits(pair[1], 32)):
                    raise AssertionError("lane sum overflow")
            lane_sums.append(totals)
            used.append(taken)
            self.trace("lane %d sums L1 %s L2 %s L3 %s used %d"
                       % (index, tuple(totals[0]), tuple(totals[1]), tuple(totals[2]), taken))
        if not any(used):
            self.trace("t=%d no lane had a pass: no packet" % t_m)
            return False

        channel_valid = [used[0] or used[1], used[2] or used[3]]
        turns = []
        for channel in range(2):
            if not channel_valid[channel]:
                turns.append(None)
                continue
            sums = [(lane_sums[2 * channel][j][0] + lane_sums[2 * channel + 1][j][0],
                     lane_sums[2 * channel][j][1] + lane_sums[2 * channel + 1][j][1])
                    for j in range(3)]
            turns.append(self.channel_turn(channel, sums))

        offset, offset_ppm = self.fit(turns)
        timing = {}
        for index, lane in enumerate(lanes):
            for stream in (0, 1):
                state = lane.streams.get(stream) if lane.armed else None
                valid = state is not None and state.valid and stream in config.streams()
                timing[(index, stream)] = (state.timing if valid else 0, valid)

        packet = {
            "offset": offset,
            "offset_valid": int(any(channel_valid)),
            "channel_valid": int(channel_valid[0]) | int(channel_valid[1]) << 1,
            "lanes_used": sum(int(u) << c for c, u in enumerate(used)),
            "marker_lane": marker_lane,
            "marker_stream": marker_stream,
            "marker_time": t_m & TIME_MASK,
            "sequence": self.sequence & 255,
            "timing": timing,
            "offset_ppm": offset_ppm,
            "marker_line": origin + t_m // 2,
            "taken": taken_tags,
            "origin_line": origin,
            "marker_sample": 2 * origin + t_m,
        }
        packet["beat0"], packet["beat1"] = result_beats(packet)
        packet["dropped"] = self.result_stream(packet["marker_line"])
        packet["port_sequence"] = self.handed & 255
        self.handed += not packet["dropped"]
        if not packet["dropped"]:
            self.last_handed = packet
        self.trace("packet: beat 0 %016x beat 1 %016x offset %.4f ppm%s"
                   % (packet["beat0"], packet["beat1"], offset_ppm,
                      ", dropped" if packet["dropped"] else ""))
        self.sequence += 1
        self.packets.append(packet)
        return True

    def status_registers(self):
        """LAST_OFFSET and LAST_MARKER after the packets run so far."""
        # Release 1.1 adds LAST_MARKER and puts SEQUENCE in bits 31:24 of
        # LAST_OFFSET, where release 1.0 had OFFSET_VALID in bit 24.
        packet = self.last_handed
        if packet is None:
            return {"last_offset": 0, "last_marker": 0}
        sequence = packet["port_sequence"]
        return {
            "last_offset": (packet["offset"] & 0xFFFFFF) | sequence << 24,
            "last_marker": packet["marker_time"] | packet["marker_lane"] << 16
            | packet["marker_stream"] << 18 | sequence << 24,
        }

    def result_stream(self, marker_line):
        """Hands a result over, and says whether it was dropped.

        ready_low is None or a pair of lines (low, high), and res_tready is low
        from line low to line high. A result that comes while the previous
        packet still waits is dropped.
        """
        handed = marker_line + math.ceil(REPORT_CYCLES * BEATS_PER_CORE_CYCLE)
        if self.busy_until is not None and handed < self.busy_until:
            return True
        low, high = self.ready_low if self.ready_low else (None, None)
        if low is not None and low <= handed < high:
            self.busy_until = high + 2
        else:
            self.busy_until = handed + 2
        return False

    def channel_turn(self, channel, sums):
        """Unwrapped U of one channel, or its float equivalent."""
        if not self.config.fixed_angles:
            angles = [math.atan2(y, x) * 32768 / math.pi for x, y in sums]
            t1, t2, t3 = angles
            t2u = t2 + 65536 * math.floor((2 * t1 - t2 + 32768) / 65536)
            t3u = t3 + 65536 * math.floor((3 * t1 - t3 + 32768) / 65536)
            return t1 + 2 * t2u + 3 * t3u
        angles = []
        for separation, (x, y) in enumerate(sums, start=1):
            if not (fits(x, 34) and fits(y, 34)):
                raise AssertionError("channel sum overflow")
            nx, ny = normalize(x, y)
            z = cordic_angle(nx, ny)
            angles.append(z)
            self.trace("channel %d P%d sum (%d, %d) normalized (%d, %d) angle %d"
                       % (channel, separation, x, y, nx, ny, z))
        t2u, t3u, turn = unwrap_and_combine(*angles)
        if not fits(turn, 21):
            raise AssertionError("U out of range")
        self.trace("channel %d t2u %d t3u %d U %d" % (channel, t2u, t3u, turn))
        return turn

    def fit(self, turns):
        config = self.config
        valid = [c for c in range(2) if turns[c] is not None]
        if not valid:
            return 0, 0.0
        if not config.fixed_angles:
            k = [2 * math.pi * f * 1e9 * SEGMENT_SECONDS * 1e-6 for f in self.carriers_ghz]
            unit = math.pi / 32768
            numerator = sum(k[c] * turns[c] * unit / 14 for c in valid)
            return 0, numerator / sum(k[c] ** 2 for c in valid)
        if len(valid) == 2:
            product = config.weight_both[0] * turns[0] + config.weight_both[1] * turns[1]
        else:
            product = config.weight_one[valid[0]] * turns[valid[0]]
        offset = saturate(product >> 16, 24)
        return offset, offset / 1024.0

    carriers_ghz = (60.48, 62.64)


def result_beats(packet):
    beat0 = (packet["offset"] & 0xFFFFFF) \
        | packet["offset_valid"] << 24 \
        | packet["channel_valid"] << 25 \
        | packet["lanes_used"] << 27 \
        | packet["marker_lane"] << 32 \
        | packet["marker_stream"] << 34 \
        | packet["marker_time"] << 40 \
        | packet["sequence"] << 56
    beat1 = 0
    for (lane, stream), (lag, valid) in packet["timing"].items():
        beat1 |= (lag | int(valid) << 7) << (16 * lane + 8 * stream)
    return beat0, beat1


def read_expected(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            if "=" in line:
                key, value = line.split("=", 1)
                values[key.strip()] = value.strip()
    return values


def config_from_expected(values, window):
    config = Config(window=int(values.get("window", window)))
    names = {
        "leak_shift": "leak_shift", "arm_segments": "arm_segments", "arm_ratio": "arm_ratio",
        "marker_own": "marker_own", "marker_coarse": "marker_coarse",
        "streams_shift0": "shift0", "streams_shift1": "shift1", "streams_two": "two",
        "holdoff": "holdoff",
    }
    for key, attribute in names.items():
        if key in values:
            setattr(config, attribute, int(values[key]))
    if "weight_both_w0" in values:
        config.weight_both = (int(values["weight_both_w0"]), int(values["weight_both_w1"]))
        config.weight_one = (int(values["weight_one_w0"]), int(values["weight_one_w1"]))
    return config


def disturbances_from_expected(values):
    found = []
    count = int(values.get("disturbances", 0))
    for index in range(count):
        prefix = "disturbance%d." % index
        config = None
        if values[prefix + "kind"] == "configure":
            registers = {key[len(prefix):]: value for key, value in values.items()
                         if key.startswith(prefix)}
            config = config_from_expected(registers, int(values.get("window", Config.window)))
        found.append((values[prefix + "kind"], int(values[prefix + "beat"]),
                      int(values[prefix + "length"]), config))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("samples", nargs="?", help="case sample file (.smp)")
    parser.add_argument("--expected", help="case result file (.exp) for registers and disturbances")
    parser.add_argument("--window", type=int, default=Config.window)
    parser.add_argument("--trace", action="store_true", help="print intermediate values")
    parser.add_argument("--dump-lane", type=int, help="print every sample of one lane's correlator")
    parser.add_argument("--study", nargs="*", help="run the loss studies, or the named ones")
    args = parser.parse_args()

    if args.study is not None:
        import study
        study.main(args.study)
        return 0
    if not args.samples:
        parser.error("a sample file or --study is needed")

    with open(args.samples) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    i, q = unpack_beats(lines)
    values = read_expected(args.expected) if args.expected else {}
    config = config_from_expected(values, args.window)
    model = Model(config, trace=args.trace)
    model.dump_lane = args.dump_lane
    if "ready_low_line" in values:
        model.ready_low = (int(values["ready_low_line"]), int(values["ready_high_line"]))
    if "carrier0_ghz" in values:
        model.carriers_ghz = (float(values["carrier0_ghz"]), float(values["carrier1_ghz"]))
    packets = model.run(i, q, disturbances_from_expected(values))
    failures = 0
    for index, packet in enumerate(packets):
        print("packet %d: beat 0 %016x beat 1 %016x offset %.4f ppm marker line %d%s"
              % (index, packet["beat0"], packet["beat1"], packet["offset_ppm"], packet["marker_line"],
                 ", dropped" if packet["dropped"] else ""))
        prefix = "packet%d." % index
        if prefix + "beat0" in values:
            same = (int(values[prefix + "beat0"], 16) == packet["beat0"]
                    and int(values[prefix + "beat1"], 16) == packet["beat1"]
                    and int(values.get(prefix + "dropped", 0)) == packet["dropped"])
            print("  matches the expected file" if same else "  DIFFERS from the expected file")
            failures += not same
    if values and int(values.get("packets", 0)) != len(packets):
        print("expected %s packets, model gives %d" % (values.get("packets"), len(packets)))
        failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
