# ============================================================================
# 02_model_freeze_mask.patch    Freeze mask in the reference model
# ============================================================================
--- a/model/orr_model.py
+++ b/model/orr_model.py
@@ -29,12 +29,16 @@
 FREEZE_FIRST   = 4
 FREEZE_LAST    = 8
 LOAD_DELAY     = 9
+FREEZE_STAGE   = 2
+ALIGNED_STAGE  = 7
+EVENT_STAGE    = 5
 CANCEL_SPAN    = 15
 N_INTERP       = 3
 EVENTS_MAX     = 0xFFFF
 INIT_WRITE     = 0xFFFFFFFF
 
 TOP_CTRL       = 0x004
+TOP_FRZ_MASK   = 0x10C
 LANE_BASE      = 0x1000
 LANE_STRIDE    = 0x100
 
@@ -77,6 +81,7 @@
     trim_th: np.ndarray
     snap_en: np.ndarray
     rollback_en: np.ndarray
+    frz_mask: np.ndarray
     trim_writes: dict
 
 
@@ -95,6 +100,7 @@
         trim_th=np.full((n_cycles, SUB_ADCS), 0x400, dtype=np.int64),
         snap_en=np.ones(n_cycles, dtype=bool),
         rollback_en=np.ones(n_cycles, dtype=bool),
+        frz_mask=np.zeros((n_cycles, LANES), dtype=bool),
         trim_writes={},
     )
     ordered = sorted(enumerate(writes), key=lambda item: (write_cycle(item[1][0], aligned_start), item[0]))
@@ -106,6 +112,9 @@
             config.snap_en[cycle:] = bool(data & 1)
             config.rollback_en[cycle:] = bool(data & 2)
             continue
+        if address == TOP_FRZ_MASK:
+            config.frz_mask[cycle:] = [bool(data >> lane & 1) for lane in range(LANES)]
+            continue
         if address < LANE_BASE or address >= LANE_BASE + LANES * LANE_STRIDE or address & 3:
             continue
         lane = (address - LANE_BASE) // LANE_STRIDE
@@ -195,21 +204,41 @@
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
@@ -218,13 +247,11 @@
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
@@ -235,7 +262,6 @@
             lost[cycle] = (k, "cancelled")
         else:
             taken[cycle] = k
-        k += 1
     return taken, lost
 
 
@@ -322,19 +348,40 @@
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
+    # Masked lanes request no freeze and start no event. A mask write at
+    # stream cycle w reaches the freeze OR with the requests of cycle w, and
+    # the event clip register, a stage after the lane output, with the clips
+    # of cycle w - (EVENT_STAGE - FREEZE_STAGE).
+    lead = EVENT_STAGE - FREEZE_STAGE
+    event_mask = np.concatenate((config.frz_mask[lead:], np.repeat(config.frz_mask[-1:], lead, axis=0)))
+    clip_freeze = (clip & ~np.repeat(config.frz_mask, 2, axis=1)).any(axis=1)
+    clip_any = (clip & ~np.repeat(event_mask, 2, axis=1)).any(axis=1)
+    requests = clip_freeze | (~valid & ~config.frz_mask).any(axis=1)
+    counted, unaligned_from, back = alignment(valid, aligned_start, realigned)
+    aligned_index = np.cumsum(counted) - 1
+    boundaries = [int(cycle) for cycle in np.flatnonzero(counted)
+                  if aligned_index[cycle] > 0 and aligned_index[cycle] % INTERVAL == 0]
+    event_cycles = find_events(clip_any, counted, config.rollback_en)
+    frozen, enable = freeze_map(requests, aligned_start, event_cycles, (unaligned_from, back))
+    snap_taken, snap_lost = snapshot_plan(boundaries, event_cycles, config.snap_en)
     event_set = set(event_cycles)
     term_off, term_pow, term_skw = estimator_terms(corrected)
 
@@ -368,7 +415,7 @@
 
         # event: discard young slots and pick the restore
         if cycle in event_set:
-            interval = (cycle - aligned_start) // INTERVAL
+            interval = int(aligned_index[cycle]) // INTERVAL
             discarded = [k for k, _ in slots if k >= interval - 1]
             slots = [(k, saved) for k, saved in slots if k < interval - 1]
             restored_k, restored = (slots[-1][0], slots[-1][1]) if slots else (None, State())
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -304,6 +304,295 @@
 
 
 # ----------------------------------------------------------------------------
