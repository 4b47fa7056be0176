# ============================================================================
# test_model.py    Property tests of the ORR reference model
# ============================================================================

import filecmp
import sys
from pathlib import Path

import numpy as np
import pytest

REPOSITORY = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "model"))

import coefficients  # noqa: E402
import make_cases  # noqa: E402
import orr_model as model  # noqa: E402

FULL_SCALE = (model.CODE_MIN, model.CODE_MAX)
TAP_OFFSETS = (-3, -2, -1, 1, 2, 3)


def run_case(case):
    return model.run(case.raw, make_cases.MARKER, case.writes)


def last_state(result):
    return result.states[result.n_cycles - 1]


# ----------------------------------------------------------------------------
# Skew estimator and neighbour wrap
# ----------------------------------------------------------------------------

def skew_estimates(skew):
    case = make_cases.skew_case("probe", 1505, np.asarray(skew, dtype=float))
    return last_state(run_case(case)).skw


def skew_on(sub_adc, samples):
    skew = np.zeros(model.SUB_ADCS)
    skew[sub_adc] = samples
    return skew


def test_zero_skew_gives_small_estimates():
    reference = abs(skew_estimates(skew_on(0, make_cases.SKEW_SAMPLES))[0])
    estimates = skew_estimates(np.zeros(model.SUB_ADCS))
    assert reference > 200
    assert np.abs(estimates).max() < 0.02 * reference


@pytest.mark.parametrize("sub_adc", [0, 15])
@pytest.mark.parametrize("sign", [1, -1])
def test_known_skew_has_right_sign(sub_adc, sign):
    estimates = skew_estimates(skew_on(sub_adc, sign * make_cases.SKEW_SAMPLES))
    assert np.sign(estimates[sub_adc]) == sign
    assert abs(estimates[sub_adc]) == np.abs(estimates).max()

    # the neighbours across the cycle boundary see half the opposite term
    later = estimates[(sub_adc + 1) % model.SUB_ADCS]
    earlier = estimates[(sub_adc - 1) % model.SUB_ADCS]
    assert np.sign(later) == -sign
    assert np.sign(earlier) == -sign


# ----------------------------------------------------------------------------
# Clip map and replacement
# ----------------------------------------------------------------------------

def replace_flat(clipped_positions, n_interp, n_cycles=12, aligned_start=2):
    """Replace clipped positions of a slow tone; return (replaced, overrange, samples) flat from A."""
    position = np.arange(n_cycles * model.SUB_ADCS)
    corrected = np.round(900 * np.sin(2 * np.pi * 0.01 * position)).astype(np.int64)
    clip = np.zeros(n_cycles * model.SUB_ADCS, dtype=bool)
    clip[list(clipped_positions)] = True
    corrected[clip] = model.CODE_MAX
    samples, overrange, replaced = model.replace(
        corrected.reshape(n_cycles, -1), clip.reshape(n_cycles, -1), aligned_start, n_interp)
    start = aligned_start * model.SUB_ADCS
    return replaced.reshape(-1)[start:], overrange.reshape(-1), samples.reshape(-1), start


@pytest.mark.parametrize("length", [1, 2, 3])
@pytest.mark.parametrize("tap", TAP_OFFSETS)
def test_clipped_tap_blocks_replacement(length, tap):
    first = 16 * 5 + 6
    run = [first + index for index in range(length)]
    extra = run[0] + tap if tap < 0 else run[-1] + tap
    replaced, overrange, samples, start = replace_flat(run + [extra], n_interp=3)
    merged = length + 1 if abs(tap) == 1 else length
    expect_replaced = abs(tap) == 1 and merged <= 3
    for position in run + [extra]:
        assert replaced[position - start] == expect_replaced
        assert overrange[position - start] != expect_replaced
        if not expect_replaced:
            assert samples[position - start] == model.CODE_MAX


