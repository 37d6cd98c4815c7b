BUILD   ?= build
TOP     ?= d2d_adapter
PYTHON  ?= python3
THREADS ?= 8

DESIGN_JSON ?= design.json
FLOW_OUT    := $(BUILD)/flow
FLOW_RTL     = $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
FLOW_ENV     = FLOW_OUT=$(abspath $(FLOW_OUT)) DESIGN_TOP=$(TOP)
STAMP        = $(PYTHON) flow/scripts/stamp.py

KIT_LIB    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS  := $(addprefix $(KIT_LIB)/asap7sc7p5t_,AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz \
                OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib) \
              $(KIT_LIB)/fakeregfile_128x64.lib

FUNC_SDC   := flow/constraints/func.sdc
SHIFT_SDC  := flow/constraints/scan_shift.sdc
KIT_SCRIPT := flow/scripts/kit.tcl flow/settings.tcl

.PHONY: synth floorplan place groute ci-flow flow-checks floorplan-check floorplan-check-case picture FORCE
FORCE:

# SYNTHESIS
$(FLOW_OUT)/synth/inputs.sha: FORCE
	@$(STAMP) $@ $(DESIGN_JSON) $(FLOW_RTL) tools/synth.tcl $(FUNC_SDC) setting:$(THREADS)

$(FLOW_OUT)/synth/$(TOP).v: $(FLOW_OUT)/synth/inputs.sha
	mkdir -p $(@D)
	printf '%s\n' $(FLOW_RTL) > $(@D)/files.txt
	$(SYNTH_RUN) $(TOP) $(@D)/files.txt $(FUNC_SDC) $(@D) $(THREADS) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E "cells|area|slack" $(@D)/synth.log | tail -6

synth: $(FLOW_OUT)/synth/$(TOP).v

# FLOORPLAN
FLOORPLAN_SCRIPTS := flow/scripts/floorplan.tcl flow/scripts/pins.py flow/scripts/layout_setup.tcl \
                     flow/scripts/macros.tcl flow/scripts/grid.tcl flow/scripts/scan_swap.tcl

$(FLOW_OUT)/floorplan.sha: $(FLOW_OUT)/synth/$(TOP).v FORCE
	@$(STAMP) $@ $(FLOW_OUT)/synth/$(TOP).v $(FUNC_SDC) $(KIT_SCRIPT) $(FLOORPLAN_SCRIPTS)

$(FLOW_OUT)/2_setup.odb: $(FLOW_OUT)/floorplan.sha $(FLOW_OUT)/synth/$(TOP).v
	mkdir -p $(FLOW_OUT)/reports $(FLOW_OUT)/logs
	$(FLOW_ENV) $(PNR_RUN) flow/scripts/floorplan.tcl > $(FLOW_OUT)/logs/1_floorplan.log 2>&1 \
	  || (tail -20 $(FLOW_OUT)/logs/1_floorplan.log; exit 1)
	grep '^FLOORPLAN' $(FLOW_OUT)/logs/1_floorplan.log | sort -u
	$(PYTHON) flow/scripts/pins.py flow/settings.tcl $(FLOW_OUT)/floorplan.json $(FLOW_OUT)/ports.txt $(FLOW_OUT)/pins.tcl
	$(FLOW_ENV) $(PNR_RUN) flow/scripts/layout_setup.tcl > $(FLOW_OUT)/logs/2_setup.log 2>&1 \
	  || (tail -20 $(FLOW_OUT)/logs/2_setup.log; exit 1)
	grep -E '^(MACRO|SCAN)' $(FLOW_OUT)/logs/2_setup.log

floorplan: $(FLOW_OUT)/2_setup.odb

# PLACEMENT
$(FLOW_OUT)/place.sha: $(FLOW_OUT)/2_setup.odb FORCE
	@$(STAMP) $@ $(FLOW_OUT)/2_setup.odb $(FUNC_SDC) $(KIT_SCRIPT) flow/scripts/place.tcl flow/scripts/scan_stitch.tcl

