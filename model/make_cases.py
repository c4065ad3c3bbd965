"""Generates the Blueschist-CPI test cases and their expected results.

    python3 model/make_cases.py            writes every case into tests/cases
    python3 model/make_cases.py --check    writes them into build/model/cases, compares
                                           them with tests/cases, reads every committed
                                           case back through the model and runs the
                                           model's self-checks

Each case is a synthetic preamble, spread from a fixed pseudo-random ternary
code, sent through a short multipath channel with a clock offset and a carrier
offset, resampled at the drifting sample times, with Gaussian noise added and
quantized to 6 bits. Its expected taps and frame figures come from
cpi_model.py, and NAME.txt describes it for people.
"""

import argparse
import math
import re
import shutil
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

import cpi_model as model
from cpi_model import LANES, LAGS, CODE_CHIPS, SPREAD

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
BUILD = ROOT / "build" / "model"

CARRIER_RATIO = 13
SMP_PERIOD_NS = 12.019
SYS_PERIOD_NS = 15.625
MAX_CYCLES = 1 << 16

# frame plan, in clk_smp cycles unless named sys
FIRST_OFFER = 1500
FIRST_START = 2000
FIRST_LATEST_TAKE = 1700
FOLD_FLUSH = 16
CROSSING = 8
COPY_BEST_SYS = 508
COPY_WORST_SYS = 600
STREAM_WORST_SYS = 540
START_MARGIN = 400
REQUIRED_GAP = 300
SEED_TRANSFER = 12
SEED_LEAD = 16

