#!/usr/bin/env python3
# Channel and top test vectors

import math
import random
import sys
from pathlib import Path

CASES = Path(__file__).resolve().parent
ROOT = CASES.parents[1]
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "model"))
import rfdac_model as model

SEED = 1105
TAPS_RANGE = range(1, model.MAX_TAPS + 1)
FULL_SCALE = 32767

# Coefficient sets, one row per tap: ii, qi, iq, qq (Q2.14)
WORKLOAD_COEFFICIENTS = [
    (15892, 327, -262, 16220),
    (1146, -98, 82, 1065),
    (-491, 41, -33, -459),
    (164, -16, 12, 147),
]
FULLSCALE_COEFFICIENTS = [
    (32767, -32768, 28000, -30000),
    (-24576, 18000, -21000, 26000),
    (20480, -12000, 15000, -17000),
    (-16384, 9000, -7000, 11000),
]
PASS_THROUGH_COEFFICIENTS = [(model.UNITY, 0, 0, model.UNITY)] + [(0, 0, 0, 0)] * 3
TOP_COEFFICIENTS = [
    (16056, -410, 388, 15790),
    (702, 55, -61, 744),
    (-288, -21, 19, -301),
    (97, 6, -5, 102),
]

TOP_MAP = [3, 7, 0, 5, 1, 6, 2, 4]
TOP_DELAYS = [0, 15, 1, 14, 6, 3, 9, 12]
TOP_VALID_PHASES = [0, 1, 2, 2, 1, 0, 1, 2]


def sample_word(i, q):
    return (i & 0xFFFF) << 16 | (q & 0xFFFF)


def clamp16(value):
    return max(-32768, min(32767, value))


def tone_pair(n, tones):
    # Start with a full-scale marker, so the first sample moves the first code
    if n == 0:
        return FULL_SCALE, -32768
    i = q = 0.0
    for amplitude, frequency, phase in tones:
        angle = 2 * math.pi * frequency * n + phase
        i += amplitude * math.cos(angle)
        q += amplitude * math.sin(angle)
    return clamp16(round(i)), clamp16(round(q))


def triangle(t):
    t %= 1.0
    if t < 0.25:
        return 4 * t
    if t < 0.75:
        return 2 - 4 * t
    return 4 * t - 4


# Stimulus of the channel cases, one word per cycle: valid at bit 32, I, Q
def workload_stimulus(rng):
    tones = [
        (0.30 * FULL_SCALE, 0.0173, rng.random() * 2 * math.pi),
        (0.25 * FULL_SCALE, -0.1031, rng.random() * 2 * math.pi),
    ]
    words = []
    n = 0
    for cycle in range(3000):
        if cycle % 3 == 0:
            words.append(1 << 32 | sample_word(*tone_pair(n, tones)))
            n += 1
        else:
            words.append(rng.getrandbits(32))
    return words