$(FLOW_OUT)/3_place.odb $(FLOW_OUT)/3_place.def $(FLOW_OUT)/3_place.v &: $(FLOW_OUT)/place.sha $(FLOW_OUT)/2_setup.odb
	$(FLOW_ENV) $(PNR_RUN) flow/scripts/place.tcl > $(FLOW_OUT)/logs/3_place.log 2>&1 \
	  || (tail -20 $(FLOW_OUT)/logs/3_place.log; exit 1)
	grep '^SCAN' $(FLOW_OUT)/logs/3_place.log
	head -3 $(FLOW_OUT)/reports/place_timing.rpt

place: $(FLOW_OUT)/3_place.odb

# GLOBAL ROUTE
$(FLOW_OUT)/groute.sha: $(FLOW_OUT)/3_place.odb FORCE
	@$(STAMP) $@ $(FLOW_OUT)/3_place.odb $(FUNC_SDC) $(KIT_SCRIPT) flow/scripts/groute.tcl

$(FLOW_OUT)/4_groute.odb: $(FLOW_OUT)/groute.sha $(FLOW_OUT)/3_place.odb
	$(FLOW_ENV) $(PNR_RUN) flow/scripts/groute.tcl > $(FLOW_OUT)/logs/4_groute.log 2>&1 \
	  || (tail -20 $(FLOW_OUT)/logs/4_groute.log; exit 1)
	sed -n '/Final congestion report/,/^Total/p' $(FLOW_OUT)/logs/4_groute.log
	head -3 $(FLOW_OUT)/reports/groute_timing.rpt

groute: $(FLOW_OUT)/4_groute.odb

# CHECKS
flow-checks: $(FLOW_OUT)/3_place.odb
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	  CHECK_DB=$(FLOW_OUT)/3_place.odb CHECK_SDC=$$sdc $(PNR_RUN) flow/checks/design_checks.tcl \
	    > $(FLOW_OUT)/logs/checks_$$(basename $$sdc .sdc).log 2>&1; status=$$?; \
	  grep -E '^CHECK' $(FLOW_OUT)/logs/checks_$$(basename $$sdc .sdc).log; \
	  grep -q '^CHECKS DONE 0 failures' $(FLOW_OUT)/logs/checks_$$(basename $$sdc .sdc).log && [ $$status -eq 0 ] || exit 1; \
	done

floorplan-check:
	$(PYTHON) flow/checks/floorplan_check.py $(FLOW_OUT)/3_place.def flow/settings.tcl $(FLOW_OUT)/floorplan.json

# The check must refuse a layout that breaks the targets.
floorplan-check-case: $(FLOW_OUT)/3_place.def
	mkdir -p $(FLOW_OUT)/cases
	$(PYTHON) tests/cases/floorplan_check/make_bad.py $(FLOW_OUT)/3_place.def flow/settings.tcl \
	  $(FLOW_OUT)/cases/bad.def $(FLOW_OUT)/cases/settings.tcl
	! $(PYTHON) flow/checks/floorplan_check.py $(FLOW_OUT)/cases/bad.def $(FLOW_OUT)/cases/settings.tcl \
	  $(FLOW_OUT)/floorplan.json

ci-flow: place flow-checks floorplan-check floorplan-check-case

# PICTURE
PICTURE ?= $(FLOW_OUT)/layout.png

picture: $(FLOW_OUT)/3_place.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_OUT)/3_place.def PICTURE_PNG=$(PICTURE) \
	  openroad -no_init -exit -threads $(THREADS) flow/scripts/picture.tcl > $(FLOW_OUT)/logs/picture.log 2>&1
	test -s $(PICTURE)

# CLOCK TREE
$(FLOW_OUT)/cts.sha: $(FLOW_OUT)/3_place.odb FORCE
	@$(STAMP) $@ $(FLOW_OUT)/3_place.odb $(FUNC_SDC) $(KIT_SCRIPT) flow/scripts/cts.tcl flow/scripts/scan_reorder.tcl flow/scripts/hold_repair.tcl

