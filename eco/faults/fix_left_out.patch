deliberate test bug: the patched copy is built with a change that undoes ECO 1.1's receive change: the copy is built without the RTL part of ECO 1.1, as release 1.0 stands.
--- a/eco/eco.mk
+++ b/eco/eco.mk
@@ -10,7 +10,7 @@
 ECO_PATCHES ?= eco/rtl.patch eco/tb.patch eco/rtl2.patch eco/tb2.patch
 else
 ECO_BASE    := $(BUILD)/eco2/flow
-ECO_PATCHES ?= eco/rtl.patch eco/tb.patch eco/rtl2.patch eco/tb2.patch eco/rtl3.patch eco/tb3.patch
+ECO_PATCHES ?= eco/rtl.patch eco/tb.patch eco/rtl2.patch eco/tb2.patch eco/rtl3.patch eco/tb3.patch eco/faults/fix_left_out.diff
 endif
 
 ECO_DIR  := $(BUILD)/$(ECO)
