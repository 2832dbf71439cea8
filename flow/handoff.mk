# =============================================================================
# handoff.mk
# Hand-off views of both revisions and their manifest
# =============================================================================

# The base revision is laid out in the build folder and the raw-fallback
# revision in its eco/ folder, each with one folder per level. The views are
# built from those layouts; the layouts themselves come from make layout and
# the ECO's rules.
HANDOFF           := $(BUILD)/handoff
HANDOFF_REVISIONS ?= base eco
HANDOFF_CORNERS   := SS TT FF
HANDOFF_MODES     := func shift

revision_folder = $(if $(filter eco,$(1)),$(BUILD)/eco,$(BUILD))

.PHONY: handoff handoff-views check-notch check-handoff-sdc

# -----------------------------------------------------------------------------
# Top views
# -----------------------------------------------------------------------------
# One session per corner, since a session with several corners writes the slow
# clock-to-output into every view.
TOP_VIEW_INPUTS := $(call stamp,flow/views.tcl flow/common.tcl flow/settings/cce_top.tcl constraints/cce_top_func.sdc \
                          scripts/notch_lef.py scripts/abstract_ports.py) $(call hook,abstract)

# The notch's edges keep their shapes as drawn over the same width as the
# box's edges in the abstract's settings. As in the partition's abstract, each
# pin then takes its own net's metal in that band into its port
# (scripts/abstract_ports.py), so that the chip's router reads no end-of-line
# marker against it.
NOTCH_BAND := 3

define views_session
	LEVEL=cce_top BUILD_DIR=$(1) CORNER=$(2) FLOW_HOOKS=$(FLOW_HOOKS) \
	    $(PNR) $(PNR_FLAGS) flow/views.tcl > $(1)/logs/views_$(2).log 2>&1 \
	    || (tail -n 30 $(1)/logs/views_$(2).log; exit 1)
endef

# $(1) is the revision's folder.
define top_views
$(1)/cce_top/views/cce_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(1)/cce_top/views/cce_top_$(corner).lib) &: \
        $(1)/cce_top/11_finish.odb $(1)/cce_top/final.spef $(1)/cce_top/final.def \
        $(foreach corner,$(HANDOFF_CORNERS),$(1)/cce_partition/abstract/cce_partition_$(corner).lib) $(TOP_VIEW_INPUTS)
	mkdir -p $(1)/cce_top/logs
$(call views_session,$(1)/cce_top,SS)
$(call views_session,$(1)/cce_top,TT)
$(call views_session,$(1)/cce_top,FF)
	python3 scripts/notch_lef.py --edge $(1)/cce_top/views/cce_top_closed.lef --drawn $(1)/cce_top/views/cce_top_drawn.lef \
	    --def $(1)/cce_top/final.def --band $(NOTCH_BAND) --out $(1)/cce_top/views/cce_top_band.lef \
	    > $(1)/cce_top/logs/views_notch.log 2>&1 || (cat $(1)/cce_top/logs/views_notch.log; exit 1)
	python3 scripts/abstract_ports.py $(1)/cce_top/views/cce_top_band.lef $(1)/cce_top/views/cce_top.lef \
	    --report $(1)/cce_top/logs/views_ports.txt > $(1)/cce_top/logs/views_ports.log 2>&1 \
	    || (cat $(1)/cce_top/logs/views_ports.log; exit 1)
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call top_views,$(call revision_folder,$(revision)))))

# -----------------------------------------------------------------------------
# Constraints with resolved port budgets
# -----------------------------------------------------------------------------
# The project's constraints take their port budgets from the procedures of
# the sign-off installation, which the views' users do not have. Each level,
# mode and revision ships them as OpenSTA resolves them on the final netlist
# and parasitics, every budget counted from a named register's clock pin. The
# ECO top reads the ECO partition's views.
STA                ?= sta -no_init -exit
HANDOFF_SDC_INPUTS := $(call stamp,flow/handoff_sdc.tcl flow/common.tcl)

