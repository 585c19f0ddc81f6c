#!/usr/bin/env python3
# Reference model self-checks

import random
import sys
import traceback
from pathlib import Path

import numpy

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import rfdac_model as model

PROTOTYPE = [-10, -24, 0, 88, 202, 256, 202, 88, 0, -24, -10]
PASS_THROUGH = [(model.UNITY, 0, 0, model.UNITY)]


def interpolate(samples, spacing=3):
    """Feed one rail's samples, one valid every `spacing` clocks; return z per clock."""
    interp = model.Interpolator()
    outputs = []
    for sample in samples:
        for slot in range(spacing):
            interp.clock(slot == 0, sample, 0)
            outputs.append(interp.output()[0])
    return outputs


def test_interpolator_dc_gain_per_phase():
    for level in (-32768, -12345, 1, 32767):
        outputs = interpolate([level] * 8)
        for phase in range(3):
            assert outputs[-3 + phase] == 2 * level, (level, phase, outputs[-3:])


def test_interpolator_impulse_is_prototype():
    outputs = interpolate([128] + [0] * 4)
    assert outputs[:len(PROTOTYPE)] == PROTOTYPE, outputs
    assert not any(outputs[len(PROTOTYPE):])


def test_fir_matches_convolution():
    rng = random.Random(7)
    for taps in range(1, model.MAX_TAPS + 1):
        coefficients = [tuple(rng.randint(-32768, 32767) for _ in range(4)) for _ in range(taps)]
        fir = model.ComplexFir(taps, coefficients)
        z_i = [rng.randint(-82944, 82944) for _ in range(200)]
        z_q = [rng.randint(-82944, 82944) for _ in range(200)]
        accumulated = []
        for pair in zip(z_i, z_q):
            fir.clock(pair)
            accumulated.append(fir.q)
        accumulated = accumulated[4:]
        column = [numpy.array([c[j] for c in coefficients], dtype=object) for j in range(4)]
        zi = numpy.array(z_i, dtype=object)
        zq = numpy.array(z_q, dtype=object)
        ref_i = numpy.convolve(zi, column[0]) + numpy.convolve(zq, column[1])
        ref_q = numpy.convolve(zi, column[2]) + numpy.convolve(zq, column[3])
        for t, (acc_i, acc_q) in enumerate(accumulated):
            assert (acc_i, acc_q) == (ref_i[t], ref_q[t]), (taps, t)


def test_scale_rounds_and_saturates():
    assert model.scale(16384 * 4) == (1, False)
    assert model.scale(32768) == (1, False)
    assert model.scale(32767) == (0, False)
    assert model.scale(-32768) == (0, False)
    assert model.scale(-32769) == (-1, False)
    assert model.scale(32767 * 65536) == (32767, False)
    assert model.scale(32768 * 65536) == (32767, True)
    assert model.scale(-32768 * 65536) == (-32768, False)
    assert model.scale(-32769 * 65536) == (-32768, True)


def run_modulator(inputs):
    modulator = model.Modulator()
    codes, residues, clipped = [], [], []
    for u in inputs + [0]:
        modulator.clock(u)
        codes.append(modulator.code)
        residues.append(modulator.residue)
        clipped.append(modulator.clipped)
    return codes[1:], residues[1:], clipped[1:]


def test_noise_transfer_function():
    rng = random.Random(11)
    inputs = [rng.randint(-15000, 15000) for _ in range(4000)]
    codes, residues, clipped = run_modulator(inputs)
    assert not any(clipped)
    ntf = [1, -5, 10, -10, 5, -1]
    for n, u in enumerate(inputs):
        shaped = sum(c * residues[n - k] for k, c in enumerate(ntf) if n - k >= 0)
        assert 1024 * codes[n] == u - shaped, n
        assert -512 <= residues[n] <= 511


def test_clipping_keeps_rounding_residue():
    codes, residues, clipped = run_modulator([32767] * 500 + [-32768] * 500)
    assert any(clipped[:500]) and any(clipped[500:])
    assert max(codes) == 31 and min(codes) == -31
    assert all(-512 <= e <= 511 for e in residues)


def run_selector(codes):
    selector = model.Selector()
    words = []
    for sign, magnitude in codes + [(0, 0)]:
        selector.clock(sign, magnitude)
        words.append((selector.unary, selector.sign))
    return words[1:]


def test_selector_uses_each_cell_equally():
    for sign in (0, 1):
        for magnitude in range(1, 32):
            words = run_selector([(sign, magnitude)] * 31)
            uses = [0] * model.CELLS
            for unary, code_sign in words:
                assert bin(unary).count("1") == magnitude
                assert code_sign == sign
                for cell in range(model.CELLS):
                    uses[cell] += (unary >> cell) & 1
            assert uses == [magnitude] * model.CELLS, (sign, magnitude, uses)


