# =============================================================================
# flow.mk
# Physical stages from floorplan to detailed placement
# =============================================================================

# PNR and pnr_flags (the session's options for a level) come from the tool
# include.
FLOW_BUILD   := $(BUILD)/$(LEVEL)
FLOW_NETLIST := $(BUILD)/synth/$(LEVEL)/$(LEVEL).v
FLOW_VIEWER  ?= openroad -no_init -exit
FLOW_HOOKS   ?= tools/hooks
FLOW_COMMON  := $(call stamp,flow/common.tcl flow/settings/$(LEVEL).tcl)
FLOW_ENV     := LEVEL=$(LEVEL) BUILD_DIR=$(FLOW_BUILD)

# The stamp of a stage's tool hook, where it has one
hook = $(call stamp,$(wildcard $(FLOW_HOOKS)/$(1).tcl))

# A stage runs one script in its own session and keeps its log in the level's
# build folder: $(1) script, $(2) level, $(3) more variables, $(4) log suffix.
define flow_stage
	mkdir -p $(BUILD)/$(2)/logs
	LEVEL=$(2) BUILD_DIR=$(BUILD)/$(2) NETLIST=$(BUILD)/synth/$(2)/$(2).v FLOW_HOOKS=$(FLOW_HOOKS) $(3) \
	    $(PNR) $(call pnr_flags,$(2)) flow/$(1).tcl > $(BUILD)/$(2)/logs/$(1)$(4).log 2>&1 \
	    || (tail -n 30 $(BUILD)/$(2)/logs/$(1)$(4).log; exit 1)
endef

.PHONY: floorplan pdn scan place stitch repair cts groute droute eco finish gds abstract image check-floorplan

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
cts:       $(FLOW_BUILD)/7_clock_tree.odb
groute:    $(FLOW_BUILD)/8_global_route.odb
droute:    $(FLOW_BUILD)/9_detailed_route.odb
eco:       $(FLOW_BUILD)/10_routed_repair.odb
finish:    $(FLOW_BUILD)/final.def
gds:       $(FLOW_BUILD)/final.gds

$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_NETLIST) $(call stamp,flow/floorplan.tcl) $(call stamp,flow/pins.tcl) $(FLOW_COMMON) \
                               $(FLOOR_INPUTS_$(LEVEL))
	$(call flow_stage,floorplan,$(LEVEL))

$(FLOW_BUILD)/2_pdn.odb: $(FLOW_BUILD)/1_floorplan.odb $(call stamp,flow/pdn.tcl)
	$(call flow_stage,pdn,$(LEVEL))

$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/2_pdn.odb $(call stamp,flow/scan_swap.tcl)
	$(call flow_stage,scan_swap,$(LEVEL))

$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/3_scan.odb $(call stamp,flow/global_place.tcl) $(call stamp,constraints/$(LEVEL)_func.sdc) \
                           $(call hook,global_place)
	$(call flow_stage,global_place,$(LEVEL))

$(FLOW_BUILD)/5_stitch.odb: $(FLOW_BUILD)/4_place.odb $(call stamp,flow/stitch_chains.tcl)
	$(call flow_stage,stitch_chains,$(LEVEL))

$(FLOW_BUILD)/6_repair.odb $(FLOW_BUILD)/placed.def &: $(FLOW_BUILD)/5_stitch.odb $(call stamp,flow/repair_place.tcl) \
                                                  $(call hook,repair_place)
	$(call flow_stage,repair_place,$(LEVEL))

# From the clock tree on, setup is repaired at the slow corner and hold at the
# fast one in the same session.
ROUTE_CORNERS := CORNERS="SS FF"

$(FLOW_BUILD)/7_clock_tree.odb: $(FLOW_BUILD)/6_repair.odb $(call stamp,flow/clock_tree.tcl) $(call hook,clock_tree)
	$(call flow_stage,clock_tree,$(LEVEL),$(ROUTE_CORNERS))

