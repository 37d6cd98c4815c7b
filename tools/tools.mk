SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
SIM_TOOL   := poppy
EQUIV_TOOL := eqcheck

THREADS ?= 8

# The tools come with the machine; a missing one stops the build before any step.
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
	  command -v $$tool >/dev/null 2>&1 || { echo "missing tool: $$tool"; exit 1; }; \
	done

# SYNTHESIS
SYNTH_RUN = $(SYNTH_TOOL) --run-record $(FLOW_OUT)/synth/run.json tools/synth.tcl

# PLACE AND ROUTE
PNR_RUN = $(PNR_TOOL) -exit -no_init -threads $(THREADS)

# EQUIVALENCE
EQUIV_DIR := $(BUILD)/flow/equiv

.PHONY: equiv
equiv: $(BUILD)/flow/3_place.v
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out --remove-port scan_sb_out \
	  --threads $(THREADS) -o $(EQUIV_DIR)/in/ref.v $(FLOW_RTL)
	$(PYTHON) tools/eqcheck_job.py $(EQUIV_DIR) $(BUILD)/flow/3_place.v $(BUILD)/flow/synth/stages $(TOP) $(SLOW_LIBS)
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml

# NETLIST SIMULATION
# Both runs start from X with the kit's cell models and no timing. A run passes only with its PASS line and exit 0,
# so one that stops early fails.
SIM_RUN     = $(SIM_TOOL) sim -nospecify --threads 4
KIT_MODELS  = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODEL = $(abspath tb/models/fakeregfile_128x64.sv)
CHECKS_OUT  = $(BUILD)/checks

# $(1) netlist, $(2) folder
define scan_shift
	rm -rf $(2) && mkdir -p $(2)
	$(PYTHON) flow/checks/scan_chains.py $(1) --chains $(call SETTING,scan_link_chains) \
	  --json $(2)/chains.json --header $(2)/scan_ports.svh
	$(PYTHON) flow/checks/kit_models.py $(1) --models $(KIT_MODELS) --out $(2)/cells.v
	cd $(2) && $(SIM_RUN) --top scan_shift_tb -I. cells.v $(MACRO_MODEL) $(abspath $(1)) \
	  $(abspath flow/checks/scan_shift_tb.sv) > sim.log 2>&1; echo "exit $$?" >> sim.log
	grep -E '^SCAN (FAULT|SHIFT)' $(2)/sim.log || true
	grep -q '^SCAN SHIFT PASS' $(2)/sim.log && grep -qx 'exit 0' $(2)/sim.log || { tail -20 $(2)/sim.log; exit 1; }
endef

define reset_x
	rm -rf $(2) && mkdir -p $(2)
	$(PYTHON) flow/checks/reset_outputs.py $(1) --header $(2)/reset_ports.svh
	$(PYTHON) flow/checks/kit_models.py $(1) --models $(KIT_MODELS) --out $(2)/cells.v
	cd $(2) && $(SIM_RUN) --top reset_x_tb -I. cells.v $(MACRO_MODEL) $(abspath $(1)) \
	  $(abspath flow/checks/reset_x_tb.sv) > sim.log 2>&1; echo "exit $$?" >> sim.log
	grep -E '^RESET X' $(2)/sim.log || true
	grep -q '^RESET X PASS' $(2)/sim.log && grep -qx 'exit 0' $(2)/sim.log || { tail -20 $(2)/sim.log; exit 1; }
endef

SCAN_NETLIST  ?= $(BUILD)/flow/3_place.v
RESET_NETLIST ?= $(BUILD)/flow/synth/$(TOP).v

# The checks build nothing: each reads the netlist that the flow has written, and fails if it is missing.
.PHONY: scan-shift reset-x sim-cases
scan-shift:
	$(call scan_shift,$(SCAN_NETLIST),$(CHECKS_OUT)/scan_shift)

reset-x:
	$(call reset_x,$(RESET_NETLIST),$(CHECKS_OUT)/reset_x)

# Each check must refuse a netlist with a broken chain or a control register without reset.
SIM_CASES = $(CHECKS_OUT)/cases

sim-cases: scan-shift reset-x
	rm -rf $(SIM_CASES) && mkdir -p $(SIM_CASES)
	$(PYTHON) tests/cases/scan_shift/make_bad.py $(SCAN_NETLIST) $(CHECKS_OUT)/scan_shift/chains.json $(SIM_CASES)
	for case in cut swap enable; do \
	  if $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(SIM_CASES)/$$case.v \
	       CHECKS_OUT=$(SIM_CASES)/$$case > $(SIM_CASES)/$$case.log 2>&1; then \
	    echo "CASE $$case: the scan check passed a broken netlist"; exit 1; fi; \
	  grep -E '^SCAN (FAULT|FAIL|SHIFT FAIL)' $(SIM_CASES)/$$case.log | head -3; \
	done
	$(PYTHON) tests/cases/reset_x/make_bad.py $(RESET_NETLIST) $(SIM_CASES)/reset.v
	if $(MAKE) --no-print-directory reset-x RESET_NETLIST=$(SIM_CASES)/reset.v CHECKS_OUT=$(SIM_CASES)/reset \
	     > $(SIM_CASES)/reset.log 2>&1; then echo "CASE reset: the reset check passed a lost reset"; exit 1; fi
	grep -E '^RESET X (FAIL|after|in)' $(SIM_CASES)/reset.log | head -3
