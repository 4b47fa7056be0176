# ============================================================================
# 06_model_rearm.patch    Re-armed rollback in the reference model
# ============================================================================
--- a/model/orr_model.py
+++ b/model/orr_model.py
@@ -25,7 +25,7 @@
 BLOCK          = 256
 INTERVAL       = 1024
 SLOTS          = 64
-EVENT_SPAN     = 8
+EVENT_SPAN     = 9
 FREEZE_FIRST   = 4
 FREEZE_LAST    = 8
 LOAD_DELAY     = 9
@@ -204,6 +204,9 @@
 # Events, freeze and snapshots
 # ----------------------------------------------------------------------------
 
+# Clips in cycles n+1 to n+EVENT_SPAN belong to the event of cycle n. The
+# rollback lasts through phase 9, so that the next event's first beat reaches
+# each lane after the load of this restore has released its restore line.
 def find_events(clip_any, counted, rollback_en):
     events = []
     busy_until = -1
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -593,6 +593,151 @@
 
 
 # ----------------------------------------------------------------------------
+# Re-armed rollback: events at least ten cycles apart
+# ----------------------------------------------------------------------------
+
+EVENT_GAP = 10
+
+
+def clips_at(aligned_cycles, n_aligned):
+    """Skew-free tone, clipped on every sub-ADC at the given aligned cycles."""
+    case = make_cases.case_skew_zero()
+    raw = case.raw[:make_cases.ALIGNED + n_aligned].copy()
+    raw[[make_cases.ALIGNED + cycle for cycle in aligned_cycles]] = model.CODE_MAX
+    return model.run(raw, make_cases.MARKER, case.writes)
+
+
+def aligned_events(result):
+    return [event["aligned"] for event in result.events]
+
+
+@pytest.mark.parametrize("spacing", range(1, 19))
+def test_events_are_at_least_ten_cycles_apart(spacing):
+    first = 1500
+    result = clips_at([first, first + spacing], 2000)
+    assert EVENT_GAP == model.EVENT_SPAN + 1
+    assert aligned_events(result) == ([first] if spacing < EVENT_GAP else [first, first + spacing])
+    assert result.event_count == len(result.events)
+
+    # both events restore the same slot, and the second load follows the first
+    restored = {event["restored"] for event in result.events}
+    assert len(restored) == 1
+    assert result.enable[first + make_cases.ALIGNED + spacing + model.LOAD_DELAY + 2:].any()
+
+
+@pytest.mark.parametrize("length", [40, 41, 50, 60, 99])
+def test_sustained_clip_counts_one_event_in_ten(length):
+    first = 1500
+    result = clips_at(range(first, first + length), 2000)
+    cycles = aligned_events(result)
+    assert cycles == list(range(first, first + length, EVENT_GAP))
+    assert result.event_count == -(-length // EVENT_GAP)
+    assert len({event["restored"] for event in result.events}) == 1
+
+
+@pytest.mark.parametrize("offset", range(-12, 17))
+def test_boundary_inside_the_longer_rollback_is_skipped(offset):
+    boundary = 2 * model.INTERVAL
+    result = clips_at([boundary + offset], 3 * model.INTERVAL + 200)
+    lost = {snap["k"]: snap["reason"] for snap in result.snapshots if not snap["written"]}
+    if offset < -model.EVENT_SPAN:
+        assert 2 not in lost
+    elif offset < 0:
+        assert lost[2] == "rollback in progress"
+    elif offset <= model.CANCEL_SPAN:
+        assert lost[2] == "cancelled"
+    else:
+        assert 2 not in lost
+
+
+# ----------------------------------------------------------------------------
+# Re-armed rollback: the testbench's event_spacing and sustained_clip runs
+# ----------------------------------------------------------------------------
+
+# Every sub-ADC has its own constant code and trim, so that the four beats of
+# each lane's snapshot differ. The testbench uses the same values.
+LEVEL_CODES = np.array([120 * sub_adc - 900 for sub_adc in range(model.SUB_ADCS)], dtype=np.int64)
+LEVEL_TRIMS = [9 * sub_adc - 70 for sub_adc in range(model.SUB_ADCS)]
+
+SPACING_SNAP_OFF = 2148
+SPACING_FIRST    = 3100
+SPACING_PERIOD   = 300
+SUSTAIN_FIRST    = 4 * model.INTERVAL - 30
+SUSTAIN_LENGTH   = 60
+SUSTAIN_HOLD     = (4200, 5200)
+BOUNDARY_CLIPS   = (6 * model.INTERVAL - 10, 7 * model.INTERVAL - 9)
+
+
+def level_state(updates):
+    """State words after a number of block updates on the constant codes, as the testbench computes them."""
+    later = np.roll(LEVEL_CODES, -1)
+    earlier = np.roll(LEVEL_CODES, 1)
+    targets = ((256 * LEVEL_CODES) >> 4, (256 * LEVEL_CODES * LEVEL_CODES) >> 12,
+               (256 * LEVEL_CODES * (later - earlier)) >> 13)
+    state = model.State()
+    for _ in range(updates):
+        for field, target in enumerate(targets):
+            state.fields[field] += (target - state.fields[field]) >> 3
+    state.fields[3] = LEVEL_TRIMS
+    return state.words()
+
+
+def level_run(clipped, timed_writes, n_aligned):
+    n_cycles = make_cases.ALIGNED + n_aligned
+    raw = np.tile(LEVEL_CODES, (n_cycles, 1))
+    raw[[make_cases.ALIGNED + cycle for cycle in clipped]] = model.CODE_MAX
+    writes = [make_cases.CONTROL]
+    for sub_adc, trim in enumerate(LEVEL_TRIMS):
+        register = model.REG_TRIM[sub_adc % 2]
+        writes.append((model.INIT_WRITE, model.lane_address(sub_adc // 2, register), trim & 0xFF))
+    writes += [(when, model.TOP_CTRL, data) for when, data in timed_writes]
+    return model.run(raw, make_cases.MARKER, writes)
+
+
+def test_slot_k_holds_four_k_minus_one_updates():
+    result = level_run([], [], 4 * model.INTERVAL)
+    written = [snap for snap in result.snapshots if snap["written"]]
+    assert [snap["k"] for snap in written] == [1, 2, 3]
+    for snap in written:
+        assert snap["state"].words() == level_state(4 * snap["k"] - 1)
+
+
+def test_event_spacing_run():
+    spacings = range(EVENT_GAP - 1, 19)
+    clipped = []
+    for index, spacing in enumerate(spacings):
+        first = SPACING_FIRST + SPACING_PERIOD * index
+        clipped += [first, first + spacing]
+    result = level_run(clipped, [(SPACING_SNAP_OFF, 0x2)], SPACING_FIRST + SPACING_PERIOD * len(spacings))
+    assert result.event_count == 2 * len(spacings) - 1
+    assert {event["restored"] for event in result.events} == {1}
+    for event in result.events:
+        assert event["state"].words() == level_state(3)
+    assert [k for k, _ in result.slots] == [1]
+
+
+def test_sustained_clip_run():
+    clipped = list(range(SUSTAIN_FIRST, SUSTAIN_FIRST + SUSTAIN_LENGTH)) + list(BOUNDARY_CLIPS)
+    writes = [(SUSTAIN_HOLD[0], 0x0), (SUSTAIN_HOLD[1], 0x3)]
+    result = level_run(clipped, writes, 7 * model.INTERVAL + 300)
+
+    # six events under the sustained clip, one of them at boundary 4, whose
+    # take it cancels
+    counted = [event for event in result.events if event["aligned"] < SUSTAIN_FIRST + SUSTAIN_LENGTH]
+    assert len(counted) == SUSTAIN_LENGTH // EVENT_GAP
+    assert result.event_count == len(counted) + len(BOUNDARY_CLIPS)
+    reasons = {snap["k"]: snap["reason"] for snap in result.snapshots}
+    assert reasons == {1: "", 2: "", 3: "", 4: "cancelled", 5: "disabled", 6: "",
+                       7: "rollback in progress"}
+
+    # every event restores slot 1, and only slot 1 is left
+    assert {event["restored"] for event in result.events} == {1}
+    for event in result.events:
+        assert event["state"].words() == level_state(3)
+    assert [k for k, _ in result.slots] == [1]
+
+
+# ----------------------------------------------------------------------------
 # Generator
 # ----------------------------------------------------------------------------
 
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -33,7 +33,7 @@
 =============  ======  ======  =========================================================
 Case           Cycles  Events  Contents
 =============  ======  ======  =========================================================
-workload       3,798   21      Two tones and noise peaking at about -4 dBFS, with gain,
+workload       3,798   19      Two tones and noise peaking at about -4 dBFS, with gain,
                                offset and clip thresholds written on sub-ADCs 0 to 7.
                                Aligned cycles 3,200 to 3,349 hold three replaceable
                                samples in every cycle, in runs of one, a run of two
--- a/tests/cases/workload/meta.hex
+++ b/tests/cases/workload/meta.hex
@@ -5,7 +5,7 @@
 00000eb6
 00000020
 00000021
-00000015
+00000013
 00000c80
 00000096
 00000003
