# ============================================================================
# Makefile
# Build, test and sign-off of the compression engine
# ============================================================================

LEVEL  ?= cce_partition
LEVELS := cce_partition cce_top
BUILD  := build
JOBS   ?= 4

export FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE       ?= python3

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage is redone when the content of a script, setting or constraint that
# it reads changes, not its date: each such file has a stamp in the build
# folder that is rewritten only when the file's checksum changes.
STAMPS := $(BUILD)/stamps
stamp   = $(addprefix $(STAMPS)/,$(addsuffix .md5,$(1)))

$(STAMPS)/%.md5: FORCE
	@mkdir -p $(dir $@)
	@md5sum $* > $@.new && { cmp -s $@.new $@ || mv $@.new $@; } ; rm -f $@.new

.PHONY: FORCE
FORCE:

include tools/tools.mk

# The physical stages come from the layout flow once it is in place.
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
endif

# Own checks of the layouts
include scripts/scan.mk
include scripts/checks.mk
include tests/xcheck/xcheck.mk
include tests/unit/index_guard.mk
include eco/eco.mk

# Hand-off views of both revisions
include flow/handoff.mk

.DELETE_ON_ERROR:
.PHONY: mutants save-gate-proof ci-flow check-floorplans check-routed equiv-final synth lanes2 lanes4 lanes4-mutants model-test cases test early layout own-checks

