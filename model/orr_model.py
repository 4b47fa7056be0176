#!/usr/bin/env python3
# ============================================================================
# orr_model.py    Stream cycle reference model of the ORR block
# ============================================================================

import argparse
import os
import sys
from dataclasses import dataclass

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from coefficients import coefficient_sets  # noqa: E402

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

SUB_ADCS       = 16
LANES          = 8
CODE_MAX       = 2047
CODE_MIN       = -2048
ALIGN_DELAY    = 32
BLOCK          = 256
INTERVAL       = 1024
SLOTS          = 64
EVENT_SPAN     = 9
FREEZE_FIRST   = 4
FREEZE_LAST    = 8
LOAD_DELAY     = 9
FREEZE_STAGE   = 2
ALIGNED_STAGE  = 7
EVENT_STAGE    = 5
CANCEL_SPAN    = 15
N_INTERP       = 3
EVENTS_MAX     = 0xFFFF
INIT_WRITE     = 0xFFFFFFFF

TOP_CTRL       = 0x004
TOP_FRZ_MASK   = 0x10C
LANE_BASE      = 0x1000
LANE_STRIDE    = 0x100

REG_CTRL       = 0
REG_TRIM_TH    = 3
REG_GAIN       = (4, 8)
REG_OFFSET     = (5, 9)
REG_CLIP_HI    = (6, 10)
REG_CLIP_LO    = (7, 11)
REG_TRIM       = (16, 17)

FIELD_WIDTHS   = (16, 20, 20, 8)
FIELD_SIGNED   = (True, False, True, True)


def lane_address(lane, register):
    return LANE_BASE + LANE_STRIDE * lane + 4 * register


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat12(value):
    return np.clip(value, CODE_MIN, CODE_MAX)


# ----------------------------------------------------------------------------
# Register timeline
# ----------------------------------------------------------------------------

@dataclass
class Config:
    gain: np.ndarray
    offset: np.ndarray
    clip_hi: np.ndarray
    clip_lo: np.ndarray
    auto_trim: np.ndarray
    trim_th: np.ndarray
    snap_en: np.ndarray
    rollback_en: np.ndarray
    frz_mask: np.ndarray
    trim_writes: dict


def write_cycle(when, aligned_start):
    return 0 if when == INIT_WRITE else aligned_start + when


def build_config(writes, n_cycles, aligned_start):
    """Expand AHB writes (when, addr, data) into per stream cycle values."""
    config = Config(
        gain=np.full((n_cycles, SUB_ADCS), 16384, dtype=np.int64),
        offset=np.zeros((n_cycles, SUB_ADCS), dtype=np.int64),
        clip_hi=np.full((n_cycles, SUB_ADCS), CODE_MAX, dtype=np.int64),
        clip_lo=np.full((n_cycles, SUB_ADCS), CODE_MIN, dtype=np.int64),
        auto_trim=np.zeros((n_cycles, SUB_ADCS), dtype=bool),
        trim_th=np.full((n_cycles, SUB_ADCS), 0x400, dtype=np.int64),
        snap_en=np.ones(n_cycles, dtype=bool),
        rollback_en=np.ones(n_cycles, dtype=bool),
        frz_mask=np.zeros((n_cycles, LANES), dtype=bool),
        trim_writes={},
    )
    ordered = sorted(enumerate(writes), key=lambda item: (write_cycle(item[1][0], aligned_start), item[0]))
    for _, (when, address, data) in ordered:
        cycle = write_cycle(when, aligned_start)
        if cycle >= n_cycles:
            continue
        if address == TOP_CTRL:
            config.snap_en[cycle:] = bool(data & 1)
            config.rollback_en[cycle:] = bool(data & 2)
            continue
        if address == TOP_FRZ_MASK:
            config.frz_mask[cycle:] = [bool(data >> lane & 1) for lane in range(LANES)]
            continue
        if address < LANE_BASE or address >= LANE_BASE + LANES * LANE_STRIDE or address & 3:
            continue
        lane = (address - LANE_BASE) // LANE_STRIDE
        register = ((address - LANE_BASE) % LANE_STRIDE) // 4
        pair = slice(2 * lane, 2 * lane + 2)
        if register == REG_CTRL:
            config.auto_trim[cycle:, pair] = bool(data & 1)
        elif register == REG_TRIM_TH:
            config.trim_th[cycle:, pair] = data & 0xFFFFF
        for side in range(2):
            sub_adc = 2 * lane + side
            if register == REG_GAIN[side]:
                config.gain[cycle:, sub_adc] = data & 0xFFFF
            elif register == REG_OFFSET[side]:
                config.offset[cycle:, sub_adc] = signed(data, 12)
            elif register == REG_CLIP_HI[side]:
                config.clip_hi[cycle:, sub_adc] = signed(data, 12)
            elif register == REG_CLIP_LO[side]:
                config.clip_lo[cycle:, sub_adc] = signed(data, 12)
            elif register == REG_TRIM[side]:
                config.trim_writes.setdefault(cycle, []).append((sub_adc, signed(data, 8)))
    return config


