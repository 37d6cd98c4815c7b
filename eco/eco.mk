# ECOS
# The released RTL and bench stay as they are. Each ECO is a set of patches, applied in order to a copy whose own
# design description points into it, and a stage on the routed database before it. ECO 1.2 (ECO 1.1's receive
# change and four fixes) starts from release 1.0, and ECO 1.3 (the transmit fix) from ECO 1.2, whose cones it
# keeps as they were signed off. ECO names the one to build.
ECO ?= eco3

ifeq ($(ECO),eco2)
ECO_BASE    := $(FLOW_OUT)
ECO_PATCHES ?= eco/rtl.patch eco/tb.patch eco/rtl2.patch eco/tb2.patch
else
ECO_BASE    := $(BUILD)/eco2/flow
ECO_PATCHES ?= eco/rtl.patch eco/tb.patch eco/rtl2.patch eco/tb2.patch eco/rtl3.patch eco/tb3.patch
endif

ECO_DIR  := $(BUILD)/$(ECO)
ECO_SRC  := $(ECO_DIR)/src
ECO_FLOW := $(ECO_DIR)/flow

.PHONY: eco-copy eco-synth

eco-copy:
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	$(PYTHON) eco/copy_design.py design.json $(ECO_SRC) $(ECO_SRC)/design.json

# The patched copy is synthesized as the release was, into a folder of its own.
ECO_SYNTH := $(ECO_DIR)/synth/$(TOP).v

eco-synth: eco-copy
	$(MAKE) --no-print-directory synth FLOW_OUT=$(ECO_DIR) DESIGN_JSON=$(ECO_SRC)/design.json

# CHANGED CONE
# The registers whose next state the patches change are found by simulating both netlists. Their fan-in cones are
# copied from the new synthesis into the routed database before the ECO, and into a copy of its synthesized
# netlist, which is the ECO's synthesized netlist: structurally the one before, so that equivalence checks it
# register by register against the layout. The gates that only the old cones used are removed from both.
ECO_START := $(ECO_BASE)/8_final.odb
ECO_LIBS  := $(SLOW_LIBS) $(subst _LVT_,_SLVT_,$(filter %_LVT_SS_nldm_211120.lib.gz %_LVT_SS_nldm_220122.lib.gz %_LVT_SS_nldm_220123.lib,$(SLOW_LIBS)))
ECO_ENV   := ECO_START=$(abspath $(ECO_START)) ECO_OUT=$(abspath $(ECO_FLOW))
ECO_FLOW_ENV := FLOW_OUT=$(abspath $(ECO_FLOW)) DESIGN_TOP=$(TOP)

# ECO 1.2's patches change retry_rx, retry_tx, the receive output registers, the sideband manager and the registers
# block, whose registers are proved unchanged or taken as changed. A register elsewhere could change only through
# their outputs, and simulation and the equivalence check cover those. The second gap of a beat needs a register
# that the release lacks, by the sequence check that feeds it, and a second one at the registers block 265 um away,
# which the count reads. Each takes the clock, scan enable and chain place of a register beside it: the Nak request
# and the count's lowest bit. With one register at either end, the input or the count missed setup by 197 ps or
# 429 ps (run 23). ECO 1.3 changes the transmit output registers and needs no new register.
ifeq ($(ECO),eco2)
ECO_SCOPES := u_rx.u_retry. u_rx.u_egress u_tx.u_retry. u_sb. u_cfg.
ECO_BESIDE := u_rx.u_retry.rx_second_gap$$_DFF_P_=u_rx.u_retry.rx_nak_req$$_DFF_P_ \
              u_cfg.second_gap$$_DFF_P_=u_cfg.proto_error_count[0]$$_DFF_P_
else
ECO_SCOPES := u_tx.u_egress.
ECO_BESIDE :=
endif
ECO_CONE   := $(addprefix --scope ,$(ECO_SCOPES)) $(foreach pair,$(ECO_BESIDE),--beside '$(pair)') --prefix $(ECO)

$(ECO_FLOW)/cone.tcl: $(ECO_SYNTH) $(ECO_BASE)/8_final.v $(ECO_BASE)/8_final.def eco/cone.py
	mkdir -p $(@D)
	$(PYTHON) eco/cone.py $< --database $(ECO_BASE)/8_final.v --def $(ECO_BASE)/8_final.def $(ECO_CONE) \
	  $(addprefix --liberty ,$(ECO_LIBS)) --work $(ECO_FLOW)/proofs --tcl $@ --report $(ECO_FLOW)/cone.rpt