def test_selector_pointer_per_sign():
    words = run_selector([(0, 3), (1, 5), (0, 2), (0, 0), (1, 1)])
    assert [w for w, _ in words] == [0b111, 0b11111, 0b11000, 0, 0b100000]
    assert [s for _, s in words] == [0, 1, 0, 0, 1]


def test_lookup_follows_magnitudes():
    table = [(index * 0x10001) ^ 0xA5A50000 for index in range(model.TABLE_WORDS)]
    channel = model.Channel(1, PASS_THROUGH, table)
    rng = random.Random(3)
    seen = set()
    for cycle in range(3000):
        channel.clock(cycle % 3 == 0, rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        if cycle < model.CHANNEL_LATENCY:
            continue
        word = channel.output
        magnitude_i = bin(word & 0x7FFFFFFF).count("1")
        magnitude_q = bin((word >> 32) & 0x7FFFFFFF).count("1")
        index = magnitude_i << 5 | magnitude_q
        assert word >> 64 == table[index], cycle
        seen.add(index)
    assert len(seen) > 100


def first_change(outputs, idle):
    for line, word in enumerate(outputs):
        if word != idle:
            return line
    return None


def test_channel_latency():
    table = list(range(model.TABLE_WORDS))
    for start in (0, 1, 2, 40):
        stimulus = [0] * 120
        stimulus[start] = 1 << 32 | 0x7FFF7FFF
        expect, _, _ = model.run_channel(stimulus, 1, PASS_THROUGH, table)
        idle = model.pack_output(0, 0, 0, 0, table[0] & 0xFFFF, table[0] >> 16)
        assert first_change(expect, idle) == start, (start, first_change(expect, idle))


def test_top_latency_map_and_delay():
    table = list(range(model.TABLE_WORDS))
    channel_map = [3, 7, 0, 5, 1, 6, 2, 4]
    delays = [0, 15, 1, 14, 6, 3, 9, 12]
    start = 5
    stimulus = []
    for cycle in range(400):
        valid_bits = 0xFF if cycle % 3 == start % 3 else 0
        data = 0
        if cycle == start:
            data = 0x7FFF7FFF << (32 * 4)
        stimulus.append(valid_bits << 256 | data)
    expect, _, _ = model.run_top(stimulus, channel_map, delays, 1, PASS_THROUGH, table)
    idle = model.pack_output(0, 0, 0, 0, table[0] & 0xFFFF, table[0] >> 16)
    for n in range(model.CHANNELS):
        words = [(line >> (96 * n)) & ((1 << 96) - 1) for line in expect]
        if channel_map[n] == 4:
            assert first_change(words, idle) == start + 3 * delays[n], (n, first_change(words, idle))
        else:
            assert first_change(words, idle) is None, n


def test_top_equals_delayed_channels():
    rng = random.Random(5)
    table = [rng.getrandbits(32) for _ in range(model.TABLE_WORDS)]
    coefficients = [(15000, 900, -700, 17000), (1200, 0, 0, -800)]
    channel_map = [6, 6, 0, 1, 7, 2, 3, 5]
    delays = [15, 0, 2, 7, 1, 0, 11, 4]
    stimulus = [rng.getrandbits(264) for _ in range(300)]
    expect, _, _ = model.run_top(stimulus, channel_map, delays, 2, coefficients, table)
    for n in range(model.CHANNELS):
        source = channel_map[n]
        samples = [0] * 16
        channel_stimulus = [0, 0, 0]
        for word in stimulus:
            valid = (word >> (256 + source)) & 1
            data = (word >> (32 * source)) & 0xFFFFFFFF
            if valid:
                samples.append(data)
            channel_stimulus.append(valid << 32 | samples[-1 - delays[n]] if valid else data)
        channel_expect, _, _ = model.run_channel(channel_stimulus, 2, coefficients, table)
        words = [(line >> (96 * n)) & ((1 << 96) - 1) for line in expect]
        assert words == channel_expect[3:], n


def test_overload_is_sticky_and_counted():
    table = [0] * model.TABLE_WORDS
    coefficients = [(32767, -32768, 32767, -32768)]
    stimulus = [(1 << 32 | 0x7FFF8000) if cycle % 3 == 0 else 0 for cycle in range(60)]
    stimulus += [1 << 32] + [0] * 200
    _, flags, count = model.run_channel(stimulus, 1, coefficients, table)
    assert flags == [True, True]
    assert count.saturated[0] > 0 and count.saturated[1] > 0
    assert count.clipped[0] > 0 and count.clipped[1] > 0
    _, flags, count = model.run_channel([1 << 32 | 0x40004000] * 50, 1, PASS_THROUGH, table)
    assert flags == [False, False] and count.clipped == [0, 0]


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]


def main():
    passed = failed = 0
    for test in TESTS:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc(limit=2)
        else:
            passed += 1
            print(f"ok   {test.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