# passes of 127 cycles plus 4 each, with the start and the release, at the package's TAPS
PACKAGE_TAPS = int(re.search(r"localparam int TAPS = (\d+);", (ROOT / "rtl" / "cpi_pkg.sv").read_text()).group(1))
RESPONSE_WORST_SYS = 4 * -(-127 // PACKAGE_TAPS) * 131 + 96

# the chip count meets a seed's time once every 10,922 or 10,923 cycles, so a seed
# that arrives further ahead of its start would start the frame a period early
SEED_REACH = 10900
TAIL = 32


def sys_cycles(count):
    return count * SYS_PERIOD_NS / SMP_PERIOD_NS


@dataclass
class FrameSpec:
    window_offset: int
    fraction: int
    ppm: float
    estimate_error_ppm: float = 0.0
    start: int = 0
    writes: list = field(default_factory=list)


@dataclass
class CaseSpec:
    name: str
    summary: str
    writes: list
    frames: list
    channel: list
    amplitude: float
    noise: float
    seed: int
    code: str = "preamble"


@dataclass
class PlannedFrame:
    offer: int
    start: int
    ofs_time: int
    ofs_freq: int
    latest_take: float
    spec: FrameSpec
    result: model.Frame = None
    config: model.Config = None


# seed 76 gives periodic sidelobes of at most 12 against the peak of 85
def preamble_code(seed=76):
    rng = np.random.RandomState(seed)
    code = rng.choice([-1, 1], size=CODE_CHIPS)
    zeros = rng.choice(CODE_CHIPS, size=CODE_CHIPS // 3, replace=False)
    code[zeros] = 0
    return [int(chip) for chip in code]


def delta_code():
    return [1] + [0] * (CODE_CHIPS - 1)


def code_writes(code):
    return [(model.CODE_BASE + m, word) for m, word in enumerate(model.encode_code(code))]


def ofs_freq_for(ppm):
    return round(ppm * 1e-6 * CARRIER_RATIO * (1 << 24)) & 0xFFFFFF


def add_preamble(stream, first_position, symbols, weights, channel, ppm, carrier_phase,
                 reference_position):
    # one reference drives the transmitter's carrier and chip clock, so at a positive
    # ppm its carrier is high and chip m of a path with delay d arrives early, at
    # first_position + (m + d) * stretch
    stretch = 1 / (1 + ppm * 1e-6)
    chips = np.tile(np.asarray(weights, dtype=float), symbols + 1)
    longest_delay = max(delay for delay, gain in channel)
    begin = int(math.floor(first_position)) - 2
    end = int(math.ceil(first_position + (len(chips) + longest_delay + 2) * stretch)) + 2
    positions = np.arange(begin, end)
    chip_time = (positions - first_position) / stretch

    signal = np.zeros(len(positions), dtype=complex)
    for delay, gain in channel:
        offset = chip_time - delay
        nearest = np.floor(offset).astype(int)
        fraction = offset - nearest
        for index, pulse in ((nearest, 1 - fraction), (nearest + 1, fraction)):
            inside = (index >= 0) & (index < len(chips))
            signal += gain * pulse * np.where(inside, chips[np.clip(index, 0, len(chips) - 1)], 0)

    carrier = ppm * 1e-6 * CARRIER_RATIO
    signal *= np.exp(2j * np.pi * (carrier * (positions - reference_position) + carrier_phase))
    stream[begin:end] += signal
    return begin


def quantize(stream, length=None):
    values = stream if length is None else stream[:length]
    samples_i = np.clip(np.floor(values.real + 0.5), -32, 31).astype(int)
    samples_q = np.clip(np.floor(values.imag + 0.5), -32, 31).astype(int)
    return samples_i.tolist(), samples_q.tolist()


@dataclass
class Timeline:
    release: float = 0.0
    stream_end: float = 0.0
    next_offer: int = FIRST_OFFER
    next_start: int = FIRST_START
    next_latest_take: float = FIRST_LATEST_TAKE

    def advance(self, fold_end):
        copy_start = max(fold_end + FOLD_FLUSH, self.release + CROSSING)
        copy_end = copy_start + sys_cycles(COPY_WORST_SYS)
        correlation_start = max(copy_end, self.stream_end) + CROSSING
        correlation_end = correlation_start + sys_cycles(RESPONSE_WORST_SYS)
        self.release = correlation_end
        self.stream_end = correlation_end + CROSSING + sys_cycles(STREAM_WORST_SYS)
        self.next_offer = math.ceil(fold_end + FOLD_FLUSH + sys_cycles(COPY_BEST_SYS))
        self.next_latest_take = max(self.next_offer, copy_end + CROSSING)
        self.next_start = math.ceil(self.next_latest_take + START_MARGIN)


@dataclass
class BuiltCase:
    spec: CaseSpec
    writes: list
    samples_i: list
    samples_q: list
    frames: list = field(default_factory=list)
    run_until: int = 0


def build_case(spec):
    code = preamble_code() if spec.code == "preamble" else delta_code()
    transmitted = model.code_weights(preamble_code())
    first_writes = list(spec.writes) + code_writes(code)
    writes = first_writes
    if spec.frames[0].writes:
        raise RuntimeError(f"{spec.name}: the writes before the first seed belong in the case's own list")

    rng = np.random.RandomState(spec.seed)
    positions = LANES * MAX_CYCLES
    stream = spec.noise * (rng.standard_normal(positions) + 1j * rng.standard_normal(positions))
    carrier_phases = rng.uniform(0, 1, size=len(spec.frames))
    channel = [(delay, spec.amplitude * gain * np.exp(2j * np.pi * angle / 360))
               for delay, gain, angle in spec.channel]

    timeline = Timeline()
    planned = []
    read_end = 0
    for number, frame_spec in enumerate(spec.frames):
        writes = writes + frame_spec.writes
        config = model.Config.from_writes(writes)
        offer = timeline.next_offer
        start = max(timeline.next_start, frame_spec.start)
        latest_take = timeline.next_latest_take
        if start - latest_take < REQUIRED_GAP or start - offer > SEED_REACH:
            raise RuntimeError(f"{spec.name} frame {number}: seed offered at {offer} cannot start at {start}")
        if start + 1 >= MAX_CYCLES:
            raise RuntimeError(f"{spec.name} frame {number}: start {start} beyond the 16-bit plan")

        time_chips = (LANES * start + frame_spec.window_offset) % model.COUNT_MODULO
        ofs_time = (time_chips << 8) | frame_spec.fraction
        ofs_freq = ofs_freq_for(frame_spec.ppm + frame_spec.estimate_error_ppm)
        for arrival in (offer, math.ceil(latest_take) + SEED_TRANSFER):
            if model.start_cycle_after(arrival, ofs_time) != start:
                raise RuntimeError(f"{spec.name} frame {number}: a seed arriving at {arrival} misses {start}")

        first_position = LANES * start + frame_spec.window_offset + frame_spec.fraction / 256
        begin = add_preamble(stream, first_position, config.symbols, transmitted, channel,
                             frame_spec.ppm, carrier_phases[number], LANES * start)
        if begin <= read_end:
            raise RuntimeError(f"{spec.name} frame {number} overlaps the samples of the previous frame")

        samples_i, samples_q = quantize(stream)
        result = model.run_frame(samples_i, samples_q, start, ofs_time, ofs_freq, config)
        planned.append(PlannedFrame(offer, start, ofs_time, ofs_freq, latest_take, frame_spec, result, config))
        fold_end = start + result.cycles
        read_end = LANES * (fold_end + 2)
        timeline.advance(fold_end)

    length = planned[-1].start + planned[-1].result.cycles + TAIL
    samples_i, samples_q = quantize(stream, LANES * length)
    built = BuiltCase(spec, first_writes, samples_i, samples_q, planned, math.ceil(timeline.stream_end))

    # the kept samples must give the same frames as the samples seen while planning
    for frame in planned:
        again = model.run_frame(samples_i, samples_q, frame.start, frame.ofs_time, frame.ofs_freq, frame.config)
        if again.tap_words() != frame.result.tap_words():
            raise RuntimeError(f"{spec.name}: frame at {frame.start} changed when the file was cut")
    return built


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}X}\n" for value in values)


def case_files(built):
    name = built.spec.name
    config = [(address << 16) | data for address, data in built.writes] + [model.CONFIG_END]
    if any(frame.spec.writes for frame in built.frames):
        for frame in built.frames[1:]:
            config += [(address << 16) | data for address, data in frame.spec.writes] + [model.CONFIG_END]
    seeds = [(frame.offer << 48) | (frame.ofs_freq << 24) | frame.ofs_time for frame in built.frames]
    plans = [frame.start << 16 for frame in built.frames]
    taps = [word for frame in built.frames for word in frame.result.tap_words()]
    infos = [frame.result.info_word() for frame in built.frames]
    return {
        f"{name}.cfg.hex": hex_lines(config, 6),
        f"{name}.smp.hex": hex_lines(model.encode_samples(built.samples_i, built.samples_q), 18),
        f"{name}.seed.hex": hex_lines(seeds, 16),
        f"{name}.plan.hex": hex_lines(plans, 8),
        f"{name}.taps.hex": hex_lines(taps, 11),
        f"{name}.info.hex": hex_lines(infos, 12),
        f"{name}.txt": description(built),
    }


