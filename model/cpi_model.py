"""Bit-accurate reference model of the Blueschist-CPI data path.

The model takes the samples of the sample bus, the seed and the plan of each
frame and the register writes of a case, and gives the fold, the copy, the
channel response and the stream of the tap output, following the
Blueschist-CPI specification bit for bit. make_cases.py uses it as a library.

Run on its own, it reads a case from tests/cases, recomputes every frame from
the case's inputs and compares the taps and frame figures with the expected
files::

    python3 model/cpi_model.py workload
    python3 model/cpi_model.py workload --cases tests/cases --trace build/model/workload.trace

The trace lists each cycle's accumulator, rate, pointer and wraps, and each
symbol's correlator sums and loop update, for settling a disagreement with the
RTL.
"""

import argparse
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

LANES = 6
LAGS = 508
CODE_CHIPS = 127
SPREAD = 4
COUNT_MODULO = 1 << 16
ACC_MODULO = 1 << 24
PHASE_MASK = (1 << 24) - 1
LOOP_LATENCY = 15
SHIFT_FLOOR = 6
REFERENCE_SHIFT = 10
INTEG_LOW = -(1 << 20)
INTEG_HIGH = (1 << 20) - 1
KICK_LOW = -(1 << 22)
KICK_HIGH = (1 << 22) - 1

# register map
CTRL = 0x00
SYMBOLS = 0x02
LOOP = 0x03
CHIP_RATIO = 0x04
SCALE = 0x05
FIRST_PATH = 0x06
CODE_BASE = 0x10
CODE_REGISTERS = 16

RESET_VALUES = {
    CTRL: 0x0000,
    SYMBOLS: 0x00FF,
    LOOP: 0x00A4,
    CHIP_RATIO: 0x13B1,
    SCALE: 0x0803,
    FIRST_PATH: 0x0080,
}
for _offset in range(CODE_REGISTERS):
    RESET_VALUES[CODE_BASE + _offset] = 0x0000

REGISTER_NAMES = {
    CTRL: "CTRL",
    SYMBOLS: "SYMBOLS",
    LOOP: "LOOP",
    CHIP_RATIO: "CHIP_RATIO",
    SCALE: "SCALE",
    FIRST_PATH: "FIRST_PATH",
}
for _offset in range(CODE_REGISTERS):
    REGISTER_NAMES[CODE_BASE + _offset] = f"CODE{_offset}"

CONFIG_END = 0xFFFFFF


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def sat127(value):
    return clamp(value, -127, 127)


# -32768 is kept, which the peak limit of 49,152 implies
def sat16(value):
    return clamp(value, -32768, 32767)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def magnitude(i, q):
    i = abs(i)
    q = abs(q)
    return max(i, q) + (min(i, q) >> 1)


def normalize(discriminator, prompt_magnitude):
    shift = max(prompt_magnitude.bit_length() - 1, SHIFT_FLOOR)
    return sat16((discriminator << REFERENCE_SHIFT) >> shift)


def make_quarter_table():
    table = []
    for index in range(65):
        value = 127 * math.sin(2 * math.pi * index / 256)
        table.append(int(math.floor(value + 0.5)))
    return tuple(table)


QUARTER = make_quarter_table()


def sine_cosine(address):
    quadrant = (address >> 6) & 3
    index = address & 63
    if quadrant == 0:
        return QUARTER[index], QUARTER[64 - index]
    if quadrant == 1:
        return QUARTER[64 - index], -QUARTER[index]
    if quadrant == 2:
        return -QUARTER[index], -QUARTER[64 - index]
    return -QUARTER[64 - index], QUARTER[index]


SINE_COSINE = tuple(sine_cosine(address) for address in range(256))


def interpolate(xm, x0, x1, x2, mu):
    a = xm - x0 - x1 + x2
    b = 3 * x1 - x2 - x0 - xm
    t = b * 256 + mu * a
    return (x0 * 131072 + mu * t + 4096) >> 13


def derotate(yi, yq, phase):
    sine, cosine = SINE_COSINE[(phase >> 16) & 0xFF]
    zi = yi * cosine + yq * sine
    zq = yq * cosine - yi * sine
    return sat127((zi + 512) >> 10), sat127((zq + 512) >> 10)


def copy_scale(value, shift):
    if shift == 0:
        return sat16(value)
    return sat16((value + (1 << (shift - 1))) >> shift)


def code_weights(code):
    weights = [0] * LAGS
    for i, chip in enumerate(code):
        weights[SPREAD * i] = chip
    return weights


