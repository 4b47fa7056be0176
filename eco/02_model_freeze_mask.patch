# ============================================================================
# 02_model_freeze_mask.patch    Freeze mask in the reference model
# ============================================================================
--- a/model/orr_model.py
+++ b/model/orr_model.py
@@ -29,12 +29,15 @@
 FREEZE_FIRST   = 4
 FREEZE_LAST    = 8
 LOAD_DELAY     = 9
+FREEZE_STAGE   = 2
+ALIGNED_STAGE  = 7
 CANCEL_SPAN    = 15
 N_INTERP       = 3
 EVENTS_MAX     = 0xFFFF
 INIT_WRITE     = 0xFFFFFFFF
 
 TOP_CTRL       = 0x004
+TOP_FRZ_MASK   = 0x10C
 LANE_BASE      = 0x1000
 LANE_STRIDE    = 0x100
 
@@ -77,6 +80,7 @@
     trim_th: np.ndarray
     snap_en: np.ndarray
     rollback_en: np.ndarray
+    frz_mask: np.ndarray
     trim_writes: dict
 
 
@@ -95,6 +99,7 @@
         trim_th=np.full((n_cycles, SUB_ADCS), 0x400, dtype=np.int64),
         snap_en=np.ones(n_cycles, dtype=bool),
         rollback_en=np.ones(n_cycles, dtype=bool),
+        frz_mask=np.zeros((n_cycles, LANES), dtype=bool),
         trim_writes={},
     )
     ordered = sorted(enumerate(writes), key=lambda item: (write_cycle(item[1][0], aligned_start), item[0]))
@@ -106,6 +111,9 @@
             config.snap_en[cycle:] = bool(data & 1)
             config.rollback_en[cycle:] = bool(data & 2)
             continue
+        if address == TOP_FRZ_MASK:
+            config.frz_mask[cycle:] = [bool(data >> lane & 1) for lane in range(LANES)]
+            continue
         if address < LANE_BASE or address >= LANE_BASE + LANES * LANE_STRIDE or address & 3:
             continue
         lane = (address - LANE_BASE) // LANE_STRIDE
@@ -195,21 +203,41 @@
 # Events, freeze and snapshots
 # ----------------------------------------------------------------------------
 
-def find_events(clip_any, aligned_start, rollback_en):
+def find_events(clip_any, counted, rollback_en):
     events = []
     busy_until = -1
     for cycle in np.flatnonzero(clip_any):
-        if cycle < aligned_start or cycle <= busy_until or not rollback_en[cycle]:
+        if not counted[cycle] or cycle <= busy_until or not rollback_en[cycle]:
             continue
         events.append(int(cycle))
         busy_until = cycle + EVENT_SPAN
     return events
 
 
-def freeze_map(clip_any, aligned_start, events):
-    n_cycles = clip_any.shape[0]
-    frozen = clip_any.copy()
+def alignment(valid, aligned_start, realigned):
+    """Return the counted cycles, and the first frozen and the realigned cycle of a loss of alignment."""
+    n_cycles = valid.shape[0]
+    counted = np.arange(n_cycles) >= aligned_start
+    lost = np.flatnonzero(counted & ~valid.all(axis=1))
+    if lost.size == 0:
+        return counted, n_cycles, n_cycles
+    first = int(lost[0])
+    back = n_cycles if realigned is None else realigned
+    if back <= first or not valid[back:].all():
+        raise ValueError("the lanes must be valid from the realigned cycle on")
+    counted[first:back] = False
+
+    # The lost alignment reaches the top freeze register through the lane
+    # output, assembly and aligned registers, later than a freeze request.
+    return counted, first + ALIGNED_STAGE - FREEZE_STAGE, back
+
+
+def freeze_map(requests, aligned_start, events, unaligned=None):
+    n_cycles = requests.shape[0]
+    frozen = requests.copy()
     frozen[:aligned_start] = True
+    if unaligned is not None:
+        frozen[unaligned[0]:unaligned[1]] = True
     for cycle in events:
         frozen[cycle + FREEZE_FIRST:cycle + FREEZE_LAST + 1] = True
     enable = np.zeros(n_cycles, dtype=bool)
