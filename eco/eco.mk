# ECO 1
# The released RTL and bench stay as they are. The change is a pair of patches, applied here to a copy whose own
# design description points into it.
ECO_DIR     := $(BUILD)/eco1
ECO_SRC     := $(ECO_DIR)/src
ECO_FLOW    := $(ECO_DIR)/flow
ECO_PATCHES ?= eco/rtl.patch eco/tb.patch

.PHONY: eco-copy eco-synth

eco-copy:
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	$(PYTHON) eco/copy_design.py design.json $(ECO_SRC) $(ECO_SRC)/design.json

eco-synth: eco-copy
	$(MAKE) --no-print-directory synth FLOW_OUT=$(ECO_FLOW) DESIGN_JSON=$(ECO_SRC)/design.json

# CHANGED CONE
# The registers whose next state the patch changes. Their fan-in cones are copied from the new synthesis into the
# routed release database, and the gates that only the old cones used are removed.
ECO_START     := $(FLOW_OUT)/8_final.odb
ECO_REGISTERS := u_rx.u_retry.trust$$_DFF_P_ u_rx.u_retry.nak_outstanding$$_DFF_P_ u_rx.u_retry.rx_nak_req$$_DFF_P_ \
                 u_rx.u_retry.rx_crc_errors[0]$$_DFF_P_ u_rx.u_retry.rx_crc_errors[1]$$_DFF_P_
ECO_LIBS      := $(SLOW_LIBS) $(subst _LVT_,_SLVT_,$(filter %_LVT_SS_nldm_211120.lib.gz %_LVT_SS_nldm_220122.lib.gz %_LVT_SS_nldm_220123.lib,$(SLOW_LIBS)))
ECO_ENV       := ECO_START=$(abspath $(ECO_START)) ECO_OUT=$(abspath $(ECO_FLOW))

$(ECO_FLOW)/cone.tcl: $(ECO_FLOW)/synth/$(TOP).v $(FLOW_OUT)/8_final.v $(FLOW_OUT)/8_final.def eco/cone.py
	$(PYTHON) eco/cone.py $< --database $(FLOW_OUT)/8_final.v --def $(FLOW_OUT)/8_final.def $(foreach register,$(ECO_REGISTERS),--register '$(register)') \
	  $(addprefix --liberty ,$(ECO_LIBS)) --tcl $@ --report $(ECO_FLOW)/cone.rpt

$(ECO_FLOW)/8_cone.odb: $(ECO_FLOW)/cone.tcl $(ECO_START) eco/eco1_cone.tcl
	mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	$(ECO_ENV) $(PNR_RUN) eco/eco1_cone.tcl > $(ECO_FLOW)/logs/8_cone.log 2>&1 || (tail -20 $(ECO_FLOW)/logs/8_cone.log; exit 1)
	grep '^ECO' $(ECO_FLOW)/logs/8_cone.log

$(ECO_FLOW)/8_final.odb $(ECO_FLOW)/8_final.def $(ECO_FLOW)/8_final.v &: $(ECO_FLOW)/8_cone.odb eco/eco1_final.tcl
	$(ECO_ENV) $(PNR_RUN) eco/eco1_final.tcl > $(ECO_FLOW)/logs/8_final.log 2>&1 || (tail -20 $(ECO_FLOW)/logs/8_final.log; exit 1)
	grep -E 'DPL-0001|DRT-9903' $(ECO_FLOW)/logs/8_final.log

# FINAL FILES AND VIEWS OF THE ECO
# The same scripts as for the release, pointed at the ECO's folder.
ECO_FINAL    := $(ECO_FLOW)/final
ECO_VIEWS    := $(ECO_FLOW)/views
ECO_FLOW_ENV := FLOW_OUT=$(abspath $(ECO_FLOW)) DESIGN_TOP=$(TOP)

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

.PHONY: eco eco-views
eco: $(ECO_FINAL)/$(TOP).gds $(ECO_FLOW)/8_final.spef

eco-views: $(ECO_VIEW_FILES)

$(ECO_FLOW)/reports/cone_timing.rpt: $(ECO_FLOW)/8_final.spef eco/eco1_timing.tcl
	$(ECO_ENV) $(PNR_RUN) eco/eco1_timing.tcl > $(ECO_FLOW)/logs/cone_timing.log 2>&1 || (tail -20 $(ECO_FLOW)/logs/cone_timing.log; exit 1)
	grep -E 'slack \(' $@
