import math
from fractions import Fraction

import numpy as np
import pytest

import rcp_model as rcp
import signals as sig

IF_WORD = 0x40000000


def turns(phase16):
    return phase16 / 65536


def wrap_turns(x):
    return (x + 0.5) % 1.0 - 0.5


def committed(writes, cycle=0):
    return list(writes) + [(cycle, rcp.COMMIT, 1)]


def scenario_stimulus(flags, prt, targets, config, offset_hz=400e3, jitter_hz=50e3, noise=8.0,
                      seed=1, tail_words=64, pattern=None, writes=(), resets=(), aresets=(), lead=4):
    """Stimulus of pulses whose PRT, in words, follows each pulse's flag."""
    words = [8]
    for flag in flags[:-1]:
        words.append(words[-1] + prt[flag])
    total = words[-1] + prt[flags[-1]] + tail_words
    pulses = sig.magnetron(words, flags, offset_hz=offset_hz, jitter_hz=jitter_hz, seed=seed)
    signal = sig.synthesize(pulses, targets, total, seed=seed + 100, noise=noise)
    stim = sig.stimulus(signal, pattern or sig.valid_pattern(5), lead=lead,
                        writes=committed(sig.config_writes(0, **config)) + list(writes), resets=resets,
                        aresets=aresets)
    return stim, pulses


def scenario(flags, prt, targets, config, trips=2, debug=False, **options):
    """Run the model on pulses whose PRT, in words, follows each pulse's flag."""
    stim, pulses = scenario_stimulus(flags, prt, targets, config, **options)
    result = rcp.Model(trips=trips, debug=debug).run(stim)
    return result, pulses


def records_of(result, trip, radial):
    fields = [rcp.unpack_record(r) for r in result.records[trip - 1]]
    return {f["gate"]: f for f in fields if f["radial"] == radial}


# arithmetic against its real-valued meaning

def test_table_is_sine():
    for a in range(1024):
        exact = 32767 * math.sin(2 * math.pi * (a + 0.5) / 1024)
        assert abs(rcp.sin16(a) - exact) <= 0.5
        assert rcp.cos16(a) == rcp.sin16((255 - a) & 1023)


def test_cordic_angle_and_gain():
    rng = np.random.default_rng(7)
    for _ in range(300):
        x, y = (int(v) for v in rng.integers(-2**22, 2**22, size=2))
        if abs(x) + abs(y) < 2**16:
            continue
        z, m = rcp.cordic(x, y)
        error = wrap_turns(z / 2**32 - math.atan2(y, x) / (2 * math.pi))
        assert abs(error) < 2e-5
        assert abs(m / (1.6467602581 * math.hypot(x, y)) - 1) < 2e-4


def test_log_is_piecewise_linear():
    assert rcp.L(0) == 0
    for x in list(range(1, 3000)) + [2**k + d for k in range(12, 26) for d in (-1, 0, 1, 12345)]:
        assert 0 <= math.log2(x) - rcp.L(x) / 256 < 0.0901


def test_rounding_half_to_even():
    for x in range(-600, 600):
        for s in range(0, 6):
            assert rcp.rhe(x, s) == round(Fraction(x, 2**s))


def test_lane_vector_matches_scalar():
    rng = np.random.default_rng(3)
    words = [int(w) for w in rng.integers(0, 2**56, size=64, dtype=np.uint64)]
    packed = np.array(words, dtype=np.int64)
    fields = tuple(((packed >> s) & 0x3FFF ^ 0x2000) - 0x2000 for s in (0, 14, 28, 42))
    phase, freq = 0x12345678, 0x41234567
    out = rcp.lane_gates(fields, 0, 64, phase, freq, 16, 16, 3, 11)
    assert out.shape == (3, 4)
    for n in range(3):
        start = 16 + 16 * n
        first = (phase + 2 * start * freq) & rcp.MASK32
        sums = rcp.gate_sums(words[start:start + 16], first, freq)
        assert tuple(int(v) for v in out[n]) == rcp.gate_output(sums, 11)


# burst fitter

OFFSETS = [-2.0e6, -1.3e6, -0.6e6, -0.1e6, 0.4e6, 1.0e6, 1.7e6, 2.0e6]