def decode_code(registers):
    code = []
    for chip in range(CODE_CHIPS):
        word = registers[CODE_BASE + chip // 8]
        bits = (word >> (2 * (chip % 8))) & 3
        code.append({0b01: 1, 0b11: -1}.get(bits, 0))
    return code


def encode_code(code):
    words = [0] * CODE_REGISTERS
    for chip, value in enumerate(code):
        bits = {1: 0b01, -1: 0b11, 0: 0b00}[value]
        words[chip // 8] |= bits << (2 * (chip % 8))
    return words


@dataclass
class Config:
    code: list
    symbols: int
    kp: int
    ki: int
    chip_ratio: int
    copy_shift: int
    tap_shift: int
    first_path: int

    @classmethod
    def from_registers(cls, registers):
        return cls(
            code=decode_code(registers),
            symbols=(registers[SYMBOLS] & 0xFF) + 1,
            kp=registers[LOOP] & 0xF,
            ki=(registers[LOOP] >> 4) & 0xF,
            chip_ratio=registers[CHIP_RATIO] & 0xFFFF,
            copy_shift=registers[SCALE] & 0x3,
            tap_shift=min((registers[SCALE] >> 8) & 0xF, 8),
            first_path=registers[FIRST_PATH] & 0xFF,
        )

    @classmethod
    def from_writes(cls, writes):
        registers = dict(RESET_VALUES)
        for address, data in writes:
            if address in registers:
                registers[address] = data & 0xFFFF
        return cls.from_registers(registers)


@dataclass
class Frame:
    start_cycle: int
    window_offset: int
    fraction: int
    cycles: int = 0
    symbols: int = 0
    wraps_up: int = 0
    wraps_down: int = 0
    fold_i: list = field(default_factory=list)
    fold_q: list = field(default_factory=list)
    copy_i: list = field(default_factory=list)
    copy_q: list = field(default_factory=list)
    response_i: list = field(default_factory=list)
    response_q: list = field(default_factory=list)
    taps_i: list = field(default_factory=list)
    taps_q: list = field(default_factory=list)
    peak: int = 0
    threshold: int = 0
    first_index: int = 0
    cycle_trace: list = field(default_factory=list)
    symbol_trace: list = field(default_factory=list)

    def tap_words(self):
        words = []
        for index in range(LAGS):
            data = ((self.taps_q[index] & 0xFFFF) << 16) | (self.taps_i[index] & 0xFFFF)
            first = 1 if index == self.first_index else 0
            words.append((index << 33) | (first << 32) | data)
        return words

    def info_word(self):
        return (self.peak << 32) | (self.first_index << 16) | self.symbols


def front_end(frame, samples_i, samples_q, ofs_freq, config, trace):
    # samples_i and samples_q are indexed by the absolute sample position, 6 per cycle
    freq = signed(ofs_freq, 24)
    symbols = config.symbols
    weights = code_weights(config.code)
    early_weights = [weights[(lag + 1) % LAGS] for lag in range(LAGS)]
    late_weights = [weights[(lag - 1) % LAGS] for lag in range(LAGS)]

    # local copy of the samples, zero outside the stream
    longest = (symbols + 1) * LAGS // (LANES - 1) + 2
    base = LANES * frame.start_cycle + frame.window_offset - 1
    span = LANES * longest + 8
    local_i = [0] * span
    local_q = [0] * span
    low = max(base, 0)
    high = min(base + span, len(samples_i))
    if high > low:
        local_i[low - base:high - base] = samples_i[low:high]
        local_q[low - base:high - base] = samples_q[low:high]

    fold_i = [0] * LAGS
    fold_q = [0] * LAGS
    acc = frame.fraction * 65536
    # a positive ofs_freq is a fast transmitter, whose chips arrive early
    integ = clamp((-freq * config.chip_ratio) >> 16, INTEG_LOW, INTEG_HIGH)
    pointer = 0
    symbol = 0
    pending = {}
    early_i = early_q = prompt_i = prompt_q = late_i = late_q = 0
    cycle = 0

    while True:
        up = False
        down = False
        kick = 0
        if cycle > 0:
            if cycle in pending:
                kick, increment = pending.pop(cycle)
                integ = clamp(integ + increment, INTEG_LOW, INTEG_HIGH)
            total = acc + 6 * integ + kick
            up = total >= ACC_MODULO
            down = total < 0
            acc = total % ACC_MODULO
            step = 6 - up + down

            # symbol boundary
            if pointer + step >= LAGS:
                discriminator = magnitude(late_i, late_q) - magnitude(early_i, early_q)
                prompt_magnitude = magnitude(prompt_i, prompt_q)
                normalized = normalize(discriminator, prompt_magnitude)
                update_kick = clamp((normalized * 1024) >> config.kp, KICK_LOW, KICK_HIGH)
                update_increment = (normalized * 16) >> config.ki
                pending[cycle - 1 + LOOP_LATENCY] = (update_kick, update_increment)
                if trace:
                    frame.symbol_trace.append(
                        (symbol, cycle - 1, early_i, early_q, prompt_i, prompt_q,
                         late_i, late_q, discriminator, prompt_magnitude, normalized,
                         update_kick, update_increment))
                symbol += 1
                early_i = early_q = prompt_i = prompt_q = late_i = late_q = 0
                if symbol == symbols:
                    break

            pointer = (pointer + step) % LAGS
            frame.wraps_up += up
            frame.wraps_down += down

        # a cycle interpolates with the accumulator after its own update, because its
        # wrap already acts on its own lane 0
        mu = acc >> 16
        if trace:
            frame.cycle_trace.append((cycle, acc, integ, kick, pointer, int(up), int(down)))

        phase = LANES * cycle * freq
        for lane in range(LANES):
            # lane 0 repeats the previous cycle's lane 5 after an upward wrap
            if lane == 0 and up:
                continue
            position = LANES * cycle + lane
            xm, x0, x1, x2 = local_i[position:position + 4]
            yi = interpolate(xm, x0, x1, x2, mu)
            xm, x0, x1, x2 = local_q[position:position + 4]
            yq = interpolate(xm, x0, x1, x2, mu)
            zi, zq = derotate(yi, yq, (phase + lane * freq) & PHASE_MASK)

            lag = pointer + lane
            if lag >= LAGS:
                lag -= LAGS
            fold_i[lag] += zi
            fold_q[lag] += zq

            weight = weights[lag]
            if weight:
                prompt_i += weight * zi
                prompt_q += weight * zq
            weight = early_weights[lag]
            if weight:
                early_i += weight * zi
                early_q += weight * zq
            weight = late_weights[lag]
            if weight:
                late_i += weight * zi
                late_q += weight * zq

        cycle += 1

    frame.cycles = cycle
    frame.symbols = symbols
    frame.fold_i = fold_i
    frame.fold_q = fold_q


def correlate(copy, code):
    chips = [(i, chip) for i, chip in enumerate(code) if chip]
    response = []
    for tau in range(LAGS):
        total = 0
        for i, chip in chips:
            total += chip * copy[(SPREAD * i + tau) % LAGS]
        response.append(total)
    return response


def back_end(frame, config):
    frame.copy_i = [copy_scale(value, config.copy_shift) for value in frame.fold_i]
    frame.copy_q = [copy_scale(value, config.copy_shift) for value in frame.fold_q]
    frame.response_i = correlate(frame.copy_i, config.code)
    frame.response_q = correlate(frame.copy_q, config.code)
    frame.taps_i = [sat16(value >> config.tap_shift) for value in frame.response_i]
    frame.taps_q = [sat16(value >> config.tap_shift) for value in frame.response_q]

    # peak and first path are taken on the scaled taps
    magnitudes = [magnitude(i, q) for i, q in zip(frame.taps_i, frame.taps_q)]
    frame.peak = max(magnitudes)
    frame.threshold = (frame.peak * config.first_path) >> 8
    frame.first_index = next(index for index, value in enumerate(magnitudes)
                             if value >= frame.threshold)


def run_frame(samples_i, samples_q, start_cycle, ofs_time, ofs_freq, config, trace=False):
    time_chips = (ofs_time >> 8) & 0xFFFF
    window_offset = (time_chips - LANES * start_cycle) % COUNT_MODULO
    if window_offset >= LANES:
        raise ValueError(f"seed time {ofs_time:06X} does not start a frame in cycle {start_cycle}")
    frame = Frame(start_cycle, window_offset, ofs_time & 0xFF)
    front_end(frame, samples_i, samples_q, ofs_freq, config, trace)
    back_end(frame, config)
    return frame


def start_cycle_after(arrival_cycle, ofs_time):
    time_chips = (ofs_time >> 8) & 0xFFFF
    cycle = arrival_cycle
    while (time_chips - LANES * cycle) % COUNT_MODULO >= LANES:
        cycle += 1
    return cycle


def decode_samples(words):
    samples_i = []
    samples_q = []
    for word in words:
        for lane in range(LANES):
            bits = (word >> (12 * lane)) & 0xFFF
            samples_i.append(signed(bits, 6))
            samples_q.append(signed(bits >> 6, 6))
    return samples_i, samples_q


def encode_samples(samples_i, samples_q):
    words = []
    for cycle in range(len(samples_i) // LANES):
        word = 0
        for lane in range(LANES):
            position = LANES * cycle + lane
            bits = (samples_i[position] & 0x3F) | ((samples_q[position] & 0x3F) << 6)
            word |= bits << (12 * lane)
        words.append(word)
    return words


def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


# the first group holds the writes before the first seed, and each later group
# those made before the seed of the next frame
def read_write_groups(path):
    groups = []
    writes = []
    for word in read_hex(path):
        if word == CONFIG_END:
            groups.append(writes)
            writes = []
        else:
            writes.append((word >> 16, word & 0xFFFF))
    if writes or not groups:
        raise ValueError(f"{path} has no end line {CONFIG_END:06X}")
    return groups


def read_writes(path):
    return read_write_groups(path)[0]


@dataclass
class Case:
    writes: list
    samples_i: list
    samples_q: list
    seeds: list
    starts: list
    taps: list
    infos: list
    frame_writes: list = field(default_factory=list)


def load_case(directory, name):
    directory = Path(directory)
    groups = read_write_groups(directory / f"{name}.cfg.hex")
    writes = groups[0]
    samples_i, samples_q = decode_samples(read_hex(directory / f"{name}.smp.hex"))
    seeds = []
    for word in read_hex(directory / f"{name}.seed.hex"):
        seeds.append((word >> 48, (word >> 24) & 0xFFFFFF, word & 0xFFFFFF))
    starts = [word >> 16 for word in read_hex(directory / f"{name}.plan.hex")]
    taps = read_hex(directory / f"{name}.taps.hex")
    infos = read_hex(directory / f"{name}.info.hex")
    return Case(writes, samples_i, samples_q, seeds, starts, taps, infos, [[]] + groups[1:])


def run_case(case, trace=False):
    writes = list(case.writes)
    frames = []
    for number, ((offer, ofs_freq, ofs_time), start) in enumerate(zip(case.seeds, case.starts)):
        if number < len(case.frame_writes):
            writes += case.frame_writes[number]
        config = Config.from_writes(writes)
        frames.append(run_frame(case.samples_i, case.samples_q, start, ofs_time, ofs_freq,
                                config, trace))
    return frames


def compare_case(case, frames):
    problems = []
    if not (len(case.seeds) == len(case.starts) == len(case.infos) == len(frames)):
        problems.append(f"frame counts differ: seed {len(case.seeds)}, plan {len(case.starts)}, "
                        f"info {len(case.infos)}")
    if len(case.taps) != LAGS * len(case.infos):
        problems.append(f"{len(case.taps)} tap lines for {len(case.infos)} frames")
    for number, frame in enumerate(frames):
        expected_taps = case.taps[LAGS * number:LAGS * (number + 1)]
        for index, (got, expected) in enumerate(zip(frame.tap_words(), expected_taps)):
            if got != expected:
                problems.append(f"frame {number} tap {index}: model {got:011X}, file {expected:011X}")
                break
        if number < len(case.infos) and frame.info_word() != case.infos[number]:
            problems.append(f"frame {number} info: model {frame.info_word():012X}, "
                            f"file {case.infos[number]:012X}")
    return problems


def write_trace(path, frames):
    with open(path, "w") as out:
        for number, frame in enumerate(frames):
            out.write(f"frame {number} start {frame.start_cycle} w {frame.window_offset} "
                      f"F {frame.fraction} cycles {frame.cycles}\n")
            out.write("symbol last_cycle early_i early_q prompt_i prompt_q late_i late_q D M Dn kick increment\n")
            for row in frame.symbol_trace:
                out.write(" ".join(str(value) for value in row) + "\n")
            out.write("cycle acc integ kick pointer up down\n")
            for row in frame.cycle_trace:
                out.write(" ".join(str(value) for value in row) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Recompute a Blueschist-CPI case and compare.")
    parser.add_argument("name")
    parser.add_argument("--cases", default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    parser.add_argument("--trace")
    arguments = parser.parse_args()

    case = load_case(arguments.cases, arguments.name)
    frames = run_case(case, trace=bool(arguments.trace))
    if arguments.trace:
        write_trace(arguments.trace, frames)
    for number, frame in enumerate(frames):
        print(f"frame {number}: start {frame.start_cycle}, {frame.cycles} cycles, "
              f"{frame.symbols} symbols, wraps up {frame.wraps_up} down {frame.wraps_down}, "
              f"peak {frame.peak}, first path {frame.first_index}")
    problems = compare_case(case, frames)
    for problem in problems:
        print(f"FAIL {arguments.name}: {problem}")
    if problems:
        return 1
    print(f"PASS {arguments.name}: {len(frames)} frames match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
