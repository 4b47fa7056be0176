# ============================================================================
# bench.mk    Unit benches run in CI
# ============================================================================

# Included by the root Makefile after flow/checks.mk, whose VERILATOR,
# CHECK_THREADS, CHECK_CELL_MODEL, CHECK_SRAM_MODEL and require_* it uses.

.PHONY: ci-bench-snap

# ============================================================================
# Snapshot unit
# ============================================================================

SNAP_BENCH_DIR := $(BUILD)/ci_bench_snap
SNAP_BENCH     := tb/top_snap_tb.sv
SNAP_RTL       := rtl/common/orr_clk_gate.sv rtl/top/orr_snap_ram.sv rtl/top/top_snap.sv

# The run must print its PASS line, no ERROR line and no simulator error
ci-bench-snap:
	$(call require_tool,$(VERILATOR))
	$(call require_files,$(SNAP_RTL) $(CHECK_SRAM_MODEL) $(CHECK_CELL_MODEL) $(SNAP_BENCH))
	rm -rf $(SNAP_BENCH_DIR) && mkdir -p $(SNAP_BENCH_DIR)
	printf '%s\n' $(SNAP_RTL) $(CHECK_SRAM_MODEL) $(CHECK_CELL_MODEL) $(SNAP_BENCH) > $(SNAP_BENCH_DIR)/files.f
	$(VERILATOR) --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --top-module top_snap_tb --Mdir $(SNAP_BENCH_DIR)/obj -o top_snap_tb -f $(SNAP_BENCH_DIR)/files.f \
	    > $(SNAP_BENCH_DIR)/build.log 2>&1 || { tail -20 $(SNAP_BENCH_DIR)/build.log; echo "$@: FAIL build"; exit 1; }
	$(SNAP_BENCH_DIR)/obj/top_snap_tb > $(SNAP_BENCH_DIR)/sim.log 2>&1 \
	    || { tail -20 $(SNAP_BENCH_DIR)/sim.log; echo "$@: FAIL simulation exit"; exit 1; }
	@grep -E '^(events [0-9]+ cycles apart|clip held) ' $(SNAP_BENCH_DIR)/sim.log
	@if grep -qE '^ERROR|%Error|^FAIL' $(SNAP_BENCH_DIR)/sim.log \
	    || ! grep -qx 'PASS top_snap_tb' $(SNAP_BENCH_DIR)/sim.log; then \
	    grep -E '^ERROR|%Error|^FAIL' $(SNAP_BENCH_DIR)/sim.log | head -10; echo "$@: FAIL"; exit 1; fi
	@echo "$@: PASS"
