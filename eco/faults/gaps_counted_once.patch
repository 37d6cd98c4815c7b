deliberate test bug: the patched copy is built with a change that undoes one fix of ECO 1.2: two sequence gaps in one 68-byte beat add one to PROTO_ERRORS.
--- a/eco/eco.mk
+++ b/eco/eco.mk
@@ -10,7 +10,7 @@
 ECO_PATCHES ?= eco/rtl.patch eco/tb.patch eco/rtl2.patch eco/tb2.patch
 else
 ECO_BASE    := $(BUILD)/eco2/flow
-ECO_PATCHES ?= eco/rtl.patch eco/tb.patch eco/rtl2.patch eco/tb2.patch eco/rtl3.patch eco/tb3.patch
+ECO_PATCHES ?= eco/rtl.patch eco/tb.patch eco/rtl2.patch eco/tb2.patch eco/rtl3.patch eco/tb3.patch eco/faults/gaps_counted_once.diff
 endif
 
 ECO_DIR  := $(BUILD)/$(ECO)
