"""Self-checks of the reference model against hand-worked values and identities."""

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dpe_model as dpe  # noqa: E402


def magnitude(pair):
    return math.hypot(pair[0], pair[1])


def group_of(values_of_gate, first=0, pulses=64):
    """Samples of one interleaved group; values_of_gate(gate, k) gives (h, v)."""
    words = []
    for k in range(pulses):
        for gate in range(8):
            h, v = values_of_gate(gate, k)
            words.append(dpe.pack_sample(h, v, (first + k) % 128, k == 0))
    return words


def run(words, model=None):
    model = model or dpe.DpeModel()
    for word in words:
        model.accept(word)
    return model


# Tables and number formats

def test_tables():
    assert dpe.LOGC[0] == 14
    assert dpe.LOGC[23] == 123
    assert dpe.LOGC[31] == 9
    assert dpe.EXPT[0] == 32768
    assert dpe.EXPT[32] == 46341
    assert dpe.EXPT[62] == 64132
    assert sum(dpe.CORDIC_ANGLES) == 72730


def test_log2q():
    assert dpe.log2q(1) == 14
    assert dpe.log2q(3) == 2048 + 1024 + 173
    assert dpe.log2q(3522) == 11 * 2048 + 1474 + 123
    assert dpe.log2q(1 << 33) == 33 * 2048 + 14
    for x in (5, 1000, 123456789, (1 << 34) - 1):
        assert abs(dpe.log2q(x) - 2048 * math.log2(x)) < 10


def test_exp2q():
    assert dpe.exp2q(0) == 1
    assert dpe.exp2q(2048) == 2
    assert dpe.exp2q(15 << 11) == 32768
    assert dpe.exp2q(-1) == 0
    assert dpe.exp2q(28618) == 64132 >> 2


def test_sample_and_beat_fields():
    word = dpe.pack_sample((-1, 32767), (-32768, 5), 127, True)
    assert word >> 71 == 1
    assert dpe.unpack_sample(word) == ((-1, 32767), (-32768, 5), 127, 1)

    beat = dpe.result_beat((-5, 7, 65535, 1, 2, 3), 0x3F, 1, 70000)
    fields = dpe.unpack_beat(beat)
    assert fields["z"] == -5
    assert fields["zdr"] == 7
    assert fields["vel"] == 65535
    assert fields["flags"] == 0x3F
    assert fields["trip"] == 1
    assert fields["gate_seq"] == 70000 - 65536


# Rotator

def test_rotation_quadrants():
    expected = {0: (1000, 0), 8192: (707, 707), 16384: (0, 1000), 32768: (-1000, 0),
                49152: (0, -1000), 57344: (707, -707)}
    for angle, (x, y) in expected.items():
        out = dpe.cordic_rotate(1000, 0, angle, 18)
        assert abs(out[0] - x) <= 1 and abs(out[1] - y) <= 1


def test_rotation_keeps_magnitude():
    for angle in range(0, 65536, 997):
        for x, y in ((32767, 32767), (-32768, 1234), (-20000, -32768)):
            turn = cmath.exp(2j * math.pi * angle / 65536)
            exact = complex(x, y) * turn
            out = dpe.cordic_rotate(x, y, angle, 18)
            assert abs(complex(*out) - exact) < 5
            assert magnitude(out) < magnitude((x, y)) + 2


def test_rotation_round_trip():
    for angle in (123, 20000, 40000, 65000):
        there = dpe.cordic_rotate(-12345, 23456, angle, 18)
        back = dpe.cordic_rotate(there[0], there[1], -angle, 18)
        assert abs(back[0] + 12345) <= 3 and abs(back[1] - 23456) <= 3


def test_vectoring():
    assert dpe.cordic_vector(0, 0) == (18183, 0)
    assert abs(dpe.cordic_vector(1000, 1000)[0] - 8192) <= 2
    angle, size = dpe.cordic_vector(-1000, 0)
    assert abs(angle - 32768) <= 4
    assert abs(size - 1000 * 1.6467602579) < 3
    for turn in range(0, 65536, 1111):
        point = 100000 * cmath.exp(2j * math.pi * turn / 65536)
        angle, _, shift = dpe.vector(round(point.real), round(point.imag))
        assert shift == 0
        assert min((angle - turn) % 65536, (turn - angle) % 65536) <= 4