# ----------------------------------------------------------------------------
# Correction and clip detection
# ----------------------------------------------------------------------------

def correct(raw, config):
    raw = np.asarray(raw, dtype=np.int64)
    high = (raw == CODE_MAX) | (raw >= config.clip_hi)
    clip = high | (raw == CODE_MIN) | (raw <= config.clip_lo)
    value = sat12(((raw - config.offset) * config.gain + 8192) >> 14)
    value = np.where(clip, np.where(high, CODE_MAX, CODE_MIN), value)
    return value, clip


# ----------------------------------------------------------------------------
# Clip map and replacement
# ----------------------------------------------------------------------------

def replace(corrected, clip, aligned_start, n_interp):
    """Return out_sample, out_overrange and the replaced mask for cycles >= A."""
    sets = coefficient_sets()
    n_cycles = corrected.shape[0]
    guard = 4
    total = n_cycles * SUB_ADCS
    clipped = np.ones(total + 2 * guard, dtype=bool)
    clipped[guard + aligned_start * SUB_ADCS:guard + total] = clip[aligned_start:].reshape(-1)
    values = np.zeros(total + 2 * guard, dtype=np.int64)
    values[guard:guard + total] = corrected.reshape(-1)

    # replaceable runs
    replaceable = np.zeros_like(clipped)
    run_of = {}
    edges = np.diff(np.concatenate(([0], clipped.astype(np.int8), [0])))
    starts = np.flatnonzero(edges == 1)
    ends = np.flatnonzero(edges == -1) - 1
    for first, last in zip(starts, ends):
        length = last - first + 1
        if length > n_interp or first < 3:
            continue
        if clipped[first - 3:first].any() or clipped[last + 1:last + 4].any():
            continue
        replaceable[first:last + 1] = True
        for index in range(length):
            run_of[first + index] = (first, last, length, index)

    # unit assignment per output cycle
    out_sample = corrected[aligned_start:].copy()
    out_overrange = clip[aligned_start:].copy()
    replaced = np.zeros_like(clip)
    for cycle in range(aligned_start, n_cycles):
        base = guard + cycle * SUB_ADCS
        candidates = np.flatnonzero(replaceable[base:base + SUB_ADCS])
        for sample in candidates[:n_interp]:
            first, last, length, index = run_of[base + sample]
            taps = np.concatenate((values[first - 3:first], values[last + 1:last + 4]))
            total_sum = sum(int(c) * int(t) for c, t in zip(sets[length][index], taps))
            out_sample[cycle - aligned_start, sample] = min(max((total_sum + 8192) >> 14, CODE_MIN), CODE_MAX)
            out_overrange[cycle - aligned_start, sample] = False
            replaced[cycle, sample] = True
    return out_sample, out_overrange, replaced


# ----------------------------------------------------------------------------
# Events, freeze and snapshots
# ----------------------------------------------------------------------------

# Clips in cycles n+1 to n+EVENT_SPAN belong to the event of cycle n. The
# rollback lasts through phase 9, so that the next event's first beat reaches
# each lane after the load of this restore has released its restore line.
def find_events(clip_any, counted, rollback_en):
    events = []
    busy_until = -1
    for cycle in np.flatnonzero(clip_any):
        if not counted[cycle] or cycle <= busy_until or not rollback_en[cycle]:
            continue
        events.append(int(cycle))
        busy_until = cycle + EVENT_SPAN
    return events


