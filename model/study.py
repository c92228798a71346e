"""Loss studies of the synchronizer model, run by sync_model.py --study."""

import math
import time
from dataclasses import replace

import numpy as np

from preamble import CEF_START, PREAMBLE_SAMPLES, SEGMENT, STF_BLOCKS, STF_SEGMENTS, Scene
from sync_model import LATEST_MARKER, Config, Model

RESET = Config()


def simulate(config, streams, offset_ppm, snr_db, seed, lines=2400, start_line=300,
             data_lines=None, model_hook=None):
    """One packet in noise. Returns the packets and the lane time of the CEF start."""
    rng = np.random.default_rng(seed)
    scene = Scene(2 * lines, rng)
    start = 2 * start_line + 1 + int(rng.integers(0, 64))
    data = 2 * lines - start - PREAMBLE_SAMPLES if data_lines is None else 2 * data_lines
    scene.add_packet(start, streams, data)
    i, q = scene.finish(offset_ppm, snr_db)
    model = Model(config)
    if model_hook:
        model_hook(model)
    packets = model.run(i, q)
    origin = packets[0]["origin_line"] if packets else 0
    return packets, start + CEF_START - 2 * origin


def timing_errors(packet, streams, cef):
    errors = []
    for lane in range(4):
        for stream, spec in enumerate(streams):
            if spec is None:
                continue
            lag, valid = packet["timing"][(lane, stream)]
            if valid:
                errors.append((lag - (cef - 1 + spec[0]) + 64) % SEGMENT - 64)
    return errors


def rms(values):
    return math.sqrt(sum(v * v for v in values) / len(values)) if values else float("nan")


def loss_study(trials):
    print("Offset and timing loss, streams at shifts 0 and 96 of equal power, 20 ppm,")
    print("%d packets per SNR, reset registers" % trials)
    variants = [
        ("floating point", dict(delay_rounding=False, operand_rounding=False, fixed_angles=False)),
        ("23-bit delay", dict(delay_rounding=True, operand_rounding=False, fixed_angles=False)),
        ("10-bit operands", dict(delay_rounding=True, operand_rounding=True, fixed_angles=False)),
        ("bit-accurate", dict()),
        ("bit-accurate, msb(e) - 8", dict(operand_margin=-1)),
    ]
    streams = [(0, 0.0), (96, 0.0)]
    snrs = (0.0, 5.0, 10.0, 20.0, 30.0)
    print("%-26s" % "variant" + "".join("%8s" % ("%d dB" % s) for s in snrs) + "   rms offset error, ppm")
    timing = {}
    missing = {}
    for name, switches in variants:
        config = replace(RESET, **switches)
        row = []
        for snr in snrs:
            errors = []
            lags = []
            missing[(name, snr)] = []
            for seed in range(trials):
                packets, cef = simulate(config, streams, 20.0, snr, 1000 + seed)
                if packets and packets[0]["offset_valid"]:
                    errors.append(packets[0]["offset_ppm"] - 20.0)
                    lags += timing_errors(packets[0], streams, cef)
                else:
                    missing[(name, snr)].append(1000 + seed)
            row.append(rms(errors))
            timing[(name, snr)] = lags
        print("%-26s" % name + "".join("%8.3f" % value for value in row))
    print("packets missing or without a valid offset, left out above (seeds):")
    for name, _ in variants:
        print("%-26s %s" % (name, "  ".join("%d dB: %s" % (snr, missing[(name, snr)] or "none")
                                             for snr in snrs)))
    print("timing error, rms in lags (fraction exact):")
    for name in ("floating point", "23-bit delay"):
        cells = []
        for snr in snrs:
            lags = timing[(name, snr)]
            exact = sum(1 for v in lags if v == 0) / max(len(lags), 1)
            cells.append("%5.2f (%4.2f)" % (rms(lags), exact))
        print("%-26s %s" % (name, "  ".join(cells)))
    print()