$(FLOW_OUT)/5_cts.odb: $(FLOW_OUT)/cts.sha $(FLOW_OUT)/3_place.odb
	$(FLOW_ENV) $(PNR_RUN) flow/scripts/cts.tcl > $(FLOW_OUT)/logs/5_cts.log 2>&1 \
	  || (tail -20 $(FLOW_OUT)/logs/5_cts.log; exit 1)
	grep -E '^MACRO CLOCK|CTS-0901' $(FLOW_OUT)/logs/5_cts.log
	head -4 $(FLOW_OUT)/reports/cts_timing.rpt

cts: $(FLOW_OUT)/5_cts.odb

# ROUTING
$(FLOW_OUT)/route_global.sha: $(FLOW_OUT)/5_cts.odb FORCE
	@$(STAMP) $@ $(FLOW_OUT)/5_cts.odb $(FUNC_SDC) $(KIT_SCRIPT) flow/scripts/route_global.tcl

$(FLOW_OUT)/6_groute.odb: $(FLOW_OUT)/route_global.sha $(FLOW_OUT)/5_cts.odb
	$(FLOW_ENV) $(PNR_RUN) flow/scripts/route_global.tcl > $(FLOW_OUT)/logs/6_groute.log 2>&1 \
	  || (tail -20 $(FLOW_OUT)/logs/6_groute.log; exit 1)
	sed -n '/Final congestion report/,/^Total/p' $(FLOW_OUT)/logs/6_groute.log | tail -1
	$(PYTHON) flow/checks/route_overflow.py $(FLOW_OUT)/logs/6_groute.log \
	  || { mv $@ $(FLOW_OUT)/6_groute_overflow.odb; exit 1; }

$(FLOW_OUT)/route_detail.sha: $(FLOW_OUT)/6_groute.odb FORCE
	@$(STAMP) $@ $(FLOW_OUT)/6_groute.odb $(FUNC_SDC) $(KIT_SCRIPT) flow/scripts/route_detail.tcl

$(FLOW_OUT)/7_route.odb: $(FLOW_OUT)/route_detail.sha $(FLOW_OUT)/6_groute.odb
	$(FLOW_ENV) $(PNR_RUN) flow/scripts/route_detail.tcl > $(FLOW_OUT)/logs/7_route.log 2>&1 \
	  || (tail -20 $(FLOW_OUT)/logs/7_route.log; exit 1)
	grep -E 'DRT-0199' $(FLOW_OUT)/logs/7_route.log | tail -1 | grep -q 'violations = 0\.$$' \
	  || { echo "ROUTE FAIL the detailed route leaves violations"; mv $@ $(FLOW_OUT)/7_route_violations.odb; exit 1; }

$(FLOW_OUT)/7_route.spef: $(FLOW_OUT)/7_route.odb flow/scripts/extract.tcl
	FLOW_STAGE=7_route $(FLOW_ENV) $(PNR_RUN) flow/scripts/extract.tcl > $(FLOW_OUT)/logs/7_extract.log 2>&1 \
	  || (tail -20 $(FLOW_OUT)/logs/7_extract.log; exit 1)
	head -4 $(FLOW_OUT)/reports/7_route_timing.rpt

route: $(FLOW_OUT)/7_route.spef

# ECO
$(FLOW_OUT)/eco.sha: $(FLOW_OUT)/7_route.spef FORCE
	@$(STAMP) $@ $(FLOW_OUT)/7_route.odb $(FLOW_OUT)/7_route.spef $(FUNC_SDC) $(KIT_SCRIPT) flow/scripts/eco.tcl flow/scripts/hold_repair.tcl

$(FLOW_OUT)/7_eco.odb: $(FLOW_OUT)/eco.sha $(FLOW_OUT)/7_route.spef
	$(FLOW_ENV) $(PNR_RUN) flow/scripts/eco.tcl > $(FLOW_OUT)/logs/7_eco.log 2>&1 \
	  || (tail -20 $(FLOW_OUT)/logs/7_eco.log; exit 1)
	grep '^ECO' $(FLOW_OUT)/logs/7_eco.log
	! grep -E 'DRT-0199' $(FLOW_OUT)/logs/7_eco.log | tail -1 | grep -qv 'violations = 0\.$$' \
	  || { echo "ECO FAIL the routing of the ECO leaves violations"; mv $@ $(FLOW_OUT)/7_eco_violations.odb; exit 1; }