@pytest.mark.parametrize("offset", OFFSETS)
def test_afc_tracks_burst_offset(offset):
    expected = sig.afc_expected(offset)
    values = []
    for phase in np.linspace(0, 2 * math.pi, 8, endpoint=False):
        theta0, freq, afc, delta = rcp.fit(sig.burst_signal(offset, phase), IF_WORD)
        value = rcp.signed(afc, 24)
        values.append(value)

        # the image left by the boxcar moves single fits by up to 1.5 %
        assert abs(value - expected) <= 0.02 * abs(expected) + 40
        assert freq == (IF_WORD + delta) & rcp.MASK32
        assert abs(wrap_turns(theta0 / 2**32 - phase / (2 * math.pi))) < 3 / 360
    assert abs(np.mean(values) - expected) <= 0.01 * abs(expected) + 40


def test_afc_word_timing_in_run():
    result, _ = scenario([1, 1, 0], {0: 120, 1: 120}, [], dict(shift=18),
                         offset_hz=1.0e6, jitter_hz=0)
    assert len(result.afc) == 3
    for (cycle, afc), (t0, t31, release) in zip(result.afc, result.pulses):
        assert cycle == t31 + 70
        assert abs(rcp.signed(afc, 24) - 83886) <= 0.02 * 83886


# recoherence

def test_recohered_phase_is_stable():
    prt = 300
    flags = sig.block_flags([(1, 2), (0, 8), (1, 1)])
    targets = [
        sig.Target(delay=200, amplitude=1500),
        sig.Target(delay=prt + 120, amplitude=1500),
    ]
    config = dict(length=16, gates=16, pulses=8, shift=18)
    result, _ = scenario(flags, {0: prt, 1: prt}, targets, config,
                         offset_hz=400e3, jitter_hz=60e3, debug=True)
    for trip, gate in ((1, 13), (2, 8)):
        phases = []
        for pulse in result.gates[trip - 1]:
            if pulse["processed"] and pulse["flag"] == 0 and pulse["index"] >= trip:
                ih, qh, _, _ = dict(pulse["gates"])[gate]
                phases.append(math.atan2(qh, ih) / (2 * math.pi))
        assert len(phases) >= 6
        steps = [wrap_turns(b - a) for a, b in zip(phases, phases[1:])]
        assert max(abs(s) for s in steps) * 360 < 6


# moments

def test_velocity_of_known_doppler():
    prt = 200
    doppler = 0.23 * sig.FS / (2 * prt)
    flags = sig.block_flags([(1, 2), (0, 8), (1, 1)])
    targets = [
        sig.Target(delay=80, amplitude=1500, extent=24, doppler_hz=doppler),
        sig.Target(delay=prt + 60, amplitude=1500, doppler_hz=-doppler),
    ]
    config = dict(length=16, gates=10, pulses=8, shift=18)
    result, _ = scenario(flags, {0: prt, 1: prt}, targets, config, jitter_hz=40e3)
    expected = 0.23
    trip1 = records_of(result, 1, 0)
    for gate in (6, 7):
        assert abs(wrap_turns(turns(trip1[gate]["velocity"]) - expected)) < 0.005
        assert trip1[gate]["width"] < 40
    trip2 = records_of(result, 2, 0)
    assert abs(wrap_turns(turns(trip2[4]["velocity"]) + expected)) < 0.005


def test_dual_prf_unfolds_beyond_nyquist():
    prt_a, prt_b = 240, 320
    true_turns = 1.3
    doppler = true_turns * sig.FS / (2 * prt_b)
    flags = sig.block_flags([(1, 2), (0, 6), (1, 6), (0, 1)])
    targets = [sig.Target(delay=64, amplitude=1500, extent=96, doppler_hz=doppler)]
    config = dict(length=16, gates=12, pulses=6, shift=18, ratio=3)
    result, _ = scenario(flags, {0: prt_a, 1: prt_b}, targets, config, jitter_hz=40e3)
    block_a = records_of(result, 1, 0)
    block_b = records_of(result, 1, 1)
    assert result.radials == 2
    for gate in range(5, 10):
        raw_a = turns(block_a[gate]["velocity"])
        assert abs(wrap_turns(raw_a - true_turns * prt_a / prt_b)) < 0.01
        record = block_b[gate]
        assert record["unfolded"] == 1 and record["flag"] == 1
        assert abs(record["velocity"] / 8192 - true_turns) < 0.01


# front end timing

