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

.PHONY: eco-src eco-synth test-eco model-test-eco eco-mutants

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
	    signoff run signoff/$$level.toml -D variant=eco -j $(JOBS) --only lock,design,bench \
	        --out $(BUILD)/signoff/test_eco_$$level || status=1; \
	done; \
	exit $$status

# Unit tests of the patched reference model and its cases
model-test-eco: eco-src
	python3 -m unittest discover $(ECO_SRC)/model

# Mutants of the lines that the change adds, each run against the patched
# bench, and the proofs of those that no input can reach. The sign-off
# command's own draw seldom lands on these lines.
eco-mutants: eco-src
	python3 scripts/eco_mutants.py --src $(ECO_SRC) --out $(ECO_BUILD)/mutants --jobs $(JOBS)

# -----------------------------------------------------------------------------
# Partition layout
# -----------------------------------------------------------------------------
# The change is made on the base's routed database by flow/functional_eco.tcl,
# and the rest of the flow (fill, extraction, views, GDS) runs on the result
# in the ECO build folder. The sub-make takes the finished files as given, so
# it never rebuilds the base stages there, and the views that it builds are
# removed first, since it would take them as newer than those files.
ECO_PARTITION := $(ECO_BUILD)/cce_partition
ECO_ROUTED    := $(ECO_PARTITION)/10_routed_repair.odb
ECO_FINISHED  := $(ECO_PARTITION)/11_finish.odb $(ECO_PARTITION)/final.def $(ECO_PARTITION)/final.spef \
                 $(ECO_PARTITION)/final.v

.PHONY: eco-partition

eco-partition: $(ECO_PARTITION)/final.gds $(ECO_PARTITION)/abstract/cce_partition_FF.lib

$(ECO_ROUTED): $(BUILD)/cce_partition/10_routed_repair.odb $(BUILD)/cce_partition/scan_chains.txt \
               $(call stamp,flow/functional_eco.tcl flow/common.tcl flow/settings/cce_partition.tcl)
	mkdir -p $(ECO_PARTITION)/logs
	LEVEL=cce_partition BUILD_DIR=$(ECO_PARTITION) BASE_DIR=$(BUILD)/cce_partition $(ROUTE_CORNERS) \
	    FLOW_HOOKS=$(FLOW_HOOKS) $(PNR) $(call pnr_flags,eco) flow/functional_eco.tcl > $(ECO_PARTITION)/logs/functional_eco.log 2>&1 \
	    || (tail -n 30 $(ECO_PARTITION)/logs/functional_eco.log; exit 1)

$(ECO_FINISHED) &: $(ECO_ROUTED) $(call stamp,flow/finish.tcl)
	LEVEL=cce_partition BUILD_DIR=$(ECO_PARTITION) $(ROUTE_CORNERS) FLOW_HOOKS=$(FLOW_HOOKS) \
	    $(PNR) $(call pnr_flags,eco) flow/finish.tcl > $(ECO_PARTITION)/logs/finish.log 2>&1 \
	    || (tail -n 30 $(ECO_PARTITION)/logs/finish.log; exit 1)

$(ECO_PARTITION)/final.gds $(ECO_PARTITION)/abstract/cce_partition_FF.lib &: $(ECO_FINISHED)
	rm -rf $(ECO_PARTITION)/final.gds $(ECO_PARTITION)/abstract
	$(MAKE) BUILD=$(ECO_BUILD) LEVEL=cce_partition PNR_THREADS_cce_partition=$(PNR_THREADS_eco) \
	    $(addprefix -o ,$(ECO_FINISHED)) \
	    $(ECO_PARTITION)/final.gds abstract

# -----------------------------------------------------------------------------
# Top layout
# -----------------------------------------------------------------------------
# The top keeps its layout where the ECO partition keeps its outline and
# pins: the rule stops if they differ, since the top would then need a change
# of its own. Obstructions that the change moved (on route-12, 13 shapes on
# M2 to M4 near the northwest corner, inside the 3 um band that the abstract
# keeps as drawn) are checked against the top's routes by the router's rule
# check in each copy of the partition. The top is timed again with the new
# views, and its GDS takes the ECO partition's.
ECO_TOP          := $(ECO_BUILD)/cce_top
ECO_TOP_FINISHED := $(ECO_TOP)/11_finish.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.spef $(ECO_TOP)/final.v

