# FAULT PLANTS
# Each target damages one built file in place. The sign-off command's fault runs call them on a copy of the
# project and its build, then run the check that must refuse the damage.
PLANT := $(BUILD)/cases/plant

.PHONY: plant-scan-enable plant-reset-lost plant-late-macro plant-hold-cells plant-slvt-cells plant-utilization \
        plant-floorplan plant-view-arc

# One flop keeps its place in the chain but has its scan enable tied low, which only the shift simulation sees.
plant-scan-enable:
	rm -rf $(PLANT) && mkdir -p $(PLANT)
	$(PYTHON) flow/checks/scan_chains.py $(FLOW_OUT)/8_final.v --chains $(call SETTING,scan_link_chains) \
	  --json $(PLANT)/chains.json --header $(PLANT)/scan_ports.svh
	$(PYTHON) tests/cases/scan_shift/make_bad.py $(FLOW_OUT)/8_final.v $(PLANT)/chains.json $(PLANT)
	cp $(PLANT)/enable.v $(FLOW_OUT)/8_final.v

# The register behind fdi0_pl_valid loses its reset.
plant-reset-lost:
	$(PYTHON) tests/cases/reset_x/make_bad.py $(FLOW_OUT)/synth/$(TOP).v $(FLOW_OUT)/synth/$(TOP).v

# Six buffers ahead of one macro's write clock.
plant-late-macro:
	CASE_DB=$(FLOW_OUT)/8_final.odb CASE_OUT=$(FLOW_OUT)/8_final.odb $(PNR_RUN) tests/cases/clock_report/late_macro.tcl

# Every buffer and inverter named as a hold cell.
plant-hold-cells:
	rm -rf $(PLANT) && mkdir -p $(PLANT)
	$(PYTHON) tests/cases/cell_shares/make_bad.py $(FLOW_OUT)/8_final.def $(PLANT)
	cp $(PLANT)/hold.def $(FLOW_OUT)/8_final.def

# A third of the logic cells in SLVT.
plant-slvt-cells:
	rm -rf $(PLANT) && mkdir -p $(PLANT)
	$(PYTHON) tests/cases/cell_shares/make_bad.py $(FLOW_OUT)/8_final.def $(PLANT)
	cp $(PLANT)/slvt.def $(FLOW_OUT)/8_final.def

# Rows of half their length.
plant-utilization:
	rm -rf $(PLANT) && mkdir -p $(PLANT)
	$(PYTHON) tests/cases/cell_shares/make_bad.py $(FLOW_OUT)/8_final.def $(PLANT)
	cp $(PLANT)/utilization.def $(FLOW_OUT)/8_final.def

# A macro turned away from its channel, a receive pin under the transmit region and a cut scan output.
plant-floorplan:
	rm -rf $(PLANT) && mkdir -p $(PLANT)
	$(PYTHON) tests/cases/floorplan_check/make_bad.py $(FLOW_OUT)/3_place.def flow/settings.tcl $(PLANT)/bad.def \
	  $(PLANT)/settings.tcl
	cp $(PLANT)/bad.def $(FLOW_OUT)/3_place.def

# One setup arc of the worst receive pin 20 ps high in the slow model, and one transmit pin on the north edge of the
# abstract.
plant-view-arc:
	rm -rf $(PLANT) && mkdir -p $(PLANT)
	$(PYTHON) tests/cases/view_check/make_bad.py $(VIEWS) $(PLANT)/views $(PLANT)/view_expected.txt
	cp $(PLANT)/views/$(TOP)_slow.lib $(PLANT)/views/$(TOP).lef $(VIEWS)/