def test_normalization():
    assert dpe.normalize(1 << 20, -5) == (1 << 16, -1, 4)
    assert dpe.normalize((1 << 17) - 1, 0)[2] == 0
    assert dpe.normalize(-(1 << 17), 0) == (-(1 << 16), 0, 1)


# Notch and sums

def test_notch_registers():
    assert dpe.notch_weights(dpe.NOTCH_RESET) == [2, 0, 0]
    assert dpe.notch_weights([0x2, 0x7, 0x2]) == [2, -4, 2]
    assert dpe.notch_weight(0x3, 0) == 2
    assert dpe.notch_weight(0x3, 1) == 4
    assert dpe.notch_weight(0x4, 1) == 0
    assert dpe.notch_weight(0x5, 2) == -1


def test_notch_start_up_history():
    # A constant dwell through taps (1, -2, 1) is zero from its first sample.
    raw = [((10000, -3000), (2500, 700))] * 6
    d_h, d_v = dpe.pass2(raw, 0, 0, [0] * 128, [0x2, 0x7, 0x2])
    assert all(abs(value[0]) <= 2 and abs(value[1]) <= 2 for value in d_h + d_v)


def test_bypass_pass2_recoheres():
    # With the notch bypassed, the two rotations of pass 2 leave only code[q(k) - 1].
    raw = [((1000 * k, -700 * k), (-300, 9000 - 100 * k)) for k in range(8)]
    code = [(37 * pulse) % 256 for pulse in range(128)]
    first = 120
    d_h, d_v = dpe.pass2(raw, first, 5000, code, dpe.NOTCH_RESET)
    for k in range(8):
        turn = cmath.exp(-2j * math.pi * code[(first + k - 1) % 128] / 256)
        assert abs(complex(*d_h[k]) - complex(*raw[k][0]) * turn) < 6
        assert abs(complex(*d_v[k]) - complex(*raw[k][1]) * turn) < 6


def test_sums_by_hand():
    h = [(3, 4), (1, -2)]
    v = [(0, 1), (2, 2)]
    sums = dpe.accumulate(h, v)
    # p_h = 25 + 5, p_v = 1 + 8, r1h = (1 - 2j)(3 - 4j), r1v = (2 + 2j)(-1j), rhv = (3 + 4j)(-1j) + (1 - 2j)(2 - 2j)
    assert sums == [30, 9, -5, -10, 2, -2, 4 - 2, -3 - 6]


def test_stored_words():
    words = dpe.stored_words([1 << 40, 1280, -(1 << 41), 1 << 39, 1, -1, 0, 129],
                             7, True, False)
    assert words[0] == (1 << 31) | ((1 << 31) - 1)
    assert words[1] == 10
    assert words[2] == 0x80000000
    assert words[3] == 0x7FFFFFFF
    assert words[4] == 0
    assert words[5] == 0xFFFFFFFF
    assert words[7] == 1


def test_bounds_raise():
    for check in (lambda: dpe.accumulate([(1 << 20, 1 << 20)] * 2, [(0, 0)] * 2),
                  lambda: dpe.notch((1 << 17, 0), (-(1 << 17), 0), (1 << 17, 0), [2, -4, 2]),
                  lambda: dpe.log2q(0)):
        try:
            check()
        except dpe.BoundError:
            continue
        raise AssertionError("bound not enforced")


# Distributor, partitions and engine

def tone(gate, k):
    value = 2000 * cmath.exp(1j * (0.3 * k + gate))
    point = (round(value.real), round(value.imag))
    return point, point


def test_empty_gate_beat_by_hand():
    model = dpe.DpeModel()
    words = group_of(tone)
    run(words[3:] + group_of(tone)[:1], model)
    beats = model.take_beats()
    assert len(beats) == 16
    trip1 = dpe.unpack_beat(beats[10])
    assert trip1["gate_seq"] == 5
    # Zero sums: lh = lv = 14, ls = 2062, l1 = l2 = 14 - 1474, the zero vector at angle 18183;
    # dd = 2062 - (14 - 1474) - 47 = 3475, log2q(dd) = 11 * 2048 + 1427 + LOGC[22] = 24088, and
    # exp2q(12044 + 16556) = EXPT[61] >> 2
    assert dpe.log2q(3475) == 24088 and dpe.EXPT[61] >> 2 == 15860
    assert trip1 == {"z": 0, "zdr": 0, "vel": 65536 - 18183, "width": 15860,
                     "rho": 39392 >> 1, "phidp": 18183, "trip": 0, "gate_seq": 5,
                     "flags": dpe.SHORT | dpe.EMPTY | dpe.H_FLOOR | dpe.V_FLOOR}