def description(built):
    spec = built.spec
    config = model.Config.from_writes(built.writes)
    lines = [
        f"Case {spec.name}",
        "",
        "Generated by model/make_cases.py with the reference model model/cpi_model.py.",
        "Do not edit: run python3 model/make_cases.py to rewrite every case.",
        "",
        spec.summary,
        "",
        "Register writes before CTRL.enable:",
    ]
    for address, data in built.writes:
        lines.append(f"  {model.REGISTER_NAMES[address]:<12} 0x{address:02x}  0x{data:04x}")
    chips = "".join({1: "+", -1: "-", 0: "0"}[chip] for chip in config.code)
    lines += [
        "",
        f"Code ({'delta' if spec.code == 'delta' else 'preamble'}): {chips}",
        f"Symbols per frame {config.symbols}, loop kp {config.kp} ki {config.ki}, "
        f"copy shift {config.copy_shift}, tap shift {config.tap_shift}, first path {config.first_path}/256.",
    ]
    for number, frame in enumerate(built.frames):
        if not frame.spec.writes:
            continue
        config = frame.config
        lines += ["", f"Register writes before the seed of frame {number}, after that of frame {number - 1}:"]
        for address, data in frame.spec.writes:
            lines.append(f"  {model.REGISTER_NAMES[address]:<12} 0x{address:02x}  0x{data:04x}")
        code = "as above" if config.code == built.frames[0].config.code else "changed"
        lines.append(f"Frame {number} then uses symbols {config.symbols}, loop kp {config.kp} ki {config.ki}, "
                     f"copy shift {config.copy_shift}, tap shift {config.tap_shift}, "
                     f"first path {config.first_path}/256, code {code}.")
    lines += [
        "",
        "The transmitted preamble is the preamble code on every fourth chip, repeated for every",
        "symbol, shaped by a triangle pulse two chips wide.",
        "Channel (delay in chips after the seed's first chip, gain, phase in degrees):",
    ]
    for delay, gain, angle in spec.channel:
        lines.append(f"  {delay:6.2f}  {gain:5.2f}  {angle:5.0f}")
    lines += [
        f"Path amplitude {spec.amplitude} LSB for gain 1, Gaussian noise {spec.noise} LSB rms in each of I and Q,",
        "quantized to 6 bits. A positive ppm is a fast transmitter, whose carrier and chip",
        "clock come from one reference. Its chips arrive early and its samples rotate forward",
        "at 13 times the offset of the chip rate.",
        "",
        "frame  offer  start  w    F    ppm   estimate  ofs_time  ofs_freq  cycles  symbols  up  down  peak   first  saturated",
    ]
    for number, frame in enumerate(built.frames):
        result = frame.result
        estimate = frame.spec.ppm + frame.spec.estimate_error_ppm
        saturated = sum(1 for i, q in zip(result.taps_i, result.taps_q)
                        if i in (-32768, 32767) or q in (-32768, 32767))
        lines.append(
            f"{number:5d}  {frame.offer:5d}  {frame.start:5d}  {result.window_offset}  {result.fraction:3d}  "
            f"{frame.spec.ppm:+5.1f}  {estimate:+8.2f}  {frame.ofs_time:06X}    {frame.ofs_freq:06X}    "
            f"{result.cycles:6d}  {result.symbols:7d}  {result.wraps_up:2d}  {result.wraps_down:4d}  "
            f"{result.peak:5d}  {result.first_index:5d}  {saturated:9d}")
    lines += [
        "",
        "Up and down count the wraps of mu in the frame. Saturated counts the taps whose I or Q",
        "is at the 16-bit limit.",
        "",
        f"Sample cycles in the file: {len(built.samples_i) // LANES}.",
        f"The last tap is due by about sample cycle {built.run_until} with tap_ready held high.",
        "Each start lies at least 300 sample cycles after the latest cycle at which the seed can be",
        "taken, with the copy at 600 and the response at 4,224 clk_sys cycles at most. The",
        f"first seed is assumed taken by sample cycle {FIRST_LATEST_TAKE}.",
        "",
    ]
    return "\n".join(lines)


