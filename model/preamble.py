"""Preamble, channel and sample-stream generation for the synchronizer model."""

import math

import numpy as np

from fixed import golay_pair

SAMPLE_RATE = 1.76e9
SEGMENT = 128
SEGMENT_SECONDS = SEGMENT / SAMPLE_RATE
LANES = 4
STF_SEGMENTS = 16
DEFAULT_CARRIERS_GHZ = (60.48, 62.64)

GA, GB = golay_pair()

# block sequence of the preamble, as (sign, sequence)
STF_BLOCKS = [(1, "a")] * STF_SEGMENTS + [(-1, "a")]
CEF_BLOCKS = [(-1, "b"), (-1, "a"), (1, "b"), (-1, "a"),
              (-1, "b"), (1, "a"), (-1, "b"), (-1, "a"),
              (-1, "b")]
PREAMBLE_BLOCKS = STF_BLOCKS + CEF_BLOCKS
CEF_START = len(STF_BLOCKS) * SEGMENT
PREAMBLE_SAMPLES = len(PREAMBLE_BLOCKS) * SEGMENT


def stream_symbols(shift, data_samples, rng, fields=PREAMBLE_BLOCKS):
    """Real +1/-1 symbols of one stream: rotated preamble blocks, then random data."""
    blocks = []
    for sign, name in fields:
        sequence = GA if name == "a" else GB
        blocks.append(sign * np.roll(sequence, shift))
    data = rng.choice(np.array([-1, 1]), size=data_samples)
    return np.concatenate(blocks + [data]).astype(np.float64)


def pi2_bpsk(symbols):
    """Sample n of the field is the symbol times j^n."""
    return symbols * (1j ** (np.arange(len(symbols)) % 4))


def random_taps(rng, taps=3):
    """Multipath of a few taps. The first tap is the strongest, at delay 0."""
    delays = [0]
    for _ in range(taps - 1):
        delays.append(delays[-1] + int(rng.integers(1, 5)))
    powers_db = [0.0] + [-5.0 - 4.0 * k - float(rng.uniform(0.0, 3.0))
                         for k in range(taps - 1)]
    gains = np.zeros(delays[-1] + 1, dtype=np.complex128)
    for delay, power_db in zip(delays, powers_db):
        phase = rng.uniform(0.0, 2.0 * math.pi)
        gains[delay] += 10.0 ** (power_db / 20.0) * np.exp(1j * phase)
    return gains / np.sqrt(np.sum(np.abs(gains) ** 2))


def path_delay(record, lane, stream):
    """Samples by which a packet's stream reaches a lane late."""
    delays = record["delays"]
    return delays[lane][stream] if len(delays) == LANES else delays[stream]


def offset_weights(carriers_ghz):
    """WEIGHT_BOTH and WEIGHT_ONE register values for two channel carriers."""
    unit = math.pi / 32768
    k = [2.0 * math.pi * f * 1e9 * SEGMENT_SECONDS * 1e-6 for f in carriers_ghz]
    both = [round(2 ** 26 * kc * unit / (14.0 * (k[0] ** 2 + k[1] ** 2))) for kc in k]
    one = [round(2 ** 26 * unit / (14.0 * kc)) for kc in k]
    return both, one