def test_skid_high_water_and_latency():
    pattern = sig.valid_pattern(5)
    trigger_cycles = [10 + 115 * n for n in range(16)]
    words = sig.words_at_cycles(trigger_cycles, pattern * 500)
    flags = sig.block_flags([(1, 2), (0, 7), (1, 7)])
    pulses = sig.magnetron(words, flags, offset_hz=200e3, jitter_hz=50e3, seed=5)
    signal = sig.synthesize(pulses, [], words[-1] + 120, seed=6, noise=20.0)
    stim = sig.stimulus(signal, pattern, lead=0, writes=committed(sig.config_writes(0, gates=4, pulses=7)))
    result = rcp.Model().run(stim)

    # the lanes wait at each trigger entry, so the buffer peaks with every
    # word that arrived from the trigger up to its release
    valid_input = [c + 1 for c, entry in enumerate(stim["cycles"]) if entry[0]]
    peak = 0
    assert len(result.pulses) == 16
    for t0, t31, release in result.pulses:
        first = valid_input.index(t0)
        assert t31 == valid_input[first + 31]
        assert release - t31 == 70
        peak = max(peak, sum(1 for c in valid_input if t0 <= c < t31 + 70))
    assert result.release_latency_max == 70
    assert result.high_water == peak
    assert 86 <= result.high_water <= 89
    assert result.dropped_words == 0 and result.rejected_triggers == 0


def test_early_trigger_is_rejected():
    pattern = sig.valid_pattern(5)
    words = sig.words_at_cycles([10, 80, 200], pattern * 100)
    pulses = sig.magnetron(words, [1, 1, 1], seed=2)
    signal = sig.synthesize(pulses, [], words[-1] + 100, seed=3)
    result = rcp.Model().run(sig.stimulus(signal, pattern, lead=0))
    assert result.rejected_triggers == 1
    assert result.status[0x100] & rcp.REJECTED_TRIGGER
    assert len(result.pulses) == 2


def test_words_wait_three_cycles():
    signal = sig.synthesize([], [], 200, seed=1, noise=30.0)
    for pattern, level in ((None, 3), (sig.valid_pattern(5), 3), (sig.valid_pattern(2, 1, 2), 2)):
        result = rcp.Model().run(sig.stimulus(signal, pattern))
        assert result.high_water == level


def test_dual_prf_second_trip_with_range_delays():
    prt_a, prt_b = 240, 320
    true_turns = -1.3
    doppler = true_turns * sig.FS / (2 * prt_b)
    flags = sig.block_flags([(1, 2), (0, 6), (1, 6), (0, 1)])
    targets = [sig.Target(delay=prt_a + 96, amplitude=1500, extent=64, doppler_hz=doppler)]
    delays = {(1, 0): 0, (1, 1): 0, (2, 0): prt_b - prt_a, (2, 1): 0}
    config = dict(length=16, gates=8, pulses=6, shift=18, ratio=3, delays=delays)
    result, _ = scenario(flags, {0: prt_a, 1: prt_b}, targets, config, jitter_hz=40e3)
    block_a = records_of(result, 2, 0)
    block_b = records_of(result, 2, 1)
    for gate in range(1, 7):
        assert abs(block_a[gate]["power"] - block_b[gate]["power"]) < 64
        assert block_b[gate]["unfolded"] == 1 and block_b[gate]["trip"] == 2
        assert abs(block_b[gate]["velocity"] / 8192 - true_turns) < 0.01


# configuration sets

def block_starts(result):
    """(acceptance cycle, release) of every trigger that started a block."""
    starts = []
    for p in range(1, len(result.releases)):
        if result.releases[p].flag != result.releases[p - 1].flag:
            starts.append((result.pulses[p][0], result.releases[p]))
    return starts


def quiet_stimulus(writes=(), resets=(), aresets=(), pulses=4, config=None, lead=4):
    blocks = [(1, 2)] + [(n % 2 ^ 0, pulses) for n in range(6)] + [(0, 1)]
    config = config or dict(length=16, gates=8, pulses=pulses, shift=18)
    stim, _ = scenario_stimulus(sig.block_flags(blocks), {0: 200, 1: 240}, [], config, jitter_hz=0,
                                writes=writes, resets=resets, aresets=aresets, lead=lead)
    return stim


def quiet_run(writes=(), aresets=(), pulses=4, config=None):
    return rcp.Model().run(quiet_stimulus(writes, (), aresets, pulses, config))


