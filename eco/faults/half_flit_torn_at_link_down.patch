deliberate test bug: the patched copy is built with a change that undoes one fix of ECO 1.2: the receive output registers drop a 256-byte half 1 at link down although its half 0 has just left.
--- a/eco/eco.mk
+++ b/eco/eco.mk
@@ -10,7 +10,7 @@
 ECO_PATCHES ?= eco/rtl.patch eco/tb.patch eco/rtl2.patch eco/tb2.patch
 else
 ECO_BASE    := $(BUILD)/eco2/flow
-ECO_PATCHES ?= eco/rtl.patch eco/tb.patch eco/rtl2.patch eco/tb2.patch eco/rtl3.patch eco/tb3.patch
+ECO_PATCHES ?= eco/rtl.patch eco/tb.patch eco/rtl2.patch eco/tb2.patch eco/rtl3.patch eco/tb3.patch eco/faults/half_flit_torn_at_link_down.diff
 endif
 
 ECO_DIR  := $(BUILD)/$(ECO)