.PHONY: eco-top

eco-top: $(ECO_TOP)/final.gds

$(ECO_TOP_FINISHED) &: $(BUILD)/cce_top/11_finish.odb $(ECO_PARTITION)/abstract/cce_partition_FF.lib \
                       $(call stamp,flow/eco_views.tcl flow/eco_abstract_drc.tcl flow/common.tcl flow/settings/cce_top.tcl)
	mkdir -p $(ECO_TOP)/logs
	python3 scripts/compare_abstract.py $(BUILD)/cce_partition/abstract/cce_partition.lef \
	    $(ECO_PARTITION)/abstract/cce_partition.lef --changes $(ECO_TOP)/abstract_changes.txt
	if [ -s $(ECO_TOP)/abstract_changes.txt ]; then \
	    LEVEL=cce_top BUILD_DIR=$(ECO_TOP) BASE_DIR=$(BUILD)/cce_top \
	        PARTITION_LEF=$(ECO_PARTITION)/abstract/cce_partition.lef CHANGES=$(ECO_TOP)/abstract_changes.txt \
	        $(PNR) $(PNR_FLAGS) flow/eco_abstract_drc.tcl > $(ECO_TOP)/logs/eco_abstract_drc.log 2>&1 \
	        || (tail -n 30 $(ECO_TOP)/logs/eco_abstract_drc.log; exit 1); \
	fi
	LEVEL=cce_top BUILD_DIR=$(ECO_TOP) BASE_DIR=$(BUILD)/cce_top $(ROUTE_CORNERS) FLOW_HOOKS=$(FLOW_HOOKS) \
	    $(PNR) $(PNR_FLAGS) flow/eco_views.tcl > $(ECO_TOP)/logs/eco_views.log 2>&1 \
	    || (tail -n 30 $(ECO_TOP)/logs/eco_views.log; exit 1)
	cmp $(BUILD)/cce_top/final.def $(ECO_TOP)/final.def

$(ECO_TOP)/final.gds: $(ECO_TOP_FINISHED) $(ECO_PARTITION)/final.gds
	rm -f $(ECO_TOP)/final.gds
	$(MAKE) BUILD=$(ECO_BUILD) LEVEL=cce_top $(addprefix -o ,$(ECO_TOP_FINISHED) $(ECO_PARTITION)/final.gds) \
	    $(ECO_TOP)/final.gds

# -----------------------------------------------------------------------------
# Proofs and checks
# -----------------------------------------------------------------------------
# The ECO netlist against the patched RTL; the base's final netlist is proved
# against the frozen RTL by equiv-final.
.PHONY: equiv-eco scan-sim-eco check-eco

equiv-eco: eco-synth
	$(MAKE) equiv-layout LEVEL=cce_partition DESIGNS=$(ECO_SRC)/designs SYNTH_DIR=$(ECO_BUILD)/synth/cce_partition \
	    EQUIV_NETLIST=$(ECO_PARTITION)/final.v EQUIV_NAME=eco_final \
	    EQUIV_REMOVE_PORTS=scan_out EQUIV_CONSTANTS="scan_en: 0, test_mode: 0" \
	    EQUIV_EXTRA_LIBS="$(filter-out $(shell cat $(BUILD)/synth/cce_partition/libraries.f), \
	                      $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_*.lib))"

# The ECO's cells added or resized and cells moved, from the figures of its
# sign-off run
check-eco:
	python3 scripts/check_eco.py --report $(BUILD)/signoff/cce_partition-eco/report.json

# Every chain of the ECO layout, the new registers in their places
scan-sim-eco:
	$(MAKE) scan-sim LEVEL=cce_partition SCAN_SOURCE=$(ECO_PARTITION) SCAN_STAGE=11_finish \
	    SCAN_DIR=$(BUILD)/scanchk/eco_cce_partition
