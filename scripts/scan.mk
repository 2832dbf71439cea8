# =============================================================================
# scan.mk
# Scan shift simulation of a level's netlist
# =============================================================================

# PNR, PNR_FLAGS and SIM_RUN come from the tool include. SCAN_SOURCE names the
# folder that holds the stage database and scan_chains.txt of the level.
SCAN_STAGE     ?= 6_repair
SCAN_SOURCE    ?= $(BUILD)/$(LEVEL)
SCAN_DIR       ?= $(BUILD)/scanchk/$(LEVEL)
SCAN_NETLIST   ?= $(SCAN_DIR)/$(SCAN_STAGE).v
SCAN_CHAINS    ?= $(SCAN_SOURCE)/scan_chains.txt
SCAN_KIT       ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_BLOCK_LEF ?= $(BUILD)/cce_partition/abstract/cce_partition.lef
SCAN_MODELS    := $(wildcard models/sram/*.v models/cells/*.sv)
SCAN_BLOCKS_cce_partition :=
SCAN_BLOCKS_cce_top       := cce_partition=$(SCAN_BLOCK_LEF)

.PHONY: scan-sim scan-netlist

scan-netlist: $(SCAN_NETLIST)

$(SCAN_DIR)/%.v: $(SCAN_SOURCE)/%.odb scripts/write_netlist.tcl
	mkdir -p $(SCAN_DIR)
	LEVEL=$(LEVEL) BUILD_DIR=$(SCAN_SOURCE) STAGE=$* OUT=$@ \
	    $(PNR) $(PNR_FLAGS) scripts/write_netlist.tcl > $(SCAN_DIR)/write_netlist_$*.log 2>&1 \
	    || (tail -n 20 $(SCAN_DIR)/write_netlist_$*.log; exit 1)

# Every chain of the level is shifted from its scan input to its scan output,
# and every flip-flop is read by name against its place in the listing.
scan-sim: $(SCAN_NETLIST) scripts/scan_shift.py scripts/scan_shift_tb.sv
	python3 scripts/scan_shift.py --level $(LEVEL) --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --work $(SCAN_DIR)/sim --kit $(SCAN_KIT) $(addprefix --model ,$(SCAN_MODELS)) \
	    $(addprefix --block ,$(SCAN_BLOCKS_$(LEVEL))) --simulator "$(call SIM_BENCH,{files},{top}) $(SIM_NETLIST_FLAGS)"
