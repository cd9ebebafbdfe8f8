import math
from dataclasses import dataclass

import numpy as np

FS = 200e6
IF_HZ = 50e6
SAMPLE_MIN = -8192
SAMPLE_MAX = 8191
MASK14 = 0x3FFF


def frequency_word(hz):
    return round(hz / FS * 2**32) & 0xFFFFFFFF


def afc_expected(offset_hz):
    return offset_hz / FS * 2**24


def doppler_phase16(doppler_hz, prt_words):
    """Phase advance of an echo over one PRT, in 16-bit phase units, wrapped."""
    turns = doppler_hz * 2 * prt_words / FS
    value = round(turns * 65536) & 0xFFFF
    return value - 65536 if value >= 32768 else value


@dataclass
class Pulse:
    word: int
    flag: int = 0
    offset_hz: float = 0.0
    phase: float = 0.0


@dataclass
class Target:
    delay: int
    amplitude: float
    doppler_hz: float = 0.0
    phase: float = 0.0
    ratio: float = 1.0
    phidp: float = 0.0
    extent: int = 0
    jitter: float = 0.0


# pulse schedules

def block_flags(blocks):
    flags = []
    for flag, count in blocks:
        flags.extend([flag & 1] * count)
    return flags


def trigger_words(prts, start=0):
    words = [start]
    for prt in prts:
        words.append(words[-1] + prt)
    return words


def valid_pattern(cycles, valid=4, period=5, phase=0):
    return [((c + phase) % period) < valid for c in range(cycles)]


def words_at_cycles(trigger_cycles, pattern):
    """Word index of the first valid cycle at or after each trigger cycle."""
    index = []
    count = 0
    for c, valid in enumerate(pattern):
        index.append(count)
        count += bool(valid)
    index.append(count)
    return [index[min(c, len(pattern))] for c in trigger_cycles]


def magnetron(words, flags, offset_hz=0.0, jitter_hz=0.0, seed=0):
    rng = np.random.default_rng(seed)
    pulses = []
    for word, flag in zip(words, flags):
        offset = offset_hz + (rng.uniform(-jitter_hz, jitter_hz) if jitter_hz else 0.0)
        phase = rng.uniform(0, 2 * math.pi)
        pulses.append(Pulse(word=word, flag=flag, offset_hz=offset, phase=phase))
    return pulses


# signal synthesis

@dataclass
class Signal:
    h: np.ndarray
    v: np.ndarray
    burst: np.ndarray
    trigger: np.ndarray
    flag: np.ndarray

    @property
    def words(self):
        return len(self.trigger)


def quantize(x):
    return np.clip(np.rint(x), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)


def synthesize(pulses, targets, words, seed=0, noise=0.0, burst_amplitude=6000.0,
               pulse_samples=64, if_hz=IF_HZ):
    samples = 2 * words
    rng = np.random.default_rng(seed)
    h = np.zeros(samples + 1)
    v = np.zeros(samples + 1)
    burst = np.zeros(samples + 1)
    trigger = np.zeros(words, dtype=np.int64)
    flag = np.zeros(words, dtype=np.int64)

    # frozen scatterers of each target
    profiles = []
    for target in targets:
        count = max(1, 2 * target.extent)
        if target.extent:
            scale = target.amplitude / math.sqrt(pulse_samples)
            profile = (rng.normal(size=count) + 1j * rng.normal(size=count)) * scale / math.sqrt(2)
        else:
            profile = np.array([target.amplitude], dtype=complex)
        profiles.append(profile)

    m = np.arange(pulse_samples)
    for pulse in pulses:
        start = 2 * pulse.word
        if not 0 <= pulse.word < words:
            continue
        trigger[pulse.word] = 1
        flag[pulse.word] = pulse.flag & 1
        carrier = if_hz + pulse.offset_hz
        transmit = np.exp(1j * (2 * math.pi * carrier * m / FS + pulse.phase))

        stop = min(start + pulse_samples, samples)
        burst[start:stop] += burst_amplitude * transmit.real[:stop - start]

        for target, profile in zip(targets, profiles):
            first = start + 2 * target.delay
            if first >= samples:
                continue
            psi = 2 * math.pi * target.doppler_hz * first / FS + target.phase
            if target.jitter:
                psi += rng.normal(scale=target.jitter)
            echo = np.convolve(profile, transmit) * np.exp(1j * psi)
            stop = min(first + len(echo), samples)
            if stop <= 0:
                continue
            lo = max(first, 0)
            piece = echo[lo - first:stop - first]
            h[lo:stop] += piece.real
            v[lo:stop] += (target.ratio * piece * np.exp(1j * target.phidp)).real

    if noise:
        h[:samples] += rng.normal(scale=noise, size=samples)
        v[:samples] += rng.normal(scale=noise, size=samples)
        burst[:samples] += rng.normal(scale=noise, size=samples)

    flag_now = 0
    for w in range(words):
        if trigger[w]:
            flag_now = flag[w]
        flag[w] = flag_now
    return Signal(quantize(h[:samples]), quantize(v[:samples]), quantize(burst[:samples]),
                  trigger, flag)


def pack_words(signal):
    h = signal.h & MASK14
    v = signal.v & MASK14
    b = signal.burst & MASK14
    samples = (h[0::2] | h[1::2] << 14 | v[0::2] << 28 | v[1::2] << 42)
    bursts = b[0::2] | b[1::2] << 14
    return [int(x) for x in samples], [int(x) for x in bursts]


def pack_burst(samples):
    words = []
    for i in range(0, len(samples), 2):
        words.append((samples[i] & MASK14) | (samples[i + 1] & MASK14) << 14)
    return words


def burst_signal(offset_hz, phase, count=64, amplitude=6000.0, noise=0.0, seed=0, if_hz=IF_HZ):
    n = np.arange(count)
    x = amplitude * np.cos(2 * math.pi * (if_hz + offset_hz) * n / FS + phase)
    if noise:
        x = x + np.random.default_rng(seed).normal(scale=noise, size=count)
    return [int(s) for s in quantize(x)]


# input timing

def stimulus(signal, pattern=None, lead=4, tail=64, writes=(), resets=(), aresets=()):
    """Lay the words of a signal on the input ports, one per valid pattern cycle."""
    samples, bursts = pack_words(signal)
    idle = (0, 0, 0, 0, 0)
    cycles = [idle] * lead
    c = 0
    w = 0
    while w < len(samples):
        valid = pattern[c % len(pattern)] if pattern else True
        c += 1
        if not valid:
            cycles.append(idle)
            continue
        cycles.append((1, samples[w], bursts[w], int(signal.trigger[w]), int(signal.flag[w])))
        w += 1
    cycles.extend([idle] * tail)
    return {"cycles": cycles, "writes": list(writes), "resets": list(resets),
            "aresets": list(aresets)}


def config_writes(cycle=0, length=None, gates=None, pulses=None, shift=None, fit_if=None,
                  ratio=None, delays=None):
    writes = []
    for address, value in ((0x010, length), (0x014, gates), (0x018, pulses), (0x01C, shift),
                           (0x020, fit_if), (0x024, ratio)):
        if value is not None:
            writes.append((cycle, address, value))
    for (trip, flag), value in (delays or {}).items():
        writes.append((cycle, 0x040 + 8 * (trip - 1) + 4 * flag, value))
    return writes