def test_writes_wait_for_commit():
    base = block_starts(quiet_run())
    second = base[1][0]
    result = quiet_run(writes=[(second - 40, 0x014, 5), (second - 40, 0x01C, 12)])
    for _, release in block_starts(result):
        assert (release.shadows.gates, release.shadows.shift) == (8, 18)
    result = quiet_run(writes=[(second - 40, 0x014, 5), (second + 400, 0x01C, 12),
                               (second + 420, rcp.COMMIT, 1)])
    shadows = [(r.shadows.gates, r.shadows.shift) for _, r in block_starts(result)]
    assert shadows == [(8, 18), (8, 18)] + [(5, 12)] * 5


def test_commit_meets_acceptance():
    t0 = block_starts(quiet_run())[1][0]
    for cycle, gates in ((t0 - 1, 5), (t0, 5), (t0 + 1, 8)):
        result = quiet_run(writes=[(t0 - 60, 0x014, 5), (cycle, rcp.COMMIT, 1)])
        starts = block_starts(result)
        assert starts[1][1].shadows.gates == gates
        assert starts[2][1].shadows.gates == 5


def test_commit_between_acceptance_and_release_waits():
    t0, release = block_starts(quiet_run())[1]
    result = quiet_run(writes=[(t0 - 60, 0x014, 5), (release.cycle - 2, rcp.COMMIT, 1)])
    starts = block_starts(result)
    assert [r.shadows.gates for _, r in starts[:3]] == [8, 8, 5]


def test_commit_without_bit_zero_does_nothing():
    t0 = block_starts(quiet_run())[1][0]
    result = quiet_run(writes=[(t0 - 60, 0x014, 5), (t0 - 50, rcp.COMMIT, 0xFFFFFFFE)])
    assert all(r.shadows.gates == 8 for _, r in block_starts(result))


def test_fit_if_comes_with_the_block_set():
    base = [r.freq for _, r in block_starts(quiet_run())]
    t0 = block_starts(quiet_run())[1][0]
    if_word = IF_WORD + 0x01000000
    late = [r.freq for _, r in block_starts(quiet_run(writes=[(t0 - 60, 0x020, if_word),
                                                              (t0 + 1, rcp.COMMIT, 1)]))]
    early = [r.freq for _, r in block_starts(quiet_run(writes=[(t0 - 60, 0x020, if_word),
                                                               (t0, rcp.COMMIT, 1)]))]
    assert late[:2] == base[:2] and late[2] != base[2]
    assert early[:1] == base[:1] and early[1] != base[1]


def test_layout_change_clears_the_radial():
    starts = block_starts(quiet_run())
    during_a = starts[3][0] - 300

    # a new gate count reaches the second block B, which must not pair
    result = quiet_run(writes=[(during_a, 0x014, 12), (during_a, rcp.COMMIT, 1)])
    finals = [r for r in result.releases if r.final]
    # the first radial compares with the defaults
    assert [r.clear for r in finals] == [True, False, False, True, False, False]
    assert result.status[0x100] & (rcp.SHORT_BLOCK | rcp.LONG_BLOCK) == 0
    for trip in (1, 2):
        fields = [rcp.unpack_record(r) for r in result.records[trip - 1]]
        unfolded = {radial: {f["unfolded"] for f in fields if f["radial"] == radial}
                    for radial in (1, 3, 5)}
        assert unfolded == {1: {1}, 3: {0}, 5: {1}}

    # so does a range delay of the other flag, but not the shift, ratio or IF
    for address, value, clear in ((0x04C, 16, True), (0x01C, 17, False),
                                  (0x024, 4, False), (0x020, IF_WORD + 4096, False)):
        result = quiet_run(writes=[(during_a, address, value), (during_a, rcp.COMMIT, 1)])
        finals = [r for r in result.releases if r.final]
        assert finals[3].clear == clear


def test_aresetn_counts_as_layout_change():
    config = dict(length=16, gates=8, pulses=8, shift=18)
    starts = block_starts(quiet_run(pulses=8, config=config))
    during_a = starts[3][0] - 300
    result = quiet_run(pulses=8, config=config, aresets=[(during_a, during_a + 20)])
    finals = [r for r in result.releases if r.final]
    assert [r.shadows.gates for r in finals] == [8, 8, 8, 32, 32, 32]
    assert [r.clear for r in finals] == [True, False, False, True, False, False]