$(FLOW_OUT)/7_eco.spef: $(FLOW_OUT)/7_eco.odb flow/scripts/extract.tcl
	FLOW_STAGE=7_eco $(FLOW_ENV) $(PNR_RUN) flow/scripts/extract.tcl > $(FLOW_OUT)/logs/7_eco_extract.log 2>&1 \
	  || (tail -20 $(FLOW_OUT)/logs/7_eco_extract.log; exit 1)
	head -4 $(FLOW_OUT)/reports/7_eco_timing.rpt

# The last ECO swaps cells to SLVT on the routed database, which moves no wire.
$(FLOW_OUT)/vt.sha: $(FLOW_OUT)/7_eco.spef FORCE
	@$(STAMP) $@ $(FLOW_OUT)/7_eco.odb $(FLOW_OUT)/7_eco.spef $(FUNC_SDC) $(KIT_SCRIPT) flow/scripts/eco_vt.tcl

$(FLOW_OUT)/7_vt.odb $(FLOW_OUT)/7_vt.def $(FLOW_OUT)/split_nets.txt &: $(FLOW_OUT)/vt.sha $(FLOW_OUT)/7_eco.spef
	$(FLOW_ENV) $(PNR_RUN) flow/scripts/eco_vt.tcl > $(FLOW_OUT)/logs/7_vt.log 2>&1 \
	  || (tail -20 $(FLOW_OUT)/logs/7_vt.log; exit 1)
	grep '^VT' $(FLOW_OUT)/logs/7_vt.log

# Nets still over the slew limit get a buffer halfway along their routes.
$(FLOW_OUT)/split.sha: $(FLOW_OUT)/7_vt.odb FORCE
	@$(STAMP) $@ $(FLOW_OUT)/7_vt.odb $(FLOW_OUT)/split_nets.txt $(KIT_SCRIPT) flow/scripts/midpoints.py \
	  flow/scripts/eco_split.tcl

$(FLOW_OUT)/7_split.odb: $(FLOW_OUT)/split.sha $(FLOW_OUT)/7_vt.odb
	$(PYTHON) flow/scripts/midpoints.py $(FLOW_OUT)/7_vt.def $(FLOW_OUT)/split_nets.txt $(FLOW_OUT)/split_points.txt
	$(FLOW_ENV) $(PNR_RUN) flow/scripts/eco_split.tcl > $(FLOW_OUT)/logs/7_split.log 2>&1 \
	  || (tail -20 $(FLOW_OUT)/logs/7_split.log; exit 1)
	grep '^SPLIT' $(FLOW_OUT)/logs/7_split.log
	! grep -E 'DRT-0199' $(FLOW_OUT)/logs/7_split.log | tail -1 | grep -qv 'violations = 0\.$$' \
	  || { echo "SPLIT FAIL the routing of the split nets leaves violations"; mv $@ $(FLOW_OUT)/7_split_violations.odb; exit 1; }

eco: $(FLOW_OUT)/7_split.odb

# FINAL
FINAL_DIR   := $(FLOW_OUT)/final
KLAYOUT_PY  ?= $(or $(PYTHON_EXE),python3)
KIT_DIR     := $(FLOW_HOME)/platforms/asap7

$(FLOW_OUT)/final.sha: $(FLOW_OUT)/7_split.odb FORCE
	@$(STAMP) $@ $(FLOW_OUT)/7_split.odb $(KIT_SCRIPT) flow/scripts/final.tcl

$(FLOW_OUT)/8_final.odb $(FLOW_OUT)/8_final.def $(FLOW_OUT)/8_final.v &: $(FLOW_OUT)/final.sha $(FLOW_OUT)/7_split.odb
	$(FLOW_ENV) $(PNR_RUN) flow/scripts/final.tcl > $(FLOW_OUT)/logs/8_final.log 2>&1 \
	  || (tail -20 $(FLOW_OUT)/logs/8_final.log; exit 1)

