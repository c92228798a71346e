#!/usr/bin/env python3
"""Writes the top-level test cases into tests/cases/ from the model."""

import argparse
import math
import os
import sys
from dataclasses import dataclass, field, replace

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from preamble import (CEF_START, DEFAULT_CARRIERS_GHZ, PREAMBLE_SAMPLES, SEGMENT,  # noqa: E402
                      STF_SEGMENTS, Scene, offset_weights, pack_beats, path_delay)
from sync_model import ARBITRATION_CYCLES, LATEST_MARKER, Config, Model  # noqa: E402

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

CASE_CONFIG = Config()

# Scene level 24 over complex noise of sigma 2 per part
NOISE_SIGMA_2_DB = 20.0 * math.log10(24.0 / (2.0 * math.sqrt(2.0)))


@dataclass
class Packet:
    line: int
    streams: list
    data_lines: int = 300
    channel_gain_db: tuple = (0.0, 0.0)
    lost_after: int = None
    delays: tuple = (0, 0)
    taps: int = 3
    cef: bool = True
    offset_ppm: float = None
    # samples by which the packet starts before the odd sample of its line
    early: int = 0


@dataclass
class Case:
    name: str
    lines: int
    packets: list
    config: Config = field(default_factory=lambda: CASE_CONFIG)
    offset_ppm: float = 20.0
    snr_db: float = 5.0
    carriers_ghz: tuple = DEFAULT_CARRIERS_GHZ
    disturbances: list = field(default_factory=list)
    ready_low: tuple = None
    seed: int = 1
    # the case's property, a function of the packets and the scene that gives
    # the reason why it fails, or None
    check: object = None
    level: float = 24.0
    # steps of the front end's gain, as (sample, gain in dB)
    gain_steps: list = field(default_factory=list)


def build(case):
    rng = np.random.default_rng(case.seed)
    scene = Scene(2 * case.lines, rng, level=case.level, carriers_ghz=case.carriers_ghz)
    for packet in case.packets:
        data = min(2 * packet.data_lines, 2 * case.lines - 2 * packet.line - PREAMBLE_SAMPLES)
        scene.add_packet(2 * packet.line + 1 - packet.early, packet.streams, data, packet.channel_gain_db,
                         taps=packet.taps, lost_after=packet.lost_after, delays=packet.delays, cef=packet.cef,
                         offset_ppm=packet.offset_ppm)
    i, q = scene.finish(case.offset_ppm, case.snr_db, case.gain_steps)
    return scene, i, q


def run_model(case, i, q, slips=None, moved=None, trace=False, spreads=None):
    """Packets of a case. moved is (index, beat change, length change) of one disturbance.

    The cycles between the first marker and the winner at the sequencer are
    added to spreads.
    """
    slips = slips or {}
    model = Model(replace(case.config, **slips), trace=trace)
    model.carriers_ghz = case.carriers_ghz
    model.ready_low = case.ready_low
    disturbances = []
    for index, disturbance in enumerate(case.disturbances):
        config = disturbance.get("config")
        if config is not None:
            config = replace(config, **slips)
        beat = disturbance["beat"]
        length = disturbance["length"]
        if moved is not None and moved[0] == index:
            beat += moved[1]
            length += moved[2]
        disturbances.append((disturbance["kind"], beat, length, config))
    packets = model.run(i, q, disturbances)
    if spreads is not None:
        spreads += model.spreads
    return packets


def outcome(packets):
    return [(p["beat0"], p["beat1"], p["dropped"]) for p in packets]


def placed(packets):
    """The packets with lane times and timing lags taken back to the sample count of the case.

    Moving a restart moves lane time 0, so this is what must not change when a
    disturbance moves.
    """
    found = []
    for p in packets:
        origin = 2 * p["origin_line"]
        timing = tuple(sorted((key, (lag + origin) % SEGMENT if valid else None)
                              for key, (lag, valid) in p["timing"].items()))
        found.append((p["marker_sample"], p["offset"], p["offset_valid"], p["channel_valid"],
                      p["lanes_used"], p["marker_lane"], p["marker_stream"], p["sequence"],
                      p["dropped"], timing))
    return found


def moves(disturbance):
    """Changes of beat and length that the RTL's synchronizers and flushes may make."""
    found = [(-4, 0), (4, 0)]
    if disturbance["kind"] in ("smp_reset", "core_reset"):
        found += [(0, -4), (0, 4)]
    return found


def true_values(case, scene, packet_index, origin_line):
    """Latency reference and true timings of one packet, in the lane time of origin_line."""
    record = scene.packets[packet_index]
    cef = record["start"] + CEF_START
    values = {
        "stf_last_beat": (cef - 1) // 2,
        "cef_start_lane_time": (cef - 2 * origin_line) & 0xFFFF,
    }
    for lane in range(4):
        for stream, spec in enumerate(record["streams"]):
            if spec is None:
                continue
            values["true_timing_lane%d_stream%d" % (lane, stream)] = \
                (cef - 1 + spec[0] + path_delay(record, lane, stream) - 2 * origin_line) % SEGMENT
    return values


def true_offset(case, scene, index):
    """Carrier offset of one preamble, in ppm."""
    own = scene.packets[index].get("offset_ppm")
    return case.offset_ppm if own is None else own


def nearest_packet(scene, marker_line):
    best = 0
    for index, record in enumerate(scene.packets):
        if record["start"] // 2 <= marker_line + 200:
            best = index
    return best