def fullscale_stimulus(rng):
    words = []

    # Square waves at full scale, every third cycle
    for cycle in range(900):
        n = cycle // 3
        if cycle % 3 == 0:
            i = FULL_SCALE if (n // 6) % 2 == 0 else -32768
            q = -32768 if (n // 5) % 2 == 0 else FULL_SCALE
            words.append(1 << 32 | sample_word(i, q))
        else:
            words.append(rng.getrandbits(32))

    # Random full-range samples, every third cycle
    for cycle in range(900):
        if cycle % 3 == 0:
            words.append(1 << 32 | rng.getrandbits(32))
        else:
            words.append(rng.getrandbits(32))

    # Irregular spacing with one long pause, so the phase counter restarts off its beat
    spacings = [1, 2, 3, 3, 4, 5, 7]
    gap = 0
    paused = False
    while len(words) < 2400:
        if gap == 0:
            words.append(1 << 32 | rng.getrandbits(32))
            gap = spacings[rng.getrandbits(8) % len(spacings)] - 1
            if not paused and len(words) > 2100:
                gap = 60
                paused = True
        else:
            words.append(rng.getrandbits(32))
            gap -= 1
    return words


def passthru_stimulus():
    words = []
    samples = 1000
    held = 0
    for cycle in range(3 * samples):
        if cycle % 3 == 0:
            t = (cycle // 3) / samples
            i = clamp16(round(triangle(t) * 32768))
            q = clamp16(round(triangle(1.5 * t + 0.5) * 32768))
            held = sample_word(i, q)
            words.append(1 << 32 | held)
        else:
            words.append(held)
    return words


def top_stimulus(rng):
    tones = []
    for n in range(model.CHANNELS):
        tones.append([
            (0.28 * FULL_SCALE, 0.011 + 0.0137 * n, rng.random() * 2 * math.pi),
            (0.22 * FULL_SCALE, -(0.071 + 0.0093 * n), rng.random() * 2 * math.pi),
        ])
    counters = [0] * model.CHANNELS
    words = []
    for cycle in range(2000):
        valid_bits = 0
        data = 0
        for n in range(model.CHANNELS):
            if cycle % 3 == TOP_VALID_PHASES[n]:
                valid_bits |= 1 << n
                word = sample_word(*tone_pair(counters[n], tones[n]))
                counters[n] += 1
            else:
                word = rng.getrandbits(32)
            data |= word << (32 * n)
        words.append(valid_bits << 256 | data)
    return words


def random_table(rng):
    return [rng.getrandbits(32) for _ in range(model.TABLE_WORDS)]


def index_table():
    return [(index ^ 0xFFFF) << 16 | index for index in range(model.TABLE_WORDS)]


def coefficient_words(coefficients, taps):
    words = []
    for k in range(model.MAX_TAPS):
        for value in coefficients[k]:
            words.append(value & 0xFFFF if k < taps else 0)
    return words


def write(name, words, digits):
    model.write_hex(CASES / name, words, digits)
    return str(CASES / name)


def first_line(values):
    lines = [line for line in values if line is not None]
    return min(lines) if lines else "-"


def main():
    rng = random.Random(SEED)
    channel_cases = [
        ("workload", workload_stimulus(rng), WORKLOAD_COEFFICIENTS, random_table(rng)),
        ("fullscale", fullscale_stimulus(rng), FULLSCALE_COEFFICIENTS, random_table(rng)),
        ("passthru", passthru_stimulus(), PASS_THROUGH_COEFFICIENTS, index_table()),
    ]
    top_words = top_stimulus(rng)
    top_table = random_table(rng)

    summary = [
        model.HEADER,
        "Expected lines that carry a scale saturation or a clipped code, per rail (I, Q), and the",
        "first such line. Flags are the sticky overload bits after the last expected line.",
        "",
        f"{'case':<22} {'lines':>6} {'valids':>7} {'saturated':>13} {'clipped':>13} "
        f"{'first sat':>10} {'first clip':>10} {'flags':>6}",
    ]

    # Channel cases
    for name, stimulus, coefficients, table in channel_cases:
        for taps in TAPS_RANGE:
            case = f"{name}_t{taps}"
            print(f"gen_cases: chan_{case}", flush=True)
            stim = write(f"chan_{case}_stim.hex", stimulus, 9)
            coef = write(f"chan_{case}_coef.hex", coefficient_words(coefficients, taps), 4)
            table_file = write(f"table_{case}.hex", table, 8)
            stats = model.main(["channel", "--taps", str(taps), "--stim", stim, "--coef", coef,
                                "--table", table_file,
                                "--expect", str(CASES / f"chan_{case}_expect.hex"),
                                "--flags", str(CASES / f"chan_{case}_flags.hex")])
            saturated = stats["saturated"][0]
            clipped = stats["clipped"][0]
            summary.append(
                f"{'chan_' + case:<22} {stats['lines']:>6} {stats['valids']:>7} "
                f"{saturated[0]:>6} {saturated[1]:>6} {clipped[0]:>6} {clipped[1]:>6} "
                f"{first_line(stats['first_saturated'][0]):>10} {first_line(stats['first_clipped'][0]):>10} "
                f"{stats['flags']:>6x}")

    # Top case, the same table and coefficients broadcast to every channel
    cfg_words = [
        sum(source << (3 * n) for n, source in enumerate(TOP_MAP)),
        sum(delay << (4 * n) for n, delay in enumerate(TOP_DELAYS)),
    ]
    for taps in TAPS_RANGE:
        case = f"top_workload_t{taps}"
        print(f"gen_cases: {case}", flush=True)
        stim = write(f"{case}_stim.hex", top_words, 66)
        coef = write(f"{case}_coef.hex", coefficient_words(TOP_COEFFICIENTS, taps), 4)
        table_file = write(f"{case}_table.hex", top_table, 8)
        cfg = write(f"{case}_cfg.hex", cfg_words, 8)
        stats = model.main(["top", "--taps", str(taps), "--stim", stim, "--coef", coef,
                            "--table", table_file, "--cfg", cfg,
                            "--expect", str(CASES / f"{case}_expect.hex"),
                            "--flags", str(CASES / f"{case}_flags.hex")])
        saturated = [sum(rails[r] for rails in stats["saturated"]) for r in range(2)]
        clipped = [sum(rails[r] for rails in stats["clipped"]) for r in range(2)]
        first_saturated = first_line([line for rails in stats["first_saturated"] for line in rails])
        first_clipped = first_line([line for rails in stats["first_clipped"] for line in rails])
        summary.append(
            f"{case:<22} {stats['lines']:>6} {stats['valids']:>7} "
            f"{saturated[0]:>6} {saturated[1]:>6} {clipped[0]:>6} {clipped[1]:>6} "
            f"{first_saturated:>10} {first_clipped:>10} {stats['flags']:>6x}")

    summary.append("")
    summary.append(f"top map word {cfg_words[0]:08x}, delay word {cfg_words[1]:08x}")
    (CASES / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary[4:]))
    total = sum(path.stat().st_size for path in CASES.iterdir() if path.is_file())
    print(f"gen_cases: {len(list(CASES.glob('*.hex')))} hex files, {total / 1e6:.2f} MB in tests/cases")


if __name__ == "__main__":
    main()