$(FLOW_OUT)/8_final.spef: $(FLOW_OUT)/8_final.odb flow/scripts/extract.tcl
	FLOW_STAGE=8_final $(FLOW_ENV) $(PNR_RUN) flow/scripts/extract.tcl > $(FLOW_OUT)/logs/8_extract.log 2>&1 \
	  || (tail -20 $(FLOW_OUT)/logs/8_extract.log; exit 1)
	head -4 $(FLOW_OUT)/reports/8_final_timing.rpt

$(FINAL_DIR)/$(TOP).def: $(FLOW_OUT)/8_final.def
	mkdir -p $(@D)
	cp $< $@

# The macros have no layout and stay empty cells in the stream.
GDS_STREAM = $(KLAYOUT_PY) flow/scripts/gds.py --tech $(KIT_DIR)/KLayout/asap7.lyt \
  --lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef --lef $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  --lef $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef --lef $(KIT_DIR)/lef/fakeregfile_128x64.lef \
  --gds $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds --gds $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
  --allow-empty '^fake'

$(FINAL_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).def flow/scripts/gds.py
	$(GDS_STREAM) $< $@

final: $(FINAL_DIR)/$(TOP).gds $(FLOW_OUT)/8_final.spef

# HAND-OFF VIEWS
# Each corner's SPEF and model come from sessions of their own. The router's extraction carries about 15% more
# capacitance than sign-off's, so the views' parasitics are extracted by OpenROAD from the final DEF, as sign-off
# does. The LEF is written with the slow corner.
VIEWS := $(FLOW_OUT)/views

$(VIEWS)/$(TOP)_%.spef: $(FINAL_DIR)/$(TOP).def flow/scripts/views_extract.tcl
	mkdir -p $(VIEWS)
	VIEW_CORNER=$* VIEW_DEF=$< $(FLOW_ENV) openroad -no_init -exit -threads $(THREADS) flow/scripts/views_extract.tcl \
	  > $(FLOW_OUT)/logs/views_extract_$*.log 2>&1 || { tail -20 $(FLOW_OUT)/logs/views_extract_$*.log; exit 1; }

$(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP).lef &: $(VIEWS)/$(TOP)_slow.spef flow/scripts/views.tcl $(FUNC_SDC)
	VIEW_CORNER=slow $(FLOW_ENV) $(PNR_RUN) flow/scripts/views.tcl > $(FLOW_OUT)/logs/views_slow.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/logs/views_slow.log; exit 1; }

$(VIEWS)/$(TOP)_fast.lib: $(VIEWS)/$(TOP)_fast.spef flow/scripts/views.tcl $(FUNC_SDC)
	VIEW_CORNER=fast $(FLOW_ENV) $(PNR_RUN) flow/scripts/views.tcl > $(FLOW_OUT)/logs/views_fast.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/logs/views_fast.log; exit 1; }

$(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_scan_shift.sdc &: $(FLOW_OUT)/8_final.odb flow/scripts/views.tcl $(FUNC_SDC) $(SHIFT_SDC)
	mkdir -p $(VIEWS)
	for mode in func scan_shift; do \
	  VIEW_CORNER=slow VIEW_MODE=$$mode $(FLOW_ENV) $(PNR_RUN) flow/scripts/views.tcl > $(FLOW_OUT)/logs/views_$$mode.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/logs/views_$$mode.log; exit 1; }; \
	done

$(VIEWS)/$(TOP).v: $(FLOW_OUT)/8_final.v
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP).gds: $(FINAL_DIR)/$(TOP).gds
	mkdir -p $(VIEWS)
	cp $< $@

# The clock report reads the views' parasitics, which serve both corners since the kit has one set of RC rules.
define clock_report
	mkdir -p $(VIEWS)
	CHECK_DB=$(FLOW_OUT)/8_final.odb CHECK_SDC=$(FUNC_SDC) CHECK_SPEF=$(VIEWS)/$(TOP)_slow.spef CHECK_REPORT=$(VIEWS)/clock_report.txt \
	  $(PNR_RUN) flow/checks/clock_report.tcl > $(FLOW_OUT)/logs/clock_report.log 2>&1 \
	  || { grep '^CLOCK' $(FLOW_OUT)/logs/clock_report.log; tail -5 $(FLOW_OUT)/logs/clock_report.log; exit 1; }
	grep '^CLOCK' $(FLOW_OUT)/logs/clock_report.log
