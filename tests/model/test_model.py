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