def sweep_config(shift):
    """Registers and streams for a stream 1 shift of the sweep.

    A difference of 64 between the two shifts is not allowed, so 0 and 64 are
    a lone stream 0 with that shift.
    """
    if shift in (0, SEGMENT // 2):
        return replace(RESET, two=0, shift0=shift), [(shift, 0.0), None]
    return replace(RESET, shift1=shift), [(0, 0.0), (shift, 0.0)]


def shift_sweep(trials):
    print("Stream 1 shift sweep, equal power, 10 dB, 30 ppm, %d packets each" % trials)
    print("%5s %6s %6s %9s %9s %12s %10s %9s" % ("shift", "marker", "stream", "clean", "timing",
                                                "marker range", "lanes used", "error"))
    for shift in range(0, 128, 16):
        config, streams = sweep_config(shift)
        markers = []
        sources = []
        clean = 0
        total = 0
        timing_ok = 0
        timings = 0
        used = []
        errors = []
        for seed in range(trials):
            packets, cef = simulate(config, streams, 30.0, 10.0, 2000 + 37 * shift + seed)
            if not packets:
                errors.append(float("nan"))
                continue
            packet = packets[0]
            markers.append(packet["marker_time"] - cef)
            sources.append(packet["marker_stream"])
            for tag in packet["taken"].values():
                total += 1
                clean += tag <= cef - SEGMENT - 1
            lags = timing_errors(packet, streams, cef)
            timings += len(lags)
            timing_ok += sum(1 for v in lags if v == 0)
            used.append(bin(packet["lanes_used"]).count("1"))
            errors.append(packet["offset_ppm"] - 30.0 if packet["offset_valid"] else float("nan"))
        marker = "%+d" % int(np.median(markers)) if markers else "none"
        spread = "%d..%d" % (min(markers), max(markers)) if markers else ""
        print("%5d %6s %6s %5d/%-3d %5d/%-3d %12s %10.1f %9.3f"
              % (shift, marker, "s%d" % int(np.median(sources)) if sources else "",
                 clean, total, timing_ok, timings, spread, np.mean(used) if used else 0.0, rms(errors)))
    print("shift: 0 and 64 are a lone stream 0; marker: median lane time of the marker minus the")
    print("CEF start, and its range; clean: taken passes that end before the last STF segment;")
    print("timing: exact timings out of the expected ones; lanes used: mean of 4; error: rms")
    print("offset error in ppm, nan when a packet had no valid offset")
    print()


def early_markers(trials):
    print("Markers before the CEF, one stream at 10 dB with multipath, %d packets" % trials)
    for label, config in (("reset", replace(RESET, two=0)),
                          ("LEAK.SHIFT 3", replace(RESET, two=0, leak_shift=3)),
                          ("LEAK.SHIFT 4", replace(RESET, two=0, leak_shift=4))):
        early = 0
        found = 0
        for seed in range(trials):
            packets, cef = simulate(config, [(0, 0.0), None], 20.0, 10.0, 3000 + seed)
            if packets:
                found += 1
                early += packets[0]["marker_time"] < cef
        print("  %-14s %d of %d packets marked before the CEF" % (label, early, found))
    print()


def offset_markers(trials):
    print("Markers in the STF at large offsets, 10 dB with multipath, %d packets per entry:" % trials)
    print("markers at a lane time before C - 129 + cs of the marking stream")
    for label, config, streams in (("one stream", replace(RESET, two=0), [(0, 0.0), None]),
                                   ("two streams, 0 and 96", RESET, [(0, 0.0), (96, 0.0)])):
        cells = []
        for ppm in (30.0, 40.0, 50.0, 60.0):
            early = 0
            for seed in range(trials):
                texts = []

                def record(model, texts=texts):
                    model.trace = texts.append

                packets, cef = simulate(config, streams, ppm, 10.0, 10000 + seed, model_hook=record)
                if not packets:
                    cef -= 2 * int(next(t for t in texts if t.startswith("restart:")).split()[6].rstrip(","))
                for text in texts:
                    if " marker: lane " in text:
                        t = int(text.split()[0][2:])
                        stream = int(text.split("stream ")[1].split(",")[0])
                        early += t < cef - 129 + config.shift_of(stream)
            cells.append("%2.0f ppm: %3d" % (ppm, early))
        print("  %-22s %s" % (label, "   ".join(cells)))


def window_study(trials):
    print("Offset error against W, streams at shifts 0 and 96 of equal power, 20 ppm, %d packets" % trials)
    for window in (8, 16):
        row = []
        for snr in (5.0, 10.0):
            errors = []
            for seed in range(trials):
                packets, _ = simulate(replace(RESET, window=window), [(0, 0.0), (96, 0.0)], 20.0, snr,
                                      1000 + seed)
                if packets and packets[0]["offset_valid"]:
                    errors.append(packets[0]["offset_ppm"] - 20.0)
            row.append("%2.0f dB: %.3f" % (snr, rms(errors)))
        print("  W %2d  %s" % (window, "   ".join(row)))
    print()


def idle_noise(segments):
    print("Idle noise over %d segments, reset registers: arming events and the largest coarse" % segments)
    print("peak over the mean of the 128 sums, from segment 3 on (when arming can start) and")
    print("once settled")
    config = RESET
    for snr in (-10.0, 0.0, 10.0, 20.0):
        rng = np.random.default_rng(4000 + int(snr))
        scene = Scene(128 * (segments + 5), rng)
        i, q = scene.finish(0.0, snr)
        model = Model(config)
        armed = []
        model.on_arm = armed.append
        ratios = []

        def record(text, ratios=ratios):
            if text.startswith("segment") and "coarse lag" in text:
                parts = text.split()
                peak = int(parts[parts.index("peak") + 1])
                total = int(parts[parts.index("total") + 1])
                ratios.append((int(parts[1]), peak * 128 / max(total, 1)))

        model.trace = record
        packets = model.run(i, q)
        eligible = max(r for n, r in ratios if n >= 3)
        settled = max(r for n, r in ratios if n >= 8 << config.leak_shift)
        print("  noise %5.1f LSB rms: %d arms, %d packets, peak/mean %.2f, settled %.2f "
              "(arming needs %.2f)" % (scene.level / 10 ** (snr / 20), len(armed),
                                       len(packets), eligible, settled, config.arm_ratio / 8))
    print()


def holdoff_study(trials):
    print("Hold-off: packets per preamble followed by 3000 beats of data, 5 dB, %d runs" % trials)
    for holdoff in (256, 512, 1024, 1536, 4096):
        config = replace(RESET, holdoff=holdoff)
        counts = []
        for seed in range(trials):
            packets, _ = simulate(config, [(0, 0.0), (96, -3.0)], 20.0, 5.0, 5000 + seed,
                                  lines=5000, start_line=200)
            counts.append(len(packets))
        print("  HOLDOFF %5d: packets per preamble %s" % (holdoff, sorted(set(counts))))
    print()


def stream_cases(trials):
    print("Stream cases at 5 dB, 20 ppm, %d packets each, reset registers: marker stream and" % trials)
    print("lane time after the CEF start, timings swapped between the streams, lanes used,")
    print("rms offset error")
    cases = (
        ("shifts 0 and 96", [(0, 0.0), (96, 0.0)], 96, 1),
        ("shifts 0 and 32", [(0, 0.0), (32, 0.0)], 32, 1),
        ("stream 1 3 dB weaker, 96", [(0, 0.0), (96, -3.0)], 96, 1),
        ("weak stream 0, 96", [(0, -10.0), (96, 0.0)], 96, 1),
        ("weak stream 0, 32", [(0, -10.0), (32, 0.0)], 32, 1),
        ("stream 1 absent, 96", [(0, 0.0), None], 96, 1),
        ("lone stream 1, 96", [None, (96, 0.0)], 96, 1),
        ("one stream, TWO 0", [(0, 0.0), None], 96, 0),
    )
    for name, streams, shift, two in cases:
        run_config = replace(RESET, shift1=shift, two=two)
        markers = []
        swapped = 0
        used = []
        errors = []
        for seed in range(trials):
            packets, cef = simulate(run_config, streams, 20.0, 5.0, 6000 + seed)
            if not packets:
                continue
            packet = packets[0]
            markers.append("s%d%+d" % (packet["marker_stream"], packet["marker_time"] - cef))
            for lane in range(4):
                lags = [packet["timing"][(lane, s)][0] for s in (0, 1)]
                present = [s for s in (0, 1) if streams[s] is not None]
                truth = {s: (cef - 1 + streams[s][0]) % SEGMENT for s in present}
                if all(lags[1 - s] == truth[s] and lags[s] != truth[s] for s in present):
                    swapped += 1
            used.append(bin(packet["lanes_used"]).count("1"))
            errors.append(packet["offset_ppm"] - 20.0 if packet["offset_valid"] else float("nan"))
        common = max(sorted(set(markers)), key=markers.count) if markers else "none"
        print("  %-25s marker %-8s (%d of %d) swapped lanes %2d of %2d, lanes used %.1f, "
              "error %.3f" % (name, common, markers.count(common), len(markers), swapped,
                              4 * trials, np.mean(used) if used else 0, rms(errors)))
    print()


def lone_stream_markers(trials):
    print("Marker of one stream alone, 10 dB, 20 ppm, %d packets per shift: the stream is" % trials)
    print("stream 1 with its shift in STREAMS.SHIFT1 (stream 0 at 64 for 64), and each entry")
    print("gives the marker lane times minus the CEF start")
    rows = []
    latest = []
    for shift in range(128):
        config, streams = sweep_config(shift)
        if shift not in (0, SEGMENT // 2):
            streams = [None, (shift, 0.0)]
        times = []
        for seed in range(trials):
            packets, cef = simulate(config, streams, 20.0, 10.0, 7000 + 11 * shift + seed)
            if packets:
                times.append(packets[0]["marker_time"] - cef)
        rows.append("%3d:%s" % (shift, "/".join("%+d" % t for t in sorted(set(times))) or "none"))
        latest += [(t, shift) for t in times]
    for start in range(0, len(rows), 6):
        print("  " + "  ".join("%-18s" % row for row in rows[start:start + 6]))
    late = [(t, shift) for t, shift in latest if t > LATEST_MARKER]
    print("  latest marker C%+d at shift %d; %d of %d markers after C + %d: %s"
          % (max(latest)[0], max(latest)[1], len(late), len(latest), LATEST_MARKER,
             ", ".join("C%+d at %d" % item for item in sorted(set(late)))))
    print("  (the last STF sample is at C - 1, and a later marker breaks the latency limit)")
    print()


def offset_range(trials):
    print("Offset range: one stream at 10 dB, %d packets per offset; packets within 1 ppm" % trials)
    print("of the offset, other packets, markers without a pass, and the rms offset error in ppm")
    print("of the packets within 1 ppm")
    for label, config in (("reset", replace(RESET, two=0)),
                          ("MARKER.OWN 165", replace(RESET, two=0, marker_own=165))):
        cells = []
        for ppm in (20, 40, 50, 60, 70, 80, 90, 100, 110):
            good = []
            other = 0
            empty = 0
            for seed in range(trials):
                lines = []

                def record(model, lines=lines):
                    model.trace = lines.append

                packets, _ = simulate(config, [(0, 0.0), None], float(ppm), 10.0, 8000 + seed,
                                      model_hook=record)
                empty += sum(1 for text in lines if text.endswith("no packet"))
                for packet in packets:
                    error = packet["offset_ppm"] - ppm
                    if packet["offset_valid"] and abs(error) < 1.0:
                        good.append(error)
                    else:
                        other += 1
            cells.append("%3d: %d/%d/%-2d %5.2f" % (ppm, len(good), other, empty, rms(good)))
        print("  %-15s %s" % (label, "   ".join(cells[:5])))
        print("  %-15s %s" % ("", "   ".join(cells[5:])))
    print()


def cut_preambles(step):
    print("A preamble cut by a restart at a line of its STF, then a whole preamble 1800 lines")
    print("later, 5 dB, 20 ppm, streams at 0 and 96 (3 dB weaker), HOLDOFF 1536. Packets of")
    print("the cut (c) and the whole (w) preamble within 1 ppm, other packets (x), and the")
    print("number of markers without a pass")
    restarts = (("gap", 1), ("smp_reset", 20), ("core_reset", 20))
    first = 200
    second = first + PREAMBLE_SAMPLES // 2 + 900
    lines = second + PREAMBLE_SAMPLES // 2 + 400
    rows = {kind: [] for kind, _ in restarts}
    cuts = range(first + 2 * SEGMENT // 2, first + (STF_SEGMENTS + 1) * SEGMENT // 2, step)
    for index, cut in enumerate(cuts):
        rng = np.random.default_rng(9000 + index)
        scene = Scene(2 * lines, rng)
        scene.add_packet(2 * first + 1, [(0, 0.0), (96, -3.0)], 2 * (second - first) - PREAMBLE_SAMPLES)
        scene.add_packet(2 * second + 1, [(0, 0.0), (96, -3.0)], 2 * (lines - second) - PREAMBLE_SAMPLES)
        i, q = scene.finish(20.0, 5.0)
        for kind, length in restarts:
            traced = []
            model = Model(replace(RESET, holdoff=1536))
            model.trace = traced.append
            packets = model.run(i, q, [(kind, cut, length)])
            labels = []
            for packet in packets:
                whole = packet["marker_line"] > second
                good = packet["offset_valid"] and abs(packet["offset_ppm"] - 20.0) < 1.0
                labels.append(("w" if whole else "c") if good else "x%+.0f" % packet["offset_ppm"])
            empty = sum(1 for text in traced if text.endswith("no packet"))
            rows[kind].append("%4d:%-8s" % (cut - first, ",".join(labels) + "/%d" % empty))
    for kind, _ in restarts:
        print("  %s" % kind)
        for start in range(0, len(rows[kind]), 6):
            print("    " + " ".join(rows[kind][start:start + 6]))
    print("  (the cut line counts from the preamble start; the STF ends at line %d)"
          % (STF_SEGMENTS * SEGMENT // 2 + SEGMENT // 2))
    print()


def stream_paths(trials):
    """Two streams of equal power whose paths to every chain differ by 0 to 3 samples."""
    print("Two streams at amplitude 30, shifts 0 and 96, stream 1 later by a path difference,")
    print("noise of sigma 2 per part, 5 ppm, no multipath, %d preambles each" % trials)
    for difference in (0, 1, 2, 3):
        right = 0
        for trial in range(trials):
            rng = np.random.default_rng(9100 + 10 * difference + trial)
            scene = Scene(2 * 2900, rng, level=30.0)
            start = 601 + 2 * int(rng.integers(0, 64))
            scene.add_packet(start, [(0, 0.0), (96, 0.0)], 1024, taps=1, delays=(0, difference))
            i, q = scene.finish(5.0, 20.0 * math.log10(30.0 / (2.0 * math.sqrt(2.0))))
            packets = Model(RESET).run(i, q)
            cef = start + CEF_START
            good = len(packets) == 1 and packets[0]["lanes_used"] == 0xF
            good = good and -129 <= packets[0]["marker_sample"] - cef <= LATEST_MARKER
            good = good and abs(packets[0]["offset_ppm"] - 5.0) < 1.0
            if good:
                origin = 2 * packets[0]["origin_line"]
                truth = [(cef - 1 + shift + delay - origin) % SEGMENT for shift, delay in ((0, 0), (96, difference))]
                good = all(packets[0]["timing"][(lane, stream)] == (truth[stream], True)
                           for lane in range(4) for stream in (0, 1))
            right += good
        print("  paths %d apart: %d of %d preambles with every lane used and each stream at its own path"
              % (difference, right, trials))
    print()


def distance_labels(trials):
    """Stream labels for distances near 64, stream 1 the stronger by 0.6 dB."""
    print("Stream labels near a distance of 64, same path, amplitudes 30 and 32, 13.75 ppm,")
    print("noise of sigma 2 per part, %d preambles per distance, lanes with swapped labels" % trials)
    for window, distances in ((8, (60, 62, 63, 65, 66, 68)), (24, (54, 58, 62, 63, 65, 66, 70, 74))):
        counts = []
        for distance in distances:
            swapped = 0
            lanes = 0
            config = replace(RESET, window=window, shift0=9, shift1=9 + distance)
            for trial in range(trials):
                rng = np.random.default_rng(9300 + trial)
                scene = Scene(2 * 2900, rng, level=30.0)
                start = 601 + 2 * int(rng.integers(0, 64))
                scene.add_packet(start, [(9, 0.0), (9 + distance, 20.0 * math.log10(32.0 / 30.0))], 400, taps=1)
                i, q = scene.finish(13.75, 20.0 * math.log10(30.0 / (2.0 * math.sqrt(2.0))))
                for packet in Model(config).run(i, q):
                    origin = 2 * packet["origin_line"]
                    stream1 = (start + CEF_START - 1 + 9 + distance - origin) % SEGMENT
                    swapped += sum(packet["timing"][(lane, 0)][0] == stream1 for lane in range(4))
                    lanes += 4
            counts.append("d %d: %d of %d" % (distance, swapped, lanes))
        print("  W = %d: %s" % (window, ", ".join(counts)))
    print()


def lost_stf_then_preamble(trials):
    """A lost STF, less than a segment of noise and a stronger preamble."""
    print("9 to 12 STF segments of a lost preamble at amplitude 16.5 and 15.6 ppm, 0 to 127 samples")
    print("of noise, then a whole preamble at a higher amplitude, another shift and -16.8 ppm, noise of")
    print("sigma 3 per part, ARM.SEGMENTS 3 and 4, %d runs per amplitude" % trials)
    for amplitude in (24.0, 40.0, 82.0):
        missed = []
        for trial in range(trials):
            rng = np.random.default_rng(9500 + trial)
            gap = int(rng.integers(0, 128))
            lost = int(rng.integers(9, 13))
            config = replace(RESET, two=0, arm_segments=int(rng.integers(3, 5)))
            scene = Scene(2 * 4200, rng, level=16.5)
            start = 601 + int(rng.integers(0, 128))
            scene.add_packet(start, [(0, 0.0), None], 0, lost_after=lost * SEGMENT, offset_ppm=15.6)
            second = start + lost * SEGMENT + gap
            scene.add_packet(second, [(int(rng.integers(0, 128)), 20.0 * math.log10(amplitude / 16.5)), None],
                             1024, offset_ppm=-16.8)
            i, q = scene.finish(0.0, 20.0 * math.log10(16.5 / (3.0 * math.sqrt(2.0))))
            packets = Model(config).run(i, q)
            cef = second + CEF_START
            good = len(packets) == 1 and -129 <= packets[0]["marker_sample"] - cef <= LATEST_MARKER
            if not (good and abs(packets[0]["offset_ppm"] + 16.8) < 1.0):
                missed.append(gap)
        print("  amplitude %.0f (%.1f dB stronger): the new preamble got its own packet in %d of %d runs; "
              "missed with gaps of %s samples" % (amplitude, 20.0 * math.log10(amplitude / 16.5),
                                                  trials - len(missed), trials, sorted(missed)))
    print()


def stf_then_data(trials):
    """Two streams send an STF with its closing block, then data without a CEF."""
    print("Two streams at amplitude 30, shifts 0 and 96, STF and closing -Ga128, then 3,000 data")
    print("samples, paths (1, 2), (2, 1), (0, 0) and (0, 1) samples by lane, 7.1 ppm, noise 15 dB")
    print("below each stream, %d STFs" % trials)
    packets_seen = 0
    late = 0
    wrong = 0
    for trial in range(trials):
        rng = np.random.default_rng(9700 + trial)
        scene = Scene(2 * 3700, rng, level=30.0)
        start = 601 + int(rng.integers(0, 128))
        scene.add_packet(start, [(0, 0.0), (96, 0.0)], 3000, taps=1, cef=False,
                         delays=((1, 2), (2, 1), (0, 0), (0, 1)))
        i, q = scene.finish(7.1, 15.0)
        for packet in Model(RESET).run(i, q):
            packets_seen += 1
            late += packet["marker_sample"] - (start + CEF_START) > LATEST_MARKER
            wrong += abs(packet["offset_ppm"] - 7.1) >= 1.0
    print("  %d packets, %d marked after C + %d, %d with an offset 1 ppm or more off"
          % (packets_seen, late, LATEST_MARKER, wrong))
    print()


def gain_steps(trials):
    """Steps of the front end's gain upward within the STF and its closing block."""
    print("Two streams at amplitude 12, shifts 0 and 96, without multipath, 10 dB, within 20 ppm, a gain")
    print("step at a random sample of STF segment S (16 is the closing -Ga128) that lasts to the end,")
    print("%d packets each, packets marked at the CEF within 1 ppm with every lane used" % trials)
    for step_db in (6.0, 7.5, 9.0, 12.0):
        found = []
        for segment in range(8, 17):
            good = 0
            for trial in range(trials):
                rng = np.random.default_rng(41000 + 31 * segment + trial + int(step_db * 10))
                ppm = float(rng.uniform(-20.0, 20.0))
                scene = Scene(2 * 2900, rng, level=12.0)
                start = 601 + int(rng.integers(0, 128))
                scene.add_packet(start, [(0, 0.0), (96, 0.0)], 400, taps=1)
                step = start + segment * SEGMENT + int(rng.integers(0, 128))
                i, q = scene.finish(ppm, 10.0, [(step, step_db)])
                packets = Model(RESET).run(i, q)
                good += len(packets) == 1 and abs(packets[0]["offset_ppm"] - ppm) < 1.0 \
                    and -129 <= packets[0]["marker_sample"] - (start + CEF_START) <= LATEST_MARKER \
                    and packets[0]["lanes_used"] == 0xF
            found.append("%d: %d" % (segment, good))
        print("  +%.1f dB at S %s" % (step_db, ", ".join(found)))
    print()


def clean_streams(trials):
    """One stream without multipath at high SNR, at every eighth shift."""
    print("One stream at amplitude 40 without multipath at shifts 0 to 120 in steps of 8, within 20 ppm,")
    print("%d packets per shift and SNR, packets marked at the CEF within 1 ppm with every lane used" % trials)
    for snr_db in (15.0, 20.0, 25.0, 30.0):
        good = 0
        missed = []
        for shift in range(0, SEGMENT, 8):
            config = replace(RESET, two=0, shift0=shift)
            for trial in range(trials):
                rng = np.random.default_rng(31000 + 97 * shift + 13 * trial + int(snr_db))
                ppm = float(rng.uniform(-20.0, 20.0))
                scene = Scene(2 * 2600, rng, level=40.0)
                start = 601 + int(rng.integers(0, 128))
                scene.add_packet(start, [(shift, 0.0), None], 1024, taps=1)
                i, q = scene.finish(ppm, snr_db)
                packets = Model(config).run(i, q)
                right = len(packets) == 1 and abs(packets[0]["offset_ppm"] - ppm) < 1.0 \
                    and -129 <= packets[0]["marker_sample"] - (start + CEF_START) <= LATEST_MARKER \
                    and packets[0]["lanes_used"] == 0xF
                good += right
                if not right:
                    missed.append(shift)
        print("  %2.0f dB: %d of %d right, missed at shifts %s" % (snr_db, good, 16 * trials, sorted(set(missed))))
    print()


STUDIES = {"stream_paths": (stream_paths, 16), "distance_labels": (distance_labels, 8),
           "lost_stf_then_preamble": (lost_stf_then_preamble, 200), "stf_then_data": (stf_then_data, 720),
           "gain_steps": (gain_steps, 8), "clean_streams": (clean_streams, 4)}


def main(names=()):
    started = time.time()
    if names:
        for name in names:
            function, trials = STUDIES[name]
            function(trials)
        print("study time %.0f s" % (time.time() - started))
        return
    started = time.time()
    loss_study(40)
    shift_sweep(6)
    stream_cases(8)
    lone_stream_markers(4)
    offset_range(6)
    early_markers(12)
    offset_markers(192)
    window_study(40)
    idle_noise(200)
    holdoff_study(6)
    cut_preambles(32)
    for function, trials in STUDIES.values():
        function(trials)
    print("study time %.0f s" % (time.time() - started))