def case_specs():
    # the code correlators track the path at lag 0, so every channel has its first path there
    full = [(0.1, 1.00, 40), (2.6, 0.55, -70), (5.5, 0.40, 150), (10.8, 0.25, 10), (19.3, 0.12, -120)]
    weak_first = [(0.1, 0.70, 40), (2.5, 1.00, -70), (6.4, 0.35, 150), (13.2, 0.20, 10)]
    short_channel = [(0.0, 0.80, 100), (2.5, 1.00, 0), (6.2, 0.30, -45)]
    edge_channel = [(0.0, 1.00, 60), (2.3, 0.60, -30), (7.7, 0.40, 170)]
    delta_channel = [(0.0, 1.00, 0), (3.6, 0.50, 90)]
    step_channel = [(0.0, 0.60, 40), (3.0, 1.00, -70), (6.4, 0.35, 150), (13.2, 0.20, 10)]
    return [
        CaseSpec(
            "workload",
            "Two frames of 256 symbols back to back at full rate, +10 ppm, realistic preamble\n"
            "through a five-path channel whose first path, 0.1 chip after the seed's time, is\n"
            "the strongest. Every register but the code keeps its reset value.",
            [],
            [FrameSpec(2, 77, 10.0, 0.03), FrameSpec(4, 190, 10.0, -0.02)],
            full, 12.0, 3.0, 1001),
        CaseSpec(
            "ppm_plus",
            "One frame of 64 symbols at +40 ppm with at least two downward wraps. The code is a\n"
            "delta and both shifts are 0, so every tap equals the fold at its lag.",
            [(model.SYMBOLS, 63), (model.SCALE, 0x0000)],
            [FrameSpec(3, 20, 40.0)],
            delta_channel, 12.0, 3.0, 1002, "delta"),
        CaseSpec(
            "ppm_minus",
            "One frame of 64 symbols at -40 ppm with at least two upward wraps. The code is a\n"
            "delta and both shifts are 0, so every tap equals the fold at its lag.",
            [(model.SYMBOLS, 63), (model.SCALE, 0x0000)],
            [FrameSpec(2, 240, -40.0)],
            delta_channel, 12.0, 3.0, 1003, "delta"),
        CaseSpec(
            "ppm_seed",
            "Two frames of 256 symbols, the transmitter 40 ppm fast and then 40 ppm slow, with\n"
            "ofs_freq the true carrier offset. One path at the seed's time, 8 LSB, with little\n"
            "noise. The integrator of LOOP 0xF4 hardly moves, so the seed's rate must hold the\n"
            "path at tap 0 through the frame.",
            [(model.SYMBOLS, 255), (model.LOOP, 0x00F4), (model.SCALE, 0x0803), (model.FIRST_PATH, 0x0080)],
            [FrameSpec(1, 60, 40.0), FrameSpec(4, 200, -40.0)],
            [(0.0, 1.00, 30)], 8.0, 1.0, 1007),
        CaseSpec(
            "seed_edges",
            "Four frames of 8 symbols with the window offset at 0 and 5 and the fractional\n"
            "delay at 0 and 255. A fraction of 0 at +20 ppm wraps downward in cycle 1. Both\n"
            "shifts are 0 and the strongest taps saturate.",
            [(model.SYMBOLS, 7), (model.SCALE, 0x0000), (model.FIRST_PATH, 0x0060)],
            [FrameSpec(0, 0, 20.0), FrameSpec(5, 255, -20.0), FrameSpec(5, 0, 20.0), FrameSpec(0, 255, -20.0)],
            edge_channel, 30.0, 2.0, 1004),
        CaseSpec(
            "short",
            "Two frames of 1 symbol, the second started as soon as the first frame's copy is\n"
            "done, so that its copy waits for the first frame's correlation. The first path is\n"
            "weaker than the second.",
            [(model.SYMBOLS, 0), (model.SCALE, 0x0001), (model.FIRST_PATH, 0x0040)],
            [FrameSpec(1, 128, 3.0), FrameSpec(3, 5, -7.0)],
            short_channel, 14.0, 3.0, 1005),
        CaseSpec(
            "resets",
            "One frame of 16 symbols at -15 ppm, started late enough to leave room for resets\n"
            "before the seed is taken. The first path is weaker than the second.",
            [(model.SYMBOLS, 15), (model.LOOP, 0x0063), (model.SCALE, 0x0502), (model.FIRST_PATH, 0x0060)],
            [FrameSpec(4, 100, -15.0, start=3000)],
            weak_first, 12.0, 3.0, 1006),
        CaseSpec(
            "reconfig",
            "Three frames of 8 symbols at +10 ppm, each under a configuration of its own. The\n"
            "first path, at the seed's time, has 0.6 times the gain of the strongest, three\n"
            "chips later. Frame 1 is seeded after LOOP 0x52 and SCALE 0x0300 are written, frame 2\n"
            "after SCALE 0x0502, FIRST_PATH 0xC0, which moves its first path to the strongest, and\n"
            "the negated code.",
            [(model.SYMBOLS, 7), (model.SCALE, 0x0401), (model.FIRST_PATH, 0x0060)],
            [FrameSpec(2, 77, 10.0),
             FrameSpec(4, 190, 10.0, writes=[(model.LOOP, 0x0052), (model.SCALE, 0x0300)]),
             FrameSpec(1, 30, 10.0, writes=[(model.SCALE, 0x0502), (model.FIRST_PATH, 0x00C0)]
                       + code_writes([-chip for chip in preamble_code()]))],
            step_channel, 12.0, 3.0, 1007),
    ]