# A list from a design description, such as its files or its bench's files
DESIGN_LIST = python3 -c 'import functools, json, sys; \
              print(*functools.reduce(dict.get, sys.argv[2:], json.load(open(sys.argv[1]))), sep="\n")'

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# LANES=2 builds the partition at two lanes, beside the main netlist.
DESIGNS        ?= designs
SYNTH_DIR      ?= $(BUILD)/synth/$(LEVEL)$(if $(LANES),_lanes$(LANES))
SYNTH_NETLIST  := $(SYNTH_DIR)/$(LEVEL).v
SYNTH_RTL      := $(shell $(DESIGN_LIST) $(DESIGNS)/$(LEVEL).json files)
PARTITION_VIEW := $(wildcard $(BUILD)/cce_partition/abstract/cce_partition_SS.lib)
SYNTH_VIEWS    := $(if $(filter cce_top,$(LEVEL)),$(PARTITION_VIEW))

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(call stamp,$(DESIGNS)/$(LEVEL).json $(SYNTH_RTL) constraints/$(LEVEL)_func.sdc tools/synth.tcl) \
                  $(SYNTH_VIEWS)
	mkdir -p $(SYNTH_DIR)
	$(DESIGN_LIST) $(DESIGNS)/$(LEVEL).json files  > $(SYNTH_DIR)/files.f
	$(DESIGN_LIST) $(DESIGNS)/$(LEVEL).json macros > $(SYNTH_DIR)/macros.f
	$(call SYNTH,$(SYNTH_DIR)) level=$(LEVEL) out=$(SYNTH_DIR) threads=$(SYNTH_THREADS) \
	    $(if $(LANES),lanes=$(LANES)) $(if $(SYNTH_VIEWS),views=$(SYNTH_VIEWS)) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || (tail -n 20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -h -E 'FLOW-040|SLVT share' $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Bench builds at each lane count
# ----------------------------------------------------------------------------
# Every run of the top's bench on the RTL at LANES = 2 or 4, whatever the
# default of the package; the sign-off command's bench and mutants build the
# package's LANES only. A run that fails is a listed miss only where
# tests/lanes/misses.json names it with its row in signoff/pending and its
# errors match the miss's; every other failure fails the target.
# lanes4-mutants puts the mutants of tests/lanes/mutants.json into lines that
# only LANES = 4 builds, and fails on one that the runs do not catch.
lanes2 lanes4: lanes%:
	python3 scripts/lanes_bench.py --lanes $* --jobs $(JOBS) --out $(BUILD)/lanes/$*

lanes4-mutants:
	python3 scripts/lanes_bench.py --lanes 4 --jobs $(JOBS) --out $(BUILD)/lanes/4-mutants \
	    --mutants tests/lanes/mutants.json

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------
model-test:
	python3 -m unittest discover model

cases:
	python3 model/make_cases.py

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Sources alone: the locked limits, the design descriptions and the bench
test: $(addprefix test-,$(LEVELS))

test-%:
	signoff run signoff/$*.toml -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/test_$*

# Mutants of the RTL against the bench (the top's bench tests every level)
mutants:
	signoff run signoff/cce_top.toml -j $(JOBS) --only mutants --out $(BUILD)/signoff/mutants_cce_top

# The top's mutants 11 and 21 hold a partition's save clock gate open. The
# packer behind such a gate is proved equal to the gated one.
save-gate-proof:
	python3 scripts/save_gate_proof.py --out $(BUILD)/proofs/save_gate

# Constraints and taps on the placed design, else on the synthesized netlist
early: $(addprefix early-,$(LEVELS))

early-%:
	signoff run signoff/$*.toml -j $(JOBS) --out $(BUILD)/signoff/early_$* \
	    --early $(firstword $(wildcard $(BUILD)/$*/placed.def) $(BUILD)/synth/$*/$*.v)

# Every level from the sources to its layout, the partition first, since the
# top takes the partition's views
LAYOUT_TARGETS_cce_partition ?= gds abstract
LAYOUT_TARGETS_cce_top       ?= gds

layout:
	$(if $(wildcard flow/flow.mk),,$(error the layout flow (flow/flow.mk) is not in place))
	$(MAKE) $(LAYOUT_TARGETS_$(LEVEL)) LEVEL=$(LEVEL)

# The flow of one level as far as it goes, for CI: synthesis, layout and the
# layout picture
ci-flow:
	$(MAKE) synth LEVEL=$(LEVEL)
	$(MAKE) layout LEVEL=$(LEVEL)
	$(MAKE) image LEVEL=$(LEVEL)

# The placed design of every level against the floorplan and scan targets
check-floorplans:
	@status=0; \
	for level in $(LEVELS); do \
	    $(MAKE) check-floorplan LEVEL=$$level || status=1; \
	done; \
	exit $$status

# The last netlist of the layout flow against the RTL, in functional mode
# with the stitched chains' outputs left out
equiv-final:
	$(MAKE) equiv-layout LEVEL=$(LEVEL) EQUIV_NETLIST=$(BUILD)/$(LEVEL)/final.v EQUIV_NAME=final \
	    EQUIV_REMOVE_PORTS=scan_out EQUIV_CONSTANTS="scan_en: 0, test_mode: 0" \
	    EQUIV_EXTRA_LIBS="$(filter-out $(shell cat $(BUILD)/synth/$(LEVEL)/libraries.f), \
	                      $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_*.lib))"

# The routed layout against router faults, unrouted nets and unlisted slack
check-routed:
	python3 scripts/check_routed.py --level $(LEVEL) --build $(BUILD)

# Sign-off, one revision a target, since one revision takes most of a
# session on this machine: the partition's whole run took about 100 minutes
# (signoff-11), and the top's far longer (runs/README.rst, sections 2.52 to
# 2.56). Each target builds its revision first and stops at the first build
# step that fails, before any sign-off run; then the partition's run, then
# the top's, which needs the partition's passed drc and lvs under
# build/signoff, then the project's own checks of that revision. A sign-off
# verdict other than PASS or OPEN makes the target fail at its end, after
# every run has reported.
#   make signoff        the base revision: both levels
#   make signoff-eco    the raw-fallback revision: both levels
#   make signoff-all    both; the partition runs one after the other
SIGNOFF_JOBS_cce_partition ?= 4
SIGNOFF_JOBS_cce_top       ?= 6

# $(1) level, $(2) variant: one whole run, its output kept in a log beside it
signoff_run = signoff run signoff/$(1).toml -D variant=$(2) -j $(SIGNOFF_JOBS_$(1)) \
              > $(BUILD)/signoff/$(1)-$(2).log 2>&1; \
              code=$$?; tail -n 3 $(BUILD)/signoff/$(1)-$(2).log; \
              [ $$code -eq 0 ] || { echo "make signoff: $(1) ($(2)) did not pass (exit $$code)"; status=1; }

.PHONY: signoff signoff-eco signoff-all signoff-build-base signoff-build-eco own-checks-base own-checks-eco

signoff-build-base:
	@for step in "synth LEVEL=cce_partition" "layout LEVEL=cce_partition" "synth LEVEL=cce_top" "layout LEVEL=cce_top"; do \
	    $(MAKE) $$step || { echo "make signoff: the base build failed at 'make $$step'; no sign-off run was started"; exit 1; }; \
	done

signoff-build-eco: signoff-build-base
	@for step in eco-synth eco-partition eco-top; do \
	    $(MAKE) $$step || { echo "make signoff-eco: the ECO build failed at 'make $$step'; no sign-off run was started"; exit 1; }; \
	done

signoff: signoff-build-base
	@mkdir -p $(BUILD)/signoff; status=0; \
	$(call signoff_run,cce_partition,base); \
	$(call signoff_run,cce_top,base); \
	$(MAKE) own-checks-base || status=1; \
	exit $$status

signoff-eco: signoff-build-eco
	@mkdir -p $(BUILD)/signoff; status=0; \
	$(call signoff_run,cce_partition,eco); \
	$(call signoff_run,cce_top,eco); \
	$(MAKE) own-checks-eco || status=1; \
	exit $$status

# The partitions' runs go one after the other: each holds 28 to 36 GB at its
# peak (signoff-12, signoff-13), and two side by side ran out of memory.
signoff-all: signoff-build-eco
	@mkdir -p $(BUILD)/signoff; status=0; \
	$(call signoff_run,cce_partition,base); \
	$(call signoff_run,cce_partition,eco); \
	$(call signoff_run,cce_top,base); \
	$(call signoff_run,cce_top,eco); \
	$(MAKE) own-checks-base || status=1; \
	$(MAKE) own-checks-eco || status=1; \
	exit $$status

# Scan shift through every chain of the final layouts, the four-state run,
# flat timing in both modes at both corners, the routed layouts and the ECO's
# size targets
own-checks: own-checks-base own-checks-eco

own-checks-base:
	@status=0; \
	for level in $(LEVELS); do \
	    $(MAKE) check-routed LEVEL=$$level || status=1; \
	    $(MAKE) scan-sim LEVEL=$$level SCAN_STAGE=11_finish SCAN_DIR=$(BUILD)/scanchk/final_$$level || status=1; \
	done; \
	$(MAKE) xcheck || status=1; \
	for mode in func shift; do \
	    for corner in SS FF; do \
	        $(MAKE) flat-timing FLAT_VIEWS=final MODE=$$mode CORNER=$$corner || status=1; \
	    done; \
	done; \
	exit $$status

own-checks-eco:
	@status=0; \
	$(MAKE) scan-sim-eco || status=1; \
	$(MAKE) check-eco || status=1; \
	exit $$status
