#!/usr/bin/env python3
# RFDAC data path reference model

import argparse

CHANNELS = 8
MAX_TAPS = 4
UNITY = 16384
CELLS = 31
CODE_LIMIT = 31
TABLE_WORDS = 1024
ALIGN_ENTRIES = 15
CHANNEL_LATENCY = 16
TOP_LATENCY = 19
PREROLL = 24

# Interpolator phases, newest sample first
INTERP_PHASES = (
    (-10, 88, 202, -24),
    (-24, 202, 88, -10),
    (0, 256, 0, 0),
)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, low, high):
    return min(max(value, low), high)


def pack_output(unary_i, sign_i, unary_q, sign_q, trim_i, trim_q):
    word = unary_i
    word |= sign_i << 31
    word |= unary_q << 32
    word |= sign_q << 63
    word |= trim_i << 64
    word |= trim_q << 80
    return word


class Pipe:
    """Registers that only delay a value."""

    def __init__(self, depth, reset):
        self.stages = [reset] * depth

    @property
    def q(self):
        return self.stages[-1]

    def clock(self, value):
        self.stages = [value] + self.stages[:-1]


class Interpolator:
    """Polyphase x3 interpolator of one channel, both rails (edge 4)."""

    def __init__(self):
        self.history = [[0] * 4, [0] * 4]
        self.phase = 0

    def output(self):
        weights = INTERP_PHASES[self.phase]
        result = []
        for rail in range(2):
            total = sum(w * x for w, x in zip(weights, self.history[rail]))
            result.append((total + 64) >> 7)
        return tuple(result)

    def clock(self, valid, sample_i, sample_q):
        if valid:
            self.history[0] = [sample_i] + self.history[0][:3]
            self.history[1] = [sample_q] + self.history[1][:3]
            self.phase = 0
        elif self.phase == 2:
            self.phase = 0
        else:
            self.phase += 1


class ComplexFir:
    """Complex FIR, accumulator at edge 8 delayed to edge 12."""

    def __init__(self, taps, coefficients):
        self.taps = taps
        self.coefficients = coefficients
        self.history = [(0, 0)] * taps
        self.pipe = Pipe(5, (0, 0))

    @property
    def q(self):
        return self.pipe.q

    def clock(self, z):
        self.history = [z] + self.history[:self.taps - 1]
        acc_i = 0
        acc_q = 0
        for k in range(self.taps):
            ii, qi, iq, qq = self.coefficients[k]
            z_i, z_q = self.history[k]
            acc_i += ii * z_i + qi * z_q
            acc_q += iq * z_i + qq * z_q
        self.pipe.clock((acc_i, acc_q))


def scale(acc):
    value = (acc + 32768) >> 16
    limited = saturate(value, -32768, 32767)
    return limited, limited != value


def quantize(v):
    w = v + 512
    level = w >> 10
    residue = (w & 1023) - 512
    code = saturate(level, -CODE_LIMIT, CODE_LIMIT)
    return code, residue, code != level


class Modulator:
    """Fifth-order error feedback modulator of one rail (edges 14 and 15)."""

    def __init__(self):
        self.errors = [0] * 4
        self.partial = 0
        self.code = 0
        self.residue = 0
        self.clipped = False

    def clock(self, u):
        # Close the loop with the newest residue, then form the next partial sum
        v = self.partial + 5 * self.errors[0]
        code, residue, clipped = quantize(v)
        e1, e2, e3, e4 = self.errors
        self.partial = u - 10 * e1 + 10 * e2 - 5 * e3 + e4
        self.errors = [residue, e1, e2, e3]
        self.code = code
        self.residue = residue
        self.clipped = clipped


def thermometer(pointer, magnitude):
    word = 0
    for cell in range(CELLS):
        if (cell - pointer) % CELLS < magnitude:
            word |= 1 << cell
    return word


