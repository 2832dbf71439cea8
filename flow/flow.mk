# =============================================================================
# flow.mk
# Physical stages from floorplan to detailed placement
# =============================================================================

# PNR and PNR_FLAGS come from the tool include.
FLOW_BUILD   := $(BUILD)/$(LEVEL)
FLOW_NETLIST := $(BUILD)/synth/$(LEVEL)/$(LEVEL).v
FLOW_VIEWER  ?= openroad -no_init -exit
FLOW_HOOKS   ?= tools/hooks
FLOW_COMMON  := flow/common.tcl flow/settings/$(LEVEL).tcl
FLOW_ENV     := LEVEL=$(LEVEL) BUILD_DIR=$(FLOW_BUILD)

# A stage runs one script in its own session and keeps its log in the level's
# build folder: $(1) script, $(2) level, $(3) more variables, $(4) log suffix.
define flow_stage
	mkdir -p $(BUILD)/$(2)/logs
	LEVEL=$(2) BUILD_DIR=$(BUILD)/$(2) NETLIST=$(BUILD)/synth/$(2)/$(2).v FLOW_HOOKS=$(FLOW_HOOKS) $(3) \
	    $(PNR) $(PNR_FLAGS) flow/$(1).tcl > $(BUILD)/$(2)/logs/$(1)$(4).log 2>&1 \
	    || (tail -n 30 $(BUILD)/$(2)/logs/$(1)$(4).log; exit 1)
endef

.PHONY: floorplan pdn scan place stitch repair abstract image check-floorplan

# -----------------------------------------------------------------------------
# Partition views used by the top
# -----------------------------------------------------------------------------
PARTITION_VIEWS := $(BUILD)/cce_partition/abstract/cce_partition.lef \
                   $(foreach corner,SS TT FF,$(BUILD)/cce_partition/abstract/cce_partition_$(corner).lib)
FLOOR_INPUTS_cce_partition :=
FLOOR_INPUTS_cce_top       := $(PARTITION_VIEWS)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
floorplan: $(FLOW_BUILD)/1_floorplan.odb
pdn:       $(FLOW_BUILD)/2_pdn.odb
scan:      $(FLOW_BUILD)/3_scan.odb
place:     $(FLOW_BUILD)/4_place.odb
stitch:    $(FLOW_BUILD)/5_stitch.odb
repair:    $(FLOW_BUILD)/6_repair.odb

$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_NETLIST) flow/floorplan.tcl flow/pins.tcl $(FLOW_COMMON) \
                               $(FLOOR_INPUTS_$(LEVEL))
	$(call flow_stage,floorplan,$(LEVEL))

$(FLOW_BUILD)/2_pdn.odb: $(FLOW_BUILD)/1_floorplan.odb flow/pdn.tcl
	$(call flow_stage,pdn,$(LEVEL))

$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/2_pdn.odb flow/scan_swap.tcl
	$(call flow_stage,scan_swap,$(LEVEL))

$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/3_scan.odb flow/global_place.tcl constraints/$(LEVEL)_func.sdc
	$(call flow_stage,global_place,$(LEVEL))

$(FLOW_BUILD)/5_stitch.odb: $(FLOW_BUILD)/4_place.odb flow/stitch_chains.tcl
	$(call flow_stage,stitch_chains,$(LEVEL))

$(FLOW_BUILD)/6_repair.odb $(FLOW_BUILD)/placed.def &: $(FLOW_BUILD)/5_stitch.odb flow/repair_place.tcl \
                                                  $(wildcard $(FLOW_HOOKS)/repair_place.tcl)
	$(call flow_stage,repair_place,$(LEVEL))

# -----------------------------------------------------------------------------
# Partition abstract
# -----------------------------------------------------------------------------
# One session per corner, since a session with several corners writes the slow
# clock-to-output into every view.
ABSTRACT_SOURCE ?= 6_repair
abstract: $(PARTITION_VIEWS)

$(PARTITION_VIEWS) &: $(BUILD)/cce_partition/$(ABSTRACT_SOURCE).odb flow/abstract.tcl \
                      constraints/cce_partition_func.sdc
	$(call flow_stage,abstract,cce_partition,CORNER=SS ABSTRACT_SOURCE=$(ABSTRACT_SOURCE),_SS)
	$(call flow_stage,abstract,cce_partition,CORNER=TT ABSTRACT_SOURCE=$(ABSTRACT_SOURCE),_TT)
	$(call flow_stage,abstract,cce_partition,CORNER=FF ABSTRACT_SOURCE=$(ABSTRACT_SOURCE),_FF)

ifneq ($(LEVEL),cce_partition)
$(BUILD)/cce_partition/$(ABSTRACT_SOURCE).odb:
	$(MAKE) $(if $(filter 6_repair,$(ABSTRACT_SOURCE)),repair,$(ABSTRACT_SOURCE)) LEVEL=cce_partition
endif

# -----------------------------------------------------------------------------
# Picture and floorplan check
# -----------------------------------------------------------------------------
image: $(FLOW_BUILD)/placed.def flow/image.tcl
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen $(FLOW_VIEWER) flow/image.tcl > $(FLOW_BUILD)/logs/image.log 2>&1 \
	    || (tail -n 30 $(FLOW_BUILD)/logs/image.log; exit 1)

check-floorplan: $(FLOW_BUILD)/placed.def scripts/check_floorplan.tcl
	$(FLOW_ENV) $(FLOW_VIEWER) scripts/check_floorplan.tcl
