# ============================================================================
# xcheck.mk
# Four-state reset check of the top
# ============================================================================

.PHONY: xcheck xcheck-netlist

XCHECK_DIR     ?= $(BUILD)/xcheck
XCHECK_BENCH   := tests/xcheck/cce_xcheck_tb.sv
XCHECK_TOP     := cce_xcheck_tb

# XCHECK_RTL_DIR points the check at another copy of rtl/, such as one with
# a fault put in on purpose
XCHECK_RTL_DIR ?= rtl
XCHECK_RTL      = $(patsubst rtl/%,$(XCHECK_RTL_DIR)/%,$(shell $(DESIGN_LIST) designs/cce_top.json files))
XCHECK_MODELS  := $(wildcard models/sram/*.v) $(wildcard models/cells/*.sv)

# A run passes on a zero exit with XCHECK PASS as its last XCHECK line and no
# XCHECK FAIL
XCHECK_VERDICT = \
	if [ $$status -eq 0 ] && [ "$$(grep '^XCHECK' $(1) | tail -n 1)" = "XCHECK PASS" ] \
	   && ! grep -q 'XCHECK FAIL' $(1); then \
	    grep -h '^XCHECK' $(1); echo "PASS xcheck $(2)"; \
	else \
	    tail -n 30 $(1); echo "FAIL xcheck $(2) ($(1))"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
xcheck:
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_RTL) $(XCHECK_MODELS) $(XCHECK_BENCH) > $(XCHECK_DIR)/rtl.f
	@status=0; \
	$(call SIM_BENCH,$(XCHECK_DIR)/rtl.f,$(XCHECK_TOP)) > $(XCHECK_DIR)/rtl.log 2>&1 || status=$$?; \
	$(call XCHECK_VERDICT,$(XCHECK_DIR)/rtl.log,rtl)

# ----------------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------------
# The kit's cell models cover its RVT cells only. The LVT and SLVT cells have
# the same functions, so their models are made in the build folder from the
# RVT ones with the cell names changed.
XCHECK_TOP_NETLIST       ?= $(BUILD)/synth/cce_top/cce_top.v
XCHECK_PARTITION_NETLIST ?= $(BUILD)/synth/cce_partition/cce_partition.v
XCHECK_KIT_MODELS        := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
XCHECK_CELL_DIR           = $(XCHECK_DIR)/cells

xcheck-netlist: $(XCHECK_TOP_NETLIST) $(XCHECK_PARTITION_NETLIST)
	$(if $(XCHECK_KIT_MODELS),,$(error no cell models of the kit in $(FLOW_HOME)/platforms/asap7/verilog/stdcell))
	mkdir -p $(XCHECK_CELL_DIR)
	for vt in L SL; do \
	    for model in $(XCHECK_KIT_MODELS); do \
	        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(XCHECK_CELL_DIR)/$$(basename $$model .v)_$$vt.v; \
	    done; \
	done
	printf '%s\n' $(XCHECK_TOP_NETLIST) $(XCHECK_PARTITION_NETLIST) $(wildcard models/sram/*.v) \
	    $(XCHECK_KIT_MODELS) $(XCHECK_CELL_DIR)/*.v $(XCHECK_BENCH) > $(XCHECK_DIR)/netlist.f
	@status=0; \
	$(call SIM_BENCH,$(XCHECK_DIR)/netlist.f,$(XCHECK_TOP)) $(SIM_NETLIST_FLAGS) \
	    > $(XCHECK_DIR)/netlist.log 2>&1 || status=$$?; \
	$(call XCHECK_VERDICT,$(XCHECK_DIR)/netlist.log,netlist)