partition_libraries = $(foreach corner,$(HANDOFF_CORNERS),$(1)/cce_partition/abstract/cce_partition_$(corner).lib)

# $(1) revision's folder, $(2) level, $(3) mode
define handoff_sdc
$(1)/$(2)/sdc/$(2)_$(3).sdc: $(1)/$(2)/final.v $(1)/$(2)/final.spef \
        $(if $(filter cce_top,$(2)),$(call partition_libraries,$(1))) \
        $(call stamp,constraints/$(2)_$(3).sdc flow/settings/$(2).tcl) $(HANDOFF_SDC_INPUTS)
	mkdir -p $(1)/$(2)/logs $(1)/$(2)/sdc
	LEVEL=$(2) BUILD_DIR=$(1)/$(2) MODE=$(3) SDC_OUT=$$@ \
	    $(STA) flow/handoff_sdc.tcl > $(1)/$(2)/logs/handoff_sdc_$(3).log 2>&1 \
	    || (tail -n 30 $(1)/$(2)/logs/handoff_sdc_$(3).log; exit 1)
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,cce_partition cce_top,$(foreach mode,$(HANDOFF_MODES), \
    $(eval $(call handoff_sdc,$(call revision_folder,$(revision)),$(level),$(mode))))))

# -----------------------------------------------------------------------------
# Views of each revision and level
# -----------------------------------------------------------------------------
# The partition's LEF and Liberty are its abstract, which the top's own flow
# reads; the top's are written above.
view_folder = $(if $(filter cce_top,$(2)),$(1)/cce_top/views,$(1)/cce_partition/abstract)

level_inputs = $(addprefix $(1)/$(2)/,final.gds final.v final.spef) \
               $(call view_folder,$(1),$(2))/$(2).lef \
               $(foreach corner,$(HANDOFF_CORNERS),$(call view_folder,$(1),$(2))/$(2)_$(corner).lib) \
               $(foreach mode,$(HANDOFF_MODES),$(1)/$(2)/sdc/$(2)_$(mode).sdc)

HANDOFF_INPUTS := $(foreach revision,$(HANDOFF_REVISIONS), \
                    $(foreach level,cce_partition cce_top,$(call level_inputs,$(call revision_folder,$(revision)),$(level))))

handoff-views: $(HANDOFF_INPUTS)

# -----------------------------------------------------------------------------
# Copies and manifest
# -----------------------------------------------------------------------------
# The manifest is written on every call, since it names the commit. A view
# that a revision writes in another stage than the base's is named in
# HANDOFF_STAGES as REVISION/LEVEL/VIEW=STAGE, after the stage's log.
HANDOFF_STAGES ?= eco/cce_top/netlist=eco_views eco/cce_top/spef=eco_views

handoff: handoff-views
	python3 scripts/handoff_manifest.py --build $(BUILD) --out $(HANDOFF) \
	    --rules $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules $(addprefix --revision ,$(HANDOFF_REVISIONS)) \
	    $(addprefix --stage ,$(HANDOFF_STAGES))

# -----------------------------------------------------------------------------
# Shipped constraints against the project's own
# -----------------------------------------------------------------------------
# Each shipped SDC is read in plain OpenSTA with the hand-off's netlist,
# parasitics and Liberty, where the sign-off installation cannot be reached:
# its folder is covered by an empty one in a mount namespace of the session's
# own. Its port slacks must equal those of the project's constraints read with
# that installation on the same views. HANDOFF_CHECK names another hand-off
# folder and SDC_CHECKS a part of the list.
HANDOFF_CHECK     ?= $(HANDOFF)
SDC_CHECK_DIR     ?= $(BUILD)/checks/handoff_sdc
SIGNOFF_INSTALL   := /opt/signoff
SDC_CHECKS        ?= $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,cce_partition cce_top, \
                       $(foreach mode,$(HANDOFF_MODES),$(revision)/$(level)_$(mode))))