endef

$(VIEWS)/clock_report.txt: $(VIEWS)/$(TOP)_slow.spef flow/checks/clock_report.tcl
	$(clock_report)

VIEW_FILES := $(addprefix $(VIEWS)/$(TOP),.gds .lef _slow.lib _fast.lib .v _slow.spef _fast.spef _func.sdc _scan_shift.sdc) \
              $(VIEWS)/clock_report.txt

views: $(VIEW_FILES)

.PHONY: cts route eco final views

# TREE AND CELL CHECKS
# The checks build nothing: each reads what the flow has built, and fails if it is missing.
CELL_LEFS := $(addprefix --lef $(KIT_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
               asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)
CHECK_DEF ?= $(FLOW_OUT)/8_final.def
SETTING    = $(shell sed -n 's/^set $(1) //p' flow/settings.tcl)

hold-share:
	cd flow/checks && $(PYTHON) hold_share.py $(CELL_LEFS) --limit $(call SETTING,hold_share_max) $(abspath $(CHECK_DEF))

slvt-share:
	cd flow/checks && $(PYTHON) vt_share.py --limit $(call SETTING,slvt_share_max) $(abspath $(CHECK_DEF))

utilization-check:
	cd flow/checks && $(PYTHON) utilization.py $(CELL_LEFS) --limit $(call SETTING,utilization_max) $(abspath $(CHECK_DEF))

cell-checks: hold-share slvt-share utilization-check

clock-check:
	$(clock_report)

# Each check must refuse a layout that breaks its target.
CASES := $(FLOW_OUT)/cases

check-cases: $(FLOW_OUT)/5_cts.odb $(CHECK_DEF)
	mkdir -p $(CASES)
	CASE_DB=$(FLOW_OUT)/5_cts.odb CASE_OUT=$(CASES)/late_macro.odb $(PNR_RUN) tests/cases/clock_report/late_macro.tcl \
	  > $(CASES)/late_macro.log 2>&1
	! CHECK_DB=$(CASES)/late_macro.odb CHECK_SDC=$(FUNC_SDC) CHECK_REPORT=$(CASES)/clock_report.txt \
	  $(PNR_RUN) flow/checks/clock_report.tcl > $(CASES)/clock_report.log 2>&1
	grep '^CLOCK FAIL' $(CASES)/clock_report.log
	$(PYTHON) tests/cases/cell_shares/make_bad.py $(CHECK_DEF) $(CASES)
	cd flow/checks && ! $(PYTHON) hold_share.py $(CELL_LEFS) --limit $(call SETTING,hold_share_max) $(abspath $(CASES))/hold.def
	cd flow/checks && ! $(PYTHON) vt_share.py --limit $(call SETTING,slvt_share_max) $(abspath $(CASES))/slvt.def
	cd flow/checks && ! $(PYTHON) utilization.py $(CELL_LEFS) --limit $(call SETTING,utilization_max) \
	  $(abspath $(CASES))/utilization.def

.PHONY: hold-share slvt-share utilization-check cell-checks clock-check check-cases

# VIEW CHECK
# The hand-off views are held to the routed database that they were written from. VIEW_CHECK_FLOW points the check
# at another build's flow folder, VIEW_CHECK_VIEWS at another copy of its views.
VIEW_CHECK_FLOW  ?= $(FLOW_OUT)
VIEW_CHECK_VIEWS ?= $(VIEW_CHECK_FLOW)/views
VIEW_CHECK_OUT   ?= $(BUILD)/checks/view_check

view-check:
	rm -rf $(VIEW_CHECK_OUT) && mkdir -p $(VIEW_CHECK_OUT)
	for corner in slow fast; do \
	  VIEW_CORNER=$$corner CHECK_DB=$(VIEW_CHECK_FLOW)/8_final.odb CHECK_VIEWS=$(VIEW_CHECK_VIEWS) \
	    CHECK_OUT=$(VIEW_CHECK_OUT)/routed_$$corner.txt $(PNR_RUN) flow/checks/view_check.tcl \
	    > $(VIEW_CHECK_OUT)/routed_$$corner.log 2>&1 || tail -3 $(VIEW_CHECK_OUT)/routed_$$corner.log; \
	done
	$(PYTHON) flow/checks/view_check.py --views $(VIEW_CHECK_VIEWS) --def $(VIEW_CHECK_FLOW)/final/$(TOP).def \
	  --routed $(VIEW_CHECK_OUT) > $(VIEW_CHECK_OUT)/view_check.txt; status=$$?; \
	  cat $(VIEW_CHECK_OUT)/view_check.txt; exit $$status

# The check must refuse views with one raised setup arc and one pin on the wrong edge.
VIEW_CASE := $(BUILD)/checks/view_check_case

view-check-case:
	rm -rf $(VIEW_CASE) && mkdir -p $(VIEW_CASE)
	$(PYTHON) tests/cases/view_check/make_bad.py $(VIEW_CHECK_VIEWS) $(VIEW_CASE)/views $(VIEW_CASE)/expected.txt
	if $(MAKE) --no-print-directory view-check VIEW_CHECK_FLOW=$(VIEW_CHECK_FLOW) VIEW_CHECK_VIEWS=$(VIEW_CASE)/views \
	     VIEW_CHECK_OUT=$(VIEW_CASE)/check > $(VIEW_CASE)/check.log 2>&1; then \
	  echo "CASE the view check passed damaged views"; exit 1; fi
	grep -E '^VIEW (TIMING .* FAIL$$|FAIL|CHECK)' $(VIEW_CASE)/check.log
	while read -r pattern; do \
	  grep -Eq "$$pattern" $(VIEW_CASE)/check.log || { echo "CASE no line matches $$pattern"; exit 1; }; \
	done < $(VIEW_CASE)/expected.txt

.PHONY: view-check view-check-case

# SIGN-OFF
# The flow's and the checks' folders are emptied first, so the build goes to GDS from the sources alone: release
# 1.0 with its own ECO stages, then ECO 1.2 on the routed release database and ECO 1.3 on ECO 1.2's. The two configurations are signed off
# one after the other: one sign-off with 8 cores took up to 30.7 GB of the machine's 47 GB, and two side by side
# ran out of memory (run 21). The sign-off command and every own check then run even after one of them fails, and
# the summary gives the verdict of each. The scan check reads the final netlist. signoff-release and signoff-eco3
# are the two parts, for a run that is split: the first from a clean checkout, the second on its database.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, for the record check of later runs.
SIGNOFF_OUT        := $(BUILD)/signoff/$(TOP)
SIGNOFF_ARGS       ?=
SIGNOFF_STATUS     := $(BUILD)/signoff/$(TOP)_steps
ECO_SIGNOFF_OUT    := $(BUILD)/signoff/$(TOP)_eco3
ECO_SIGNOFF_STATUS := $(BUILD)/signoff/$(TOP)_eco3_steps
ECO_SIGNOFF_ARGS   ?= $(SIGNOFF_ARGS)
OWN_CHECKS         := scan-shift reset-x clock-check hold-share slvt-share utilization-check view-check
ECO_CHECK_VARS      = FLOW_OUT=$(ECO_FLOW) CHECKS_OUT=$(ECO_DIR)/checks VIEW_CHECK_OUT=$(ECO_DIR)/checks/view_check \
                      SCAN_NETLIST=$(ECO_FLOW)/8_final.v RESET_NETLIST=$(ECO_FLOW)/synth/$(TOP).v

signoff:
	rm -rf $(BUILD)/eco2 $(ECO_DIR) $(ECO_SIGNOFF_OUT) $(ECO_SIGNOFF_STATUS)
	status=0; \
	$(MAKE) --no-print-directory signoff-release || status=1; \
	if [ "$$(cat $(SIGNOFF_STATUS)/flow.exit)" = 0 ]; then \
	  $(MAKE) --no-print-directory signoff-eco3 || status=1; \
	else echo "ECO 1.3 was not built: the release flow failed"; status=1; fi; \
	exit $$status

# The release configuration alone, from a clean checkout.
signoff-release:
	rm -rf $(FLOW_OUT) $(BUILD)/checks $(SIGNOFF_OUT) $(SIGNOFF_STATUS)
	mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory final views > $(SIGNOFF_STATUS)/flow.log 2>&1; echo $$? > $(SIGNOFF_STATUS)/flow.exit
	if [ "$$(cat $(SIGNOFF_STATUS)/flow.exit)" = 0 ]; then \
	  $(SIGNOFF) -j $(SIGNOFF_J) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(SIGNOFF_STATUS)/signoff.log 2>&1; \
	  echo $$? > $(SIGNOFF_STATUS)/signoff.exit; \
	  for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check SCAN_NETLIST=$(FLOW_OUT)/8_final.v > $(SIGNOFF_STATUS)/$$check.log 2>&1; \
	    echo $$? > $(SIGNOFF_STATUS)/$$check.exit; \
	  done; \
	else tail -20 $(SIGNOFF_STATUS)/flow.log; fi
	$(PYTHON) flow/checks/signoff_summary.py --status $(SIGNOFF_STATUS) --report $(SIGNOFF_OUT)/report.json \
	  --pending signoff/pending --name $(TOP) $(OWN_CHECKS)

# ECO 1.3 alone, on a release database that is already built. ECO 1.2 under it is built first where it is not.
signoff-eco3:
	rm -rf $(ECO_DIR) $(ECO_SIGNOFF_OUT) $(ECO_SIGNOFF_STATUS)
	mkdir -p $(ECO_SIGNOFF_STATUS)
	$(MAKE) --no-print-directory eco-synth eco eco-views > $(ECO_SIGNOFF_STATUS)/flow.log 2>&1; \
	  echo $$? > $(ECO_SIGNOFF_STATUS)/flow.exit
	if [ "$$(cat $(ECO_SIGNOFF_STATUS)/flow.exit)" = 0 ]; then \
	  $(ECO_SIGNOFF) -j $(SIGNOFF_J) --out $(ECO_SIGNOFF_OUT) $(ECO_SIGNOFF_ARGS) > $(ECO_SIGNOFF_STATUS)/signoff.log 2>&1; \
	  echo $$? > $(ECO_SIGNOFF_STATUS)/signoff.exit; \
	  for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) > $(ECO_SIGNOFF_STATUS)/$$check.log 2>&1; \
	    echo $$? > $(ECO_SIGNOFF_STATUS)/$$check.exit; \
	  done; \
	else tail -20 $(ECO_SIGNOFF_STATUS)/flow.log; fi
	$(PYTHON) flow/checks/signoff_summary.py --status $(ECO_SIGNOFF_STATUS) --report $(ECO_SIGNOFF_OUT)/report.json \
	  --pending signoff/pending --name $(TOP)_eco3 $(OWN_CHECKS)

.PHONY: signoff signoff-release signoff-eco3

# CONGESTION PICTURE
CONGESTION_DEF ?= $(FLOW_OUT)/5_cts.def

congestion-picture: $(CONGESTION_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CONGESTION_DEF) PICTURE_PNG=$(FLOW_OUT)/congestion.png \
	  PICTURE_REPORT=$(FLOW_OUT)/reports/picture_congestion.rpt \
	  openroad -no_init -exit -threads $(THREADS) flow/scripts/congestion_picture.tcl > $(FLOW_OUT)/logs/congestion_picture.log 2>&1
	test -s $(FLOW_OUT)/congestion.png

# COMMITTED VIEWS
# The abstract and the timing models are kept in views/ as make views wrote them; the sign-off command's rebuilt
# check proves them equal to each new build.
committed-views: $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP)_fast.lib
	mkdir -p views
	cp $^ views/

.PHONY: committed-views