+# Freeze mask
+# ----------------------------------------------------------------------------
+
+# A masked lane that goes invalid freezes the block this many stream cycles
+# after an unmasked one would
+MASKED_INVALID_DELAY = 5
+
+# Stream cycles by which the event start takes a mask write before the
+# freeze OR
+MASK_LEAD = 3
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
+    assert last < written - MASK_LEAD <= last + model.EVENT_SPAN + 1
+
+    # The event in progress keeps its freeze and restore. The clips after it
+    # freeze up to the write and start no event, then the estimators run.
+    assert result.frozen[last + model.FREEZE_FIRST:written].all()
+    assert not result.frozen[written:].any()
+    assert result.enable[written + 1:].all()
+
+
+# ----------------------------------------------------------------------------
+# Freeze mask: a write while the lane clips
+# ----------------------------------------------------------------------------
+
+WRITE_CYCLE = make_cases.ALIGNED + 1500
+
+
+@pytest.mark.parametrize("setting", [True, False])
+@pytest.mark.parametrize("offset", range(-MASK_LEAD - 3, 2))
+def test_mask_write_against_one_clip(setting, offset):
+    lane = 5
+    case = make_cases.case_skew_zero()
+    raw = case.raw[:WRITE_CYCLE + 600].copy()
+    clipped = WRITE_CYCLE + offset
+    raw[clipped, 2 * lane] = model.CODE_MAX
+    old, new = (0, 1 << lane) if setting else (1 << lane, 0)
+    writes = list(case.writes) + [(model.INIT_WRITE, model.TOP_FRZ_MASK, old),
+                                  (WRITE_CYCLE - make_cases.ALIGNED, model.TOP_FRZ_MASK, new)]
+    result = model.run(raw, make_cases.MARKER, writes)
+
+    # the freeze OR takes the new value from the write on, the event start
+    # MASK_LEAD cycles earlier
+    freeze_masked = (offset >= 0) == setting
+    event_masked = (offset >= -MASK_LEAD) == setting
+    assert result.frozen[clipped] != freeze_masked
+    assert [event["cycle"] for event in result.events] == ([] if event_masked else [clipped])
+    assert result.event_count == (0 if event_masked else 1)
+
+
+# ----------------------------------------------------------------------------
+# Freeze mask: auto_trim after the mask is cleared
+# ----------------------------------------------------------------------------
+
+RULE_LANE      = 3
+RULE_SET       = 50
+RULE_STUCK     = (100, 1200)
+RULE_CLEAR     = 1250
+RULE_TRIM_TH   = 0x4000
+RULE_WAIT      = 3 * model.INTERVAL
+RULE_EVENT_LAG = 40
+RULE_CHECK     = 3 * model.BLOCK + 200
+
+
+def rule_sub_adcs():
+    return [(2 * RULE_LANE + offset) % model.SUB_ADCS for offset in range(-1, 3)]
+
+
+def rule_run(auto_trim_at=None, event_at=None, n_aligned=None):
+    """Constant inputs, lane 3 stuck and masked, auto_trim set again in lanes 2 to 4 at auto_trim_at."""
+    if n_aligned is None:
+        n_aligned = event_at + RULE_CHECK
+    n_cycles = make_cases.ALIGNED + n_aligned
+    raw = np.tile(np.array([1000, -600] * model.LANES, dtype=np.int64), (n_cycles, 1))
+    stuck = slice(make_cases.ALIGNED + RULE_STUCK[0], make_cases.ALIGNED + RULE_STUCK[1])
+    raw[stuck, 2 * RULE_LANE:2 * RULE_LANE + 2] = model.CODE_MAX
+    neighbours = [(RULE_LANE + offset) % model.LANES for offset in (-1, 0, 1)]
+    writes = [make_cases.CONTROL]
+    for lane in range(model.LANES):
+        writes.append((model.INIT_WRITE, model.lane_address(lane, model.REG_CTRL), int(lane not in neighbours)))
+        writes.append((model.INIT_WRITE, model.lane_address(lane, model.REG_TRIM_TH), RULE_TRIM_TH))
+    writes += [(RULE_SET, model.TOP_FRZ_MASK, 1 << RULE_LANE), (RULE_CLEAR, model.TOP_FRZ_MASK, 0)]
+    if auto_trim_at is not None:
+        writes += [(auto_trim_at, model.lane_address(lane, model.REG_CTRL), 1) for lane in neighbours]
+    if event_at is not None:
+        raw[make_cases.ALIGNED + event_at, 14] = model.CODE_MAX
+    return model.run(raw, make_cases.MARKER, writes, n_candidates=n_cycles)
+
+
+def valid_again():
+    """First aligned cycle after the clear from which the skew estimates stay within TRIM_TH."""
+    result = rule_run(n_aligned=RULE_CLEAR + 8 * model.INTERVAL)
+    outside = [cycle for cycle, state in result.states.items()
+               if np.abs(state.skw[rule_sub_adcs()]).max() > RULE_TRIM_TH]
+    return max(outside) + 1 - make_cases.ALIGNED
+
+
+def snapshot_cycles(result):
+    return {snap["k"]: snap["cycle"] - make_cases.ALIGNED for snap in result.snapshots if snap["written"]}
+
+
+def restored_cycle(result):
+    restored = result.events[-1]["restored"]
+    return None if restored is None else snapshot_cycles(result)[restored]
+
+
+@pytest.mark.parametrize("early", ["after_clear", "after_valid"])
+def test_auto_trim_before_the_wait_restores_an_invalid_snapshot(early):
+    # Set again at once, an event in the third interval goes back to the
+    # snapshot of the masked period. Set once the estimates are valid again,
+    # an event one interval later goes back two, to a snapshot taken before.
+    start = valid_again()
+    assert RULE_CLEAR < start < RULE_CLEAR + 4 * model.INTERVAL
+    if early == "after_clear":
+        auto_trim_at, event_at, restored_before = RULE_CLEAR + 100, 3 * model.INTERVAL + 50, RULE_CLEAR
+    else:
+        auto_trim_at, event_at, restored_before = start + model.INTERVAL, start + model.INTERVAL + RULE_EVENT_LAG, start
+    result = rule_run(auto_trim_at=auto_trim_at, event_at=event_at)
+    assert result.event_count == 1
+    assert restored_cycle(result) < restored_before
+    trims = last_state(result).trim[rule_sub_adcs()]
+    assert np.abs(trims).max() > 0
+
+
+def test_auto_trim_after_the_wait_keeps_the_trims():
+    start = valid_again()
+    later = start + RULE_WAIT
+    result = rule_run(auto_trim_at=later, event_at=later + RULE_EVENT_LAG)
+    assert result.event_count == 1
+    assert restored_cycle(result) >= start
+    assert not last_state(result).trim.any()
+
+    # the snapshot of the masked period is still in the list
+    kept = [snapshot_cycles(result)[k] for k, _ in result.slots]
+    assert min(kept) < RULE_CLEAR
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
 
