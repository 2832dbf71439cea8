# =============================================================================
# checks.mk
# Own checks of Vt share, clock trees and flat timing
# =============================================================================

# PNR and PNR_FLAGS come from the tool include. CHECK_SOURCE names the folder
# that holds the stage databases of the level.
CHECKS_DIR    ?= $(BUILD)/checks
CHECK_SOURCE  ?= $(BUILD)/$(LEVEL)
VT_STAGE      ?= 6_repair
CLOCK_STAGE   ?= 7_clock_tree
CLOCK_CORNERS ?= SS TT
MODE          ?= func
CORNER        ?= SS

# The report of a check is its log without the tool's notes on files read.
CHECK_REPORT  := grep -v -E '^(read |wrote |generated-by|\[INFO )'

.PHONY: vt-share clock-report flat-timing clock-arrivals clock-budget

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------
vt-share:
	mkdir -p $(CHECKS_DIR)/$(LEVEL)
	@LEVEL=$(LEVEL) BUILD_DIR=$(CHECK_SOURCE) STAGE=$(VT_STAGE) \
	    $(PNR) $(PNR_FLAGS) scripts/report_vt_share.tcl > $(CHECKS_DIR)/$(LEVEL)/vt_share.log 2>&1; \
	status=$$?; $(CHECK_REPORT) $(CHECKS_DIR)/$(LEVEL)/vt_share.log; exit $$status

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------
# Latency and skew are judged at every corner listed, and the clock pin slew
# at TT, so the list must hold TT. The finished layout is judged on its
# extracted parasitics, earlier stages on estimates from the placement.
clock-report:
	$(if $(filter TT,$(CLOCK_CORNERS)),,$(error CLOCK_CORNERS must include TT))
	mkdir -p $(CHECKS_DIR)/$(LEVEL)
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	    log=$(CHECKS_DIR)/$(LEVEL)/clock_tree_$$corner.log; \
	    LEVEL=$(LEVEL) BUILD_DIR=$(CHECK_SOURCE) STAGE=$(CLOCK_STAGE) CORNER=$$corner \
	        $(if $(filter 11_finish,$(CLOCK_STAGE)),SPEF=$(CHECK_SOURCE)/final.spef) \
	        $(PNR) $(PNR_FLAGS) scripts/report_clock_tree.tcl > $$log 2>&1 || status=1; \
	    $(CHECK_REPORT) $$log; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Flat timing of the top
# -----------------------------------------------------------------------------
# FLAT_VIEWS=placed times the netlists of a saved stage of each level with
# parasitics estimated from its placement; FLAT_VIEWS=final times the final
# netlists with their extracted parasitics. Clocks are ideal on stages before
# the clock tree and propagated from it on.
FLAT_VIEWS  ?= placed
FLAT_STAGE  ?= 6_repair
FLAT_NO_TREE = $(and $(filter placed,$(FLAT_VIEWS)),$(filter 1_% 2_% 3_% 4_% 5_% 6_%,$(FLAT_STAGE)))
FLAT_CLOCKS ?= $(if $(FLAT_NO_TREE),ideal,propagated)
FLAT_DIR    ?= $(CHECKS_DIR)/flat_$(if $(filter final,$(FLAT_VIEWS)),final,$(FLAT_STAGE))

FLAT_INPUTS_placed := $(FLAT_DIR)/cce_top.v $(FLAT_DIR)/cce_partition.v
FLAT_INPUTS_final  := $(foreach level,cce_top cce_partition,$(BUILD)/$(level)/final.v $(BUILD)/$(level)/final.spef)
FLAT_ENV_placed    :=
FLAT_ENV_final     := TOP_NETLIST=$(BUILD)/cce_top/final.v PARTITION_NETLIST=$(BUILD)/cce_partition/final.v \
                      TOP_SPEF=$(BUILD)/cce_top/final.spef PARTITION_SPEF=$(BUILD)/cce_partition/final.spef

$(FLAT_DIR)/%.v $(FLAT_DIR)/%_estimated.spef: $(BUILD)/%/$(FLAT_STAGE).odb scripts/flat_timing.tcl
	mkdir -p $(FLAT_DIR)
	LEVEL=$* BUILD_DIR=$(BUILD)/$* STAGE=$(FLAT_STAGE) FLAT_DIR=$(FLAT_DIR) FLAT_PART=1 \
	    $(PNR) $(PNR_FLAGS) scripts/flat_timing.tcl > $(FLAT_DIR)/write_$*.log 2>&1 \
	    || (tail -n 20 $(FLAT_DIR)/write_$*.log; exit 1)