def alignment(valid, aligned_start, realigned):
    """Return the counted cycles, and the first frozen and the realigned cycle of a loss of alignment."""
    n_cycles = valid.shape[0]
    counted = np.arange(n_cycles) >= aligned_start
    lost = np.flatnonzero(counted & ~valid.all(axis=1))
    if lost.size == 0:
        return counted, n_cycles, n_cycles
    first = int(lost[0])
    back = n_cycles if realigned is None else realigned
    if back <= first or not valid[back:].all():
        raise ValueError("the lanes must be valid from the realigned cycle on")
    counted[first:back] = False

    # The lost alignment reaches the top freeze register through the lane
    # output, assembly and aligned registers, later than a freeze request.
    return counted, first + ALIGNED_STAGE - FREEZE_STAGE, back


def freeze_map(requests, aligned_start, events, unaligned=None):
    n_cycles = requests.shape[0]
    frozen = requests.copy()
    frozen[:aligned_start] = True
    if unaligned is not None:
        frozen[unaligned[0]:unaligned[1]] = True
    for cycle in events:
        frozen[cycle + FREEZE_FIRST:cycle + FREEZE_LAST + 1] = True
    enable = np.zeros(n_cycles, dtype=bool)
    padded = np.concatenate(([True], frozen, [False]))
    enable[:] = ~(padded[:-2] | padded[1:-1] | padded[2:])
    return frozen, enable


def snapshot_plan(boundaries, events, snap_en):
    """Return {cycle: k} for snapshots written and {cycle: (k, reason)} for lost ones."""
    taken = {}
    lost = {}
    for k, cycle in enumerate(boundaries, start=1):
        busy = any(cycle - EVENT_SPAN <= n < cycle for n in events)
        cancel = any(cycle <= n <= cycle + CANCEL_SPAN for n in events)
        if not snap_en[cycle]:
            lost[cycle] = (k, "disabled")
        elif busy:
            lost[cycle] = (k, "rollback in progress")
        elif cancel:
            lost[cycle] = (k, "cancelled")
        else:
            taken[cycle] = k
    return taken, lost


# ----------------------------------------------------------------------------
# Estimator state
# ----------------------------------------------------------------------------

class State:
    def __init__(self):
        self.fields = np.zeros((4, SUB_ADCS), dtype=np.int64)

    def copy(self):
        other = State()
        other.fields = self.fields.copy()
        return other

    @property
    def off(self):
        return self.fields[0]

    @property
    def pow(self):
        return self.fields[1]

    @property
    def skw(self):
        return self.fields[2]

    @property
    def trim(self):
        return self.fields[3]

    def words(self):
        result = []
        for sub_adc in range(SUB_ADCS):
            word = 0
            shift = 0
            for value, width in zip(self.fields[:, sub_adc], FIELD_WIDTHS):
                word |= (int(value) & ((1 << width) - 1)) << shift
                shift += width
            result.append(word)
        return result

    def check_range(self):
        for values, width, is_signed in zip(self.fields, FIELD_WIDTHS, FIELD_SIGNED):
            low, high = (-(1 << (width - 1)), (1 << (width - 1)) - 1) if is_signed else (0, (1 << width) - 1)
            if values.min() < low or values.max() > high:
                raise OverflowError("estimator field out of range")


def estimator_terms(corrected):
    n_cycles = corrected.shape[0]
    earlier = np.zeros_like(corrected)
    later = np.zeros_like(corrected)
    earlier[:, 1:] = corrected[:, :-1]
    earlier[1:, 0] = corrected[:-1, SUB_ADCS - 1]
    later[:, :-1] = corrected[:, 1:]
    later[:n_cycles - 1, SUB_ADCS - 1] = corrected[1:, 0]
    return corrected, corrected * corrected, corrected * (later - earlier)


# ----------------------------------------------------------------------------
# Whole block
# ----------------------------------------------------------------------------

@dataclass
class Result:
    n_cycles: int
    marker_cycle: int
    aligned_start: int
    n_interp: int
    corrected: np.ndarray
    clip: np.ndarray
    out_sample: np.ndarray
    out_overrange: np.ndarray
    replaced: np.ndarray
    frozen: np.ndarray
    enable: np.ndarray
    events: list
    snapshots: list
    slots: list
    states: dict
    first_candidate: int
    event_count: int


