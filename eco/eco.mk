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
