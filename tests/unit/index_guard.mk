# ============================================================================
# index_guard.mk
# Reset guard of the index bank access check
# ============================================================================

.PHONY: index-guard

GUARD_DIR   ?= $(BUILD)/index_guard
GUARD_TOP   := cce_index_guard_tb
GUARD_FILES := rtl/cce_pkg.sv rtl/cce_sram_256x64.sv rtl/cce_index.sv models/sram/fakeram_256x64.v \
               tests/unit/cce_index_guard_tb.sv

# The start run must reach GUARD PASS with a zero exit. The collide run must
# also reach its end, and the armed check must then have failed it, so its
# exit is non-zero and its log names the check's file.
index-guard:
	mkdir -p $(GUARD_DIR)
	printf '%s\n' $(GUARD_FILES) > $(GUARD_DIR)/files.f
	@status=0; \
	$(call SIM_BENCH,$(GUARD_DIR)/files.f,$(GUARD_TOP)) > $(GUARD_DIR)/start.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(GUARD_DIR)/start.log)" = "GUARD PASS" ]; then \
	    echo "PASS index-guard start"; \
	else \
	    tail -n 20 $(GUARD_DIR)/start.log; echo "FAIL index-guard start ($(GUARD_DIR)/start.log)"; exit 1; \
	fi; \
	status=0; \
	$(call SIM_BENCH,$(GUARD_DIR)/files.f,$(GUARD_TOP)) +collide > $(GUARD_DIR)/collide.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'GUARD PASS' $(GUARD_DIR)/collide.log && grep -q 'cce_index.sv' $(GUARD_DIR)/collide.log; then \
	    echo "PASS index-guard collide (the check failed the run)"; \
	else \
	    tail -n 20 $(GUARD_DIR)/collide.log; echo "FAIL index-guard collide: the check did not fail the run ($(GUARD_DIR)/collide.log)"; exit 1; \
	fi
