deliberate test bug: the patched copy is built with a change that undoes ECO 1.1's receive change: the copy is built without the RTL part of ECO 1.1, as release 1.0 stands.
--- a/eco/eco.mk
+++ b/eco/eco.mk
@@ -4,7 +4,7 @@
 ECO_DIR     := $(BUILD)/eco2
 ECO_SRC     := $(ECO_DIR)/src
 ECO_FLOW    := $(ECO_DIR)/flow
-ECO_PATCHES ?= eco/rtl.patch eco/tb.patch eco/rtl2.patch eco/tb2.patch
+ECO_PATCHES ?= eco/rtl.patch eco/tb.patch eco/rtl2.patch eco/tb2.patch eco/faults/fix_left_out.diff
 
 .PHONY: eco-copy eco-synth
 
