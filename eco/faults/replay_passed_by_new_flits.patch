deliberate test bug: the patched copy is built with a change that undoes one fix of ECO 1.2: the group scheduled just before a replay start is not marked as a replay, so a replay of one group is passed by new flits that it does not hold.
--- a/eco/eco.mk
+++ b/eco/eco.mk
@@ -4,7 +4,7 @@
 ECO_DIR     := $(BUILD)/eco2
 ECO_SRC     := $(ECO_DIR)/src
 ECO_FLOW    := $(ECO_DIR)/flow
-ECO_PATCHES ?= eco/rtl.patch eco/tb.patch eco/rtl2.patch eco/tb2.patch
+ECO_PATCHES ?= eco/rtl.patch eco/tb.patch eco/rtl2.patch eco/tb2.patch eco/faults/replay_passed_by_new_flits.diff
 
 .PHONY: eco-copy eco-synth
 