def write_cases(directory, specs):
    directory.mkdir(parents=True, exist_ok=True)
    summaries = []
    for spec in specs:
        began = time.time()
        built = build_case(spec)
        check_case_goals(built)
        for name, text in case_files(built).items():
            (directory / name).write_text(text)
        for number, frame in enumerate(built.frames):
            result = frame.result
            summaries.append(f"{spec.name} frame {number}: start {frame.start}, {result.symbols} symbols, "
                             f"wraps up {result.wraps_up} down {result.wraps_down}, peak {result.peak}, "
                             f"first path {result.first_index}")
        summaries.append(f"{spec.name}: {len(built.samples_i) // LANES} sample cycles, "
                         f"{time.time() - began:.1f} s")
    return summaries


def check_case_goals(built):
    name = built.spec.name
    results = [frame.result for frame in built.frames]
    if name == "ppm_plus" and results[0].wraps_down < 2:
        raise RuntimeError("ppm_plus has fewer than two downward wraps")
    if name == "ppm_minus" and results[0].wraps_up < 2:
        raise RuntimeError("ppm_minus has fewer than two upward wraps")
    if name == "ppm_seed":
        for number, result in enumerate(results):
            magnitudes = [model.magnitude(i, q) for i, q in zip(result.taps_i, result.taps_q)]
            if result.first_index != 0 or magnitudes.index(result.peak) != 0:
                raise RuntimeError(f"ppm_seed frame {number}: peak at tap {magnitudes.index(result.peak)}, "
                                   f"first path at tap {result.first_index}, path at tap 0")
    if built.spec.code == "delta":
        for result in results:
            if result.taps_i != result.copy_i or result.taps_q != result.copy_q:
                raise RuntimeError(f"{name}: taps differ from the copied fold")


def compare_directories(generated, committed, specs):
    failures = []
    for spec in specs:
        for path in sorted(generated.glob(f"{spec.name}.*")):
            other = committed / path.name
            if not other.exists():
                failures.append(f"{other} is missing")
                continue
            new_lines = path.read_text().splitlines()
            old_lines = other.read_text().splitlines()
            if new_lines == old_lines:
                continue
            for number, (new, old) in enumerate(zip(new_lines, old_lines), 1):
                if new != old:
                    failures.append(f"{other} line {number}: committed {old}, generated {new}")
                    break
            else:
                failures.append(f"{other}: {len(old_lines)} lines, generated {len(new_lines)}")
    known = {path.name for path in generated.iterdir()}
    for path in sorted(committed.glob("*.hex")):
        if path.name not in known:
            failures.append(f"{path} is not a generated case file")
    return failures


def check_committed(committed, specs):
    failures = []
    for spec in specs:
        try:
            case = model.load_case(committed, spec.name)
        except (OSError, ValueError) as error:
            failures.append(f"{spec.name} cannot be read: {error}")
            continue
        frames = model.run_case(case)
        failures += [f"{spec.name}: {problem}" for problem in model.compare_case(case, frames)]
        if case.starts and case.starts[0] < FIRST_START:
            failures.append(f"{spec.name}: first start {case.starts[0]} before {FIRST_START}")
        for (offer, ofs_freq, ofs_time), start in zip(case.seeds, case.starts):
            if offer < FIRST_OFFER or start - offer < SEED_LEAD:
                failures.append(f"{spec.name}: seed offered at {offer} for a start at {start}")
    return failures


def check_farrow():
    problems = []
    rng = np.random.RandomState(11)
    alpha = 0.5
    for xm, x0, x1, x2 in rng.randint(-32, 32, size=(400, 4)).tolist():
        if model.interpolate(xm, x0, x1, x2, 0) != 16 * x0:
            problems.append(f"mu 0 of {xm} {x0} {x1} {x2} is not x0")
        linear = -alpha * xm - (1 - alpha) * x0 + (1 + alpha) * x1 - alpha * x2
        square = alpha * (xm - x0 - x1 + x2)
        if x0 + linear + square != x1:
            problems.append("the parabola does not reach x1")
        for mu in range(256):
            fraction = mu / 256
            exact = 16 * (x0 + fraction * linear + fraction * fraction * square)
            value = model.interpolate(xm, x0, x1, x2, mu)
            if value != math.floor(exact + 0.5) or not -1024 <= value < 1024:
                problems.append(f"{xm} {x0} {x1} {x2} at mu {mu}: {value}, parabola {exact}")
                break
    return problems[:5]


def check_derotator():
    problems = []
    for address in range(256):
        angle = 2 * math.pi * address / 256
        expected = tuple(int(math.copysign(math.floor(abs(127 * f(angle)) + 0.5), f(angle)))
                         for f in (math.sin, math.cos))
        if model.sine_cosine(address) != expected:
            problems.append(f"table at {address}: {model.sine_cosine(address)}, direct {expected}")
    rng = np.random.RandomState(12)
    for yi, yq in rng.randint(-768, 768, size=(200, 2)).tolist():
        for address in range(256):
            turned = complex(yi, yq) * np.exp(-2j * np.pi * address / 256) * 127 / 1024
            zi, zq = model.derotate(yi, yq, address << 16)
            limit = (lambda v: max(-127, min(127, v)))
            if abs(zi - limit(turned.real)) > 1.3 or abs(zq - limit(turned.imag)) > 1.3:
                problems.append(f"{yi} {yq} at {address}: {zi} {zq}, rotation {turned}")
                break
    return problems[:5]


