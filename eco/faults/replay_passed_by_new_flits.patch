deliberate test bug: the patched copy is built with a change that undoes one fix of ECO 1.2: the group scheduled just before a replay start is not marked as a replay, so a replay of one group is passed by new flits that it does not hold.
--- a/eco/eco.mk
+++ b/eco/eco.mk
@@ -10,7 +10,7 @@
 ECO_PATCHES ?= eco/rtl.patch eco/tb.patch eco/rtl2.patch eco/tb2.patch
 else
 ECO_BASE    := $(BUILD)/eco2/flow
-ECO_PATCHES ?= eco/rtl.patch eco/tb.patch eco/rtl2.patch eco/tb2.patch eco/rtl3.patch eco/tb3.patch
+ECO_PATCHES ?= eco/rtl.patch eco/tb.patch eco/rtl2.patch eco/tb2.patch eco/rtl3.patch eco/tb3.patch eco/faults/replay_passed_by_new_flits.diff
 endif
 
 ECO_DIR  := $(BUILD)/$(ECO)