class Selector:
    """Data-weighted averaging of one rail, one pointer per sign (edges 17 and 18)."""

    def __init__(self):
        self.pointers = [0, 0]
        self.selected = (0, 0, 0)
        self.unary = 0
        self.sign = 0

    def clock(self, sign, magnitude):
        pointer, held_magnitude, held_sign = self.selected
        self.unary = thermometer(pointer, held_magnitude)
        self.sign = held_sign
        if magnitude:
            pointer = self.pointers[sign]
            self.pointers[sign] = (pointer + magnitude) % CELLS
            self.selected = (pointer, magnitude, sign)
        else:
            self.selected = (0, 0, 0)


class CalibrationLookup:
    """Trim table read (macro at edge 17, trim register at edge 18)."""

    def __init__(self, table):
        self.table = table
        self.read_data = 0
        self.trim = (0, 0)

    def clock(self, magnitude_i, magnitude_q):
        word = self.read_data
        self.trim = (word & 0xFFFF, word >> 16)
        self.read_data = self.table[(magnitude_i << 5) | magnitude_q]


class Channel:
    """One partition, from its input register (edge 3) to its output register (edge 19)."""

    def __init__(self, taps, coefficients, table):
        self.input_reg = (0, 0, 0)
        self.interpolator = Interpolator()
        self.interp_pipe = Pipe(3, (0, 0))
        self.fir = ComplexFir(taps, coefficients)
        self.scaled = (0, 0)
        self.modulators = (Modulator(), Modulator())
        self.sign_magnitude = ((0, 0), (0, 0))
        self.selectors = (Selector(), Selector())
        self.lookup = CalibrationLookup(table)
        self.output = 0
        self.overload = [False, False]
        self.saturated_now = [False, False]
        self.clipped_now = [False, False]

    def clock(self, valid, sample_i, sample_q):
        # Output register, edge 19
        selector_i, selector_q = self.selectors
        trim_i, trim_q = self.lookup.trim
        self.output = pack_output(selector_i.unary, selector_i.sign,
                                  selector_q.unary, selector_q.sign,
                                  trim_i, trim_q)

        # Selector and lookup, edges 17 and 18
        (sign_i, magnitude_i), (sign_q, magnitude_q) = self.sign_magnitude
        selector_i.clock(sign_i, magnitude_i)
        selector_q.clock(sign_q, magnitude_q)
        self.lookup.clock(magnitude_i, magnitude_q)

        # Sign and magnitude, edge 16
        self.sign_magnitude = tuple((int(m.code < 0), abs(m.code)) for m in self.modulators)

        # Modulator, edges 14 and 15
        for rail in range(2):
            self.modulators[rail].clock(self.scaled[rail])
            self.clipped_now[rail] = self.modulators[rail].clipped

        # Scale, edge 13
        scaled = []
        for rail in range(2):
            value, saturated = scale(self.fir.q[rail])
            scaled.append(value)
            self.saturated_now[rail] = saturated
        self.scaled = tuple(scaled)

        # Complex FIR, edges 8 to 12
        self.fir.clock(self.interp_pipe.q)

        # Interpolator, edges 4 to 7
        self.interp_pipe.clock(self.interpolator.output())
        self.interpolator.clock(*self.input_reg)

        # Input register, edge 3
        self.input_reg = (valid, sample_i, sample_q)

        for rail in range(2):
            if self.saturated_now[rail] or self.clipped_now[rail]:
                self.overload[rail] = True
        return self.output


class AlignDelay:
    """Alignment delay of one output channel (edge 2)."""

    def __init__(self, delay):
        self.delay = delay
        self.entries = [0] * ALIGN_ENTRIES
        self.q = (0, 0)

    def clock(self, valid, data):
        if self.delay == 0:
            self.q = (valid, data)
        else:
            self.q = (valid, self.entries[self.delay - 1])
        if valid:
            self.entries = [data] + self.entries[:-1]