flat-timing: $(FLAT_INPUTS_$(FLAT_VIEWS))
	$(if $(filter placed final,$(FLAT_VIEWS)),,$(error FLAT_VIEWS is placed or final, not $(FLAT_VIEWS)))
	mkdir -p $(FLAT_DIR)
	@LEVEL=cce_top BUILD_DIR=$(BUILD)/cce_top FLAT_DIR=$(FLAT_DIR) MODE=$(MODE) CORNER=$(CORNER) \
	    $(FLAT_ENV_$(FLAT_VIEWS)) CLOCKS=$(FLAT_CLOCKS) \
	    $(PNR) $(PNR_FLAGS) scripts/flat_timing.tcl > $(FLAT_DIR)/flat_$(MODE)_$(CORNER).log 2>&1; \
	status=$$?; $(CHECK_REPORT) $(FLAT_DIR)/flat_$(MODE)_$(CORNER).log; exit $$status

# -----------------------------------------------------------------------------
# Clock arrivals of the network pin registers
# -----------------------------------------------------------------------------
# Read on the final netlists and extracted parasitics of both levels in
# ARRIVAL_BUILD, flat and as the top sees the partition's views, one corner
# a session. Each corner after the first is set against the first.
ARRIVAL_BUILD   ?= $(BUILD)
ARRIVAL_DIR     ?= $(CHECKS_DIR)/clock_arrivals
ARRIVAL_CORNERS ?= SS FF
ARRIVAL_VIEWS   ?= flat views
ARRIVAL_ENV_flat  := TOP_NETLIST=$(ARRIVAL_BUILD)/cce_top/final.v PARTITION_NETLIST=$(ARRIVAL_BUILD)/cce_partition/final.v \
                     TOP_SPEF=$(ARRIVAL_BUILD)/cce_top/final.spef PARTITION_SPEF=$(ARRIVAL_BUILD)/cce_partition/final.spef
ARRIVAL_ENV_views := TOP_SPEF=$(ARRIVAL_BUILD)/cce_top/final.spef

clock-arrivals:
	mkdir -p $(ARRIVAL_DIR)
	@status=0; \
	for view in $(ARRIVAL_VIEWS); do \
	    first=; \
	    for corner in $(ARRIVAL_CORNERS); do \
	        log=$(ARRIVAL_DIR)/arrivals_$${view}_$$corner.log; \
	        compare=$${first:+$(ARRIVAL_DIR)/arrivals_$${view}_$$first.txt}; \
	        case $$view in \
	            flat)  inputs="$(ARRIVAL_ENV_flat)" ;; \
	            views) inputs="$(ARRIVAL_ENV_views)" ;; \
	            *)     echo "ERROR: ARRIVAL_VIEWS holds flat or views, not $$view"; exit 1 ;; \
	        esac; \
	        env LEVEL=cce_top BUILD_DIR=$(ARRIVAL_BUILD)/cce_top CORNER=$$corner MODE=func ARRIVAL_VIEW=$$view \
	            ARRIVAL_DIR=$(ARRIVAL_DIR) ARRIVAL_COMPARE=$$compare $$inputs \
	            $(PNR) $(PNR_FLAGS) scripts/clock_arrivals.tcl > $$log 2>&1 || status=1; \
	        $(CHECK_REPORT) $$log; \
	        [ $$status -eq 0 ] || exit 1; \
	        first=$${first:-$$corner}; \
	    done; \
	done

# -----------------------------------------------------------------------------
# Clock latency budget
# -----------------------------------------------------------------------------
# Stage delays from the kit's Liberty and extraction rules, on the geometry
# and clock wire of the routed layouts in BUDGET_BUILD.
BUDGET_BUILD ?= $(BUILD)

clock-budget:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/clock_budget.py --platform $(FLOW_HOME)/platforms/asap7 \
	    --partition-def $(BUDGET_BUILD)/cce_partition/final.def \
	    --partition-spef $(BUDGET_BUILD)/cce_partition/final.spef \
	    --partition-lef $(BUDGET_BUILD)/cce_partition/abstract/cce_partition.lef \
	    --top-def $(BUDGET_BUILD)/cce_top/final.def --top-spef $(BUDGET_BUILD)/cce_top/final.spef \
	    > $(CHECKS_DIR)/clock_budget.txt
	cat $(CHECKS_DIR)/clock_budget.txt
