Deliberate test bug, applied to the patched copy after the ECO's patches: the group scheduled just before a replay start is not marked as a replay, so a replay of one group is passed by new flits that it does not hold.

diff --git a/rtl/retry_tx.sv b/rtl/retry_tx.sv
index 5f255e8..9540b24 100644
--- a/rtl/retry_tx.sv
+++ b/rtl/retry_tx.sv
@@ -344,7 +344,7 @@ module retry_tx
       scheduled <= scheduled_next;
       fetched <= scheduled;
       fetched.valid <= scheduled.valid & link_active;
-      fetched.replay <= scheduled.replay | replay_start;
+      fetched.replay <= scheduled.replay;
       stack_read_slot0 <= group_slot;
       stack_read_slot1 <= second_slot;
     end
