#!/usr/bin/env python3
# ============================================================================
# make_cases.py    Testbench case files from the reference model
# ============================================================================

import argparse
import os
import sys
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import orr_model as model  # noqa: E402
from orr_model import INIT_WRITE, SUB_ADCS, lane_address  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_ROOT = os.path.join(REPOSITORY, "tests", "cases")

MARKER       = 96
ALIGNED      = MARKER + model.ALIGN_DELAY
CANDIDATES   = 32
QUIET_TAIL   = 100
WRITE_MARGIN = 64
UNITY_GAIN   = 16384
CONTROL      = (INIT_WRITE, model.TOP_CTRL, 0x3)


@dataclass
class Case:
    name: str
    raw: np.ndarray
    writes: list = field(default_factory=list)
    replace_window: tuple = (0, 0)


# ----------------------------------------------------------------------------
# Signal helpers
# ----------------------------------------------------------------------------

def analog(n_cycles, tones, skew=None, gain=None, offset=None, noise=0.0, rng=None, envelope=None):
    """Sub-ADC inputs in LSB before quantization, shape (n_cycles, 16)."""
    cycle = np.arange(n_cycles)[:, None]
    sub_adc = np.arange(SUB_ADCS)[None, :]
    skew = np.zeros(SUB_ADCS) if skew is None else np.asarray(skew, dtype=float)
    instant = SUB_ADCS * cycle + sub_adc + skew[None, :]
    signal = np.zeros((n_cycles, SUB_ADCS))
    for amplitude, frequency, phase in tones:
        signal += amplitude * np.sin(2.0 * np.pi * frequency * instant + phase)
    if envelope is not None:
        signal *= envelope(cycle)
    if gain is not None:
        signal *= np.asarray(gain)[None, :]
    if offset is not None:
        signal += offset(cycle) if callable(offset) else np.asarray(offset)[None, :]
    if noise:
        signal += rng.normal(0.0, noise, signal.shape)
    return signal


def quantize(signal):
    return np.clip(np.round(signal), model.CODE_MIN, model.CODE_MAX).astype(np.int64)


def saturate(raw, signal, cycle, sample):
    """Drive one position to the converter end code on the side of its input."""
    raw[cycle, sample] = model.CODE_MAX if signal[cycle, sample] >= 0 else model.CODE_MIN