@@ -218,13 +246,11 @@
     return frozen, enable
 
 
-def snapshot_plan(n_cycles, aligned_start, events, snap_en):
+def snapshot_plan(boundaries, events, snap_en):
     """Return {cycle: k} for snapshots written and {cycle: (k, reason)} for lost ones."""
     taken = {}
     lost = {}
-    k = 1
-    while aligned_start + INTERVAL * k < n_cycles:
-        cycle = aligned_start + INTERVAL * k
+    for k, cycle in enumerate(boundaries, start=1):
         busy = any(cycle - EVENT_SPAN <= n < cycle for n in events)
         cancel = any(cycle <= n <= cycle + CANCEL_SPAN for n in events)
         if not snap_en[cycle]:
@@ -235,7 +261,6 @@
             lost[cycle] = (k, "cancelled")
         else:
             taken[cycle] = k
-        k += 1
     return taken, lost
 
 
@@ -322,19 +347,35 @@
     event_count: int
 
 
-def run(raw, marker_cycle, writes=(), n_interp=N_INTERP, n_candidates=32):
-    """Run the model on raw samples (n_cycles x 16) with one marker at marker_cycle."""
+def run(raw, marker_cycle, writes=(), n_interp=N_INTERP, n_candidates=32, lane_valid=None, realigned=None):
+    """Run the model on raw samples (n_cycles x 16) with one marker at marker_cycle.
+
+    lane_valid (n_cycles x 8) marks stream cycles in which a lane is valid,
+    and realigned is the first aligned cycle after the lanes are valid again.
+    The outputs of cycles that are not counted are not meaningful.
+    """
     raw = np.asarray(raw, dtype=np.int64)
     n_cycles = raw.shape[0]
     aligned_start = marker_cycle + ALIGN_DELAY
     config = build_config(list(writes), n_cycles, aligned_start)
     corrected, clip = correct(raw, config)
+    valid = np.ones((n_cycles, LANES), dtype=bool) if lane_valid is None else np.asarray(lane_valid, dtype=bool)
+    invalid = np.repeat(~valid, 2, axis=1)
+    corrected = np.where(invalid, 0, corrected)
+    clip = clip & ~invalid
     out_sample, out_overrange, replaced = replace(corrected, clip, aligned_start, n_interp)
 
-    clip_any = clip.any(axis=1)
-    event_cycles = find_events(clip_any, aligned_start, config.rollback_en)
-    frozen, enable = freeze_map(clip_any, aligned_start, event_cycles)
-    snap_taken, snap_lost = snapshot_plan(n_cycles, aligned_start, event_cycles, config.snap_en)
+    # masked lanes request no freeze and start no event
+    masked = np.repeat(config.frz_mask, 2, axis=1)
+    clip_any = (clip & ~masked).any(axis=1)
+    requests = clip_any | (~valid & ~config.frz_mask).any(axis=1)
+    counted, unaligned_from, back = alignment(valid, aligned_start, realigned)
+    aligned_index = np.cumsum(counted) - 1
+    boundaries = [int(cycle) for cycle in np.flatnonzero(counted)
+                  if aligned_index[cycle] > 0 and aligned_index[cycle] % INTERVAL == 0]
+    event_cycles = find_events(clip_any, counted, config.rollback_en)
+    frozen, enable = freeze_map(requests, aligned_start, event_cycles, (unaligned_from, back))
+    snap_taken, snap_lost = snapshot_plan(boundaries, event_cycles, config.snap_en)
     event_set = set(event_cycles)
     term_off, term_pow, term_skw = estimator_terms(corrected)
 
@@ -368,7 +409,7 @@
 
         # event: discard young slots and pick the restore
         if cycle in event_set:
-            interval = (cycle - aligned_start) // INTERVAL
+            interval = int(aligned_index[cycle]) // INTERVAL
             discarded = [k for k, _ in slots if k >= interval - 1]
             slots = [(k, saved) for k, saved in slots if k < interval - 1]
             restored_k, restored = (slots[-1][0], slots[-1][1]) if slots else (None, State())
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -304,6 +304,174 @@
 
 
 # ----------------------------------------------------------------------------
