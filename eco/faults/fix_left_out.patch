deliberate test bug: the patched copy is built without the RTL part of the ECO, as release 1.0 stands.
--- a/eco/eco.mk
+++ b/eco/eco.mk
@@ -4,7 +4,7 @@
 ECO_DIR     := $(BUILD)/eco1
 ECO_SRC     := $(ECO_DIR)/src
 ECO_FLOW    := $(ECO_DIR)/flow
-ECO_PATCHES ?= eco/rtl.patch eco/tb.patch
+ECO_PATCHES ?= eco/tb.patch
 
 .PHONY: eco-copy eco-synth
 