$(FLOW_BUILD)/8_global_route.odb: $(FLOW_BUILD)/7_clock_tree.odb $(call stamp,flow/global_route.tcl) $(call hook,global_route)
	$(call flow_stage,global_route,$(LEVEL),$(ROUTE_CORNERS))

$(FLOW_BUILD)/9_detailed_route.odb: $(FLOW_BUILD)/8_global_route.odb $(call stamp,flow/detailed_route.tcl)
	$(call flow_stage,detailed_route,$(LEVEL),$(ROUTE_CORNERS))

$(FLOW_BUILD)/10_routed_repair.odb: $(FLOW_BUILD)/9_detailed_route.odb $(call stamp,flow/routed_repair.tcl) \
                                    $(call hook,routed_repair)
	$(call flow_stage,routed_repair,$(LEVEL),$(ROUTE_CORNERS))

$(FLOW_BUILD)/11_finish.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.spef $(FLOW_BUILD)/final.v &: \
                                   $(FLOW_BUILD)/10_routed_repair.odb $(call stamp,flow/finish.tcl)
	$(call flow_stage,finish,$(LEVEL),$(ROUTE_CORNERS))

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
# The layout's DEF is streamed with the cells' GDS, and at the top with the
# partition's GDS. The fakeram views have no drawn layout. The stream's dates
# are then set to zero, so that a stream of the same DEF is the same file and
# keeps its hash in the sign-off records: streamed again from an unchanged
# DEF, route-22's partition GDS differed from the one that signoff-13 had
# read in its date records alone, and the top's sign-off then no longer
# matched it.
GDS_CELLS       := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_BLOCKS_cce_partition :=
GDS_BLOCKS_cce_top       := $(BUILD)/cce_partition/final.gds
GDS_LEFS_cce_partition   := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
GDS_LEFS_cce_top         := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
                            $(BUILD)/cce_partition/abstract/cce_partition.lef
GDS_CELL_LEFS   := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.def $(GDS_BLOCKS_$(LEVEL)) $(call stamp,scripts/gds_fixed_dates.py)
	mkdir -p $(FLOW_BUILD)/gds
	cp $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(FLOW_BUILD)/gds/tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(FLOW_BUILD)/gds/layout.lyt \
	    --lef-files $(FLOW_BUILD)/gds/tech.lef $(GDS_CELL_LEFS) $(GDS_LEFS_$(LEVEL)) \
	    --reference-dir $(abspath $(FLOW_BUILD)) > $(FLOW_BUILD)/logs/gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(LEVEL) \
	    -rd in_def=$(FLOW_BUILD)/final.def -rd in_files="$(GDS_CELLS) $(GDS_BLOCKS_$(LEVEL))" \
	    -rd seal_file="" -rd out_file=$(FLOW_BUILD)/final.gds -rd tech_file=$(FLOW_BUILD)/gds/layout.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(FLOW_BUILD)/logs/gds.log 2>&1 \
	    || (tail -n 30 $(FLOW_BUILD)/logs/gds.log; exit 1)
	python3 scripts/gds_fixed_dates.py $(FLOW_BUILD)/final.gds >> $(FLOW_BUILD)/logs/gds.log 2>&1 \
	    || (rm -f $(FLOW_BUILD)/final.gds; tail -n 5 $(FLOW_BUILD)/logs/gds.log; exit 1)

# -----------------------------------------------------------------------------
# Partition abstract
# -----------------------------------------------------------------------------
# One session per corner, since a session with several corners writes the slow
# clock-to-output into every view.
# The LEF as written keeps each pin's own metal in the edge band as
# obstruction of no net, and the router's rule checker then reads end-of-line
# markers where the top's wires end on the pins (runs/README.rst, section
# 2.53). scripts/abstract_ports.py moves that metal into the pins' ports; the
# LEF as written stays beside it as cce_partition_band.lef.
# The LEF as written has no cut shape, and the top's router put vias beside
# the partition's own vias at its pins, 24 nm apart where the deck wants 33
# (V4.S.1-2-3 at the north pins of route-24, run top-eco, runs/README.rst,
# section 2.64).
# scripts/abstract_cuts.py adds the drawn cuts of the band (ABSTRACT_BAND, the
# width that the abstract keeps as drawn) on the layers that the top's router
# uses, V2 to V5, as obstructions; they are taken from the partition's GDS
# (ASAP7's GDS layers 25, 35, 45 and 55).
ABSTRACT_BAND ?= 3
ABSTRACT_CUTS ?= V2=25 V3=35 V4=45 V5=55
ABSTRACT_SOURCE ?= 11_finish
abstract: $(PARTITION_VIEWS)