@pytest.mark.parametrize("length", [1, 2, 3])
def test_clean_run_is_replaced_across_boundary(length):
    run = [16 * 5 + 15 - length // 2 + index for index in range(length)]
    replaced, overrange, _, start = replace_flat(run, n_interp=length)
    assert all(replaced[position - start] for position in run)
    assert not any(overrange[position - start] for position in run)
    replaced, _, _, start = replace_flat(run, n_interp=length - 1)
    assert not any(replaced[position - start] for position in run)


def test_units_go_to_lowest_samples_of_each_cycle():
    cycle = 16 * 5
    clipped = [cycle + 3, cycle + 7, cycle + 15, cycle + 16, cycle + 20, cycle + 26]
    replaced, _, _, start = replace_flat(clipped, n_interp=2)
    result = [bool(replaced[position - start]) for position in clipped]

    # sample 15 is the third candidate of its cycle, sample 0 of the next the first
    assert result == [True, True, False, True, True, False]


def test_third_unit_takes_third_candidate():
    cycle = 16 * 5
    clipped = [cycle + 1, cycle + 5, cycle + 9, cycle + 13, cycle + 17, cycle + 18, cycle + 19, cycle + 23]
    replaced, overrange, _, start = replace_flat(clipped, n_interp=3)
    result = [bool(replaced[position - start]) for position in clipped]

    # sample 13 is the fourth candidate, and a run of three fills every unit of its cycle
    assert result == [True, True, True, False, True, True, True, False]
    assert overrange[cycle + 13 - start] and overrange[cycle + 23 - start]


@pytest.mark.parametrize("run_len", [1, 2, 3])
def test_replaced_value_follows_table(run_len):
    sets = coefficients.coefficient_sets()
    runs = [16 * cycle + (2 if cycle % 2 else 10) for cycle in range(3, 11)]
    clipped = [first + index for first in runs for index in range(run_len)]
    replaced, _, samples, start = replace_flat(clipped, n_interp=3)
    position = np.arange(12 * model.SUB_ADCS)
    tone = np.round(900 * np.sin(2 * np.pi * 0.01 * position)).astype(np.int64)
    for first in runs:
        taps = [tone[first + offset] for offset in (-3, -2, -1, run_len, run_len + 1, run_len + 2)]
        for index in range(run_len):
            total = sum(int(c) * int(t) for c, t in zip(sets[run_len][index], taps))
            expected = min(max((total + 8192) >> 14, model.CODE_MIN), model.CODE_MAX)
            assert replaced[first + index - start]
            assert samples[first + index - start] == expected


# ----------------------------------------------------------------------------
# Correction and clip thresholds
# ----------------------------------------------------------------------------

def correct_all_codes(gain, offset):
    codes = np.arange(model.CODE_MIN, model.CODE_MAX + 1)
    raw = np.zeros((codes.size, model.SUB_ADCS), dtype=np.int64)
    raw[:, 0] = codes
    writes = make_cases.correction_writes(0, make_cases.gain_code(gain), offset)
    config = model.build_config(writes, codes.size, 0)
    corrected, clip = model.correct(raw, config)
    return codes, corrected[:, 0], clip[:, 0]


@pytest.mark.parametrize("gain", [0.98, 1.0, 1.02])
@pytest.mark.parametrize("offset", [0, -20, 20])
def test_every_full_scale_output_is_flagged(gain, offset):
    codes, corrected, clip = correct_all_codes(gain, offset)
    assert clip[codes == model.CODE_MAX].all()
    assert clip[codes == model.CODE_MIN].all()
    assert not np.isin(corrected[~clip], FULL_SCALE).any()
    assert np.isin(corrected[clip], FULL_SCALE).all()

    # the thresholds are tight: only codes that correct to full scale are clipped
    scaled = ((codes - offset) * make_cases.gain_code(gain) + 8192) >> 14
    reaches = (scaled >= model.CODE_MAX) | (scaled <= model.CODE_MIN)
    assert np.array_equal(clip, reaches | np.isin(codes, FULL_SCALE))


def test_gain_corrections_around_threshold():
    codes, corrected, clip = correct_all_codes(1.02, 0)
    assert clip[codes == 2007].all() and not clip[codes == 2006].any()
    assert corrected[codes == 2006][0] == 2046
    codes, corrected, clip = correct_all_codes(0.98, 0)
    assert corrected[codes == 2047][0] == model.CODE_MAX
    assert corrected[codes == 2046][0] == 2005
    codes, corrected, clip = correct_all_codes(1.0, -20)
    assert clip[codes == model.CODE_MIN].all()
    assert corrected[codes == model.CODE_MIN][0] == model.CODE_MIN


# ----------------------------------------------------------------------------
# Coefficients
# ----------------------------------------------------------------------------

def band_limited_noise(length, bandwidth, seed):
    rng = np.random.default_rng(seed)
    spectrum = np.fft.rfft(rng.normal(size=length))
    frequency = np.fft.rfftfreq(length)
    spectrum[frequency >= bandwidth] = 0.0
    signal = np.fft.irfft(spectrum, length)
    return signal / signal.std()


@pytest.mark.parametrize("run_len", [1, 2, 3])
def test_coefficients_reach_fit_error_on_band_limited_signal(run_len):
    signal = band_limited_noise(1 << 16, coefficients.BANDWIDTH, 77)
    sets = coefficients.coefficient_sets()
    offsets = [-3, -2, -1, run_len, run_len + 1, run_len + 2]
    first = np.arange(8, signal.size - 8, 11)
    for index, codes in enumerate(sets[run_len]):
        weights = np.array(codes) / 16384.0
        estimate = sum(weight * signal[first + offset] for weight, offset in zip(weights, offsets))
        measured = np.mean((estimate - signal[first + index]) ** 2)
        predicted = coefficients.fit_error(run_len, index, weights)
        optimum = coefficients.fit_error(run_len, index, coefficients.wiener_weights(run_len, index))
        assert predicted < optimum * 1.001
        assert measured < 0.02
        assert abs(10 * np.log10(measured / predicted)) < 0.3


def test_single_sample_run_reproduces_slow_tone():
    clipped = [16 * cycle + 5 for cycle in range(3, 11)]
    replaced, _, samples, start = replace_flat(clipped, n_interp=1)
    position = np.arange(12 * model.SUB_ADCS)
    tone = 900 * np.sin(2 * np.pi * 0.01 * position)
    error = [abs(samples[p - start] - tone[p]) for p in clipped if replaced[p - start]]
    assert len(error) == len(clipped)
    assert max(error) < 0.02 * 900


def test_package_matches_sets():
    text = (REPOSITORY / "rtl" / "top" / "orr_coef_pkg.sv").read_text()
    assert text == coefficients.package_text(coefficients.coefficient_sets())


# ----------------------------------------------------------------------------
# Snapshots, events and rollback
# ----------------------------------------------------------------------------

def test_rollback_discard_and_cancel_rules():
    result = run_case(make_cases.case_rollback())
    assert [event["restored"] for event in result.events] == [None, 2, 6, 6, 6, 6]
    lost = {snap["k"]: snap["reason"] for snap in result.snapshots if not snap["written"]}
    assert lost == {5: "rollback in progress", 8: "cancelled"}
    saved = {snap["k"]: snap["state"] for snap in result.snapshots if snap["written"]}
    for event in result.events[2:]:
        assert np.array_equal(event["state"].fields, saved[6].fields)

    # freeze window and enable around every event
    for event in result.events:
        cycle = event["cycle"]
        assert result.frozen[cycle + model.FREEZE_FIRST:cycle + model.FREEZE_LAST + 1].all()
        assert not result.enable[cycle - 1:cycle + 2].any()
        assert not result.enable[cycle + model.FREEZE_FIRST - 1:cycle + model.LOAD_DELAY + 1].any()


def test_trim_is_restored_with_its_estimate():
    result = run_case(make_cases.case_trim_rollback())
    saved = {snap["k"]: snap["state"] for snap in result.snapshots if snap["written"]}
    assert [event["restored"] for event in result.events] == [1, 5]
    assert saved[3].trim[4] == -6
    for event in result.events:
        restored = saved[event["restored"]]
        assert np.array_equal(event["state"].fields, restored.fields)
    final = last_state(result)
    assert final.trim[4] == 0 and final.trim[5] == 9


def test_repeated_clips_keep_restoring_last_good_slot():
    result = run_case(make_cases.case_repeated_clips())
    first = result.events[0]
    written_before = [snap for snap in result.snapshots if snap["written"] and snap["cycle"] < first["cycle"]]
    assert len(written_before) > model.SLOTS
    good = first["interval"] - 2
    assert len(result.events) == make_cases.REPEAT_COUNT
    assert {event["restored"] for event in result.events} == {good}
    assert len({event["interval"] - result.events[i - 1]["interval"] for i, event in enumerate(result.events)
                if i}) == 2
    saved = [snap["state"] for snap in result.snapshots if snap["written"] and snap["k"] == good]
    assert np.array_equal(result.events[-1]["state"].fields, saved[0].fields)
    assert len(result.slots) <= model.SLOTS


@pytest.mark.parametrize("n_interp", [1, 2, 3])
def test_workload_window_fills_every_unit(n_interp):
    case = make_cases.case_workload()
    result = model.run(case.raw, make_cases.MARKER, case.writes, n_interp=n_interp)
    start, length = case.replace_window
    window = result.replaced[make_cases.ALIGNED + start:make_cases.ALIGNED + start + length]
    assert (window.sum(axis=1) == n_interp).all()


def test_workload_window():
    case = make_cases.case_workload()
    result = run_case(case)
    assert result.n_interp == 3
    start, length = case.replace_window
    assert length >= 100
    window = result.replaced[make_cases.ALIGNED + start:make_cases.ALIGNED + start + length]
    assert (window.sum(axis=1) == 3).all()
    across = window[:-1, 15] & window[1:, 0]
    assert across.sum() >= length // 4
    assert result.out_overrange.sum() > 0
    assert sum(snap["written"] for snap in result.snapshots) >= 2
    assert any(event["restored"] is not None for event in result.events)


# ----------------------------------------------------------------------------
# Freeze mask
# ----------------------------------------------------------------------------

# A masked lane that goes invalid freezes the block this many stream cycles
# after an unmasked one would
MASKED_INVALID_DELAY = 5

# Stream cycles by which the event start takes a mask write before the
# freeze OR
MASK_LEAD = 3


def mask_write(lanes):
    return (model.INIT_WRITE, model.TOP_FRZ_MASK, sum(1 << lane for lane in lanes))


def auto_trim_off(lanes):
    return [(model.INIT_WRITE, model.lane_address(lane % model.LANES, model.REG_CTRL), 0) for lane in lanes]


def invalid_sets(lane):
    """Estimates that a masked lane reaches: its own, and the neighbours' skew."""
    own = {2 * lane, 2 * lane + 1}
    return own, own | {(2 * lane - 1) % model.SUB_ADCS, (2 * lane + 2) % model.SUB_ADCS}


def stuck_run(lane, masked, trim_off):
    """Tone on every sub-ADC with auto_trim set, lane stuck at full scale."""
    case = make_cases.case_skew_zero()
    raw = case.raw.copy()
    raw[:, 2 * lane:2 * lane + 2] = model.CODE_MAX
    writes = list(case.writes) + auto_trim_off(trim_off) + ([mask_write([lane])] if masked else [])
    return model.run(raw, make_cases.MARKER, writes)


@pytest.mark.parametrize("lane", range(model.LANES))
def test_masked_stuck_lane_leaves_other_estimates_valid(lane):
    reference = last_state(run_case(make_cases.case_skew_zero()))
    neighbours = [lane - 1, lane, lane + 1]
    result = stuck_run(lane, masked=True, trim_off=neighbours)
    state = last_state(result)
    own, skew_invalid = invalid_sets(lane)
    assert result.events == [] and result.event_count == 0
    for sub_adc in range(model.SUB_ADCS):
        if sub_adc not in own:
            assert state.off[sub_adc] == reference.off[sub_adc]
            assert state.pow[sub_adc] == reference.pow[sub_adc]
        if sub_adc not in skew_invalid:
            assert state.skw[sub_adc] == reference.skw[sub_adc]
            assert state.trim[sub_adc] == reference.trim[sub_adc]
        else:
            assert state.trim[sub_adc] == 0

    # the neighbours' skew estimates see the stuck code and pass the threshold
    for sub_adc in skew_invalid - own:
        assert abs(state.skw[sub_adc]) > 200


def test_neighbour_trim_walks_without_the_software_rule():
    lane = 3
    result = stuck_run(lane, masked=True, trim_off=[lane - 1, lane])
    state = last_state(result)
    assert state.trim[2 * lane + 2] != 0
    assert state.trim[2 * lane - 1] == 0


def test_unmasked_stuck_lane_stops_every_estimator():
    result = stuck_run(3, masked=False, trim_off=[])
    state = last_state(result)
    assert result.event_count > 100
    assert not result.enable.any()
    assert not state.fields.any()


@pytest.mark.parametrize("lane", [0, 3, 7])
def test_masked_clips_are_still_flagged_and_replaced(lane):
    masked = stuck_run(lane, masked=True, trim_off=[])
    unmasked = stuck_run(lane, masked=False, trim_off=[])
    assert np.array_equal(masked.out_sample, unmasked.out_sample)
    assert np.array_equal(masked.out_overrange, unmasked.out_overrange)
    middle = slice(make_cases.ALIGNED + 2, masked.n_cycles - 2)
    assert masked.replaced[middle, 2 * lane:2 * lane + 2].all()


def test_masked_lane_clips_start_no_event():
    case = make_cases.case_rollback()
    clipped = np.isin(case.raw[make_cases.ALIGNED:], FULL_SCALE)
    lanes = sorted({int(sample) // 2 for sample in np.flatnonzero(clipped.any(axis=0))})
    masked = model.run(case.raw, make_cases.MARKER, list(case.writes) + [mask_write(lanes)])
    assert run_case(case).event_count == len(make_cases.ROLLBACK_CLIPS)
    assert masked.event_count == 0
    assert not masked.frozen[make_cases.ALIGNED:].any()


def test_mask_write_during_rollbacks():
    # Lane 2 sticks at full scale unmasked, so events follow each other, and
    # the mask is written in the middle of one of them
    case = make_cases.case_skew_zero()
    raw = case.raw.copy()
    stuck = make_cases.ALIGNED + 1000
    write = 1100
    raw[stuck:, 4:6] = model.CODE_MAX
    writes = list(case.writes) + [(write, model.TOP_FRZ_MASK, 1 << 2)]
    result = model.run(raw, make_cases.MARKER, writes)
    cycles = [event["cycle"] for event in result.events]
    written = make_cases.ALIGNED + write
    assert cycles[0] == stuck and np.all(np.diff(cycles) == model.EVENT_SPAN + 1)
    last = cycles[-1]
    assert last < written - MASK_LEAD <= last + model.EVENT_SPAN + 1

    # The event in progress keeps its freeze and restore. The clips after it
    # freeze up to the write and start no event, then the estimators run.
    assert result.frozen[last + model.FREEZE_FIRST:written].all()
    assert not result.frozen[written:].any()
    assert result.enable[written + 1:].all()


# ----------------------------------------------------------------------------
# Freeze mask: a write while the lane clips
# ----------------------------------------------------------------------------

WRITE_CYCLE = make_cases.ALIGNED + 1500


@pytest.mark.parametrize("setting", [True, False])
@pytest.mark.parametrize("offset", range(-MASK_LEAD - 3, 2))
def test_mask_write_against_one_clip(setting, offset):
    lane = 5
    case = make_cases.case_skew_zero()
    raw = case.raw[:WRITE_CYCLE + 600].copy()
    clipped = WRITE_CYCLE + offset
    raw[clipped, 2 * lane] = model.CODE_MAX
    old, new = (0, 1 << lane) if setting else (1 << lane, 0)
    writes = list(case.writes) + [(model.INIT_WRITE, model.TOP_FRZ_MASK, old),
                                  (WRITE_CYCLE - make_cases.ALIGNED, model.TOP_FRZ_MASK, new)]
    result = model.run(raw, make_cases.MARKER, writes)

    # the freeze OR takes the new value from the write on, the event start
    # MASK_LEAD cycles earlier
    freeze_masked = (offset >= 0) == setting
    event_masked = (offset >= -MASK_LEAD) == setting
    assert result.frozen[clipped] != freeze_masked
    assert [event["cycle"] for event in result.events] == ([] if event_masked else [clipped])
    assert result.event_count == (0 if event_masked else 1)


# ----------------------------------------------------------------------------
# Freeze mask: auto_trim after the mask is cleared
# ----------------------------------------------------------------------------

RULE_LANE      = 3
RULE_SET       = 50
RULE_STUCK     = (100, 1200)
RULE_CLEAR     = 1250
RULE_TRIM_TH   = 0x4000
RULE_WAIT      = 3 * model.INTERVAL
RULE_EVENT_LAG = 40
RULE_CHECK     = 3 * model.BLOCK + 200


def rule_sub_adcs():
    return [(2 * RULE_LANE + offset) % model.SUB_ADCS for offset in range(-1, 3)]


def rule_run(auto_trim_at=None, event_at=None, n_aligned=None):
    """Constant inputs, lane 3 stuck and masked, auto_trim set again in lanes 2 to 4 at auto_trim_at."""
    if n_aligned is None:
        n_aligned = event_at + RULE_CHECK
    n_cycles = make_cases.ALIGNED + n_aligned
    raw = np.tile(np.array([1000, -600] * model.LANES, dtype=np.int64), (n_cycles, 1))
    stuck = slice(make_cases.ALIGNED + RULE_STUCK[0], make_cases.ALIGNED + RULE_STUCK[1])
    raw[stuck, 2 * RULE_LANE:2 * RULE_LANE + 2] = model.CODE_MAX
    neighbours = [(RULE_LANE + offset) % model.LANES for offset in (-1, 0, 1)]
    writes = [make_cases.CONTROL]
    for lane in range(model.LANES):
        writes.append((model.INIT_WRITE, model.lane_address(lane, model.REG_CTRL), int(lane not in neighbours)))
        writes.append((model.INIT_WRITE, model.lane_address(lane, model.REG_TRIM_TH), RULE_TRIM_TH))
    writes += [(RULE_SET, model.TOP_FRZ_MASK, 1 << RULE_LANE), (RULE_CLEAR, model.TOP_FRZ_MASK, 0)]
    if auto_trim_at is not None:
        writes += [(auto_trim_at, model.lane_address(lane, model.REG_CTRL), 1) for lane in neighbours]
    if event_at is not None:
        raw[make_cases.ALIGNED + event_at, 14] = model.CODE_MAX
    return model.run(raw, make_cases.MARKER, writes, n_candidates=n_cycles)


def valid_again():
    """First aligned cycle after the clear from which the skew estimates stay within TRIM_TH."""
    result = rule_run(n_aligned=RULE_CLEAR + 8 * model.INTERVAL)
    outside = [cycle for cycle, state in result.states.items()
               if np.abs(state.skw[rule_sub_adcs()]).max() > RULE_TRIM_TH]
    return max(outside) + 1 - make_cases.ALIGNED


def snapshot_cycles(result):
    return {snap["k"]: snap["cycle"] - make_cases.ALIGNED for snap in result.snapshots if snap["written"]}


def restored_cycle(result):
    restored = result.events[-1]["restored"]
    return None if restored is None else snapshot_cycles(result)[restored]


@pytest.mark.parametrize("early", ["after_clear", "after_valid"])
def test_auto_trim_before_the_wait_restores_an_invalid_snapshot(early):
    # Set again at once, an event in the third interval goes back to the
    # snapshot of the masked period. Set once the estimates are valid again,
    # an event one interval later goes back two, to a snapshot taken before.
    start = valid_again()
    assert RULE_CLEAR < start < RULE_CLEAR + 4 * model.INTERVAL
    if early == "after_clear":
        auto_trim_at, event_at, restored_before = RULE_CLEAR + 100, 3 * model.INTERVAL + 50, RULE_CLEAR
    else:
        auto_trim_at, event_at, restored_before = start + model.INTERVAL, start + model.INTERVAL + RULE_EVENT_LAG, start
    result = rule_run(auto_trim_at=auto_trim_at, event_at=event_at)
    assert result.event_count == 1
    assert restored_cycle(result) < restored_before
    trims = last_state(result).trim[rule_sub_adcs()]
    assert np.abs(trims).max() > 0


def test_auto_trim_after_the_wait_keeps_the_trims():
    start = valid_again()
    later = start + RULE_WAIT
    result = rule_run(auto_trim_at=later, event_at=later + RULE_EVENT_LAG)
    assert result.event_count == 1
    assert restored_cycle(result) >= start
    assert not last_state(result).trim.any()

    # the snapshot of the masked period is still in the list
    kept = [snapshot_cycles(result)[k] for k, _ in result.slots]
    assert min(kept) < RULE_CLEAR


# ----------------------------------------------------------------------------
# Freeze mask: a masked lane that goes invalid
# ----------------------------------------------------------------------------

INVALID_FIRST = make_cases.ALIGNED + 1000
INVALID_CYCLES = 40
REALIGNED = INVALID_FIRST + 200


def invalid_run(invalid_lane, masked_lanes):
    case = make_cases.case_skew_zero()
    raw = case.raw[:REALIGNED + 600]
    valid = np.ones((raw.shape[0], model.LANES), dtype=bool)
    valid[INVALID_FIRST:INVALID_FIRST + INVALID_CYCLES, invalid_lane] = False
    writes = [(model.INIT_WRITE, model.TOP_CTRL, 0x2), mask_write(masked_lanes)]
    return model.run(raw, make_cases.MARKER, writes, lane_valid=valid, realigned=REALIGNED)


def freeze_delay(result):
    return int(np.flatnonzero(result.frozen[INVALID_FIRST:])[0])


@pytest.mark.parametrize("lane", range(model.LANES))
def test_masked_invalid_lane_freezes_late(lane):
    assert freeze_delay(invalid_run(lane, [])) == 0
    assert freeze_delay(invalid_run(lane, [lane])) == MASKED_INVALID_DELAY


@pytest.mark.parametrize("lane", range(model.LANES))
def test_invalid_samples_reach_only_masked_estimates(lane):
    # Two masked lanes far apart, one of them invalid in each run, give the
    # same freeze. Estimates outside both lanes' sets must not differ.
    other = (lane + 4) % model.LANES
    first = invalid_run(lane, [lane, other])
    second = invalid_run(other, [lane, other])
    assert np.array_equal(first.frozen, second.frozen)
    assert first.enable[REALIGNED + 300:].all()
    state_first = last_state(first)
    state_second = last_state(second)
    own, skew_invalid = invalid_sets(lane)
    other_own, other_skew = invalid_sets(other)
    for sub_adc in range(model.SUB_ADCS):
        if sub_adc not in own | other_own:
            assert state_first.off[sub_adc] == state_second.off[sub_adc]
            assert state_first.pow[sub_adc] == state_second.pow[sub_adc]
        if sub_adc not in skew_invalid | other_skew:
            assert state_first.skw[sub_adc] == state_second.skw[sub_adc]

    # the samples of the gap do reach the lane's own and neighbour estimates
    for sub_adc in own:
        assert state_first.pow[sub_adc] != state_second.pow[sub_adc]
    for sub_adc in skew_invalid - own:
        assert state_first.skw[sub_adc] != state_second.skw[sub_adc]


# ----------------------------------------------------------------------------
# Re-armed rollback: events at least ten cycles apart
# ----------------------------------------------------------------------------

EVENT_GAP = 10


def clips_at(aligned_cycles, n_aligned):
    """Skew-free tone, clipped on every sub-ADC at the given aligned cycles."""
    case = make_cases.case_skew_zero()
    raw = case.raw[:make_cases.ALIGNED + n_aligned].copy()
    raw[[make_cases.ALIGNED + cycle for cycle in aligned_cycles]] = model.CODE_MAX
    return model.run(raw, make_cases.MARKER, case.writes)


def aligned_events(result):
    return [event["aligned"] for event in result.events]


@pytest.mark.parametrize("spacing", range(1, 19))
def test_events_are_at_least_ten_cycles_apart(spacing):
    first = 1500
    result = clips_at([first, first + spacing], 2000)
    assert EVENT_GAP == model.EVENT_SPAN + 1
    assert aligned_events(result) == ([first] if spacing < EVENT_GAP else [first, first + spacing])
    assert result.event_count == len(result.events)

    # both events restore the same slot, and the second load follows the first
    restored = {event["restored"] for event in result.events}
    assert len(restored) == 1
    assert result.enable[first + make_cases.ALIGNED + spacing + model.LOAD_DELAY + 2:].any()


@pytest.mark.parametrize("length", [40, 41, 50, 60, 99])
def test_sustained_clip_counts_one_event_in_ten(length):
    first = 1500
    result = clips_at(range(first, first + length), 2000)
    cycles = aligned_events(result)
    assert cycles == list(range(first, first + length, EVENT_GAP))
    assert result.event_count == -(-length // EVENT_GAP)
    assert len({event["restored"] for event in result.events}) == 1


@pytest.mark.parametrize("offset", range(-12, 17))
def test_boundary_inside_the_longer_rollback_is_skipped(offset):
    boundary = 2 * model.INTERVAL
    result = clips_at([boundary + offset], 3 * model.INTERVAL + 200)
    lost = {snap["k"]: snap["reason"] for snap in result.snapshots if not snap["written"]}
    if offset < -model.EVENT_SPAN:
        assert 2 not in lost
    elif offset < 0:
        assert lost[2] == "rollback in progress"
    elif offset <= model.CANCEL_SPAN:
        assert lost[2] == "cancelled"
    else:
        assert 2 not in lost


# ----------------------------------------------------------------------------
# Re-armed rollback: the testbench's event_spacing and sustained_clip runs
# ----------------------------------------------------------------------------

# Every sub-ADC has its own constant code and trim, so that the four beats of
# each lane's snapshot differ. The testbench uses the same values.
LEVEL_CODES = np.array([120 * sub_adc - 900 for sub_adc in range(model.SUB_ADCS)], dtype=np.int64)
LEVEL_TRIMS = [9 * sub_adc - 70 for sub_adc in range(model.SUB_ADCS)]

SPACING_SNAP_OFF = 2148
SPACING_FIRST    = 3100
SPACING_PERIOD   = 300
SUSTAIN_FIRST    = 4 * model.INTERVAL - 30
SUSTAIN_LENGTH   = 60
SUSTAIN_HOLD     = (4200, 5200)
BOUNDARY_CLIPS   = (6 * model.INTERVAL - 10, 7 * model.INTERVAL - 9)


def level_state(updates):
    """State words after a number of block updates on the constant codes, as the testbench computes them."""
    later = np.roll(LEVEL_CODES, -1)
    earlier = np.roll(LEVEL_CODES, 1)
    targets = ((256 * LEVEL_CODES) >> 4, (256 * LEVEL_CODES * LEVEL_CODES) >> 12,
               (256 * LEVEL_CODES * (later - earlier)) >> 13)
    state = model.State()
    for _ in range(updates):
        for field, target in enumerate(targets):
            state.fields[field] += (target - state.fields[field]) >> 3
    state.fields[3] = LEVEL_TRIMS
    return state.words()


def level_run(clipped, timed_writes, n_aligned, lanes=None):
    """Level traffic with full scale at the clipped cycles, on every lane or on the listed lanes alone."""
    n_cycles = make_cases.ALIGNED + n_aligned
    raw = np.tile(LEVEL_CODES, (n_cycles, 1))
    rows = [make_cases.ALIGNED + cycle for cycle in clipped]
    if lanes is None:
        raw[rows] = model.CODE_MAX
    else:
        columns = [sub_adc for lane in lanes for sub_adc in (2 * lane, 2 * lane + 1)]
        raw[np.ix_(rows, columns)] = model.CODE_MAX
    writes = [make_cases.CONTROL]
    for sub_adc, trim in enumerate(LEVEL_TRIMS):
        register = model.REG_TRIM[sub_adc % 2]
        writes.append((model.INIT_WRITE, model.lane_address(sub_adc // 2, register), trim & 0xFF))
    writes += [(when, model.TOP_CTRL, data) for when, data in timed_writes]
    return model.run(raw, make_cases.MARKER, writes)


def test_slot_k_holds_four_k_minus_one_updates():
    result = level_run([], [], 4 * model.INTERVAL)
    written = [snap for snap in result.snapshots if snap["written"]]
    assert [snap["k"] for snap in written] == [1, 2, 3]
    for snap in written:
        assert snap["state"].words() == level_state(4 * snap["k"] - 1)


def test_event_spacing_run():
    spacings = range(EVENT_GAP - 1, 19)
    clipped = []
    for index, spacing in enumerate(spacings):
        first = SPACING_FIRST + SPACING_PERIOD * index
        clipped += [first, first + spacing]
    result = level_run(clipped, [(SPACING_SNAP_OFF, 0x2)], SPACING_FIRST + SPACING_PERIOD * len(spacings))
    assert result.event_count == 2 * len(spacings) - 1
    assert {event["restored"] for event in result.events} == {1}
    for event in result.events:
        assert event["state"].words() == level_state(3)
    assert [k for k, _ in result.slots] == [1]


@pytest.mark.parametrize("lane", [0, 7])
def test_single_lane_event_spacing_run(lane):
    spacings = range(EVENT_GAP - 1, EVENT_GAP + 2)
    clipped = []
    for index, spacing in enumerate(spacings):
        first = SPACING_FIRST + SPACING_PERIOD * index
        clipped += [first, first + spacing]
    result = level_run(clipped, [(SPACING_SNAP_OFF, 0x2)], SPACING_FIRST + SPACING_PERIOD * len(spacings),
                       lanes=[lane])

    # one lane's clips start the events, and every lane's state is restored
    assert aligned_events(result) == [SPACING_FIRST, SPACING_FIRST + SPACING_PERIOD,
                                      SPACING_FIRST + SPACING_PERIOD + EVENT_GAP, SPACING_FIRST + 2 * SPACING_PERIOD,
                                      SPACING_FIRST + 2 * SPACING_PERIOD + EVENT_GAP + 1]
    assert result.event_count == 2 * len(spacings) - 1
    assert {event["restored"] for event in result.events} == {1}
    for event in result.events:
        assert event["state"].words() == level_state(3)
    assert [k for k, _ in result.slots] == [1]

    # the lane's two samples are replaced by the values that the testbench expects
    replaced = {0: {0: 492, 1: -247}, 7: {14: 247, 15: -492}}[lane]
    for cycle in clipped:
        row = result.out_sample[cycle]
        assert not result.out_overrange[cycle].any()
        for sub_adc in range(model.SUB_ADCS):
            assert row[sub_adc] == replaced.get(sub_adc, LEVEL_CODES[sub_adc])


def test_sustained_clip_run():
    clipped = list(range(SUSTAIN_FIRST, SUSTAIN_FIRST + SUSTAIN_LENGTH)) + list(BOUNDARY_CLIPS)
    writes = [(SUSTAIN_HOLD[0], 0x0), (SUSTAIN_HOLD[1], 0x3)]
    result = level_run(clipped, writes, 7 * model.INTERVAL + 300)

    # six events under the sustained clip, one of them at boundary 4, whose
    # take it cancels
    counted = [event for event in result.events if event["aligned"] < SUSTAIN_FIRST + SUSTAIN_LENGTH]
    assert len(counted) == SUSTAIN_LENGTH // EVENT_GAP
    assert result.event_count == len(counted) + len(BOUNDARY_CLIPS)
    reasons = {snap["k"]: snap["reason"] for snap in result.snapshots}
    assert reasons == {1: "", 2: "", 3: "", 4: "cancelled", 5: "disabled", 6: "",
                       7: "rollback in progress"}

    # every event restores slot 1, and only slot 1 is left
    assert {event["restored"] for event in result.events} == {1}
    for event in result.events:
        assert event["state"].words() == level_state(3)
    assert [k for k, _ in result.slots] == [1]


# ----------------------------------------------------------------------------
# Generator
# ----------------------------------------------------------------------------

def generate(folder):
    for name, build in make_cases.BENCH_CASES.items():
        make_cases.write_case(build(), folder / name)


def case_files(folder):
    return sorted(path.relative_to(folder) for path in folder.rglob("*.hex"))


def test_generator_is_deterministic(tmp_path):
    generate(tmp_path / "first")
    generate(tmp_path / "second")
    files = case_files(tmp_path / "first")
    assert len(files) == 5 * len(make_cases.BENCH_CASES)
    for path in files:
        assert filecmp.cmp(tmp_path / "first" / path, tmp_path / "second" / path, shallow=False)


def test_committed_cases_are_current(tmp_path):
    generate(tmp_path)
    committed = REPOSITORY / "tests" / "cases"
    for path in case_files(tmp_path):
        assert filecmp.cmp(tmp_path / path, committed / path, shallow=False), str(path)