$(ECO_FLOW)/synth/$(TOP).v: $(ECO_SYNTH) $(ECO_BASE)/synth/$(TOP).v eco/cone.py
	mkdir -p $(@D)
	$(PYTHON) eco/cone.py $< --database $(ECO_BASE)/synth/$(TOP).v $(ECO_CONE) $(addprefix --liberty ,$(ECO_LIBS)) \
	  --work $(ECO_FLOW)/synth/proofs --verilog $@ --report $(ECO_FLOW)/synth/cone.rpt

$(ECO_FLOW)/8_cone.odb: $(ECO_FLOW)/cone.tcl $(ECO_START) eco/eco_cone.tcl eco/eco_steps.tcl
	mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	$(ECO_ENV) $(PNR_RUN) eco/eco_cone.tcl > $(ECO_FLOW)/logs/8_cone.log 2>&1 || (tail -20 $(ECO_FLOW)/logs/8_cone.log; exit 1)
	grep '^ECO' $(ECO_FLOW)/logs/8_cone.log

# ECO 1.2's database and synthesized netlist are built by a make of their own, which leaves them as they are when
# they are up to date.
ifneq ($(ECO),eco2)
$(ECO_BASE)/8_final.odb $(ECO_BASE)/8_final.def $(ECO_BASE)/8_final.v $(ECO_BASE)/synth/$(TOP).v &: FORCE
	$(MAKE) --no-print-directory eco-synth eco-database ECO=eco2
endif

# The routed cone is extracted, and setup and hold are repaired on it, again among the new cells alone.
$(ECO_FLOW)/8_cone.spef: $(ECO_FLOW)/8_cone.odb flow/scripts/extract.tcl
	FLOW_STAGE=8_cone $(ECO_FLOW_ENV) $(PNR_RUN) flow/scripts/extract.tcl > $(ECO_FLOW)/logs/8_cone_extract.log 2>&1 \
	  || (tail -20 $(ECO_FLOW)/logs/8_cone_extract.log; exit 1)
	head -4 $(ECO_FLOW)/reports/8_cone_timing.rpt

$(ECO_FLOW)/8_repair.odb: $(ECO_FLOW)/8_cone.spef eco/eco_repair.tcl eco/eco_steps.tcl
	$(ECO_ENV) $(PNR_RUN) eco/eco_repair.tcl > $(ECO_FLOW)/logs/8_repair.log 2>&1 || (tail -20 $(ECO_FLOW)/logs/8_repair.log; exit 1)
	grep '^ECO' $(ECO_FLOW)/logs/8_repair.log

$(ECO_FLOW)/8_final.odb $(ECO_FLOW)/8_final.def $(ECO_FLOW)/8_final.v &: $(ECO_FLOW)/8_repair.odb eco/eco_final.tcl
	$(ECO_ENV) $(PNR_RUN) eco/eco_final.tcl > $(ECO_FLOW)/logs/8_final.log 2>&1 || (tail -20 $(ECO_FLOW)/logs/8_final.log; exit 1)
	grep -E 'DPL-0001|DRT-9903' $(ECO_FLOW)/logs/8_final.log
	grep -q 'check_drc: 0 violations' $(ECO_FLOW)/logs/8_final.log \
	  || { echo "ECO FAIL the routed ECO has violations"; mv $@ $(ECO_FLOW)/8_final_violations.odb; exit 1; }

# FINAL FILES AND VIEWS OF THE ECO
# The same scripts as for the release, pointed at the ECO's folder.
ECO_FINAL    := $(ECO_FLOW)/final
ECO_VIEWS    := $(ECO_FLOW)/views

$(ECO_FINAL)/$(TOP).def: $(ECO_FLOW)/8_final.def
	mkdir -p $(@D)
	cp $< $@

$(ECO_FINAL)/$(TOP).gds: $(ECO_FINAL)/$(TOP).def flow/scripts/gds.py
	$(GDS_STREAM) $< $@

$(ECO_FLOW)/8_final.spef: $(ECO_FLOW)/8_final.odb flow/scripts/extract.tcl
	FLOW_STAGE=8_final $(ECO_FLOW_ENV) $(PNR_RUN) flow/scripts/extract.tcl > $(ECO_FLOW)/logs/8_extract.log 2>&1 \
	  || (tail -20 $(ECO_FLOW)/logs/8_extract.log; exit 1)
	head -4 $(ECO_FLOW)/reports/8_final_timing.rpt