def run(raw, marker_cycle, writes=(), n_interp=N_INTERP, n_candidates=32, lane_valid=None, realigned=None):
    """Run the model on raw samples (n_cycles x 16) with one marker at marker_cycle.

    lane_valid (n_cycles x 8) marks stream cycles in which a lane is valid,
    and realigned is the first aligned cycle after the lanes are valid again.
    The outputs of cycles that are not counted are not meaningful.
    """
    raw = np.asarray(raw, dtype=np.int64)
    n_cycles = raw.shape[0]
    aligned_start = marker_cycle + ALIGN_DELAY
    config = build_config(list(writes), n_cycles, aligned_start)
    corrected, clip = correct(raw, config)
    valid = np.ones((n_cycles, LANES), dtype=bool) if lane_valid is None else np.asarray(lane_valid, dtype=bool)
    invalid = np.repeat(~valid, 2, axis=1)
    corrected = np.where(invalid, 0, corrected)
    clip = clip & ~invalid
    out_sample, out_overrange, replaced = replace(corrected, clip, aligned_start, n_interp)

    # Masked lanes request no freeze and start no event. A mask write at
    # stream cycle w reaches the freeze OR with the requests of cycle w, and
    # the event clip register, a stage after the lane output, with the clips
    # of cycle w - (EVENT_STAGE - FREEZE_STAGE).
    lead = EVENT_STAGE - FREEZE_STAGE
    event_mask = np.concatenate((config.frz_mask[lead:], np.repeat(config.frz_mask[-1:], lead, axis=0)))
    clip_freeze = (clip & ~np.repeat(config.frz_mask, 2, axis=1)).any(axis=1)
    clip_any = (clip & ~np.repeat(event_mask, 2, axis=1)).any(axis=1)
    requests = clip_freeze | (~valid & ~config.frz_mask).any(axis=1)
    counted, unaligned_from, back = alignment(valid, aligned_start, realigned)
    aligned_index = np.cumsum(counted) - 1
    boundaries = [int(cycle) for cycle in np.flatnonzero(counted)
                  if aligned_index[cycle] > 0 and aligned_index[cycle] % INTERVAL == 0]
    event_cycles = find_events(clip_any, counted, config.rollback_en)
    frozen, enable = freeze_map(requests, aligned_start, event_cycles, (unaligned_from, back))
    snap_taken, snap_lost = snapshot_plan(boundaries, event_cycles, config.snap_en)
    event_set = set(event_cycles)
    term_off, term_pow, term_skw = estimator_terms(corrected)

    first_candidate = max(aligned_start + 1, n_cycles - n_candidates)
    state = State()
    acc = np.zeros((3, SUB_ADCS), dtype=np.int64)
    blk = 0
    slots = []
    loads = {}
    events = []
    snapshots = []
    states = {}

    for cycle in range(n_cycles):
        # restore before the cycle is accumulated
        if cycle in loads:
            state = loads.pop(cycle).copy()
            acc[:] = 0
            blk = 0

        # snapshot of the state before this cycle
        if cycle in snap_taken:
            k = snap_taken[cycle]
            if len(slots) == SLOTS:
                slots.pop(0)
            slots.append((k, state.copy()))
            snapshots.append({"k": k, "cycle": cycle, "written": True, "reason": "", "state": state.copy()})
        elif cycle in snap_lost:
            k, reason = snap_lost[cycle]
            snapshots.append({"k": k, "cycle": cycle, "written": False, "reason": reason, "state": None})

        # event: discard young slots and pick the restore
        if cycle in event_set:
            interval = int(aligned_index[cycle]) // INTERVAL
            discarded = [k for k, _ in slots if k >= interval - 1]
            slots = [(k, saved) for k, saved in slots if k < interval - 1]
            restored_k, restored = (slots[-1][0], slots[-1][1]) if slots else (None, State())
            loads[cycle + LOAD_DELAY] = restored
            events.append({"cycle": cycle, "aligned": cycle - aligned_start, "interval": interval,
                           "discarded": discarded, "restored": restored_k, "state": restored.copy()})

        # accumulate
        if enable[cycle]:
            acc[0] += term_off[cycle]
            acc[1] += term_pow[cycle]
            acc[2] += term_skw[cycle]
            blk += 1
            if blk == BLOCK:
                state.off[:] = state.off + (((acc[0] >> 4) - state.off) >> 3)
                state.pow[:] = state.pow + (((acc[1] >> 12) - state.pow) >> 3)
                state.skw[:] = state.skw + (((acc[2] >> 13) - state.skw) >> 3)
                threshold = config.trim_th[cycle]
                step = np.where(state.skw > threshold, -1, np.where(state.skw < -threshold, 1, 0))
                step = np.where(config.auto_trim[cycle], step, 0)
                state.trim[:] = np.clip(state.trim + step, -128, 127)
                state.check_range()
                acc[:] = 0
                blk = 0

        # register writes win over a step in the same cycle
        for sub_adc, value in config.trim_writes.get(cycle, ()):
            state.trim[sub_adc] = value

        if cycle + 1 >= first_candidate:
            states[cycle + 1] = state.copy()

    return Result(
        n_cycles=n_cycles,
        marker_cycle=marker_cycle,
        aligned_start=aligned_start,
        n_interp=n_interp,
        corrected=corrected,
        clip=clip,
        out_sample=out_sample,
        out_overrange=out_overrange,
        replaced=replaced,
        frozen=frozen,
        enable=enable,
        events=events,
        snapshots=snapshots,
        slots=slots,
        states={last: states[last] for last in range(first_candidate, n_cycles)},
        first_candidate=first_candidate,
        event_count=min(len(events), EVENTS_MAX),
    )


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def read_hex(path):
    with open(path) as handle:
        return [int(line.split("//")[0], 16) for line in handle if line.split("//")[0].strip()]