# identity and STATUS bit 6

NEW = rcp.NEW_CONFIG


def status_at(stim, cycle):
    """STATUS as held in the cycle after the given one, which a read taken on the edge after that returns."""
    prefix = {"cycles": stim["cycles"][:cycle],
              "writes": [w for w in stim["writes"] if w[0] <= cycle],
              "resets": [(a, min(b, cycle)) for a, b in stim["resets"] if a < cycle],
              "aresets": [(a, min(b, cycle)) for a, b in stim["aresets"] if a < cycle]}
    return rcp.Model().run(prefix, drain=False).status[0x100]


def start_cycles(stim):
    return [t0 for t0, _ in block_starts(rcp.Model().run(stim))]


def block_gates(stim):
    return [r.shadows.gates for _, r in block_starts(rcp.Model().run(stim))]


def test_id_holds_metal_revision():
    for trips in (1, 2, 3):
        assert rcp.Model(trips=trips).run({"cycles": []}).status[0x000] == 0x52435010 + trips


def test_first_copy_after_rst_n_is_new():
    stim = quiet_stimulus()
    first = rcp.Model().run(stim).pulses[0][0]
    assert not status_at(stim, first - 1) & NEW
    assert status_at(stim, first) & NEW
    assert rcp.Model().run(stim).status[0x100] == NEW


def test_new_config_at_the_copy_edge():
    starts = start_cycles(quiet_stimulus())
    t0, t1 = starts[2], starts[3]
    before = [(t0 - 100, 0x100, NEW), (t0 - 90, 0x014, 5)]

    # a COMMIT in the trigger's input cycle reaches the block, and the copy sets the bit
    stim = quiet_stimulus(writes=before + [(t0, rcp.COMMIT, 1)])
    assert not status_at(stim, t0 - 1) & NEW
    assert status_at(stim, t0) & NEW
    assert block_gates(stim)[2:4] == [5, 5]

    # one on the copy edge or a cycle later waits for the next block
    for cycle in (t0 + 1, t0 + 2):
        stim = quiet_stimulus(writes=before + [(cycle, rcp.COMMIT, 1)])
        assert not status_at(stim, t1 - 1) & NEW
        assert status_at(stim, t1) & NEW
        assert block_gates(stim)[2:4] == [8, 5]


def test_two_commits_are_news_once():
    starts = start_cycles(quiet_stimulus())
    t0, t1 = starts[2], starts[3]
    stim = quiet_stimulus(writes=[(t0 - 300, 0x100, NEW), (t0 - 290, 0x014, 5), (t0 - 280, rcp.COMMIT, 1),
                                  (t0 - 270, 0x014, 6), (t0 - 260, rcp.COMMIT, 1), (t0 + 50, 0x100, NEW)])
    assert status_at(stim, t0) & NEW
    assert not status_at(stim, t1) & NEW
    assert block_gates(stim)[2:4] == [6, 6]


def test_clear_on_the_set_edge_loses():
    t0 = start_cycles(quiet_stimulus())[2]
    before = [(t0 - 100, 0x100, NEW), (t0 - 90, rcp.COMMIT, 1)]
    assert status_at(quiet_stimulus(writes=before + [(t0, 0x100, NEW)]), t0 + 4) & NEW
    assert not status_at(quiet_stimulus(writes=before + [(t0 + 2, 0x100, NEW)]), t0 + 4) & NEW


def test_rst_n_clears_new_config_one_edge_early():
    stim = quiet_stimulus()
    t0 = start_cycles(stim)[2]

    # a rejected trigger during the capture sets bit 4
    cycles = list(stim["cycles"])
    early = next(c for c in range(t0 + 20, t0 + 30) if cycles[c][0])
    cycles[early] = cycles[early][:3] + (1,) + cycles[early][4:]
    reset = t0 + 400
    stim = dict(stim, cycles=cycles, resets=[(reset, reset + 15)],
                writes=stim["writes"] + [(reset - 50, 0x014, 5), (reset - 40, rcp.COMMIT, 1)])
    held = status_at(stim, reset - 1)
    assert held == NEW | rcp.REJECTED_TRIGGER
    assert status_at(stim, reset) == held
    assert status_at(stim, reset + 1) == rcp.REJECTED_TRIGGER
    assert status_at(stim, reset + 2) == 0

    # the first copy after rst_n is new and takes the COMMIT that waited
    result = rcp.Model().run(stim)
    first = next(t0 for t0, _, _ in result.pulses if t0 > reset + 15)
    assert not status_at(stim, first - 1) & NEW
    assert status_at(stim, first) & NEW
    assert next(r for t, r in block_starts(result) if t > reset).shadows.gates == 5