$(PARTITION_VIEWS) &: $(BUILD)/cce_partition/$(ABSTRACT_SOURCE).odb $(call stamp,flow/abstract.tcl) $(call hook,abstract) \
                      $(call stamp,constraints/cce_partition_func.sdc scripts/abstract_ports.py scripts/abstract_cuts.py) \
                      $(BUILD)/cce_partition/final.gds
	$(call flow_stage,abstract,cce_partition,CORNER=SS ABSTRACT_SOURCE=$(ABSTRACT_SOURCE),_SS)
	mv $(BUILD)/cce_partition/abstract/cce_partition.lef $(BUILD)/cce_partition/abstract/cce_partition_band.lef
	python3 scripts/abstract_ports.py $(BUILD)/cce_partition/abstract/cce_partition_band.lef \
	    $(BUILD)/cce_partition/abstract/cce_partition_ports.lef --report $(BUILD)/cce_partition/logs/abstract_ports.txt \
	    > $(BUILD)/cce_partition/logs/abstract_ports.log 2>&1 || (cat $(BUILD)/cce_partition/logs/abstract_ports.log; exit 1)
	$(PYTHON_EXE) scripts/abstract_cuts.py $(BUILD)/cce_partition/abstract/cce_partition_ports.lef \
	    $(BUILD)/cce_partition/final.gds $(BUILD)/cce_partition/abstract/cce_partition.lef \
	    --band $(ABSTRACT_BAND) $(addprefix --layer ,$(ABSTRACT_CUTS)) \
	    > $(BUILD)/cce_partition/logs/abstract_cuts.log 2>&1 || (cat $(BUILD)/cce_partition/logs/abstract_cuts.log; exit 1)
	$(call flow_stage,abstract,cce_partition,CORNER=TT ABSTRACT_SOURCE=$(ABSTRACT_SOURCE),_TT)
	$(call flow_stage,abstract,cce_partition,CORNER=FF ABSTRACT_SOURCE=$(ABSTRACT_SOURCE),_FF)

ifneq ($(LEVEL),cce_partition)
$(BUILD)/cce_partition/$(ABSTRACT_SOURCE).odb:
	$(MAKE) $(if $(filter 11_finish,$(ABSTRACT_SOURCE)),finish,$(if $(filter 6_repair,$(ABSTRACT_SOURCE)),repair,$(ABSTRACT_SOURCE))) LEVEL=cce_partition
endif

# -----------------------------------------------------------------------------
# Picture and floorplan check
# -----------------------------------------------------------------------------
image: $(FLOW_BUILD)/placed.def $(call stamp,flow/image.tcl)
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen $(FLOW_VIEWER) flow/image.tcl > $(FLOW_BUILD)/logs/image.log 2>&1 \
	    || (tail -n 30 $(FLOW_BUILD)/logs/image.log; exit 1)
	$(if $(wildcard $(FLOW_BUILD)/final.def),$(FLOW_ENV) IMAGE_STAGE=routed QT_QPA_PLATFORM=offscreen \
	    $(FLOW_VIEWER) flow/image.tcl > $(FLOW_BUILD)/logs/image_routed.log 2>&1 \
	    || (tail -n 30 $(FLOW_BUILD)/logs/image_routed.log; exit 1))

check-floorplan: $(FLOW_BUILD)/placed.def scripts/check_floorplan.tcl
	$(FLOW_ENV) $(FLOW_VIEWER) scripts/check_floorplan.tcl