SHIPPED_SESSION = unshare -m sh -c 'if [ -d $(SIGNOFF_INSTALL) ]; then mount -t tmpfs -o ro none $(SIGNOFF_INSTALL) || exit 1; fi; \
                  exec $(STA) scripts/check_handoff_sdc.tcl'

# $(1) revision, $(2) level, $(3) mode
define sdc_check
$(SDC_CHECK_DIR)/$(1)/$(2)_$(3).ref: $(addprefix $(HANDOFF_CHECK)/$(1)/$(2)/$(2),.v .spef) \
        $(if $(filter cce_top,$(2)),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/$(1)/cce_partition/cce_partition_$(corner).lib)) \
        $(call stamp,constraints/$(2)_$(3).sdc scripts/check_handoff_sdc.tcl flow/common.tcl flow/settings/$(2).tcl)
	mkdir -p $(SDC_CHECK_DIR)/$(1)
	LEVEL=$(2) BUILD_DIR=$(SDC_CHECK_DIR) ROLE=reference MODE=$(3) HANDOFF_DIR=$(HANDOFF_CHECK)/$(1) TABLE=$$@.new \
	    $(STA) scripts/check_handoff_sdc.tcl > $(SDC_CHECK_DIR)/$(1)/$(2)_$(3)_reference.log 2>&1 \
	    || (tail -n 20 $(SDC_CHECK_DIR)/$(1)/$(2)_$(3)_reference.log; exit 1)
	mv $$@.new $$@

$(SDC_CHECK_DIR)/$(1)/$(2)_$(3).log: $(SDC_CHECK_DIR)/$(1)/$(2)_$(3).ref FORCE
	LEVEL=$(2) BUILD_DIR=$(SDC_CHECK_DIR) ROLE=shipped MODE=$(3) HANDOFF_DIR=$(HANDOFF_CHECK)/$(1) TABLE=$$< \
	    $(SHIPPED_SESSION) > $$@ 2>&1; echo "exit $$$$?" >> $$@
endef

$(foreach revision,base eco,$(foreach level,cce_partition cce_top,$(foreach mode,$(HANDOFF_MODES), \
    $(eval $(call sdc_check,$(revision),$(level),$(mode))))))

# A check passes on its PASS line and the session's exit code 0.
check-handoff-sdc: $(foreach check,$(SDC_CHECKS),$(SDC_CHECK_DIR)/$(check).log)
	@passed=0; failed=0; \
	for check in $(SDC_CHECKS); do \
	    log=$(SDC_CHECK_DIR)/$$check.log; \
	    grep -h '^handoff-sdc:' $$log; \
	    if [ "$$(tail -n 1 $$log)" = "exit 0" ] && grep -q '^handoff-sdc: PASS' $$log; then \
	        passed=$$((passed + 1)); \
	    else \
	        echo "FAIL $$check ($$log)"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "check-handoff-sdc: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# -----------------------------------------------------------------------------
# Notch pins reached from the chip
# -----------------------------------------------------------------------------
# Six chip nets route from ports beyond the notch to pins on both notch edges
# of the top's LEF, as chip integration will reach them.
NOTCH_LEF ?= $(BUILD)/cce_top/views/cce_top.lef
NOTCH_DIR ?= $(BUILD)/checks/notch

check-notch: $(NOTCH_LEF)
	mkdir -p $(NOTCH_DIR)
	TOP_LEF=$(NOTCH_LEF) NOTCH_DIR=$(NOTCH_DIR) $(PNR) $(PNR_FLAGS) scripts/notch_route.tcl \
	    > $(NOTCH_DIR)/route.log 2>&1 || (tail -n 5 $(NOTCH_DIR)/route.log; exit 1)
	grep -h '^notch:' $(NOTCH_DIR)/route.log