def check_copy_scale():
    problems = []
    for shift in range(4):
        for value in range(-(1 << 18), 1 << 18, 37):
            expected = max(-32768, min(32767, math.floor(value / (1 << shift) + 0.5)))
            if model.copy_scale(value, shift) != expected:
                problems.append(f"{value} shifted by {shift}: {model.copy_scale(value, shift)}")
                break
    return problems


def check_correlator():
    problems = []
    rng = np.random.RandomState(13)
    code = rng.randint(-1, 2, size=CODE_CHIPS)
    copy = rng.randint(-32768, 32768, size=LAGS)
    response = model.correlate(copy.tolist(), code.tolist())
    for r in range(SPREAD):
        column = copy[r::SPREAD]
        for t in range(CODE_CHIPS):
            expected = int(np.dot(np.roll(code, t), column))
            if response[SPREAD * t + r] != expected:
                problems.append(f"tap {SPREAD * t + r}: {response[SPREAD * t + r]}, class form {expected}")
    return problems[:5]


def check_delta_taps():
    rng = np.random.RandomState(14)
    writes = [(model.SCALE, 0x0000)] + code_writes(delta_code())
    config = model.Config.from_writes(writes)
    frame = model.Frame(0, 0, 0)
    frame.fold_i = rng.randint(-32768, 32768, size=LAGS).tolist()
    frame.fold_q = rng.randint(-32768, 32768, size=LAGS).tolist()
    model.back_end(frame, config)
    if frame.taps_i != frame.copy_i or frame.taps_q != frame.copy_q:
        return ["taps of a delta code differ from the copied fold"]
    return []


def check_noise_free_frame():
    problems = []
    code = preamble_code()
    symbols = 4
    # no path sits at lag 0, so the normalized loop would follow a sidelobe. the
    # slowest LOOP setting holds mu at 0, which the fold sum below relies on
    writes = [(model.SYMBOLS, symbols - 1), (model.LOOP, 0x00FF), (model.SCALE, 0x0000)] + code_writes(code)
    config = model.Config.from_writes(writes)
    paths = [(5, complex(11, 3)), (10, complex(-6, 8)), (19, complex(4, -5)), (28, complex(2, 2))]
    start = 100
    stream = np.zeros(LANES * 4000, dtype=complex)
    add_preamble(stream, LANES * start, symbols, model.code_weights(code), paths, 0.0, 0.0, LANES * start)
    samples_i, samples_q = quantize(stream)
    frame = model.run_frame(samples_i, samples_q, start, (LANES * start) << 8, 0, config)

    cycles = math.ceil(LAGS * symbols / LANES)
    if frame.cycles != cycles or frame.wraps_up or frame.wraps_down:
        problems.append(f"{frame.cycles} cycles, wraps {frame.wraps_up} {frame.wraps_down}; expected {cycles}, none")
    fold_i = [0] * LAGS
    fold_q = [0] * LAGS
    for chip in range(LANES * cycles):
        position = LANES * start + chip
        fold_i[chip % LAGS] += (16 * samples_i[position] * 127 + 512) >> 10
        fold_q[chip % LAGS] += (16 * samples_q[position] * 127 + 512) >> 10
    if fold_i != frame.fold_i or fold_q != frame.fold_q:
        problems.append("the fold differs from the sum of the samples at their lags")

    magnitudes = [model.magnitude(i, q) for i, q in zip(frame.taps_i, frame.taps_q)]
    for delay, gain in paths:
        strongest = max(range(delay % SPREAD, LAGS, SPREAD), key=lambda tau: magnitudes[tau])
        if strongest != delay:
            problems.append(f"path at {delay} peaks at tap {strongest}")
    strongest_path = max(paths, key=lambda path: abs(path[1]))[0]
    if magnitudes.index(frame.peak) != strongest_path:
        problems.append(f"peak at {magnitudes.index(frame.peak)}, strongest path at {strongest_path}")
    return problems