class Scene:
    """Received samples of the four lanes over one case, in floating point."""

    def __init__(self, samples, rng, level=24.0, carriers_ghz=DEFAULT_CARRIERS_GHZ):
        self.samples = samples
        self.rng = rng
        self.level = level
        self.carriers_ghz = tuple(carriers_ghz)
        self.signal = np.zeros((LANES, samples), dtype=np.complex128)
        self.turned = np.zeros((LANES, samples), dtype=np.complex128)
        self.packets = []

    def add_packet(self, start, streams, data_samples, channel_gain_db=(0.0, 0.0), taps=3, lost_after=None,
                   delays=(0, 0), cef=True, offset_ppm=None):
        """Add one packet at sample start.

        streams is a list of (cyclic shift, power in dB) for stream 0 and stream 1,
        with None for a stream that is not sent. With lost_after, only that many
        samples of the packet are received. Without cef, the data follows the
        STF directly. Stream s reaches every lane delays[s] samples late, or
        lane c delays[c][s] samples late where delays holds a pair a lane. A
        packet with its own offset_ppm is turned by that offset here, and
        finish leaves it as it is.
        """
        fields = PREAMBLE_BLOCKS if cef else STF_BLOCKS
        length = len(fields) * SEGMENT + data_samples
        record = {"start": start, "streams": streams, "taps": {}, "delays": tuple(delays),
                  "offset_ppm": offset_ppm}
        target = self.signal if offset_ppm is None else np.zeros_like(self.signal)
        for index, stream in enumerate(streams):
            if stream is None:
                continue
            shift, power_db = stream
            sent = pi2_bpsk(stream_symbols(shift, data_samples, self.rng, fields))
            for lane in range(LANES):
                field = np.concatenate([np.zeros(path_delay(record, lane, index), dtype=sent.dtype), sent])
                gain_db = power_db + channel_gain_db[lane // 2]
                taps_lane = random_taps(self.rng, taps)
                record["taps"][(index, lane)] = taps_lane
                received = np.convolve(field, taps_lane)[:length]
                if lost_after is not None:
                    received[lost_after:] = 0.0
                stop = min(self.samples, start + length)
                amplitude = self.level * 10.0 ** (gain_db / 20.0)
                target[lane, start:stop] += amplitude * received[:stop - start]
        if offset_ppm is not None:
            self.turned += self.turn(target, offset_ppm)
        self.packets.append(record)
        return record

    def turn(self, signal, offset_ppm):
        """The signal of every lane turned by a carrier offset from a random phase."""
        n = np.arange(self.samples)
        received = signal.copy()
        for lane in range(LANES):
            carrier = self.carriers_ghz[lane // 2] * 1e9
            turn = 2.0 * math.pi * offset_ppm * 1e-6 * carrier / SAMPLE_RATE
            start_phase = self.rng.uniform(0.0, 2.0 * math.pi)
            received[lane] *= np.exp(1j * (turn * n + start_phase))
        return received

    def finish(self, offset_ppm, snr_db, gain_steps=()):
        """Carrier offset, noise at snr_db below a 0 dB stream, gain steps, 8-bit quantization.

        A gain step (sample, gain in dB) scales every lane from that sample on,
        noise included, as a step of the front end's gain control would.
        Returns the samples as integer arrays I and Q of shape (4, samples).
        """
        received = self.turn(self.signal, offset_ppm) + self.turned
        if snr_db is not None:
            sigma = self.level / 10.0 ** (snr_db / 20.0)
            noise = self.rng.standard_normal((2, LANES, self.samples))
            received += sigma / math.sqrt(2.0) * (noise[0] + 1j * noise[1])
        for sample, gain_db in gain_steps:
            received[:, sample:] *= 10.0 ** (gain_db / 20.0)
        i = np.clip(np.round(received.real), -128, 127).astype(np.int64)
        q = np.clip(np.round(received.imag), -128, 127).astype(np.int64)
        return i, q


def pack_beats(i, q):
    """Sample arrays (4, 2n) to n lines of 32 hex digits, lane 3 first."""
    lines = []
    beats = i.shape[1] // 2
    for beat in range(beats):
        words = []
        for lane in range(LANES - 1, -1, -1):
            even = ((int(q[lane, 2 * beat]) & 255) << 8) | (int(i[lane, 2 * beat]) & 255)
            odd = ((int(q[lane, 2 * beat + 1]) & 255) << 8) | (int(i[lane, 2 * beat + 1]) & 255)
            words.append("%08x" % ((odd << 16) | even))
        lines.append("".join(words))
    return lines


def unpack_beats(lines):
    """Lines of 32 hex digits to sample arrays I and Q of shape (4, 2n)."""
    beats = len(lines)
    i = np.zeros((LANES, 2 * beats), dtype=np.int64)
    q = np.zeros((LANES, 2 * beats), dtype=np.int64)
    for beat, line in enumerate(lines):
        value = int(line, 16)
        for lane in range(LANES):
            word = (value >> (32 * lane)) & 0xFFFFFFFF
            for half in range(2):
                sample = (word >> (16 * half)) & 0xFFFF
                i[lane, 2 * beat + half] = (sample & 255) - 256 * ((sample >> 7) & 1)
                q[lane, 2 * beat + half] = (sample >> 8) - 256 * ((sample >> 15) & 1)
    return i, q