$(ECO_VIEWS)/$(TOP)_%.spef: $(ECO_FINAL)/$(TOP).def flow/scripts/views_extract.tcl
	mkdir -p $(ECO_VIEWS)
	VIEW_CORNER=$* VIEW_DEF=$< $(ECO_FLOW_ENV) openroad -no_init -exit -threads $(THREADS) flow/scripts/views_extract.tcl \
	  > $(ECO_FLOW)/logs/views_extract_$*.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/views_extract_$*.log; exit 1; }

$(ECO_VIEWS)/$(TOP)_slow.lib $(ECO_VIEWS)/$(TOP).lef &: $(ECO_VIEWS)/$(TOP)_slow.spef flow/scripts/views.tcl $(FUNC_SDC)
	VIEW_CORNER=slow $(ECO_FLOW_ENV) $(PNR_RUN) flow/scripts/views.tcl > $(ECO_FLOW)/logs/views_slow.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/logs/views_slow.log; exit 1; }

$(ECO_VIEWS)/$(TOP)_fast.lib: $(ECO_VIEWS)/$(TOP)_fast.spef flow/scripts/views.tcl $(FUNC_SDC)
	VIEW_CORNER=fast $(ECO_FLOW_ENV) $(PNR_RUN) flow/scripts/views.tcl > $(ECO_FLOW)/logs/views_fast.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/logs/views_fast.log; exit 1; }

$(ECO_VIEWS)/$(TOP)_func.sdc $(ECO_VIEWS)/$(TOP)_scan_shift.sdc &: $(ECO_FLOW)/8_final.odb flow/scripts/views.tcl $(FUNC_SDC) $(SHIFT_SDC)
	mkdir -p $(ECO_VIEWS)
	for mode in func scan_shift; do \
	  VIEW_CORNER=slow VIEW_MODE=$$mode $(ECO_FLOW_ENV) $(PNR_RUN) flow/scripts/views.tcl > $(ECO_FLOW)/logs/views_$$mode.log 2>&1 \
	    || { tail -20 $(ECO_FLOW)/logs/views_$$mode.log; exit 1; }; \
	done

$(ECO_VIEWS)/$(TOP).v: $(ECO_FLOW)/8_final.v
	mkdir -p $(ECO_VIEWS)
	cp $< $@

$(ECO_VIEWS)/$(TOP).gds: $(ECO_FINAL)/$(TOP).gds
	mkdir -p $(ECO_VIEWS)
	cp $< $@

$(ECO_VIEWS)/clock_report.txt: $(ECO_VIEWS)/$(TOP)_slow.spef flow/checks/clock_report.tcl
	$(MAKE) --no-print-directory clock-check FLOW_OUT=$(ECO_FLOW)

ECO_VIEW_FILES := $(addprefix $(ECO_VIEWS)/$(TOP),.gds .lef _slow.lib _fast.lib .v _slow.spef _fast.spef _func.sdc _scan_shift.sdc) \
                  $(ECO_VIEWS)/clock_report.txt

.PHONY: eco eco-views eco-database
eco-database: $(ECO_FLOW)/8_final.odb $(ECO_FLOW)/synth/$(TOP).v

eco: $(ECO_FINAL)/$(TOP).gds $(ECO_FLOW)/8_final.spef $(ECO_FLOW)/synth/$(TOP).v $(ECO_FLOW)/reports/cone_timing.rpt

eco-views: $(ECO_VIEW_FILES)

$(ECO_FLOW)/reports/cone_timing.rpt: $(ECO_FLOW)/8_final.spef eco/eco_timing.tcl
	$(ECO_ENV) $(PNR_RUN) eco/eco_timing.tcl > $(ECO_FLOW)/logs/cone_timing.log 2>&1 || (tail -20 $(ECO_FLOW)/logs/cone_timing.log; exit 1)
	grep -E 'slack \(' $@

# PICTURE
# The macros, the ECO's cells and the wires that it routed again, alone on the routed layout (doc/ECO_layout.png).
ECO_PICTURE ?= $(ECO_FLOW)/$(ECO)_layout.png

eco-picture: $(ECO_FINAL)/$(TOP).def eco/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_RELEASED=$(ECO_FLOW)/released_cells.txt \
	  PICTURE_NETS="$(ECO_FLOW)/cone_rerouted_nets.txt $(ECO_FLOW)/repair_rerouted_nets.txt" PICTURE_PNG=$(ECO_PICTURE) \
	  openroad -no_init -exit -threads $(THREADS) eco/eco_picture.tcl > $(ECO_FLOW)/logs/picture.log 2>&1
	grep '^PICTURE' $(ECO_FLOW)/logs/picture.log
	test -s $(ECO_PICTURE)

.PHONY: eco-picture