def test_aresetn_news_from_the_reset_edge():
    stim = quiet_stimulus()
    t0, t1 = start_cycles(stim)[2:4]
    assert t0 % 2 == 1

    # aresetn from cycle t0 - 5: the synchronous reset on edge t0 - 1, the defaults on edge t0 + 1, which is
    # the copy edge, so the block keeps the old set and is new. So is the first copy after the release.
    writes = [(t0 - 100, 0x100, NEW)]
    stim = quiet_stimulus(writes=writes, aresets=[(t0 - 5, t0 + 10)])
    assert not status_at(stim, t0 - 1) & NEW
    assert status_at(stim, t0) & NEW
    assert block_gates(stim)[2:4] == [8, 32]
    stim = quiet_stimulus(writes=writes + [(t0 + 100, 0x100, NEW)], aresets=[(t0 - 5, t0 + 10)])
    assert not status_at(stim, t1 - 1) & NEW
    assert status_at(stim, t1) & NEW

    # one edge earlier the copy carries no news
    stim = quiet_stimulus(lead=5)
    t0 = start_cycles(stim)[2]
    assert t0 % 2 == 0
    stim = quiet_stimulus(writes=writes, aresets=[(t0 - 4, t0 + 10)], lead=5)
    assert not status_at(stim, t0) & NEW
    assert status_at(stim, start_cycles(stim)[3]) & NEW
    assert block_gates(stim)[2:4] == [8, 32]


def test_aresetn_keeps_new_config_and_loses_the_commit():
    t0, t1 = start_cycles(quiet_stimulus())[2:4]
    during = t0 + 300
    writes = [(t0 + 100, 0x014, 5), (t0 + 110, rcp.COMMIT, 1)]
    stim = quiet_stimulus(writes=writes, aresets=[(during, during + 15)])
    assert status_at(stim, during + 40) & NEW
    assert block_gates(stim)[3] == 32
    stim = quiet_stimulus(writes=writes + [(t0 + 50, 0x100, NEW)], aresets=[(during, during + 15)])
    assert not status_at(stim, during + 40) & NEW
    assert status_at(stim, t1) & NEW


# one trip (sagato_rcp_t1)

def test_one_trip_keeps_trip_one_of_two():
    # with trip 2's delays at zero, trip 2 changes nothing that trip 1 or the front end sees
    flags = sig.block_flags([(1, 2), (0, 4), (1, 4), (0, 4), (1, 4), (0, 1)])
    targets = [sig.Target(delay=40, amplitude=1200, doppler_hz=3e5, extent=60),
               sig.Target(delay=260, amplitude=800, doppler_hz=-5e5, extent=30)]
    config = dict(length=16, gates=8, pulses=4, shift=18, ratio=3)
    stim, _ = scenario_stimulus(flags, {0: 200, 1: 240}, targets, config, jitter_hz=40e3)
    one = rcp.Model(trips=1).run(stim)
    two = rcp.Model(trips=2).run(stim)
    assert list(one.records) == [0]
    assert len(one.records[0]) == 4 * 8
    assert one.records[0] == two.records[0]
    assert one.afc == two.afc and one.pulses == two.pulses
    assert {a: v for a, v in one.status.items() if a} == {a: v for a, v in two.status.items() if a}
    assert one.status[0x000] == 0x52435011
    fields = [rcp.unpack_record(r) for r in one.records[0]]
    assert {f["trip"] for f in fields} == {1}
    assert [(f["radial"], f["gate"]) for f in fields] == [(r, g) for r in range(4) for g in range(8)]


