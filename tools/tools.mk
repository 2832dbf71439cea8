# ============================================================================
# tools.mk
# Commands and options of the implementation tools
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_TOOL    := gatesyn
SYNTH_THREADS ?= 4
SYNTH_SCRIPT  := tools/synth.tcl

# The run record makes the exit code tell a refused input from a finished run.
SYNTH          = $(SYNTH_TOOL) --run-record $(1)/run.json $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# A layout repeats exactly only at a fixed thread count, so each one keeps
# the count of the runs that it was judged on: the partition 8 (route-12),
# the top 4 (route-14, route-15) and the ECO stage on the partition 4 (eco-2).
PNR_THREADS_cce_partition ?= 8
PNR_THREADS_cce_top       ?= 4
PNR_THREADS_eco           ?= 4
PNR_THREADS   ?= 8
PNR           := laypnr
# Options of a session for $(1), a level or eco
pnr_flags      = -no_init -exit -threads $(or $(PNR_THREADS_$(1)),$(PNR_THREADS))
PNR_FLAGS      = $(call pnr_flags,$(LEVEL))

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
SIM           := poppy
SIM_THREADS   ?= 4
SIM_RUN       := $(SIM) sim

# A bench from a file list and its top module: $(1) list, $(2) top
SIM_BENCH      = $(SIM_RUN) -f $(1) --top $(2)

# Netlists run with the cells' functional models alone
SIM_NETLIST_FLAGS ?= -nospecify --threads $(SIM_THREADS)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
EQUIV           := eqcheck
EQUIV_THREADS   ?= 4
EQUIV_WALL      ?= 3600
EQUIV_NETLIST   ?= $(SYNTH_NETLIST)
EQUIV_CONSTANTS ?=
EQUIV_REMOVE_PORTS ?=
EQUIV_EXTRA_LIBS   ?=
EQUIV_NAME      ?= synth

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below.
EQUIV_DIR        = $(abspath $(realpath $(BUILD)))/equiv/$(notdir $(SYNTH_DIR))_$(EQUIV_NAME)
EQUIV_CLOCKS     = $(shell python3 -c 'import json, sys; print(*[c["port"] for c in json.load(open(sys.argv[1]))["clocks"]])' \
                   $(DESIGNS)/$(LEVEL).json)

EQUIV_RESETS     = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
                   print(*[r["port"] + ": " + str(int(r["active"] == "high")) for r in [d["reset"]] + d.get("more_resets", [])], sep=", ")' \
                   $(DESIGNS)/$(LEVEL).json)

# The specification's shortest core reset
EQUIV_RESET_CYCLES ?= 16

# Every command that the flow and the checks call
TOOLS_NEEDED := $(SYNTH_TOOL) $(PNR) $(SIM) $(EQUIV) signoff openroad verilator yosys python3

.PHONY: tools-check
tools-check:
	@status=0; \
	for tool in $(TOOLS_NEEDED); do \
	    if command -v $$tool > /dev/null; then echo "found $$tool"; else echo "MISSING $$tool"; status=1; fi; \
	done; \
	exit $$status

comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: equiv
.SECONDEXPANSION:

# The netlist against the RTL, with the hardened blocks and SRAMs compared at
# their pins
equiv: $$(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(if $(EQUIV_REMOVE_PORTS),python3 scripts/drop_ports.py --top $(LEVEL) $(addprefix --port ,$(EQUIV_REMOVE_PORTS)) \
	    $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v,cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(SYNTH_TOOL) ref --top $(LEVEL) $(addprefix --lib ,$(shell cat $(SYNTH_DIR)/libraries.f)) \
	    $(addprefix --blackbox ,$(shell cat $(SYNTH_DIR)/blocks.f)) $(if $(LANES),-D CCE_LANES=$(LANES)) \
	    $(addprefix --remove-port ,$(EQUIV_REMOVE_PORTS)) \
	    --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(SYNTH_RTL) > $(EQUIV_DIR)/ref.log 2>&1
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(LEVEL)"; \
	  echo "verilog_design2_top: $(LEVEL)"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(shell cat $(SYNTH_DIR)/libraries.f) $(EQUIV_EXTRA_LIBS)))]"; \
	  echo "mode: replace"; \
	  if grep -q -E '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/findings.txt; \
	  then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(strip $(EQUIV_CLOCKS)))]"; \
	  $(if $(word 2,$(EQUIV_CLOCKS)),echo "control_rule: off";) \
	  $(if $(EQUIV_CONSTANTS),echo "constants: {$(EQUIV_CONSTANTS)}";) \
	  echo "reset: {$(EQUIV_RESETS)}"; \
	  echo "reset_cycles: $(EQUIV_RESET_CYCLES)"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 || (tail -n 5 eqcheck.out; exit 1)
	grep -h 'Verdict' $(EQUIV_DIR)/eqcheck.out

# A layout whose clock gates stand in copies beside their registers
# (flow/clock_plan.tcl) is proved in two steps: its netlist with the copies
# folded back into their gates (scripts/merge_gate_copies.py) against the RTL,
# and the layout's netlist against the folded one, registers free and settled
# after four ticks, scan included. The check of the layout's netlist against
# the RTL in one step found no relation between the registers within its
# budget. A netlist without copies goes to equiv alone.
EQUIV_FOLD_DIR = $(EQUIV_DIR)_folded

.PHONY: equiv-layout equiv-folded
equiv-layout: $$(EQUIV_NETLIST)
	@if grep -q -E '_copy_[0-9]+ ' $(EQUIV_NETLIST); then \
	    $(MAKE) equiv-folded; \
	else \
	    $(MAKE) equiv; \
	fi

equiv-folded: $$(EQUIV_NETLIST)
	rm -rf $(EQUIV_FOLD_DIR)
	mkdir -p $(EQUIV_FOLD_DIR)/in
	python3 scripts/merge_gate_copies.py $(EQUIV_NETLIST) $(EQUIV_FOLD_DIR)/in/folded.v \
	    --report $(EQUIV_FOLD_DIR)/folded.rpt
	cp $(EQUIV_NETLIST) $(EQUIV_FOLD_DIR)/in/layout.v
	$(MAKE) equiv EQUIV_NETLIST=$(EQUIV_FOLD_DIR)/in/folded.v EQUIV_NAME=$(EQUIV_NAME)_folded_rtl
	{ echo "input_paths: [in/folded.v, in/layout.v]"; \
	  echo "verilog_design1_top: $(LEVEL)"; \
	  echo "verilog_design2_top: $(LEVEL)"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(shell cat $(SYNTH_DIR)/libraries.f) $(EQUIV_EXTRA_LIBS)))]"; \
	  echo "mode: settled"; \
	  echo "cloned_gates: allow"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(strip $(EQUIV_CLOCKS)))]"; \
	  $(if $(word 2,$(EQUIV_CLOCKS)),echo "control_rule: off";) \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQUIV_FOLD_DIR)/job.yaml
	cd $(EQUIV_FOLD_DIR) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 || (tail -n 5 eqcheck.out; exit 1)
	grep -h 'Verdict' $(EQUIV_FOLD_DIR)/eqcheck.out
