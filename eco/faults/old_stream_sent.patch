deliberate test bug: the patched copy is built with a change that undoes ECO 1.3's transmit fix: rdi_lp_valid is gated with link_active alone, as in release 1.2.
--- a/eco/eco.mk
+++ b/eco/eco.mk
@@ -10,7 +10,7 @@
 ECO_PATCHES ?= eco/rtl.patch eco/tb.patch eco/rtl2.patch eco/tb2.patch
 else
 ECO_BASE    := $(BUILD)/eco2/flow
-ECO_PATCHES ?= eco/rtl.patch eco/tb.patch eco/rtl2.patch eco/tb2.patch eco/rtl3.patch eco/tb3.patch
+ECO_PATCHES ?= eco/rtl.patch eco/tb.patch eco/rtl2.patch eco/tb2.patch eco/rtl3.patch eco/tb3.patch eco/faults/old_stream_sent.diff
 endif
 
 ECO_DIR  := $(BUILD)/$(ECO)