def test_one_trip_two_pulse_blocks():
    # M = TRIPS + 1 = 2 is the shortest legal block: one lag-1 product per gate
    prt = 200
    doppler = 0.2 * sig.FS / (2 * prt)
    flags = sig.block_flags([(1, 2), (0, 2), (1, 2), (0, 1)])
    targets = [sig.Target(delay=48, amplitude=1500, extent=48, doppler_hz=doppler)]
    config = dict(length=16, gates=8, pulses=2, shift=18)
    result, _ = scenario(flags, {0: prt, 1: prt}, targets, config, trips=1, jitter_hz=40e3)
    assert result.radials == 2
    assert result.status[0x100] & (rcp.SHORT_BLOCK | rcp.LONG_BLOCK | rcp.SHORT_PULSE) == 0
    block_a = records_of(result, 1, 0)
    block_b = records_of(result, 1, 1)
    assert sorted(block_a) == sorted(block_b) == list(range(8))

    # one pulse pair keeps its recoherence residual of a few degrees
    for gate in (4, 5):
        assert abs(wrap_turns(turns(block_a[gate]["velocity"]) - 0.2)) < 0.02
        assert block_b[gate]["unfolded"] == 1
        assert abs(block_b[gate]["velocity"] / 8192 - 0.2) < 0.02


def test_one_trip_unfolds_beyond_nyquist():
    prt_a, prt_b = 240, 320
    true_turns = -1.1
    doppler = true_turns * sig.FS / (2 * prt_b)
    flags = sig.block_flags([(1, 2), (0, 5), (1, 5), (0, 1)])
    targets = [sig.Target(delay=64, amplitude=1500, extent=96, doppler_hz=doppler)]
    config = dict(length=16, gates=12, pulses=5, shift=18, ratio=3)
    result, _ = scenario(flags, {0: prt_a, 1: prt_b}, targets, config, trips=1, jitter_hz=40e3)
    block_b = records_of(result, 1, 1)
    for gate in range(5, 10):
        assert block_b[gate]["unfolded"] == 1
        assert abs(block_b[gate]["velocity"] / 8192 - true_turns) < 0.01


def quiet_run_trips(trips, writes=()):
    return rcp.Model(trips=trips).run(quiet_stimulus(writes))


def test_trip_two_delays_are_no_layout_at_one_trip():
    during_a = block_starts(quiet_run_trips(1))[3][0] - 300
    for address in (0x048, 0x04C):
        writes = [(during_a, address, 16), (during_a, rcp.COMMIT, 1)]
        one = quiet_run_trips(1, writes)
        two = quiet_run_trips(2, writes)
        assert [r.clear for r in one.releases if r.final] == [True, False, False, False, False, False]
        assert [r.clear for r in two.releases if r.final][3]
        assert one.records == quiet_run_trips(1).records
        assert all(set(r.shadows.delays) == {(1, 0), (1, 1)} for r in one.releases)


def test_short_pulse_counts_trip_one_alone():
    # a trip 2 window beyond the pulse sets the short-pulse bit at two trips only
    base = rcp.Model(trips=1).run(quiet_stimulus())
    start = block_starts(base)[1][0] - 300
    writes = [(start, 0x04C, 150), (start, rcp.COMMIT, 1)]
    assert not rcp.Model(trips=1).run(quiet_stimulus(writes)).status[0x100] & rcp.SHORT_PULSE
    assert rcp.Model(trips=2).run(quiet_stimulus(writes)).status[0x100] & rcp.SHORT_PULSE
    writes = [(start, 0x044, 150), (start, rcp.COMMIT, 1)]
    assert rcp.Model(trips=1).run(quiet_stimulus(writes)).status[0x100] & rcp.SHORT_PULSE


def test_front_end_does_not_depend_on_trips():
    pattern = sig.valid_pattern(5)
    trigger_cycles = [10 + 115 * n for n in range(12)]
    words = sig.words_at_cycles(trigger_cycles, pattern * 400)
    flags = sig.block_flags([(1, 2), (0, 5), (1, 5)])
    pulses = sig.magnetron(words, flags, offset_hz=200e3, jitter_hz=50e3, seed=5)
    signal = sig.synthesize(pulses, [], words[-1] + 120, seed=6, noise=20.0)
    stim = sig.stimulus(signal, pattern, lead=0, writes=committed(sig.config_writes(0, gates=4, pulses=5)))
    one = rcp.Model(trips=1).run(stim)
    two = rcp.Model(trips=2).run(stim)
    assert one.release_latency_max == 70
    assert one.high_water == two.high_water <= 104
    assert one.dropped_words == 0 and one.rejected_triggers == 0
    assert [(c, a) for c, a in one.afc] == [(c, a) for c, a in two.afc]
    assert [(t0, t31, release) for t0, t31, release in one.pulses] == two.pulses