def write_case(case, directory, check_slip=True):
    """Write NAME.smp and NAME.exp.

    NAME.smp has one line per sample beat, the 32 hex digits of smp_tdata with
    lane 3 first. NAME.exp has one "key = value" line per field: the registers,
    the disturbances, the expected packets in order and the true values behind
    them. Line 0 is lag pair 0, so smp_tvalid is low before it, and the
    registers are written and ENABLE is set before it. A packet's lane time 0 is
    the even sample of its lane_time_origin_line. A gap is one idle cycle before
    line beat. An smp_reset holds smp_rst_n low while lines beat to beat +
    length - 1 are presented, and they are lost, together with the beats
    before it that are still in flight and the two lines presented after it
    rises. A core_reset holds core_rst_n
    low for length core cycles from the cycle in which line beat is presented.
    A configure holds smp_tvalid low before line beat while ENABLE is cleared,
    the listed registers are written and ENABLE is set again. A register_reset
    holds smp_tvalid low before line beat while presetn is pulsed and ENABLE is
    set again with the fast clocks held in test mode. Every register
    field is listed, and registers_changed names those that differ from their
    reset values.

    With ready_low_line and ready_high_line, res_tready is held low from the
    cycle in which the first of these lines is presented to the cycle in which
    the second one is, and high otherwise. A packet with dropped = 1 is a
    result that the block drops. The SEQUENCE of beat0 numbers every result
    since the core reset, dropped ones too, and the port_sequence of a packet
    that is sent is the value that the port shows.

    The hold-off end is moved by 128 samples either way, and the case is
    refused if any packet changes, so that the result does not rest on the
    model's estimate of the report time. Each disturbance is moved by 4 beats
    either way, and each reset is made 4 beats or cycles longer and shorter,
    and the case is refused if any packet changes other than by the move of
    lane time 0, so that the result does not rest on the beats that the RTL's
    synchronizers and flushes lose.
    """
    scene, i, q = build(case)
    model_spreads = []
    packets = run_model(case, i, q, spreads=model_spreads)
    if case.check is not None:
        reason = case.check(case, scene, packets)
        if reason:
            raise SystemExit("%s: %s" % (case.name, reason))
    if max(model_spreads, default=0) > ARBITRATION_CYCLES:
        raise SystemExit("%s: markers %.1f cycles apart" % (case.name, max(model_spreads)))
    if check_slip:
        for slips in ({"holdoff_slip": -128}, {"holdoff_slip": 128}):
            if outcome(run_model(case, i, q, slips)) != outcome(packets):
                raise SystemExit("%s: result depends on %s" % (case.name, slips))
        for index, disturbance in enumerate(case.disturbances):
            for beat, length in moves(disturbance):
                if placed(run_model(case, i, q, moved=(index, beat, length))) != placed(packets):
                    raise SystemExit("%s: result depends on moving %s by %+d beats, length %+d"
                                     % (case.name, disturbance["kind"], beat, length))

    lines = pack_beats(i, q)
    with open(os.path.join(directory, case.name + ".smp"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    out = ["case = %s" % case.name, "lines = %d" % case.lines, "seed = %d" % case.seed,
           "window = %d" % case.config.window]
    for key, value in case.config.registers().items():
        out.append("%s = %d" % (key, value))
    out.append("registers_changed = %s" % (",".join(case.config.changed_registers()) or "none"))
    out += ["carrier0_ghz = %.2f" % case.carriers_ghz[0],
            "carrier1_ghz = %.2f" % case.carriers_ghz[1],
            "true_offset_ppm = %.3f" % case.offset_ppm,
            "snr_db = %.1f" % case.snr_db,
            "preambles = %d" % len(case.packets)]
    if case.gain_steps:
        out.append("gain_steps = %d" % len(case.gain_steps))
        for index, (sample, gain_db) in enumerate(case.gain_steps):
            out += ["gain_step%d.sample = %d" % (index, sample),
                    "gain_step%d.gain_db = %.2f" % (index, gain_db)]
    for index, packet in enumerate(case.packets):
        prefix = "preamble%d." % index
        out.append(prefix + "start_line = %d" % (scene.packets[index]["start"] // 2))
        if packet.offset_ppm is not None:
            out.append(prefix + "offset_ppm = %.3f" % true_offset(case, scene, index))
        if not packet.cef:
            out.append(prefix + "cef = 0")
        for stream, spec in enumerate(packet.streams):
            if spec is not None:
                out.append(prefix + "stream%d_shift = %d" % (stream, spec[0]))
                out.append(prefix + "stream%d_power_db = %.1f" % (stream, spec[1]))
                if len(packet.delays) == 4:
                    for lane, pair in enumerate(packet.delays):
                        out.append(prefix + "lane%d_stream%d_delay = %d" % (lane, stream, pair[stream]))
                elif packet.delays[stream]:
                    out.append(prefix + "stream%d_delay = %d" % (stream, packet.delays[stream]))
        out.append(prefix + "channel1_gain_db = %.1f" % packet.channel_gain_db[1])
        if packet.offset_ppm is not None:
            out.append(prefix + "offset_ppm = %.3f" % packet.offset_ppm)
    out.append("disturbances = %d" % len(case.disturbances))
    for index, disturbance in enumerate(case.disturbances):
        prefix = "disturbance%d." % index
        for key in ("kind", "beat", "length"):
            out.append(prefix + "%s = %s" % (key, disturbance[key]))
        restarts = [p["origin_line"] for p in packets if p["origin_line"] > disturbance["beat"]]
        if restarts:
            out.append(prefix + "restart_line = %d" % min(restarts))
        if "config" in disturbance:
            for key, value in disturbance["config"].registers().items():
                out.append(prefix + "%s = %d" % (key, value))
            out.append(prefix + "registers_changed = %s"
                       % (",".join(disturbance["config"].changed_registers()) or "none"))
    if case.ready_low:
        out += ["ready_low_line = %d" % case.ready_low[0],
                "ready_high_line = %d" % case.ready_low[1],
                "dropped = %d" % sum(p["dropped"] for p in packets),
                "results = %d" % sum(not p["dropped"] for p in packets)]
    out.append("packets = %d" % len(packets))
    summary = []
    for index, packet in enumerate(packets):
        prefix = "packet%d." % index
        origin = packet["origin_line"]
        source = nearest_packet(scene, packet["marker_line"])
        out += [prefix + "beat0 = %016x" % packet["beat0"],
                prefix + "beat1 = %016x" % packet["beat1"],
                prefix + "offset = %d" % packet["offset"],
                prefix + "offset_valid = %d" % packet["offset_valid"],
                prefix + "channel_valid = %d" % packet["channel_valid"],
                prefix + "lanes_used = %d" % packet["lanes_used"],
                prefix + "marker_lane = %d" % packet["marker_lane"],
                prefix + "marker_stream = %d" % packet["marker_stream"],
                prefix + "marker_time = %d" % packet["marker_time"],
                prefix + "sequence = %d" % packet["sequence"]]
        if case.ready_low:
            out.append(prefix + "dropped = %d" % packet["dropped"])
            if not packet["dropped"]:
                out.append(prefix + "port_sequence = %d" % packet["port_sequence"])
        for (lane, stream), (lag, valid) in sorted(packet["timing"].items()):
            out.append(prefix + "timing_lane%d_stream%d = %d" % (lane, stream, lag))
            out.append(prefix + "timing_valid_lane%d_stream%d = %d" % (lane, stream, int(valid)))
        out += [prefix + "offset_ppm = %.4f" % packet["offset_ppm"],
                prefix + "lane_time_origin_line = %d" % origin,
                prefix + "marker_line = %d" % packet["marker_line"],
                prefix + "preamble = %d" % source]
        truth = true_values(case, scene, source, origin)
        for key, value in truth.items():
            out.append(prefix + "%s = %d" % (key, value))
        error = packet["offset_ppm"] - true_offset(case, scene, source) if packet["offset_valid"] else float("nan")
        if packet["offset_valid"]:
            out.append(prefix + "offset_error_ppm = %.4f" % error)
        summary.append((index, max(model_spreads), packet["offset_ppm"], error,
                        (packet["marker_time"] - truth["cef_start_lane_time"] + 0x8000) % 0x10000 - 0x8000,
                        packet["marker_stream"], packet["lanes_used"], packet["dropped"]))
    with open(os.path.join(directory, case.name + ".exp"), "w") as handle:
        handle.write("\n".join(out) + "\n")
    return summary


def offsets_right(case, scene, packets):
    """Every packet has a valid offset within 1 ppm of its preamble's."""
    for index, packet in enumerate(packets):
        truth = true_offset(case, scene, nearest_packet(scene, packet["marker_line"]))
        if not packet["offset_valid"] or abs(packet["offset_ppm"] - truth) > 1.0:
            return "packet %d has %.2f ppm where %.2f ppm was sent" % (index, packet["offset_ppm"], truth)
    return None


def timings_right(scene, packets):
    """Every lane reports each stream that was sent at its own main path."""
    for index, packet in enumerate(packets):
        source = nearest_packet(scene, packet["marker_line"])
        truth = true_values(None, scene, source, packet["origin_line"])
        for (lane, stream), (lag, valid) in sorted(packet["timing"].items()):
            key = "true_timing_lane%d_stream%d" % (lane, stream)
            if key in truth and (not valid or lag != truth[key]):
                return "packet %d lane %d stream %d at lag %d, sent at %d" % (index, lane, stream, lag, truth[key])
    return None


def markers_in_time(scene, packets):
    """No marker lies after C + 165 of the preamble nearest before it."""
    for index, packet in enumerate(packets):
        record = scene.packets[nearest_packet(scene, packet["marker_line"])]
        late = packet["marker_sample"] - (record["start"] + CEF_START)
        if late > LATEST_MARKER:
            return "packet %d marked at C%+d" % (index, late)
    return None


def every_lane_used(packets):
    """Every packet uses all four lanes."""
    partial = [index for index, packet in enumerate(packets) if packet["lanes_used"] != 0xF]
    return "packets %s do not use every lane" % partial if partial else None


def whole_preambles_marked(case, scene, packets):
    """One packet for each preamble with a CEF, marked at that CEF, in order, each within 1 ppm."""
    whole = [index for index, packet in enumerate(case.packets) if packet.cef and packet.lost_after is None]
    if len(packets) != len(whole):
        return "%d packets for %d whole preambles" % (len(packets), len(whole))
    for index, (packet, source) in enumerate(zip(packets, whole)):
        record = scene.packets[source]
        late = packet["marker_sample"] - (record["start"] + CEF_START)
        if not -SEGMENT - 1 <= late <= LATEST_MARKER:
            return "packet %d marked at C%+d of preamble %d" % (index, late, source)
        truth = true_offset(case, scene, source)
        if not packet["offset_valid"] or abs(packet["offset_ppm"] - truth) > 1.0:
            return "packet %d has %.2f ppm where %.2f ppm was sent" % (index, packet["offset_ppm"], truth)
    return None


def marked_from(case, scene, packets, first):
    """Each preamble from index first on has its own packet, marked at its CEF, within 1 ppm, with every lane."""
    for source in range(first, len(case.packets)):
        record = scene.packets[source]
        found = [packet for packet in packets if nearest_packet(scene, packet["marker_line"]) == source]
        if len(found) != 1:
            return "%d packets for preamble %d" % (len(found), source)
        late = found[0]["marker_sample"] - (record["start"] + CEF_START)
        if not -SEGMENT - 1 <= late <= LATEST_MARKER:
            return "preamble %d marked at C%+d" % (source, late)
        truth = true_offset(case, scene, source)
        if not found[0]["offset_valid"] or abs(found[0]["offset_ppm"] - truth) > 1.0:
            return "preamble %d has %.2f ppm where %.2f ppm was sent" % (source, found[0]["offset_ppm"], truth)
        if found[0]["lanes_used"] != 0xF:
            return "preamble %d uses lanes %x" % (source, found[0]["lanes_used"])
    return None


def restarted_without_packet(case, scene, packets):
    """No packet is marked after the case's restart."""
    restart = case.disturbances[0]["beat"]
    late = [p["marker_line"] for p in packets if p["marker_line"] >= restart]
    return "packets marked at lines %s, after the restart" % late if late else None


def mid_segment_line(start, lag_pair):
    """First line at or after start whose lag pair (counted from line 0) is lag_pair."""
    return start + (lag_pair - start) % 64


def cases():
    both, one = offset_weights((58.32, 64.80))
    unequal = replace(CASE_CONFIG, weight_both=tuple(both), weight_one=tuple(one))
    stf_line = STF_SEGMENTS * SEGMENT // 2
    found = [
        Case("two_streams_0_96", 2600, [Packet(300, [(0, 0.0), (96, 0.0)], 500)], seed=11),
        # The strong stream's coarse peak lies at lag 126, on the last beat of
        # its segment, where the coarse threshold is ready latest. The
        # arbitration test takes that schedule from this case.
        Case("weak_stream0", 2600, [Packet(335, [(0, -10.0), (96, 0.0)], 500)], seed=12),
        # A lone stream at shift 33 marks at C - 96 or C + 160, since its response
        # at C + 32 is 0, and this seed gives C + 160, near the latest marker of a
        # lone stream at any shift.
        Case("late_marker", 2600, [Packet(300, [None, (33, 0.0)], 500)],
             config=replace(CASE_CONFIG, shift1=33), seed=3),
        Case("channels_unequal", 2600,
             [Packet(300, [(0, 0.0), (96, 0.0)], 500, channel_gain_db=(0.0, -10.0))],
             config=unequal, offset_ppm=30.0, snr_db=10.0, carriers_ghz=(58.32, 64.80), seed=14),
        Case("noise_only", 5800, [], seed=15),
        Case("noise_then_preamble", 4400, [Packet(2300, [(0, 0.0), (96, -3.0)], 300)], seed=16),
        Case("single_stream", 2600, [Packet(300, [(0, 0.0), None], 500)], seed=21),
    ]

    # A preamble cut before the middle of its STF, then a whole one. After a gap
    # or a sample-domain reset the cut preamble still gets a packet. After a
    # core-domain reset its marker finds no pass and gives no packet, but
    # hold-off runs all the same. The shorter hold-off lets the second
    # preamble through in every case.
    # The core-domain reset falls at lag pair 52, so the first word after it
    # comes half a segment away from the lag pair at which run rises.
    disturbed = {"gap_mid_preamble": ("gap", 1, 20, 17), "reset_smp_mid": ("smp_reset", 20, 20, 19),
                 "reset_core_mid": ("core_reset", 20, 52, 25)}
    for name, (kind, length, pair, seed) in disturbed.items():
        first = 200
        cut = mid_segment_line(first + stf_line // 2 - 64, pair)
        second = first + PREAMBLE_SAMPLES // 2 + 900
        disturbance = {"kind": kind, "beat": cut, "length": length}
        found.append(Case(name, second + PREAMBLE_SAMPLES // 2 + 400,
                          [Packet(first, [(0, 0.0), (96, -3.0)], 900),
                           Packet(second, [(0, 0.0), (96, -3.0)], 400)],
                          config=replace(CASE_CONFIG, holdoff=1536),
                          disturbances=[disturbance], seed=seed))

    # A shift of 64 between two streams puts P + d and P - d on one lag, so the
    # 64 of the sweep is a lone stream 0 with that shift.
    sweep = []
    changes = []
    line = 100
    for shift in (0, 32, 64, 96):
        if shift in (0, 64):
            streams = [(shift, 0.0), None]
            config = replace(CASE_CONFIG, two=0, shift0=shift)
        else:
            streams = [(0, 0.0), (shift, 0.0)]
            config = replace(CASE_CONFIG, shift1=shift)
        if shift == 0:
            first_config = config
        else:
            changes.append({"kind": "configure", "beat": line - 96, "length": 0, "config": config})
        sweep.append(Packet(line, streams, 150))
        line += PREAMBLE_SAMPLES // 2 + 150 + 160
    found.append(Case("shifts_sweep", line, sweep, config=first_config, disturbances=changes, seed=22))

    workload = []
    line = 150
    for index in range(3):
        workload.append(Packet(line, [(0, 0.0), (96, -3.0)], 900))
        line += PREAMBLE_SAMPLES // 2 + 900
    found.append(Case("workload", line + 100, workload,
                      config=replace(CASE_CONFIG, holdoff=1536), seed=23))

    # The first packet waits on res_tready low while the second preamble's
    # result comes and is dropped. The third follows once the first is sent.
    spacing = PREAMBLE_SAMPLES // 2 + 3500
    starts = [200 + index * spacing for index in range(3)]
    found.append(Case("drop_rule", starts[-1] + PREAMBLE_SAMPLES // 2 + 400,
                      [Packet(start, [(0, 0.0), (96, -3.0)], 3500) for start in starts],
                      ready_low=(starts[0], starts[1] + spacing // 2), seed=24))

    # Preambles close together, for the result stream under a changing res_tready.
    # The short hold-off ends inside each preamble's CEF, where no lane arms.
    train = []
    line = 100
    for index in range(8):
        streams = [(0, 0.0), (96, -3.0 * (index % 3))] if index % 2 == 0 else [(0, 0.0), None]
        train.append(Packet(line, streams, 150))
        line += PREAMBLE_SAMPLES // 2 + 200
    found.append(Case("packet_train", line + 100, train, config=replace(CASE_CONFIG, holdoff=512),
                      seed=25))

    # A core-domain reset while the first preamble's packet waits with its first
    # beat, and another while the second one's waits with its second beat. Only
    # the third preamble's packet is sent. Both resets fall at lag pair 52, as in
    # reset_core_mid.
    first = 200
    spacing = PREAMBLE_SAMPLES // 2 + 900
    starts = [first + index * spacing for index in range(3)]
    resets = [{"kind": "core_reset", "beat": mid_segment_line(start + PREAMBLE_SAMPLES // 2 + 200, 52),
               "length": 20} for start in starts[:2]]
    found.append(Case("reset_core_waiting", starts[-1] + PREAMBLE_SAMPLES // 2 + 400,
                      [Packet(start, [(0, 0.0), (96, -3.0)], 900) for start in starts],
                      config=replace(CASE_CONFIG, holdoff=1536), disturbances=resets, seed=26))

    # A lone stream at lag 120, then at 124, with TWO set and a stream distance of
    # 10, so that the empty window of the other label opens a segment. The marker
    # tests there wait for the coarse threshold, which a peak this late in the
    # segment leaves still busy, while that window closes.
    first = 316
    second = 2878
    found.append(Case("early_window", second + PREAMBLE_SAMPLES // 2 + 400,
                      [Packet(first, [(0, 0.0), None], 900), Packet(second, [(0, 0.0), None], 400)],
                      config=replace(CASE_CONFIG, shift1=10, holdoff=1536), seed=257))

    # With LEAK.SHIFT at 4 the sums are still far from settled when a lane arms,
    # so its operand shift is small and the operands of its passes saturate.
    found.append(Case("leak_four", 2600, [Packet(300, [(0, 0.0), (96, -3.0)], 500)],
                      config=replace(CASE_CONFIG, leak_shift=4), seed=48))

    # Markers set by lanes 1 and 3. One channel is 20 dB down in each preamble, and
    # the lower MARKER.OWN lets a lane pass the half-height Gb response at C - 33
    # on its own noise. This seed gives lane 1, then lane 3. MARKER.COARSE is one
    # above its reset value, so that its lowest bit is set.
    first = 150
    second = first + PREAMBLE_SAMPLES // 2 + 900
    found.append(Case("marker_lanes", second + PREAMBLE_SAMPLES // 2 + 400,
                      [Packet(first, [(0, 0.0), (96, 0.0)], 900, channel_gain_db=(0.0, -20.0)),
                       Packet(second, [(0, 0.0), (96, 0.0)], 400, channel_gain_db=(-20.0, 0.0))],
                      config=replace(CASE_CONFIG, marker_own=128, marker_coarse=129, holdoff=1536), seed=603))

    # ARM.RATIO 93 with LEAK.SHIFT 1 puts lane 3's ratio test of one STF segment within
    # 16 of its coarse peak, so the coarse peak's bit 4 decides whether lane 3 arms.
    found.append(Case("ratio_margin", 2600, [Packet(300, [(0, -10.0), (96, 0.0)], 500)],
                      config=replace(CASE_CONFIG, leak_shift=1, arm_ratio=93), seed=41))

    # Stream 0 at shift 120 marks at C + 119, which takes stream 1's pass of
    # C - 374, the oldest of its four kept, because its three newer passes all
    # end after T = C - 257.
    found.append(Case("two_streams_120_6", 2600, [Packet(300, [(120, 0.0), (6, 0.0)], 500)],
                      config=replace(CASE_CONFIG, shift0=120, shift1=6), seed=11))

    # ARM.RATIO 69 puts lane 1's ratio product of segment 14 just 150 above
    # 1024 times its coarse peak, so the test fails only on the remainder that
    # the product's low byte holds. Lane 1 then fails four segments in a row
    # and disarms before the marker.
    found.append(Case("ratio_remainder", 2600,
                      [Packet(300, [(0, -14.0), None], 500, channel_gain_db=(-6.0, 0.0))],
                      config=replace(CASE_CONFIG, two=0, arm_ratio=69), snr_db=20.0, seed=299))

    # A lone stream without multipath whose gain steps down by 3 dB three
    # segments into its STF, as the front end's gain control may do. Lane 0's
    # magnitude test of segment 7 lies 68 below its threshold (4 * 3943
    # against 3 * 5280), so its stability count starts again and it first
    # passes its arming test in segment 11. A pass in segment 8 would take the
    # coarse peak 8358 in place of 7929, which lie either side of 8192, and an
    # operand shift of 5 in place of 4, which moves OFFSET.
    first = 300
    found.append(Case("magnitude_margin", first + PREAMBLE_SAMPLES // 2 + 300,
                      [Packet(first, [(0, 0.0), None], 200, taps=1)],
                      config=replace(CASE_CONFIG, two=0), snr_db=30.0, level=42.0, seed=234,
                      gain_steps=[(2 * first + 1 + 3 * SEGMENT, -3.0)]))

    # Both streams at equal power, stream 0 one sample and stream 1 two samples
    # late, so the paths lie d + 1 apart. Every lane must report each stream at
    # its own peak lag, whichever stream gives the coarse peak, in any seed.
    first = 300
    second = first + 7000
    level_db = 20.0 * math.log10(30.0 / 24.0)
    found.append(Case("path_delays", second + PREAMBLE_SAMPLES // 2 + 400,
                      [Packet(first, [(0, level_db), (96, level_db)], 900, delays=(1, 2)),
                       Packet(second, [(0, level_db), (96, level_db)], 400, delays=(1, 2))],
                      offset_ppm=5.0, snr_db=NOISE_SIGMA_2_DB, seed=28))

    # A preamble whose CEF is lost, with its coarse peak at lag 126, and three
    # segments later one 6 dB stronger at the same lag. The falling peak
    # disarms every lane at the end of segment 22, lane 2 on that test alone,
    # so none takes the second STF for a marker on the first preamble's
    # thresholds.
    first = 319
    second = first + (CEF_START + 3 * SEGMENT) // 2
    found.append(Case("lost_cef", second + PREAMBLE_SAMPLES // 2 + 400,
                      [Packet(first, [(0, 0.0), None], 900, lost_after=CEF_START),
                       Packet(second, [(0, 6.0), None], 400)],
                      config=replace(CASE_CONFIG, two=0), snr_db=15.0, seed=528))

    # A preamble whose CEF is lost, and four segments after its start a second
    # one at the same lag, 6 dB weaker. The first one's sums fall away under the
    # second, and every lane disarms at the end of the segment whose last beat
    # holds the second one's marker at C + 127. Passes are fixed at the marker,
    # so all four are used.
    first = 319
    second = first + 4 * SEGMENT // 2
    found.append(Case("lost_cef_last_beat", second + PREAMBLE_SAMPLES // 2 + 400,
                      [Packet(first, [(0, 0.0), None], 900, lost_after=CEF_START),
                       Packet(second, [(0, -6.0), None], 400)],
                      config=replace(CASE_CONFIG, two=0), snr_db=15.0, seed=66))

    # The same with channel 0 20 dB down. The lost preamble's coarse peak lies
    # on the last beat of its segments, and lanes 2 and 3 must take it into
    # their highest peak, so that they disarm under the second preamble with
    # their passes of the lost one. No lane marks, and no packet is made.
    found.append(Case("lost_cef_channel1", second + PREAMBLE_SAMPLES // 2 + 400,
                      [Packet(first, [(0, 0.0), None], 900, channel_gain_db=(-20.0, 0.0),
                              lost_after=CEF_START),
                       Packet(second, [(0, -6.0), None], 400, channel_gain_db=(-20.0, 0.0))],
                      config=replace(CASE_CONFIG, two=0), snr_db=15.0, seed=19,
                      check=lambda case, scene, packets: "%d packets" % len(packets) if packets else None))

    # The same with the first preamble 6 dB down in channel 0 and the marker at
    # lag 110, eight beats before the last beat of its segment. Lane 0 sets the
    # marker, and every lane disarms at the end of that segment and is used.
    first = 311
    second = first + 4 * SEGMENT // 2
    found.append(Case("lost_cef_other_lane", second + PREAMBLE_SAMPLES // 2 + 400,
                      [Packet(first, [(0, 0.0), None], 900, channel_gain_db=(-6.0, 0.0),
                              lost_after=CEF_START),
                       Packet(second, [(0, -6.0), None], 400)],
                      config=replace(CASE_CONFIG, two=0), snr_db=15.0, seed=66))

    # Every lane disarms on a preamble whose CEF is lost, with no marker pending,
    # and a gap follows before the next preamble. Its marker lies in the middle
    # of a segment, where a disarm still held from the lost preamble would
    # discard the lane's passes.
    first = 300
    cut = first + CEF_START // 2 + 6 * SEGMENT // 2
    second = cut + 3 * SEGMENT // 2 + 32
    found.append(Case("disarm_then_gap", second + PREAMBLE_SAMPLES // 2 + 200,
                      [Packet(first, [(0, 0.0), None], 900, lost_after=CEF_START),
                       Packet(second, [(0, 0.0), None], 200)],
                      config=replace(CASE_CONFIG, two=0), snr_db=15.0, seed=42,
                      disturbances=[{"kind": "gap", "beat": cut, "length": 1}]))

    # A packet, then a gap in its hold-off after the lanes have disarmed there,
    # so the search starts again without the rearm that ends hold-off. The
    # next marker lies in the middle of a segment.
    first = 300
    cut = first + CEF_START // 2 + 8 * SEGMENT // 2
    second = cut + 3 * SEGMENT // 2 + 32
    found.append(Case("holdoff_gap", second + PREAMBLE_SAMPLES // 2 + 200,
                      [Packet(first, [(0, 0.0), None], 300), Packet(second, [(0, 0.0), None], 200)],
                      config=replace(CASE_CONFIG, two=0), snr_db=15.0, seed=42,
                      disturbances=[{"kind": "gap", "beat": cut, "length": 1}]))

    # With ARM.SEGMENTS at 1 the lanes disarm on a lost preamble at the end of
    # segment 22 and arm again on the next one at the end of segment 23. Its
    # marker, at lag 88, must find only passes made since then.
    first = 300
    second = first + (CEF_START + SEGMENT) // 2
    found.append(Case("rearm_after_disarm", second + PREAMBLE_SAMPLES // 2 + 200,
                      [Packet(first, [(0, 0.0), None], 900, lost_after=CEF_START),
                       Packet(second, [(0, 6.0), None], 200)],
                      config=replace(CASE_CONFIG, two=0, arm_segments=1), snr_db=15.0, seed=59))

    # Twelve STF segments of a weak preamble at -16.1 ppm, with no closing
    # block, CEF or data, then noise and a whole preamble 14 dB stronger at
    # +10.2 ppm. The noise lasts one segment and 44 samples in the first pair
    # and two segments and 40 samples in the second, which puts the new
    # preamble 44 and 40 lags from the lost one. Every lane armed on the lost
    # STF must return to the search before the new STF's Gb response at the
    # old lag reaches its marker tests, so each new preamble gets its own
    # packet with its marker on its CEF and its offset, in any seed.
    for arm_segments in (3, 4):
        lost = 300
        found_at = lost + 12 * SEGMENT // 2 + SEGMENT // 2 + 22
        second_lost = found_at + PREAMBLE_SAMPLES // 2 + 4000
        second_found = second_lost + 12 * SEGMENT // 2 + SEGMENT + 20
        found.append(Case("lost_stf_arm%d" % arm_segments, second_found + PREAMBLE_SAMPLES // 2 + 400,
                          [Packet(lost, [(0, -8.0), None], 0, lost_after=12 * SEGMENT, offset_ppm=-16.1),
                           Packet(found_at, [(0, 6.0), None], 900),
                           Packet(second_lost, [(0, -8.0), None], 0, lost_after=12 * SEGMENT, offset_ppm=-16.1),
                           Packet(second_found, [(0, 6.0), None], 400)],
                          config=replace(CASE_CONFIG, two=0, arm_segments=arm_segments),
                          offset_ppm=10.2, snr_db=15.0, seed=47))

    # The preambles of lost_stf_arm3 with channel 0 20 dB down, so that the
    # lost STFs arm only lanes 2 and 3. Each of them must stop its marker
    # tests when the lost STF fades, or its own passes of that STF give a
    # packet at -16.1 ppm before the new preamble's. Both new preambles get
    # their packets within 1 ppm, and no other packet is made.
    lost = 300
    found_at = lost + 12 * SEGMENT // 2 + SEGMENT // 2 + 22
    second_lost = found_at + PREAMBLE_SAMPLES // 2 + 4000
    second_found = second_lost + 12 * SEGMENT // 2 + SEGMENT + 20
    weak = (-20.0, 0.0)
    found.append(Case("lost_stf_channel1", second_found + PREAMBLE_SAMPLES // 2 + 400,
                      [Packet(lost, [(0, -8.0), None], 0, channel_gain_db=weak, lost_after=12 * SEGMENT,
                              offset_ppm=-16.1),
                       Packet(found_at, [(0, 6.0), None], 900, channel_gain_db=weak),
                       Packet(second_lost, [(0, -8.0), None], 0, channel_gain_db=weak, lost_after=12 * SEGMENT,
                              offset_ppm=-16.1),
                       Packet(second_found, [(0, 6.0), None], 400, channel_gain_db=weak)],
                      config=replace(CASE_CONFIG, two=0, arm_segments=3),
                      offset_ppm=10.2, snr_db=15.0, seed=2,
                      check=lambda case, scene, packets: offsets_right(case, scene, packets)
                      or (None if len(packets) == 2 else "%d packets" % len(packets))))

    # The two preambles of lost_cef_last_beat, then a whole one. Each reset
    # alone falls between the marker at line 1727 and its select, while the
    # disarms of lanes 1 to 3 are held. The sample-domain reset leaves the
    # report to finish, and the core-domain reset abandons its packet. The
    # testbench drives presetn itself from the marker line, and the configure
    # gap sets ENABLE again before the last preamble.
    first = 319
    second = first + 4 * SEGMENT // 2
    marker_line = 1727
    resets = {"reset_smp_report": ("smp_reset", 18, 20), "reset_core_report": ("core_reset", 18, 20),
              "reset_apb_report": ("configure", 7 * SEGMENT // 2, 0)}
    for name, (kind, after, length) in resets.items():
        disturbance = {"kind": kind, "beat": marker_line + after, "length": length}
        if kind == "configure":
            disturbance["config"] = replace(CASE_CONFIG, two=0)
        third = marker_line + after + 300
        found.append(Case(name, third + PREAMBLE_SAMPLES // 2 + 200,
                          [Packet(first, [(0, 0.0), None], 900, lost_after=CEF_START),
                           Packet(second, [(0, -6.0), None], 400),
                           Packet(third, [(0, 0.0), None], 100)],
                          config=replace(CASE_CONFIG, two=0), snr_db=15.0, seed=55,
                          disturbances=[disturbance]))

    # A preamble whose CEF is lost, at lag 124, and ten segments later one
    # 7.9 dB stronger at lag 126. While both STFs run, each segment ends on two
    # rising beats, so the last two beats both raise the running maximum.
    # MARKER.COARSE has its low bits set, and lane 3's STF response at lane
    # time 2046 lies 0.7 below its threshold. Lane 0 marks at C + 151.
    first = 370
    second = first + 10 * SEGMENT // 2 + 1
    found.append(Case("stale_threshold", second + PREAMBLE_SAMPLES // 2 + 400,
                      [Packet(first, [(24, 0.0), None], 900, lost_after=CEF_START),
                       Packet(second, [(24, 7.9), None], 400)],
                      config=replace(CASE_CONFIG, two=0, shift0=24, marker_own=64, marker_coarse=98),
                      snr_db=15.0, seed=5403))

    # The same at lag 125 then 127, the second preamble two segments later and
    # 3.7 dB stronger. Lane 3's Gb sample of the -Ga128 response at C - 26
    # lies 7 below its threshold with MARKER.COARSE at 106, and lane 0 marks
    # at C + 102.
    first = 331
    second = first + 2 * SEGMENT // 2 + 1
    found.append(Case("stale_threshold_margin", second + PREAMBLE_SAMPLES // 2 + 400,
                      [Packet(first, [(103, 0.0), None], 900, lost_after=CEF_START),
                       Packet(second, [(103, 3.7), None], 400)],
                      config=replace(CASE_CONFIG, two=0, shift0=103, marker_own=100, marker_coarse=106),
                      snr_db=15.0, seed=2207))

    # Stream 0 at shift 8 and lag 122, and stream 1 7.5 dB down at shift 64,
    # without multipath. Stream 0's coarse peak is the last rise of every
    # segment, in lag pair 61, so the coarse-threshold multiply is still in
    # its first steps at each segment end and finishes on the held peak.
    # Stream 1's full-height response at C - 65 passes its own and shape
    # tests and lies between the floor and the coarse threshold in every
    # lane, so stream 0 marks at C + 135.
    found.append(Case("busy_threshold", 313 + PREAMBLE_SAMPLES // 2 + 400,
                      [Packet(313, [(8, 0.0), (64, -7.5)], 400, taps=1)],
                      config=replace(CASE_CONFIG, shift0=8, shift1=64), snr_db=15.0, seed=1,
                      check=lambda case, scene, packets: None
                      if len(packets) == 1 and packets[0]["marker_stream"] == 0
                      else "stream 1 sets the marker"))

    # One stream without multipath at amplitude 50 in noise of sigma 2 per part,
    # once at 0 ppm and 7,000 beats later at 10 ppm.
    first = 200
    second = first + 7000
    found.append(Case("standard_sequence", second + PREAMBLE_SAMPLES // 2 + 512 + 200,
                      [Packet(first, [(0, 0.0), None], 512, taps=1, offset_ppm=0.0),
                       Packet(second, [(0, 0.0), None], 512, taps=1, offset_ppm=10.0)],
                      config=replace(CASE_CONFIG, two=0), offset_ppm=0.0,
                      snr_db=20.0 * math.log10(50.0 / (2.0 * math.sqrt(2.0))), level=50.0, seed=61))

    # Lane time 0 after a restart in Stopped. The testbench sets ENABLE while
    # smp_tvalid is low and starts the samples up to 2,200 ns later, or resets
    # the core domain just before the gap or the sample-domain reset. One
    # stream, noise before it.
    found.append(Case("enable_before_samples", 3000 + PREAMBLE_SAMPLES // 2 + 200,
                      [Packet(3000, [(0, 0.0), None], 200)], config=replace(CASE_CONFIG, two=0), seed=31))

    # Lane 0 presents lag pair 32 fourteen beats before the gap. A core-domain
    # reset that ends 8 ns before the gap loses that word in the flush of the
    # FIFOs, and one that ends 11 ns or more before the gap keeps it.
    gap = 430
    found.append(Case("core_reset_gap", gap + 200 + PREAMBLE_SAMPLES // 2 + 200,
                      [Packet(gap + 200, [(0, 0.0), None], 200)], config=replace(CASE_CONFIG, two=0), seed=32,
                      disturbances=[{"kind": "gap", "beat": gap, "length": 4}]))

    # The sample-domain reset is long enough for the testbench's reads after the
    # core-domain reset to end before it does.
    reset = 404
    found.append(Case("core_reset_smp_reset", reset + 322 + PREAMBLE_SAMPLES // 2 + 200,
                      [Packet(reset + 322, [(0, 0.0), None], 200)], config=replace(CASE_CONFIG, two=0), seed=33,
                      disturbances=[{"kind": "smp_reset", "beat": reset, "length": 120}]))

    # A gap of two cycles 89 beats after the CEF start of two streams of equal
    # power. The lanes start again inside the CEF, where every lag changes
    # between Ga128 and Gb128 blocks, so no lane arms and no packet is marked
    # after the gap. The preamble's own packet, marked before the gap at
    # C + 95, stands.
    first = 300
    found.append(Case("restart_in_cef", first + PREAMBLE_SAMPLES // 2 + 3200,
                      [Packet(first, [(0, 3.3), (96, 3.3)], 3000)], offset_ppm=18.2, snr_db=15.0, seed=10,
                      disturbances=[{"kind": "gap", "beat": first + CEF_START // 2 + 89, "length": 2}],
                      check=restarted_without_packet))

    # One stream at shift 60 with ARM.SEGMENTS 4 and a sample-domain reset
    # 151 beats before the CEF start. The lanes start again one segment before
    # the CEF, so no packet is marked after the reset.
    first = 300
    found.append(Case("reset_before_cef", first + PREAMBLE_SAMPLES // 2 + 1200,
                      [Packet(first, [(60, 0.0), None], 1000)],
                      config=replace(CASE_CONFIG, two=0, shift0=60, arm_segments=4), offset_ppm=-22.5,
                      snr_db=10.0, seed=1,
                      disturbances=[{"kind": "smp_reset", "beat": first + CEF_START // 2 - 151, "length": 20}],
                      check=restarted_without_packet))

    # Two streams send an STF with its closing -Ga128 but no CEF, then data,
    # and a whole preamble follows. The lanes stay armed while the sums fall
    # in the data, and no data sample reaches the marker, so the only packet
    # is the whole preamble's, with its offset.
    first = 300
    second = first + 4800
    found.append(Case("stf_without_cef", second + PREAMBLE_SAMPLES // 2 + 300,
                      [Packet(first, [(0, 3.3), (96, 3.3)], 3700, cef=False),
                       Packet(second, [(0, 3.3), (96, 3.3)], 300)],
                      offset_ppm=-9.5, snr_db=15.0, seed=2,
                      check=lambda case, scene, packets: offsets_right(case, scene, packets)
                      or (None if len(packets) == 1 else "%d packets" % len(packets))))

    # Two streams of equal power at shifts 113 and 86, an odd distance of 101,
    # without multipath and with noise 20 dB below each stream. 24 preambles
    # 5,600 beats apart, at +40 and -40 ppm in turn. The STF's Gb responses of
    # both streams at one stream's lag stand at half of the Ga128 peak there,
    # and no lane marks on them, so at least 23 preambles give a packet
    # within 1 ppm.
    odd = [Packet(100 + 5600 * index, [(113, 0.35), (86, 0.35)], 3800, taps=1,
                  offset_ppm=40.0 if index % 2 == 0 else -40.0) for index in range(24)]
    found.append(Case("odd_distance", 100 + 5600 * 24, odd, config=replace(CASE_CONFIG, shift0=113, shift1=86),
                      offset_ppm=0.0, snr_db=20.35, seed=7,
                      check=lambda case, scene, packets: offsets_right(case, scene, packets)
                      or (None if len(packets) >= 23 else "%d packets" % len(packets))))

    # Both streams at amplitude 30 in noise of sigma 2 per part, without
    # multipath, stream 1 two samples later than stream 0, so the main paths
    # lie d + 2 apart. The coarse peak moves between them from segment to
    # segment, and every lane must arm, report each stream at its own path
    # and be used, in both preambles.
    first = 300
    second = first + 7000
    level_db = 20.0 * math.log10(30.0 / 24.0)
    found.append(Case("path_difference", second + PREAMBLE_SAMPLES // 2 + 400,
                      [Packet(first, [(0, level_db), (96, level_db)], 900, delays=(0, 2), taps=1),
                       Packet(second, [(0, level_db), (96, level_db)], 400, delays=(0, 2), taps=1)],
                      offset_ppm=5.0, snr_db=NOISE_SIGMA_2_DB, seed=1,
                      check=lambda case, scene, packets: offsets_right(case, scene, packets)
                      or every_lane_used(packets) or timings_right(scene, packets)
                      or (None if len(packets) == 2 else "%d packets" % len(packets))))

    # A stream distance of 63, both streams at amplitude 30 with the same path,
    # and this seed puts stream 1 at the coarse lag P when the lanes arm. The
    # windows around P + d and P - d then lie two lags apart, and only the
    # lags on each one's side of P + 64 may choose the labels.
    first = 300
    found.append(Case("distance_near_half", first + PREAMBLE_SAMPLES // 2 + 300,
                      [Packet(first, [(9, level_db), (72, level_db)], 200, taps=1)],
                      config=replace(CASE_CONFIG, shift0=9, shift1=72), offset_ppm=13.75,
                      snr_db=NOISE_SIGMA_2_DB, seed=21,
                      check=lambda case, scene, packets: timings_right(scene, packets)
                      or (None if len(packets) == 1 and packets[0]["marker_stream"] == 1 else "no marker from stream 1")))

    # Nine STF segments of a weak preamble at +15.6 ppm and lag 88, without
    # closing block or CEF, then 15 samples of noise and a whole preamble 14 dB
    # stronger at -16.8 ppm and lag 103, and the same pair again with 101
    # samples of noise. The new STF's Gb response at the old lag comes at the
    # first sample there after the lost STF and passes the old thresholds, so
    # every lane must hold its marker tests to the raised level from the rise
    # of the input level on.
    weak_db = 20.0 * math.log10(16.5 / 24.0)
    strong_db = 20.0 * math.log10(81.5 / 24.0)
    sigma_3_db = 20.0 * math.log10(24.0 / (3.0 * math.sqrt(2.0)))
    lost = 300
    found_at = lost + 9 * SEGMENT // 2 + 8
    second_lost = found_at + PREAMBLE_SAMPLES // 2 + 2500
    second_found = second_lost + 9 * SEGMENT // 2 + 51
    found.append(Case("preamble_after_lost_stf", second_found + PREAMBLE_SAMPLES // 2 + 400,
                      [Packet(lost, [(0, weak_db), None], 0, lost_after=9 * SEGMENT, taps=1, offset_ppm=15.6),
                       Packet(found_at, [(0, strong_db), None], 900, channel_gain_db=(0.0, 0.5), taps=1, early=1),
                       Packet(second_lost, [(0, weak_db), None], 0, lost_after=9 * SEGMENT, taps=1,
                              offset_ppm=15.6),
                       Packet(second_found, [(0, strong_db), None], 400, channel_gain_db=(0.0, 0.5), taps=1,
                              early=1)],
                      config=replace(CASE_CONFIG, two=0, arm_segments=3),
                      offset_ppm=-16.8, snr_db=sigma_3_db, seed=1,
                      check=lambda case, scene, packets: offsets_right(case, scene, packets)
                      or (None if len(packets) == 2 else "%d packets" % len(packets))))

    # The first pair of preamble_after_lost_stf with the old lag at 8, in the
    # fifth beat of its segment. The new preamble has run through most of the
    # segment before, and the held tests must keep its Gb response at the old
    # lag, early in the new segment, from the marker.
    lost = 324
    found_at = lost + 9 * SEGMENT // 2 + 8
    found.append(Case("lost_stf_early_lag", found_at + PREAMBLE_SAMPLES // 2 + 400,
                      [Packet(lost, [(0, weak_db), None], 0, lost_after=9 * SEGMENT, taps=1, offset_ppm=15.6),
                       Packet(found_at, [(0, strong_db), None], 400, channel_gain_db=(0.0, 0.5), taps=1,
                              early=1)],
                      config=replace(CASE_CONFIG, two=0, arm_segments=3),
                      offset_ppm=-16.8, snr_db=sigma_3_db, seed=1,
                      check=lambda case, scene, packets: offsets_right(case, scene, packets)
                      or (None if len(packets) == 1 else "%d packets" % len(packets))))

    # Two streams send their STF with the closing -Ga128, then data without a
    # CEF, with paths that differ from lane to lane, and a whole preamble
    # follows. With this seed a data sample passes every marker test three
    # segments after the STF unless the fade test ends the lanes' marker tests
    # in the first data segment, so the only packet is the whole preamble's.
    first = 300
    second = first + 4800
    stream_db = 20.0 * math.log10(30.0 / 24.0)
    paths = ((1, 2), (2, 1), (0, 0), (0, 1))
    found.append(Case("data_after_stf", second + PREAMBLE_SAMPLES // 2 + 300,
                      [Packet(first, [(0, stream_db), (96, stream_db)], 1500, cef=False, delays=paths, taps=1),
                       Packet(second, [(0, stream_db), (96, stream_db)], 300, delays=paths, taps=1)],
                      offset_ppm=7.1, snr_db=15.0 - stream_db, seed=264,
                      check=lambda case, scene, packets: offsets_right(case, scene, packets)
                      or markers_in_time(scene, packets)))

    # A lone stream at shift 24 without multipath, 25 dB above the noise, in
    # eight preambles at offsets within 20 ppm. The Ga128 responses across the
    # boundary of the last +Ga128 and the closing -Ga128 answer at every lag,
    # far above the STF's sidelobes, and no lane may take that for the end of
    # its STF: every preamble must give a packet that uses every lane.
    clean = [Packet(300 + 7000 * index, [(24, 0.0), None], 1024 // 2, taps=1, offset_ppm=ppm)
             for index, ppm in enumerate((-17.5, 8.25, 19.0, -3.75, 12.5, -11.0, 1.5, -19.25))]
    found.append(Case("clean_stream", 300 + 7000 * 8, clean, config=replace(CASE_CONFIG, two=0, shift0=24),
                      offset_ppm=0.0, snr_db=25.0, level=40.0, seed=3,
                      check=lambda case, scene, packets: whole_preambles_marked(case, scene, packets)
                      or every_lane_used(packets)))

    # Both streams at amplitude 12, 10 dB above the noise, without multipath.
    # The front end's gain rises by 9 dB inside the eleventh STF segment and
    # falls back after the data, in each of three preambles. The lanes must
    # keep their streams through the step and mark each preamble at its CEF.
    steps = []
    stepped = []
    for index, (ppm, place) in enumerate(((12.5, 37), (-17.25, 90), (4.75, 121))):
        line = 300 + 7000 * index
        stepped.append(Packet(line, [(0, 0.0), (96, 0.0)], 400, taps=1, offset_ppm=ppm))
        steps.append((2 * line + 1 + 10 * SEGMENT + place, 9.0))
        steps.append((2 * line + 1 + PREAMBLE_SAMPLES + 800, -9.0))
    found.append(Case("gain_step_late", 300 + 7000 * 3, stepped, offset_ppm=0.0, snr_db=10.0, level=12.0,
                      seed=5, gain_steps=steps,
                      check=lambda case, scene, packets: whole_preambles_marked(case, scene, packets)))

    # Nine STF segments of a weak preamble at -1.59 ppm with its main path at
    # lag 88, without closing block, CEF or data, then 83 samples of noise and
    # a whole preamble 12.7 dB stronger at -12.04 ppm, main path at lag 43.
    # The new STF's Gb response at the old lag comes at the first sample there
    # after the lost STF and passes the lost STF's thresholds, so the rise of
    # the input level must hold the marker tests to the raised level before
    # it. The only packet is the new preamble's.
    lost = 300
    found_at = lost + 9 * SEGMENT // 2 + 42
    found.append(Case("stale_lag", found_at + PREAMBLE_SAMPLES // 2 + 400,
                      [Packet(lost, [(0, 20.0 * math.log10(11.5 / 24.0)), None], 0, lost_after=9 * SEGMENT,
                              taps=1, offset_ppm=-1.59),
                       Packet(found_at, [(0, 20.0 * math.log10(49.5 / 24.0)), None], 400, taps=1,
                              offset_ppm=-12.04, early=1)],
                      config=replace(CASE_CONFIG, two=0, arm_segments=3),
                      offset_ppm=0.0, snr_db=sigma_3_db, seed=4,
                      check=lambda case, scene, packets: whole_preambles_marked(case, scene, packets)
                      or timings_right(scene, packets)))

    # A lone stream reaches lane 3 one sample before the other lanes, and the
    # gain rises by 9 dB inside the ninth STF segment. Every lane holds its
    # marker tests at the rise and must take its usual tests again once its
    # sample at P shows the stream, so that lane 3 marks the CEF one sample
    # ahead of the others, with MARKER_LANE 3.
    first = 300
    found.append(Case("gain_step_lane_skew", first + PREAMBLE_SAMPLES // 2 + 400,
                      [Packet(first, [(0, 0.0), None], 400, taps=1, delays=((1, 1), (1, 1), (1, 1), (0, 0)))],
                      config=replace(CASE_CONFIG, two=0), offset_ppm=8.0, snr_db=15.0, seed=1,
                      gain_steps=[(2 * first + 1 + 8 * SEGMENT + 40, 9.0)],
                      check=lambda case, scene, packets: whole_preambles_marked(case, scene, packets)
                      or (None if packets[0]["marker_lane"] == 3 else "MARKER_LANE %d" % packets[0]["marker_lane"])))

    # Nine or ten STF segments of a weak preamble, 53 or 52 samples of noise
    # and a preamble 13.9 dB stronger at another shift, with multipath. At the
    # first sample at the old lag after the lost STF, the new preamble's
    # partial correlation keeps three quarters of the old magnitude in lane 0
    # (first case) or lane 1 (second case), so that lane takes its usual tests
    # again at the old lag. The new STF's own magnitude outside the windows,
    # at an even lag in the first case and an odd one in the second, must hold
    # them again before the next sample at the old lag. The only packet is the
    # new preamble's.
    weak_db = 20.0 * math.log10(16.5 / 24.0)
    strong_db = 20.0 * math.log10(82.0 / 24.0)
    for name, start, lost_segments, gap, shift, arm, seed in (("stale_lag_outside_even", 692, 9, 53, 38, 4, 14),
                                                             ("stale_lag_outside_odd", 633, 10, 52, 41, 3, 3)):
        second = start + lost_segments * SEGMENT + gap
        found.append(Case(name, second // 2 + PREAMBLE_SAMPLES // 2 + 400,
                          [Packet((start - 1 + (start - 1) % 2) // 2, [(0, weak_db), None], 0,
                                  lost_after=lost_segments * SEGMENT, offset_ppm=15.6, early=(start - 1) % 2),
                           Packet((second - 1 + (second - 1) % 2) // 2, [(shift, strong_db), None], 400,
                                  offset_ppm=-16.8, early=(second - 1) % 2)],
                          config=replace(CASE_CONFIG, two=0, arm_segments=arm, shift0=shift),
                          offset_ppm=0.0, snr_db=sigma_3_db, seed=seed,
                          check=lambda case, scene, packets: whole_preambles_marked(case, scene, packets)))

    # A lone stream at amplitude 35 with its main path at lag 0, and a gap of four
    # beats 1,439 samples into the first STF, while every lane is armed. The
    # restart word comes while the running coarse lag of the interrupted segment
    # lies in lag pair 0, which is P's pair. The lanes must take the restart as
    # the end of their armed state and arm again on the next two preambles. The
    # same with a sample-domain reset there.
    stream_db = 20.0 * math.log10(35.0 / 24.0)
    first = 320
    for name, kind, length in (("restart_armed_gap", "gap", 4), ("restart_armed_smp_reset", "smp_reset", 20)):
        restarted = [Packet(first + 4000 * index, [(0, stream_db), None], 512, taps=1, offset_ppm=ppm)
                     for index, ppm in enumerate((6.5, -13.25, 17.75))]
        found.append(Case(name, first + 4000 * 3, restarted,
                          config=replace(CASE_CONFIG, two=0, holdoff=1536), offset_ppm=0.0, snr_db=sigma_3_db,
                          seed=1, disturbances=[{"kind": kind, "beat": first + 1439 // 2, "length": length}],
                          check=lambda case, scene, packets: marked_from(case, scene, packets, 1)))

    # Both streams at amplitude 12, 10 dB above the noise, without multipath,
    # with path delays of up to two samples. The gain rises inside the closing
    # -Ga128 block of each of four preambles: by 9 dB 124 samples into it,
    # after the lanes' last STF sample at P, by 6 dB 70 samples into it, just
    # before the sample at P of a lane whose P is stream 1's lag, and by 12 and
    # 7.5 dB elsewhere in it. The first sample at P after the rise lies in the
    # CEF, or straddles the phase change of the closing block, and keeps
    # nothing of the Ga128 magnitude, so the lanes must go on with their held
    # tests and mark each preamble at its CEF with every lane.
    closing = []
    closing_steps = []
    for index, (ppm, step_db, place, delays) in enumerate(((-12.55, 9.0, 124, (1, 0)), (15.25, 6.0, 70, (0, 1)),
                                                           (4.5, 12.0, 110, (2, 2)), (-7.75, 7.5, 40, (0, 2)))):
        line = 300 + 7000 * index
        closing.append(Packet(line, [(0, 0.0), (96, 0.0)], 400, taps=1, offset_ppm=ppm, delays=delays))
        closing_steps.append((2 * line + 1 + STF_SEGMENTS * SEGMENT + place, step_db))
        closing_steps.append((2 * line + 1 + PREAMBLE_SAMPLES + 800, -step_db))
    found.append(Case("gain_step_closing", 300 + 7000 * 4, closing, offset_ppm=0.0, snr_db=10.0, level=12.0,
                      seed=2, gain_steps=closing_steps,
                      check=lambda case, scene, packets: whole_preambles_marked(case, scene, packets)
                      or every_lane_used(packets)))

    # Both streams at amplitude 24, 15 dB above the noise, without multipath.
    # The gain falls by 9 dB 100 samples into the 13th STF segment. Every
    # lane's coarse peak falls below half of its highest since arming, so
    # every lane disarms on that test, and with its sums still falling none
    # arms again before the CEF: no packet is made.
    first = 300
    found.append(Case("gain_step_down", first + PREAMBLE_SAMPLES // 2 + 400,
                      [Packet(first, [(0, 0.0), (96, 0.0)], 400, taps=1)],
                      offset_ppm=6.0, snr_db=15.0, seed=1,
                      gain_steps=[(2 * first + 1 + 12 * SEGMENT + 100, -9.0)],
                      check=lambda case, scene, packets: "%d packets" % len(packets) if packets else None))

    # Eleven STF segments of a weak preamble at -6.44 ppm, without closing block,
    # CEF or data, and at once a whole preamble 12.9 dB stronger at +7.20 ppm
    # on the same lag. The lanes take the rise for a gain step and keep their
    # stream, and their operands must follow the new level, or they saturate
    # and the offset is more than 3 ppm off. The second case has twelve lost
    # segments, ARM.SEGMENTS 4, and 13.0 dB at +9.47 ppm.
    for name, start, lost_segments, weak, weak_ppm, strong, strong_ppm, arm in (
            ("same_lag_after_lost_stf", 636, 11, 12.5, -6.44, 54.9, 7.20, 3),
            ("same_lag_after_lost_stf_arm4", 724, 12, 11.7, 3.0, 52.3, 9.47, 4)):
        second = start + lost_segments * SEGMENT
        found.append(Case(name, second // 2 + PREAMBLE_SAMPLES // 2 + 400,
                          [Packet((start - 1 + (start - 1) % 2) // 2, [(0, 20.0 * math.log10(weak / 24.0)), None], 0,
                                  lost_after=lost_segments * SEGMENT, taps=1, offset_ppm=weak_ppm,
                                  early=(start - 1) % 2),
                           Packet((second - 1 + (second - 1) % 2) // 2, [(0, 20.0 * math.log10(strong / 24.0)), None],
                                  400, taps=1, offset_ppm=strong_ppm, early=(second - 1) % 2)],
                          config=replace(CASE_CONFIG, two=0, arm_segments=arm),
                          offset_ppm=0.0, snr_db=sigma_3_db, seed=5,
                          check=lambda case, scene, packets: whole_preambles_marked(case, scene, packets)))

    # presetn with the fast clocks held in test mode, before the preamble. The
    # core keeps LEAK.SHIFT at 3 while the register reads its reset value.
    found.append(Case("reset_apb_held", 2600, [Packet(400, [(0, 0.0), (96, -3.0)], 500)],
                      config=replace(CASE_CONFIG, leak_shift=3),
                      disturbances=[{"kind": "register_reset", "beat": 160, "length": 20}], seed=46))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    parser.add_argument("--directory", default=CASE_DIR)
    parser.add_argument("--window", type=int, default=CASE_CONFIG.window,
                        help="WINDOW of the RTL, lags per stream")
    args = parser.parse_args()
    os.makedirs(args.directory, exist_ok=True)
    for case in cases():
        if args.names and case.name not in args.names:
            continue
        case.config = replace(case.config, window=args.window)
        for disturbance in case.disturbances:
            if "config" in disturbance:
                disturbance["config"] = replace(disturbance["config"], window=args.window)
        for packet, spread, offset, error, marker, stream, used, dropped in write_case(case, args.directory):
            print("%-20s packet %d: offset %9.4f ppm, error %8.4f ppm, marker at C%+5d, stream %d, "
                  "lanes used %x, markers within %.1f cycles%s"
                  % (case.name, packet, offset, error, marker, stream, used, spread,
                     ", dropped" if dropped else ""))
        if not args.names or case.name in args.names:
            print("%-20s written" % case.name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
