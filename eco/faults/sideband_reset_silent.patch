deliberate test bug: the patched copy is built with a change that undoes one fix of ECO 1.2: the sideband manager leaves reset without a link down, so a partner that had resolved keeps waiting for parameters.
--- a/eco/eco.mk
+++ b/eco/eco.mk
@@ -4,7 +4,7 @@
 ECO_DIR     := $(BUILD)/eco2
 ECO_SRC     := $(ECO_DIR)/src
 ECO_FLOW    := $(ECO_DIR)/flow
-ECO_PATCHES ?= eco/rtl.patch eco/tb.patch eco/rtl2.patch eco/tb2.patch
+ECO_PATCHES ?= eco/rtl.patch eco/tb.patch eco/rtl2.patch eco/tb2.patch eco/faults/sideband_reset_silent.diff
 
 .PHONY: eco-copy eco-synth
 