def test_worked_example():
    model = dpe.DpeModel()
    run(group_of(tone)[3:] + group_of(tone), model)
    beats = model.take_beats()
    flags = [dpe.unpack_beat(beat)["flags"] & 0xF for beat in beats[0::2]]
    assert flags[:8] == [0] * 5 + [dpe.SHORT | dpe.EMPTY] * 3
    assert [dpe.unpack_beat(beat)["gate_seq"] for beat in beats[0::2]] == list(range(16))
    assert model.settings.misaligned
    assert model.settings.orphan == [False] * 5 + [True] * 3
    assert len(beats) == 32 and model.open_gates() == 0


def test_drops_until_group_start():
    model = dpe.DpeModel()
    run(group_of(tone)[200:] + group_of(tone), model)
    assert len(model.take_beats()) == 16
    assert not model.settings.misaligned
    assert not any(model.settings.orphan)


def test_eleven_starts():
    model = dpe.DpeModel()
    starts = [dpe.pack_sample((100, 0), (0, 100), 0, True)] * 11
    run(starts, model)
    assert [len(gate.raw) for gate in model.partitions[0].gates] == [1, 1]
    assert model.partitions[0].gates[0].complete and model.partitions[0].gates[0].short
    assert not model.settings.misaligned


def test_sequence_check_and_pass2_pulses():
    def skipping(gate, k):
        return tone(gate, k)

    words = []
    for k in range(64):
        for gate in range(8):
            pulse = (100 + k + (1 if gate == 2 and k >= 10 else 0)) % 128
            h, v = skipping(gate, k)
            words.append(dpe.pack_sample(h, v, pulse, k == 0))
    model = run(words)
    beats = model.take_beats()
    seq_errors = [dpe.unpack_beat(beat)["flags"] & dpe.SEQ_ERROR for beat in beats[0::2]]
    assert seq_errors == [0, 0, 1, 0, 0, 0, 0, 0]
    assert model.partitions[3].gates[0].first == 100


def test_pure_tone_trips_agree():
    # Code zero and a bypass notch: pass 2 gives back the pass-1 samples, so the trip-2
    # power is the trip-1 power and the two z values agree.
    model = run(group_of(tone))
    beats = [dpe.unpack_beat(beat) for beat in model.take_beats()]
    for gate in range(8):
        trip1, trip2 = beats[2 * gate], beats[2 * gate + 1]
        assert abs(trip1["z"] - trip2["z"]) <= 1
        assert abs(trip1["vel"] - (-round(0.3 / (2 * math.pi) * 65536)) % 65536) <= 4
        assert trip1["rho"] >= 32700


def test_settings_flag_marks_open_gates():
    model = dpe.DpeModel()
    words = group_of(tone)
    run(words[:100], model)
    model.write(dpe.HOP_OF_PARTITION[3], 5, 0)
    run(words[100:], model)
    flags = [dpe.unpack_beat(beat)["flags"] & dpe.SETTINGS for beat in model.take_beats()]
    assert flags == [dpe.SETTINGS if gate == 3 else 0 for gate in range(8) for _ in range(2)]


def test_ring_registers():
    model = dpe.DpeModel()
    model.write(0, 0x10, 0x34)
    model.write(0, 0x11, 0xFF)
    assert model.settings.z_offset() == -204
    model.write(dpe.HOP_OF_PARTITION[6], 0x81, 0x7)
    assert model.read(dpe.HOP_OF_PARTITION[6], 0x81) == 0x7
    assert model.read(dpe.HOP_OF_PARTITION[6], 0x83) == 0
    model.settings.misaligned = True
    model.write(0, dpe.TOP_STATUS, 0)
    assert model.read(0, dpe.TOP_STATUS) == 0
    model.core_reset()
    assert model.read(0, 0x11) == 0xFF
    model.ring_reset()
    assert model.read(0, 0x11) == 0
    assert model.read(dpe.HOP_OF_PARTITION[6], 0x80) == 0x2