+# Freeze mask
+# ----------------------------------------------------------------------------
+
+# A masked lane that goes invalid freezes the block this many stream cycles
+# after an unmasked one would
+MASKED_INVALID_DELAY = 5
+
+
+def mask_write(lanes):
+    return (model.INIT_WRITE, model.TOP_FRZ_MASK, sum(1 << lane for lane in lanes))
+
+
+def auto_trim_off(lanes):
+    return [(model.INIT_WRITE, model.lane_address(lane % model.LANES, model.REG_CTRL), 0) for lane in lanes]
+
+
+def invalid_sets(lane):
+    """Estimates that a masked lane reaches: its own, and the neighbours' skew."""
+    own = {2 * lane, 2 * lane + 1}
+    return own, own | {(2 * lane - 1) % model.SUB_ADCS, (2 * lane + 2) % model.SUB_ADCS}
+
+
+def stuck_run(lane, masked, trim_off):
+    """Tone on every sub-ADC with auto_trim set, lane stuck at full scale."""
+    case = make_cases.case_skew_zero()
+    raw = case.raw.copy()
+    raw[:, 2 * lane:2 * lane + 2] = model.CODE_MAX
+    writes = list(case.writes) + auto_trim_off(trim_off) + ([mask_write([lane])] if masked else [])
+    return model.run(raw, make_cases.MARKER, writes)
+
+
+@pytest.mark.parametrize("lane", range(model.LANES))
+def test_masked_stuck_lane_leaves_other_estimates_valid(lane):
+    reference = last_state(run_case(make_cases.case_skew_zero()))
+    neighbours = [lane - 1, lane, lane + 1]
+    result = stuck_run(lane, masked=True, trim_off=neighbours)
+    state = last_state(result)
+    own, skew_invalid = invalid_sets(lane)
+    assert result.events == [] and result.event_count == 0
+    for sub_adc in range(model.SUB_ADCS):
+        if sub_adc not in own:
+            assert state.off[sub_adc] == reference.off[sub_adc]
+            assert state.pow[sub_adc] == reference.pow[sub_adc]
+        if sub_adc not in skew_invalid:
+            assert state.skw[sub_adc] == reference.skw[sub_adc]
+            assert state.trim[sub_adc] == reference.trim[sub_adc]
+        else:
+            assert state.trim[sub_adc] == 0
+
+    # the neighbours' skew estimates see the stuck code and pass the threshold
+    for sub_adc in skew_invalid - own:
+        assert abs(state.skw[sub_adc]) > 200
+
+
+def test_neighbour_trim_walks_without_the_software_rule():
+    lane = 3
+    result = stuck_run(lane, masked=True, trim_off=[lane - 1, lane])
+    state = last_state(result)
+    assert state.trim[2 * lane + 2] != 0
+    assert state.trim[2 * lane - 1] == 0
+
+
+def test_unmasked_stuck_lane_stops_every_estimator():
+    result = stuck_run(3, masked=False, trim_off=[])
+    state = last_state(result)
+    assert result.event_count > 100
+    assert not result.enable.any()
+    assert not state.fields.any()
+
+
+@pytest.mark.parametrize("lane", [0, 3, 7])
+def test_masked_clips_are_still_flagged_and_replaced(lane):
+    masked = stuck_run(lane, masked=True, trim_off=[])
+    unmasked = stuck_run(lane, masked=False, trim_off=[])
+    assert np.array_equal(masked.out_sample, unmasked.out_sample)
+    assert np.array_equal(masked.out_overrange, unmasked.out_overrange)
+    middle = slice(make_cases.ALIGNED + 2, masked.n_cycles - 2)
+    assert masked.replaced[middle, 2 * lane:2 * lane + 2].all()
+
+
+def test_masked_lane_clips_start_no_event():
+    case = make_cases.case_rollback()
+    clipped = np.isin(case.raw[make_cases.ALIGNED:], FULL_SCALE)
+    lanes = sorted({int(sample) // 2 for sample in np.flatnonzero(clipped.any(axis=0))})
+    masked = model.run(case.raw, make_cases.MARKER, list(case.writes) + [mask_write(lanes)])
+    assert run_case(case).event_count == len(make_cases.ROLLBACK_CLIPS)
+    assert masked.event_count == 0
+    assert not masked.frozen[make_cases.ALIGNED:].any()
+
+
+def test_mask_write_during_rollbacks():
+    # Lane 2 sticks at full scale unmasked, so events follow each other, and
+    # the mask is written in the middle of one of them
+    case = make_cases.case_skew_zero()
+    raw = case.raw.copy()
+    stuck = make_cases.ALIGNED + 1000
+    write = 1100
+    raw[stuck:, 4:6] = model.CODE_MAX
+    writes = list(case.writes) + [(write, model.TOP_FRZ_MASK, 1 << 2)]
+    result = model.run(raw, make_cases.MARKER, writes)
+    cycles = [event["cycle"] for event in result.events]
+    written = make_cases.ALIGNED + write
+    assert cycles[0] == stuck and np.all(np.diff(cycles) == model.EVENT_SPAN + 1)
+    last = cycles[-1]
+    assert last < written <= last + model.EVENT_SPAN
+
+    # the event in progress keeps its freeze and restore, then the estimators run
+    assert result.frozen[last + model.FREEZE_FIRST:last + model.FREEZE_LAST + 1].all()
+    assert not result.frozen[last + model.FREEZE_LAST + 1:].any()
+    assert result.enable[last + model.LOAD_DELAY + 1:].all()
+
+
+# ----------------------------------------------------------------------------
+# Freeze mask: a masked lane that goes invalid
+# ----------------------------------------------------------------------------
+
+INVALID_FIRST = make_cases.ALIGNED + 1000
+INVALID_CYCLES = 40
+REALIGNED = INVALID_FIRST + 200
+
+
+def invalid_run(invalid_lane, masked_lanes):
+    case = make_cases.case_skew_zero()
+    raw = case.raw[:REALIGNED + 600]
+    valid = np.ones((raw.shape[0], model.LANES), dtype=bool)
+    valid[INVALID_FIRST:INVALID_FIRST + INVALID_CYCLES, invalid_lane] = False
+    writes = [(model.INIT_WRITE, model.TOP_CTRL, 0x2), mask_write(masked_lanes)]
+    return model.run(raw, make_cases.MARKER, writes, lane_valid=valid, realigned=REALIGNED)
+
+
+def freeze_delay(result):
+    return int(np.flatnonzero(result.frozen[INVALID_FIRST:])[0])
+
+
+@pytest.mark.parametrize("lane", range(model.LANES))
+def test_masked_invalid_lane_freezes_late(lane):
+    assert freeze_delay(invalid_run(lane, [])) == 0
+    assert freeze_delay(invalid_run(lane, [lane])) == MASKED_INVALID_DELAY
+
+
+@pytest.mark.parametrize("lane", range(model.LANES))
+def test_invalid_samples_reach_only_masked_estimates(lane):
+    # Two masked lanes far apart, one of them invalid in each run, give the
+    # same freeze. Estimates outside both lanes' sets must not differ.
+    other = (lane + 4) % model.LANES
+    first = invalid_run(lane, [lane, other])
+    second = invalid_run(other, [lane, other])
+    assert np.array_equal(first.frozen, second.frozen)
+    assert first.enable[REALIGNED + 300:].all()
+    state_first = last_state(first)
+    state_second = last_state(second)
+    own, skew_invalid = invalid_sets(lane)
+    other_own, other_skew = invalid_sets(other)
+    for sub_adc in range(model.SUB_ADCS):
+        if sub_adc not in own | other_own:
+            assert state_first.off[sub_adc] == state_second.off[sub_adc]
+            assert state_first.pow[sub_adc] == state_second.pow[sub_adc]
+        if sub_adc not in skew_invalid | other_skew:
+            assert state_first.skw[sub_adc] == state_second.skw[sub_adc]
+
+    # the samples of the gap do reach the lane's own and neighbour estimates
+    for sub_adc in own:
+        assert state_first.pow[sub_adc] != state_second.pow[sub_adc]
+    for sub_adc in skew_invalid - own:
+        assert state_first.skw[sub_adc] != state_second.skw[sub_adc]
+
+
+# ----------------------------------------------------------------------------
 # Generator
 # ----------------------------------------------------------------------------
 