def check_pointer_steps():
    problems = []
    writes = [(model.SYMBOLS, 0)] + code_writes([0] * CODE_CHIPS)
    for freq, fraction, window, symbols in ((-8724, 240, 3, 64), (8724, 20, 0, 64),
                                            (-4362, 255, 5, 3), (4362, 0, 1, 2)):
        writes[0] = (model.SYMBOLS, symbols - 1)
        config = model.Config.from_writes(writes)
        start = 50
        length = LANES * (start + (symbols + 1) * LAGS // 5 + 10)
        samples_i = [9] * length
        samples_q = [-4] * length
        ofs_time = ((LANES * start + window) << 8) | fraction
        frame = model.run_frame(samples_i, samples_q, start, ofs_time, freq & 0xFFFFFF, config, trace=True)

        integ = (-freq * config.chip_ratio) >> 16
        fold_i = [0] * LAGS
        fold_q = [0] * LAGS
        ups = downs = 0
        previous_wraps = 0
        cycle = 0
        while True:
            total = fraction * 65536 + LANES * integ * cycle
            wraps = total // (1 << 24)
            up = wraps > previous_wraps
            down = wraps < previous_wraps
            pointer = LANES * cycle - max(wraps, 0) + max(-wraps, 0)
            if pointer >= LAGS * symbols:
                break
            if cycle < len(frame.cycle_trace) and frame.cycle_trace[cycle][1] != total % (1 << 24):
                problems.append(f"accumulator at cycle {cycle}: {frame.cycle_trace[cycle][1]}")
                break
            for lane in range(LANES):
                if lane == 0 and up:
                    continue
                phase = ((LANES * cycle + lane) * freq) & 0xFFFFFF
                zi, zq = model.derotate(16 * 9, 16 * -4, phase)
                fold_i[(pointer + lane) % LAGS] += zi
                fold_q[(pointer + lane) % LAGS] += zq
            ups += up
            downs += down
            previous_wraps = wraps
            cycle += 1
        label = f"f {freq} F {fraction} w {window} N {symbols}"
        if (frame.cycles, frame.wraps_up, frame.wraps_down) != (cycle, ups, downs):
            problems.append(f"{label}: {frame.cycles} cycles, wraps {frame.wraps_up} {frame.wraps_down}; "
                            f"expected {cycle}, {ups} {downs}")
        if frame.fold_i != fold_i or frame.fold_q != fold_q:
            problems.append(f"{label}: the fold differs from the closed-form pointer")
    return problems


def check_loop_timing():
    problems = []
    code = preamble_code()
    writes = [(model.SYMBOLS, 11), (model.LOOP, 0x0032)] + code_writes(code)
    config = model.Config.from_writes(writes)
    start = 100
    stream = np.zeros(LANES * 4000, dtype=complex)
    add_preamble(stream, LANES * start + 0.6, config.symbols, model.code_weights(code),
                 [(0.0, complex(20, 5))], 25.0, 0.0, LANES * start)
    samples_i, samples_q = quantize(stream)
    freq = ofs_freq_for(25.0)
    frame = model.run_frame(samples_i, samples_q, start, (LANES * start) << 8, freq, config, trace=True)

    updates = {row[1] + 15: row for row in frame.symbol_trace}
    if not any(row[8] for row in frame.symbol_trace):
        problems.append("no symbol moved the loop")
    for row in frame.symbol_trace:
        prompt = model.magnitude(row[4], row[5])
        shift = max(int(math.floor(math.log2(prompt))) if prompt else 0, 6)
        normalized = max(-32768, min(32767, math.floor(row[8] * 1024 / 2 ** shift)))
        if (row[9], row[10]) != (prompt, normalized):
            problems.append(f"symbol {row[0]}: M {row[9]} Dn {row[10]}, expected {prompt} {normalized}")
            break
    integ = max(-(1 << 20), min((1 << 20) - 1, (-model.signed(freq, 24) * config.chip_ratio) >> 16))
    acc = 0
    for cycle, traced_acc, traced_integ, traced_kick, pointer, up, down in frame.cycle_trace:
        kick = 0
        if cycle in updates:
            normalized = updates[cycle][10]
            kick = max(-(1 << 22), min((1 << 22) - 1, math.floor(normalized * 1024 / 2 ** config.kp)))
            integ = max(-(1 << 20), min((1 << 20) - 1, integ + math.floor(normalized * 16 / 2 ** config.ki)))
        if cycle > 0:
            acc = (acc + 6 * integ + kick) % (1 << 24)
        if (traced_acc, traced_integ, traced_kick) != (acc, integ, kick):
            problems.append(f"cycle {cycle}: acc {traced_acc} integ {traced_integ} kick {traced_kick}, "
                            f"expected {acc} {integ} {kick}")
            break
    return problems


def check_loop_level():
    problems = []
    code = preamble_code()
    writes = [(model.SYMBOLS, 0)] + code_writes(code)
    config = model.Config.from_writes(writes)
    start = 100
    raw = []
    normalized = []
    for amplitude in (3.0, 6.0, 12.0, 24.0):
        stream = np.zeros(LANES * 1000, dtype=complex)
        add_preamble(stream, LANES * start + 0.3, config.symbols, model.code_weights(code),
                     [(0.0, complex(amplitude, 0))], 0.0, 0.0, LANES * start)
        samples_i, samples_q = quantize(stream)
        frame = model.run_frame(samples_i, samples_q, start, (LANES * start) << 8, 0, config, trace=True)
        raw.append(frame.symbol_trace[0][8])
        normalized.append(frame.symbol_trace[0][10])
    if min(normalized) <= 0 or max(normalized) > 2 * min(normalized):
        problems.append(f"Dn {normalized} over an eightfold amplitude range, D {raw}")
    if max(raw) < 6 * min(raw):
        problems.append(f"D {raw} does not follow the amplitude")
    return problems


def lock_bound():
    code = preamble_code()
    config = model.Config.from_writes([(model.SYMBOLS, 0)] + code_writes(code))
    start = 100
    fraction = 128

    prompts = {}
    for step in range(-24, 25):
        offset = step / 20
        stream = np.zeros(LANES * 1000, dtype=complex)
        add_preamble(stream, LANES * start + fraction / 256 + offset, config.symbols, model.code_weights(code),
                     [(0.0, complex(12, 0))], 0.0, 0.0, LANES * start)
        samples_i, samples_q = quantize(stream)
        frame = model.run_frame(samples_i, samples_q, start, ((LANES * start) << 8) | fraction, 0, config,
                                trace=True)
        prompts[offset] = frame.symbol_trace[0][9]
    halved = [abs(offset) for offset, prompt in prompts.items() if 2 * prompt < prompts[0.0]]
    return min(halved, default=None), prompts[0.0]


# errors in chips against the path, positive when the lanes sample late
def weak_frame(amplitude, loop, seed, symbols=256, offset=0.2):
    code = preamble_code()
    writes = [(model.SYMBOLS, symbols - 1), (model.LOOP, loop), (model.SCALE, 0x0400)] + code_writes(code)
    config = model.Config.from_writes(writes)
    start = 100
    fraction = 128

    rng = np.random.RandomState(seed)
    length = LANES * (start + (symbols + 2) * LAGS // (LANES - 1) + 100)
    stream = 3.0 * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
    add_preamble(stream, LANES * start + fraction / 256 + offset, config.symbols, model.code_weights(code),
                 [(0.0, complex(amplitude, 0))], 0.0, 0.0, LANES * start)
    samples_i, samples_q = quantize(stream)
    frame = model.run_frame(samples_i, samples_q, start, ((LANES * start) << 8) | fraction, 0, config,
                            trace=True)

    last_cycles = {row[1] for row in frame.symbol_trace}
    symbol = 0
    slips = 0
    worst = 0.0
    for cycle, acc, integ, kick, pointer, up, down in frame.cycle_trace:
        slips += up - down
        if symbol >= symbols // 2:
            worst = max(worst, abs(acc / (1 << 24) + slips - fraction / 256 - offset))
        if cycle in last_cycles:
            symbol += 1

    # the same estimate as the testbench takes from taps 507, 0 and 1
    prompt = complex(frame.taps_i[0], frame.taps_q[0])
    early, late = (complex(frame.taps_i[tap], frame.taps_q[tap]) for tap in (LAGS - 1, 1))
    project = (lambda tap: (tap * prompt.conjugate()).real / abs(prompt))
    response = (project(late) - project(early)) / (project(early) + abs(prompt) + project(late))
    return worst, response


def check_weak_preamble():
    problems = []

    # The bound is the timing error at which the prompt magnitude of a strong
    # noise-free path (12 LSB) falls below half its value in lock, because from
    # there the normalization at least doubles the loop gain and the prompt
    # starts to lose the path.
    bound, locked_prompt = lock_bound()
    if bound is None:
        return [f"the prompt magnitude of a 12 LSB path never falls below half of {locked_prompt} within 1.2 chip"]
    print(f"weak preamble: M {locked_prompt} in lock at 12 LSB, below half from {bound:.2f} chip, "
          f"which is the bound for LOOP 0xA4")

    for loop in (0xA4, 0x63):
        for amplitude in (1.0, 2.0):
            draws = [weak_frame(amplitude, loop, seed) for seed in range(100, 108)]
            worst = [error for error, response in draws]
            responses = [response for error, response in draws]
            over = sum(1 for error in worst if error >= bound)
            print(f"weak preamble: LOOP 0x{loop:02X}, path {amplitude:.0f} LSB, noise 3 LSB: error over the "
                  f"second half {min(worst):.2f} to {max(worst):.2f} chip, {over} of 8 draws at "
                  f"{bound:.2f} or more, response error {min(responses):+.2f} to {max(responses):+.2f} chip")
            if loop == 0xA4 and over:
                problems.append(f"LOOP 0xA4 at {amplitude:.0f} LSB: worst error {max(worst):.2f} chip, "
                                f"{over} of 8 draws at the bound of {bound:.2f} chip or more")
    return problems


def self_checks():
    return [(check.__name__[6:], check()) for check in
            (check_farrow, check_derotator, check_copy_scale, check_correlator, check_delta_taps,
             check_noise_free_frame, check_pointer_steps, check_loop_timing, check_loop_level,
             check_weak_preamble)]


def main():
    parser = argparse.ArgumentParser(description="Generate the Blueschist-CPI test cases.")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    began = time.time()
    specs = case_specs()

    if not arguments.check:
        directory = Path(arguments.out) if arguments.out else CASES
        for line in write_cases(directory, specs):
            print(line)
        print(f"wrote {len(specs)} cases into {directory} in {time.time() - began:.1f} s")
        return 0

    failures = []
    for name, problems in self_checks():
        print(f"{'PASS' if not problems else 'FAIL'} self-check {name}")
        failures += [f"self-check {name}: {problem}" for problem in problems]

    generated = Path(arguments.out) if arguments.out else BUILD / "cases"
    if not arguments.out:
        shutil.rmtree(generated, ignore_errors=True)
    for line in write_cases(generated, specs):
        print(line)
    if not CASES.is_dir():
        failures.append(f"{CASES} does not exist")
    else:
        failures += compare_directories(generated, CASES, specs)
        failures += check_committed(CASES, specs)

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{'FAIL' if failures else 'PASS'} make_cases --check, {len(failures)} failures, "
          f"{time.time() - began:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