def test_bank_entries():
    model = run(group_of(tone))
    entries = model.bank_entries(4)
    assert len(entries) == 1
    address, beats = entries[0]
    gate = model.partitions[4].gates[0]
    assert address == 0
    assert beats[0] & 0xFFFFFFFF == gate.trip1[0]
    assert beats[3] >> 96 == gate.trip2[7]


# Physics of noiseless tones

# A width of zero with 20 LSB of dd, log2q's rounding and a margin
TONE_WIDTH_LIMIT = 32768 * math.sqrt(2) / math.pi * math.sqrt(20 / 2048 * math.log(2))


def sz_code():
    return [16 * k * (k + 1) * (2 * k + 1) // 6 % 256 for k in range(128)]


def rounded(value):
    return round(value.real), round(value.imag)


def tone_model(turns, amplitudes, code, notch, second_trip):
    """One group of tones of turns a pulse, V = 0.7 H rotated by 0.5 rad, with every
    partition holding the code and the notch. The second trip is coded by the previous
    pulse's code."""
    model = dpe.DpeModel()
    for partition in range(dpe.PARTITIONS):
        hop = dpe.HOP_OF_PARTITION[partition]
        for pulse in range(128):
            model.write(hop, pulse, code[pulse])
        for tap in range(3):
            model.write(hop, dpe.PARTITION_NOTCH + tap, notch[tap])

    def values(gate, k):
        coded = code[(k - 1) % 128] if second_trip else code[k]
        h = amplitudes[gate] * cmath.exp(2j * math.pi * (turns[gate] * k + coded / 256))
        return rounded(h), rounded(0.7 * h * cmath.exp(0.5j))

    run(group_of(values), model)
    return [dpe.unpack_beat(beat) for beat in model.take_beats()]


def vel_error(vel, turns):
    return (vel + round(turns * 65536) + 32768) % 65536 - 32768


def test_second_trip_vel_through_notch():
    # Taps 1, -2, 1 under SZ(8/64): recohering one tap alone puts vel 8192 off
    turns = [0.1, -0.1, 0.25, -0.3, 0.4, -0.45, 0.03, -0.2]
    beats = tone_model(turns, [10000] * 8, sz_code(), [0x2, 0x7, 0x2], True)
    errors = [vel_error(beats[2 * gate + 1]["vel"], turns[gate]) for gate in range(8)]
    assert all(abs(error) <= 400 for error in errors), errors


def test_second_trip_vel_through_bypass():
    turns = [0.1, -0.1, 0.25, -0.3, 0.4, -0.45, 0.03, -0.2]
    beats = tone_model(turns, [10000] * 8, sz_code(), dpe.NOTCH_RESET, True)
    errors = [vel_error(beats[2 * gate + 1]["vel"], turns[gate]) for gate in range(8)]
    assert all(abs(error) <= 16 for error in errors), errors


def test_tone_width_near_zero():
    rng = random.Random(21)
    widths = []
    groups = [([0.1] * 8, [10000] * 8)]
    for _ in range(3):
        groups.append(([rng.uniform(-0.5, 0.5) for _ in range(8)],
                       [rng.uniform(1000, 25000) for _ in range(8)]))
    for turns, amplitudes in groups:
        beats = tone_model(turns, amplitudes, [0] * 128, dpe.NOTCH_RESET, False)
        for gate in range(8):
            for trip in range(2):
                beat = beats[2 * gate + trip]
                assert abs(vel_error(beat["vel"], turns[gate])) <= 16, (gate, trip, beat)
                widths.append(beat["width"])
    assert max(widths) <= TONE_WIDTH_LIMIT, max(widths)

    # log2q reads low as often as high, so most tones give dd of 0 or a few LSB
    assert sum(widths) / len(widths) < 600, sum(widths) / len(widths)


if __name__ == "__main__":
    failures = 0
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    for name, test in tests:
        try:
            test()
            print(f"pass  {name}")
        except Exception as error:  # noqa: BLE001
            failures += 1
            print(f"FAIL  {name}: {error!r}")
    print(f"{len(tests) - failures} of {len(tests)} passed")
    sys.exit(1 if failures else 0)