def load_case(folder):
    meta = read_hex(os.path.join(folder, "meta.hex"))
    stim = read_hex(os.path.join(folder, "stim.hex"))
    cfg = read_hex(os.path.join(folder, "cfg.hex")) if meta[6] else []
    raw = np.array([[signed(word >> (12 * s), 12) for s in range(SUB_ADCS)] for word in stim], dtype=np.int64)
    markers = [index for index, word in enumerate(stim) if (word >> 192) & 1]
    writes = [((word >> 64) & 0xFFFFFFFF, (word >> 32) & 0xFFFFFFFF, word & 0xFFFFFFFF) for word in cfg]
    return meta, raw, markers, writes


def check_case(folder, n_interp=None):
    meta, raw, markers, writes = load_case(folder)
    n_interp = meta[10] if n_interp is None else n_interp
    result = run(raw, markers[0], writes, n_interp=n_interp, n_candidates=meta[5])
    expected = read_hex(os.path.join(folder, "exp.hex"))
    state_lines = read_hex(os.path.join(folder, "state.hex"))
    mismatches = 0
    for index, word in enumerate(expected):
        samples = sum((int(v) & 0xFFF) << (12 * s) for s, v in enumerate(result.out_sample[index]))
        flags = sum(int(f) << s for s, f in enumerate(result.out_overrange[index]))
        if word != (flags << 192 | samples):
            mismatches += 1
    for index, word in enumerate(state_lines):
        words = result.states[meta[4] + index].words()
        if word != sum(w << (64 * s) for s, w in enumerate(words)):
            mismatches += 1
    if result.event_count != meta[7]:
        mismatches += 1
    return result, mismatches


def main():
    parser = argparse.ArgumentParser(description="Rerun the model on a case folder and compare")
    parser.add_argument("case", help="case folder, for example tests/cases/workload")
    parser.add_argument("--n-interp", type=int, help="interpolation units (default: the case's own)")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    result, mismatches = check_case(args.case, args.n_interp)
    print(f"cycles {result.n_cycles}  M {result.marker_cycle}  A {result.aligned_start}  "
          f"events {result.event_count}  replaced {int(result.replaced.sum())}  "
          f"flagged {int(result.out_overrange.sum())}")
    if args.verbose:
        for event in result.events:
            print(f"event  aligned {event['aligned']:6d}  interval {event['interval']:3d}  "
                  f"discarded {event['discarded']}  restored {event['restored']}")
        for snap in result.snapshots:
            status = "written" if snap["written"] else snap["reason"]
            print(f"snap   k {snap['k']:3d}  aligned {snap['cycle'] - result.aligned_start:6d}  {status}")
    print("MATCH" if mismatches == 0 else f"MISMATCH {mismatches}")
    return 0 if mismatches == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
