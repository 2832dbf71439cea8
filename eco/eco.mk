# =============================================================================
# eco.mk
# Raw-fallback revision built from the frozen sources
# =============================================================================

# The patches of eco/ are applied in name order to a copy of the sources, and
# the copy's design descriptions name the patched files. The frozen sources
# and the base build stay as they are.
ECO_BUILD   := $(BUILD)/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := rtl tb tests doc model designs
ECO_INPUTS  := $(shell find $(ECO_COPIED) -type f) $(ECO_PATCHES) eco/eco_design.py

.PHONY: eco-src eco-synth test-eco model-test-eco

eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(call stamp,$(ECO_INPUTS))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 eco/eco_design.py --prefix $(ECO_SRC) $(ECO_SRC)/designs/*.json
	touch $@

# Synthesis of the patched partition, beside the base netlist
eco-synth: eco-src
	$(MAKE) synth LEVEL=cce_partition DESIGNS=$(ECO_SRC)/designs SYNTH_DIR=$(ECO_BUILD)/synth/cce_partition

# Sources alone of the patched revision at every level: the locked limits,
# the design descriptions and the bench
test-eco: eco-src
	@status=0; \
	for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml -D variant=eco -j 3 --only lock,design,bench \
	        --out $(BUILD)/signoff/test_eco_$$level || status=1; \
	done; \
	exit $$status

# Unit tests of the patched reference model and its cases
model-test-eco: eco-src
	python3 -m unittest discover $(ECO_SRC)/model
