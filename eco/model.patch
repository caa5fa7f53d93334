# ----------------------------------------------------------------------
# model.patch    Release 1.2 changes to the model: REFUSED count
# ----------------------------------------------------------------------

--- a/model/sync.py
+++ b/model/sync.py
@@ -71,9 +71,11 @@
     return (first + half) >> shift, (second + half) >> shift
 
 
-def sync(cfg, stream):
+def sync(cfg, stream, steps=None):
+    """Gate events, and the cut hold and issuing cycle of each gate step into steps"""
     frame_slots, miss_limit, corr, turns, cut = settings(cfg)
     events = []
+    step = -1
     locked = False
     position = 0
     misses = 0
@@ -120,6 +123,10 @@
         miss_blocked = miss_hold > 0
         if miss_blocked:
             miss_hold -= 1
+        step += 1
+        hold = cut_hold
+        if steps is not None:
+            steps.append({'hold': hold, 'issue': beat.get('issue')})
         cut_blocked = cut_hold > 0
         if cut_blocked:
             cut_hold -= 1
@@ -138,12 +145,14 @@
         if not locked:
             if not (found and peak):
                 continue
+            # A miss in the cut hold is also counted as refused
             if not segment[newest]['rok'] or cut_blocked:
                 if not miss_blocked:
-                    events.append({'kind': 'event', 'name': 'missed'})
+                    events.append({'kind': 'event', 'name': 'missed', 'refused': cut_blocked,
+                                   'hold': hold, 'step': step})
                     miss_hold = MISS_HOLD
                 continue
-            events.append({'kind': 'event', 'name': 'acquired'})
+            events.append({'kind': 'event', 'name': 'acquired', 'step': step})
             locked = True
             acquired = True
             position = 0
--- a/model/top.py
+++ b/model/top.py
@@ -44,6 +44,8 @@
         for name, kind in EVENT_COUNTERS.items():
             if event["name"] == kind:
                 counts[name] += 1
+    counts["REFUSED"] = sum(1 for event in events
+                            if event.get("kind") == "event" and event.get("refused"))
     counts["SYMBOLS"] = len(beats)
     counts["FLAGGED"] = sum(1 for beat in beats if beat["tdata"] & FLAG_BITS)
     return counts