class Top:
    """Sample register, channel map, alignment and the eight partitions."""

    def __init__(self, channel_map, delays, taps, coefficients, table):
        self.channel_map = channel_map
        self.sample_reg = (0, [0] * CHANNELS)
        self.map_reg = [(0, 0)] * CHANNELS
        self.align = [AlignDelay(delay) for delay in delays]
        self.channels = [Channel(taps, coefficients, table) for _ in range(CHANNELS)]

    def clock(self, valid_bits, data_words):
        outputs = []
        for n in range(CHANNELS):
            valid, data = self.align[n].q
            outputs.append(self.channels[n].clock(valid, signed(data >> 16, 16), signed(data, 16)))

        for n in range(CHANNELS):
            self.align[n].clock(*self.map_reg[n])

        sample_valid, sample_data = self.sample_reg
        self.map_reg = [((sample_valid >> self.channel_map[n]) & 1, sample_data[self.channel_map[n]])
                        for n in range(CHANNELS)]

        self.sample_reg = (valid_bits, list(data_words))
        return outputs


def parse_map(word):
    return [(word >> (3 * n)) & 7 for n in range(CHANNELS)]


def parse_delays(word):
    return [(word >> (4 * n)) & 15 for n in range(CHANNELS)]


def parse_coefficients(words, taps):
    if len(words) != 4 * MAX_TAPS:
        raise ValueError(f"coefficient file has {len(words)} words, expected {4 * MAX_TAPS}")
    for index in range(4 * taps, 4 * MAX_TAPS):
        if words[index]:
            raise ValueError(f"coefficient line {index} is for tap {index // 4} >= TAPS {taps} and must be 0")
    return [tuple(signed(words[4 * k + j], 16) for j in range(4)) for k in range(taps)]


class OverloadCount:
    """Counts expected lines that carry a saturated or clipped value, per rail."""

    # Saturation registers at edge 13 and clipping at edge 15, so they reach the output
    # register 6 and 4 clocks later.
    SATURATION_LEAD = 6
    CLIP_LEAD = 4

    def __init__(self, lines, latency):
        self.lines = lines
        self.latency = latency
        self.saturated = [0, 0]
        self.clipped = [0, 0]
        self.first_saturated = [None, None]
        self.first_clipped = [None, None]

    def record(self, clock_index, channel):
        for rail in range(2):
            line = clock_index + self.SATURATION_LEAD - self.latency
            if channel.saturated_now[rail] and 0 <= line < self.lines:
                self.saturated[rail] += 1
                if self.first_saturated[rail] is None:
                    self.first_saturated[rail] = line
            line = clock_index + self.CLIP_LEAD - self.latency
            if channel.clipped_now[rail] and 0 <= line < self.lines:
                self.clipped[rail] += 1
                if self.first_clipped[rail] is None:
                    self.first_clipped[rail] = line


# Extra idle clocks after the last expected line; the sticky flags must not change in them
SETTLE = 64


def run_channel(stimulus, taps, coefficients, table):
    channel = Channel(taps, coefficients, table)
    for _ in range(PREROLL):
        channel.clock(0, 0, 0)

    lines = len(stimulus)
    count = OverloadCount(lines, CHANNEL_LATENCY)
    expect = []
    for clock_index in range(lines + CHANNEL_LATENCY):
        if clock_index < lines:
            word = stimulus[clock_index]
            valid = (word >> 32) & 1
            sample_i = signed(word >> 16, 16)
            sample_q = signed(word, 16)
        else:
            valid, sample_i, sample_q = 0, 0, 0
        output = channel.clock(valid, sample_i, sample_q)
        count.record(clock_index, channel)
        if clock_index >= CHANNEL_LATENCY:
            expect.append(output)

    flags = list(channel.overload)
    for _ in range(SETTLE):
        channel.clock(0, 0, 0)
    if channel.overload != flags:
        raise RuntimeError("overload flags change after the last expected line")

    return expect, flags, count