def saturate_flat(raw, signal, position):
    saturate(raw, signal, position // SUB_ADCS, position % SUB_ADCS)


def gain_code(gain):
    return int(round(UNITY_GAIN * gain))


def clip_thresholds(gain, offset):
    """Raw codes that correct to full scale (CLIP_HI, CLIP_LO)."""
    codes = np.arange(model.CODE_MIN, model.CODE_MAX + 1)
    corrected = ((codes - offset) * gain + 8192) >> 14
    high = codes[corrected >= model.CODE_MAX]
    low = codes[corrected <= model.CODE_MIN]
    clip_hi = int(high.min()) if high.size else model.CODE_MAX
    clip_lo = int(low.max()) if low.size else model.CODE_MIN
    return clip_hi, clip_lo


def correction_writes(sub_adc, gain, offset, when=INIT_WRITE):
    lane, side = divmod(sub_adc, 2)
    clip_hi, clip_lo = clip_thresholds(gain, offset)
    return [
        (when, lane_address(lane, model.REG_GAIN[side]), gain),
        (when, lane_address(lane, model.REG_OFFSET[side]), offset & 0xFFF),
        (when, lane_address(lane, model.REG_CLIP_HI[side]), clip_hi & 0xFFF),
        (when, lane_address(lane, model.REG_CLIP_LO[side]), clip_lo & 0xFFF),
    ]


def stream_cycle(aligned):
    return ALIGNED + aligned


# ----------------------------------------------------------------------------
# workload
# ----------------------------------------------------------------------------

# Every cycle of the window holds at least three replaceable positions for
# N_INTERP of 3 and two of single runs, so that the window is full for every
# N_INTERP from 1 to 3. Sample 15 of the first cycle starts a run across the
# boundary, and the third cycle has a run of three followed by two singles.
WINDOW_START  = 3200
WINDOW_LENGTH = 150
WINDOW_PATTERN = ((3, 8, 15), (0, 7, 12), (0, 1, 2, 6, 10))


def case_workload():
    rng = np.random.default_rng(1101)
    n_cycles = stream_cycle(3450) + 220
    gain = rng.uniform(0.97, 1.03, SUB_ADCS)
    offset = rng.uniform(-12.0, 12.0, SUB_ADCS)
    tones = [(900.0, 0.0713, 0.3), (380.0, 0.2291, 1.1)]
    signal = analog(n_cycles, tones, gain=gain, offset=offset, noise=3.0, rng=rng)
    raw = quantize(signal)

    # corrections on sub-ADCs 0 to 7, the others left at reset values
    writes = [CONTROL]
    for sub_adc in range(8):
        writes += correction_writes(sub_adc, gain_code(1.0 / gain[sub_adc]), int(round(offset[sub_adc])))

    # long runs that pass flagged
    for aligned, first, length in ((500, 4, 4), (520, 13, 5), (540, 0, 40), (3450, 7, 24)):
        for position in range(length):
            saturate_flat(raw, signal, SUB_ADCS * stream_cycle(aligned) + first + position)

    # replaceable runs for every unit in every cycle of the window
    for index in range(WINDOW_LENGTH):
        cycle = stream_cycle(WINDOW_START + index)
        for sample in WINDOW_PATTERN[index % len(WINDOW_PATTERN)]:
            saturate(raw, signal, cycle, sample)
    return Case("workload", raw, writes, (WINDOW_START, WINDOW_LENGTH))


# ----------------------------------------------------------------------------
# interp
# ----------------------------------------------------------------------------

def interp_patterns():
    """Directed clip groups as lists of (flat offset, raw code or None for saturate)."""
    groups = []
    tap_offsets = (-3, -2, -1, 1, 2, 3)

    # clipped sample at each tap position
    for length in (1, 2, 3):
        for tap in tap_offsets:
            run = [8 + index for index in range(length)]
            extra = run[0] + tap if tap < 0 else run[-1] + tap
            groups.append([(position, None) for position in run + [extra]])

    # runs across the cycle boundary
    for run in ([15], [16], [14], [17], [15, 16], [14, 15], [16, 17], [14, 15, 16], [15, 16, 17], [6, 7, 8],
                [14, 15, 16, 17], [5, 6, 7, 8]):
        groups.append([(position, None) for position in run])

    # more replaceable runs than units
    groups.append([(position, None) for position in (1, 5, 9, 13)])
    groups.append([(position, None) for position in (2, 3, 8, 13)])
    groups.append([(position, None) for position in (15, 16, 20, 24)])
    groups.append([(position, None) for position in (3, 7, 15, 16)])
    groups.append([(position, None) for position in (15, 16, 20, 24, 28)])
    groups.append([(position, None) for position in (2, 3, 4, 9, 10, 11)])
    groups.append([(position, None) for position in (1, 5, 9, 10, 11)])
    return groups


def gain_patterns(thresholds):
    """Samples around the clip thresholds of sub-ADCs 2 to 5."""
    groups = []
    for sub_adc in (2, 3, 4, 5):
        clip_hi, clip_lo = thresholds[sub_adc]
        singles = list(dict.fromkeys([clip_hi - 1, clip_hi, clip_lo + 1, clip_lo, 2047, 2046, -2048, -2047]))
        for code in singles:
            groups.append([(sub_adc, code)])
        for code in (clip_hi, 2047, -2048, clip_lo):
            fill = 2047 if code > 0 else -2048
            groups.append([(sub_adc - 1, fill), (sub_adc, code), (sub_adc + 1, fill), (sub_adc + 2, fill)])
    return groups


def case_interp():
    rng = np.random.default_rng(1202)
    settings = {2: (1.02, 0), 3: (0.98, 0), 4: (1.0, -20), 5: (0.98, -20)}
    thresholds = {}
    writes = [CONTROL]
    for sub_adc, (gain, offset) in settings.items():
        thresholds[sub_adc] = clip_thresholds(gain_code(gain), offset)
        writes += correction_writes(sub_adc, gain_code(gain), offset)

    groups = interp_patterns() + gain_patterns(thresholds)
    spacing = 6
    first = stream_cycle(40)
    last = first + spacing * len(groups)
    n_cycles = last + 700
    signal = analog(n_cycles, [(800.0, 0.0517, 0.7), (150.0, 0.1733, 2.0)], noise=2.0, rng=rng)
    raw = quantize(signal)
    for index, group in enumerate(groups):
        base = SUB_ADCS * (first + spacing * index)
        for position, code in group:
            if code is None:
                saturate_flat(raw, signal, base + position)
            else:
                raw[(base + position) // SUB_ADCS, (base + position) % SUB_ADCS] = code
    return Case("interp", raw, writes)


# ----------------------------------------------------------------------------
# Drifting signal for the rollback cases
# ----------------------------------------------------------------------------

def drifting_signal(n_cycles, rng, skew=None):
    gain = rng.uniform(0.98, 1.02, SUB_ADCS)
    base = rng.uniform(-10.0, 10.0, SUB_ADCS)
    phase = rng.uniform(0.0, 2.0 * np.pi, SUB_ADCS)

    def offset(cycle):
        return base[None, :] + 6.0 * np.sin(2.0 * np.pi * cycle / 5000.0 + phase[None, :])

    def envelope(cycle):
        return 1.0 + 0.3 * np.sin(2.0 * np.pi * cycle / 7000.0)

    tones = [(1000.0, 0.0613, 0.2), (250.0, 0.1877, 0.9)]
    return analog(n_cycles, tones, skew=skew, gain=gain, offset=offset, noise=3.0, rng=rng, envelope=envelope)


# ----------------------------------------------------------------------------
# rollback
# ----------------------------------------------------------------------------

ROLLBACK_CLIPS = (1500, 5116, 8195, 10200, 10300, 11300)


def case_rollback():
    rng = np.random.default_rng(1303)
    n_cycles = stream_cycle(ROLLBACK_CLIPS[-1]) + 220
    skew = np.zeros(SUB_ADCS)
    skew[6] = 0.03
    signal = drifting_signal(n_cycles, rng, skew)
    raw = quantize(signal)
    for index, aligned in enumerate(ROLLBACK_CLIPS):
        saturate(raw, signal, stream_cycle(aligned), (5 * index + 3) % SUB_ADCS)
    return Case("rollback", raw, [CONTROL])


# ----------------------------------------------------------------------------
# trim_rollback
# ----------------------------------------------------------------------------

TRIM_WRITES = ((2500, 4, -6), (4300, 5, 9))
TRIM_CLIPS = (3500, 7400)


def case_trim_rollback():
    rng = np.random.default_rng(1404)
    n_cycles = stream_cycle(TRIM_CLIPS[-1]) + 220
    skew = np.zeros(SUB_ADCS)
    skew[4] = 0.04
    skew[5] = -0.03
    signal = drifting_signal(n_cycles, rng, skew)
    raw = quantize(signal)
    for aligned in TRIM_CLIPS:
        saturate(raw, signal, stream_cycle(aligned), 9)
    writes = [CONTROL]
    for when, sub_adc, trim in TRIM_WRITES:
        lane, side = divmod(sub_adc, 2)
        writes.append((when, lane_address(lane, model.REG_TRIM[side]), trim & 0xFF))
    return Case("trim_rollback", raw, writes)


# ----------------------------------------------------------------------------
# skew
# ----------------------------------------------------------------------------

SKEW_FREQUENCY = 701 / 8192
SKEW_SAMPLES   = 0.04


def skew_case(name, seed, skew):
    rng = np.random.default_rng(seed)
    n_cycles = stream_cycle(3000) + 120
    signal = analog(n_cycles, [(1400.0, SKEW_FREQUENCY, 0.4)], skew=skew, noise=2.0, rng=rng)
    writes = [CONTROL]
    for lane in range(model.LANES):
        writes.append((INIT_WRITE, lane_address(lane, model.REG_CTRL), 1))
        writes.append((INIT_WRITE, lane_address(lane, model.REG_TRIM_TH), 200))
    return Case(name, quantize(signal), writes)


def case_skew_zero():
    return skew_case("skew_zero", 1505, np.zeros(SUB_ADCS))


def case_skew():
    skew = np.zeros(SUB_ADCS)
    skew[0] = SKEW_SAMPLES
    skew[15] = -SKEW_SAMPLES
    return skew_case("skew", 1506, skew)


# ----------------------------------------------------------------------------
# long_run
# ----------------------------------------------------------------------------

# The skew alternates in sign from sub-ADC to sub-ADC, so that every even
# sub-ADC steps one way and every odd one the other, reversed in lanes 4 to 7.
# The trims start four codes from the end they step to, hold there until the
# skew reverses and then step back, and the skew ends at LONG_TRIM_PHASES[1].
LONG_TRIM_SKEW   = 0.04
LONG_TRIM_START  = 124
LONG_TRIM_PHASES = (3072, 8192)
LONG_FIRST       = model.INTERVAL * (model.SLOTS + 2) + 300
LONG_SPACING     = 6
LONG_PERIOD      = 2000
LONG_CLIPS       = 3


def alternating_skew(reversed_lanes):
    skew = np.zeros(SUB_ADCS)
    for lane in range(model.LANES):
        sign = -1.0 if lane in reversed_lanes else 1.0
        skew[2 * lane] = sign * LONG_TRIM_SKEW
        skew[2 * lane + 1] = -sign * LONG_TRIM_SKEW
    return skew


def unit_patterns():
    """Runs of one to three starting at every sample, for the first, second and third unit."""
    groups = []
    for sample in range(SUB_ADCS):
        groups.append([sample])
        groups.append([sample, sample + 1])
        groups.append([sample, sample + 1, sample + 2])
    for sample in range(4, SUB_ADCS):
        groups.append([sample - 4, sample])
        groups.append([sample - 4, sample, sample + 1])
        groups.append([sample - 4, sample, sample + 1, sample + 2])
    for sample in range(8, SUB_ADCS):
        groups.append([sample - 8, sample - 4, sample])
        groups.append([sample - 8, sample - 4, sample, sample + 1])
    return groups


def case_long_run():
    rng = np.random.default_rng(1708)
    groups = unit_patterns()
    last_group = LONG_FIRST + LONG_SPACING * len(groups)
    clips = [last_group + LONG_PERIOD * index for index in range(1, LONG_CLIPS + 1)]
    n_cycles = stream_cycle(clips[-1]) + 220

    # skew in two phases, then none
    tone = [(1400.0, SKEW_FREQUENCY, 0.4)]
    first = alternating_skew(range(4, model.LANES))
    phases = [analog(n_cycles, tone, skew=skew, noise=2.0, rng=rng) for skew in (first, -first, np.zeros(SUB_ADCS))]
    signal = phases[2]
    reverse, end = (stream_cycle(aligned) for aligned in LONG_TRIM_PHASES)
    signal[:reverse] = phases[0][:reverse]
    signal[reverse:end] = phases[1][reverse:end]
    raw = quantize(signal)

    writes = [CONTROL]
    for lane in range(model.LANES):
        sign = -1 if lane >= 4 else 1
        writes.append((INIT_WRITE, lane_address(lane, model.REG_CTRL), 1))
        writes.append((INIT_WRITE, lane_address(lane, model.REG_TRIM_TH), 200))
        writes.append((INIT_WRITE, lane_address(lane, model.REG_TRIM[0]), (-sign * LONG_TRIM_START) & 0xFF))
        writes.append((INIT_WRITE, lane_address(lane, model.REG_TRIM[1]), (sign * LONG_TRIM_START) & 0xFF))

    # unit patterns once all 64 slots have been written, then single clips
    base = stream_cycle(LONG_FIRST)
    for index, group in enumerate(groups):
        for position in group:
            saturate_flat(raw, signal, SUB_ADCS * (base + LONG_SPACING * index) + position)
    for aligned in clips:
        saturate(raw, signal, stream_cycle(aligned), 11)
    return Case("long_run", raw, writes)


# ----------------------------------------------------------------------------
# repeated_clips (model only)
# ----------------------------------------------------------------------------

REPEAT_FIRST  = model.INTERVAL * (model.SLOTS + 2) + 300
REPEAT_PERIOD = 2000
REPEAT_COUNT  = 10


def case_repeated_clips():
    rng = np.random.default_rng(1607)
    n_cycles = stream_cycle(REPEAT_FIRST + REPEAT_PERIOD * REPEAT_COUNT) + 220
    signal = drifting_signal(n_cycles, rng)
    raw = quantize(signal)
    for index in range(REPEAT_COUNT):
        saturate(raw, signal, stream_cycle(REPEAT_FIRST + REPEAT_PERIOD * index), 11)
    return Case("repeated_clips", raw, [CONTROL])


BENCH_CASES = {
    "workload": case_workload,
    "interp": case_interp,
    "rollback": case_rollback,
    "trim_rollback": case_trim_rollback,
    "skew_zero": case_skew_zero,
    "skew": case_skew,
    "long_run": case_long_run,
}

MODEL_CASES = {
    "repeated_clips": case_repeated_clips,
}


# ----------------------------------------------------------------------------
# Checks on a generated case
# ----------------------------------------------------------------------------

def check_case(case, result):
    n_cycles = case.raw.shape[0]
    busy = list(np.flatnonzero(result.clip.any(axis=1)))
    busy += [event["cycle"] + model.LOAD_DELAY for event in result.events]
    last_busy = int(max(busy, default=0))
    if n_cycles - 1 - last_busy < QUIET_TAIL:
        raise ValueError(f"{case.name}: tail after cycle {last_busy} is too short")
    if n_cycles - CANDIDATES <= ALIGNED:
        raise ValueError(f"{case.name}: stream too short")

    # timed writes only set trims, far from anything that depends on them
    trims = {lane_address(lane, register) for lane in range(model.LANES) for register in model.REG_TRIM}
    fixed = [snap["cycle"] for snap in result.snapshots]
    fixed += [event["cycle"] for event in result.events]
    fixed += [event["cycle"] + model.LOAD_DELAY for event in result.events]
    fixed.append(n_cycles - CANDIDATES)
    for when, address, _ in case.writes:
        if when == INIT_WRITE:
            continue
        if address not in trims:
            raise ValueError(f"{case.name}: timed write to {address:#x} would move the outputs")
        cycle = ALIGNED + when
        if min(abs(cycle - other) for other in fixed) <= WRITE_MARGIN:
            raise ValueError(f"{case.name}: write at aligned {when} is too close to an event or snapshot")

    # sustained replacement window
    start, length = case.replace_window
    if length:
        window = result.replaced[ALIGNED + start:ALIGNED + start + length].sum(axis=1)
        if np.any(window != result.n_interp):
            raise ValueError(f"{case.name}: replacement window does not hold {result.n_interp} per cycle")


# ----------------------------------------------------------------------------
# File writers
# ----------------------------------------------------------------------------

def hex_line(value, digits):
    return f"{value:0{digits}x}\n"


def stim_words(raw, marker_cycle):
    for cycle, samples in enumerate(raw):
        word = sum((int(value) & 0xFFF) << (12 * index) for index, value in enumerate(samples))
        if cycle == marker_cycle:
            word |= 1 << 192
        yield word


def output_words(result):
    for samples, flags in zip(result.out_sample, result.out_overrange):
        word = sum((int(value) & 0xFFF) << (12 * index) for index, value in enumerate(samples))
        word |= sum(int(flag) << index for index, flag in enumerate(flags)) << 192
        yield word


def state_words(result):
    for last in range(result.first_candidate, result.n_cycles):
        yield sum(word << (64 * index) for index, word in enumerate(result.states[last].words()))


def write_case(case, folder, n_interp=model.N_INTERP):
    result = model.run(case.raw, MARKER, case.writes, n_interp=n_interp, n_candidates=CANDIDATES)
    check_case(case, result)
    os.makedirs(folder, exist_ok=True)
    n_cycles = case.raw.shape[0]
    meta = [
        n_cycles,
        MARKER,
        result.aligned_start,
        n_cycles - result.aligned_start,
        result.first_candidate,
        n_cycles - result.first_candidate,
        len(case.writes),
        result.event_count,
        case.replace_window[0],
        case.replace_window[1],
        n_interp,
    ]
    with open(os.path.join(folder, "meta.hex"), "w") as handle:
        handle.writelines(hex_line(value, 8) for value in meta)
    with open(os.path.join(folder, "stim.hex"), "w") as handle:
        handle.writelines(hex_line(word, 49) for word in stim_words(case.raw, MARKER))
    with open(os.path.join(folder, "cfg.hex"), "w") as handle:
        handle.writelines(hex_line(when << 64 | address << 32 | data, 24) for when, address, data in case.writes)
    with open(os.path.join(folder, "exp.hex"), "w") as handle:
        handle.writelines(hex_line(word, 52) for word in output_words(result))
    with open(os.path.join(folder, "state.hex"), "w") as handle:
        handle.writelines(hex_line(word, 256) for word in state_words(result))
    return result


def summary(name, result):
    restores = sorted({event["restored"] for event in result.events}, key=lambda k: -1 if k is None else k)
    written = sum(1 for snap in result.snapshots if snap["written"])
    return (f"{name:14s} cycles {result.n_cycles:6d}  events {result.event_count:3d}  "
            f"snapshots {written:2d}  restored {restores}  replaced {int(result.replaced.sum()):4d}  "
            f"flagged {int(result.out_overrange.sum()):4d}")


def main():
    parser = argparse.ArgumentParser(description="Write the model cases for the top testbench")
    parser.add_argument("--out", default=CASE_ROOT, help="case root folder")
    parser.add_argument("--only", nargs="*", help="case names")
    parser.add_argument("--n-interp", type=int, default=model.N_INTERP, choices=(1, 2, 3),
                        help="interpolation units of the design")
    args = parser.parse_args()

    names = args.only or list(BENCH_CASES)
    for name in names:
        if name not in BENCH_CASES:
            parser.error(f"no bench case {name}")
        case = BENCH_CASES[name]()
        result = write_case(case, os.path.join(args.out, name), args.n_interp)
        print(summary(name, result))


if __name__ == "__main__":
    main()