def run_top(stimulus, channel_map, delays, taps, coefficients, table):
    top = Top(channel_map, delays, taps, coefficients, table)
    idle = [0] * CHANNELS
    for _ in range(PREROLL):
        top.clock(0, idle)

    lines = len(stimulus)
    counts = [OverloadCount(lines, TOP_LATENCY) for _ in range(CHANNELS)]
    expect = []
    for clock_index in range(lines + TOP_LATENCY):
        if clock_index < lines:
            word = stimulus[clock_index]
            valid_bits = word >> 256
            data_words = [(word >> (32 * n)) & 0xFFFFFFFF for n in range(CHANNELS)]
        else:
            valid_bits, data_words = 0, idle
        outputs = top.clock(valid_bits, data_words)
        for n in range(CHANNELS):
            counts[n].record(clock_index, top.channels[n])
        if clock_index >= TOP_LATENCY:
            line = 0
            for n in range(CHANNELS):
                line |= outputs[n] << (96 * n)
            expect.append(line)

    flags = [list(channel.overload) for channel in top.channels]
    for _ in range(SETTLE):
        top.clock(0, idle)
    if [list(channel.overload) for channel in top.channels] != flags:
        raise RuntimeError("overload flags change after the last expected line")

    return expect, flags, counts


HEADER = "// generated by tests/cases/gen_cases.py, do not edit"


def read_hex(path):
    words = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.split("//", 1)[0].strip()
            if not text:
                continue
            try:
                words.append(int(text, 16))
            except ValueError:
                raise ValueError(f"{path}:{number}: not a hex word: {text!r}") from None
    return words


def write_hex(path, words, digits, header=HEADER):
    with open(path, "w") as handle:
        handle.write(header + "\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run stimulus through the RFDAC reference model.")
    parser.add_argument("level", choices=["channel", "top"])
    parser.add_argument("--taps", type=int, default=3, choices=range(1, MAX_TAPS + 1))
    parser.add_argument("--stim", required=True)
    parser.add_argument("--coef", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--cfg", help="map and delay words (top only)")
    parser.add_argument("--expect", required=True)
    parser.add_argument("--flags", help="final sticky overload flags")
    args = parser.parse_args(argv)

    stimulus = read_hex(args.stim)
    coefficients = parse_coefficients(read_hex(args.coef), args.taps)
    table = read_hex(args.table)
    if len(table) != TABLE_WORDS:
        raise ValueError(f"{args.table} has {len(table)} words, expected {TABLE_WORDS}")

    if args.level == "channel":
        expect, flags, count = run_channel(stimulus, args.taps, coefficients, table)
        write_hex(args.expect, expect, 24)
        flag_words = [flags[0] | flags[1] << 1]
        counts = [count]
    else:
        if not args.cfg:
            parser.error("top needs --cfg")
        map_word, delay_word = read_hex(args.cfg)
        expect, flags, counts = run_top(stimulus, parse_map(map_word), parse_delays(delay_word),
                                        args.taps, coefficients, table)
        write_hex(args.expect, expect, 192)
        flag_words = [sum((i | q << 1) << (2 * n) for n, (i, q) in enumerate(flags))]
    if args.flags:
        write_hex(args.flags, flag_words, 4 if args.level == "top" else 1)

    stats = {
        "lines": len(stimulus),
        "valids": sum(bin(word >> (256 if args.level == "top" else 32)).count("1") for word in stimulus),
        "saturated": [c.saturated for c in counts],
        "clipped": [c.clipped for c in counts],
        "first_saturated": [c.first_saturated for c in counts],
        "first_clipped": [c.first_clipped for c in counts],
        "flags": flag_words[0],
    }
    print(f"model: {args.level} TAPS={args.taps} {stats['lines']} lines, {stats['valids']} valids, "
          f"saturated {stats['saturated']}, clipped {stats['clipped']}, flags {stats['flags']:x}")
    return stats


if __name__ == "__main__":
    main()
