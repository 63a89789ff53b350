--- a/model/schedule.py
+++ b/model/schedule.py
@@ -195,6 +195,7 @@
     issued: int = 0
     walk_point: int = 0
     frames: list = field(default_factory=list)
+    beats: list = field(default_factory=list)
     jobs: list = field(default_factory=list)
     ended: int = None
 
@@ -236,9 +237,12 @@
     With toggle set, a line accepted while no line is held takes the other line context than the last line
     accepted, instead of the active line's. The specification leaves this choice open. A step gap adds idle
     cycles between two steps, to try the cases against a slower implementation. Clearing column_order or
-    step_back drops that rule (field order always, or a walk from node 0), to show which cases need it."""
+    step_back drops that rule (field order always, or a walk from node 0), to show which cases need it.
 
-    def __init__(self, toggle=False, step_gap=0, column_order=True, step_back=True):
+    mute is CTRL.MUTE. The host can change it only while the core is idle, so it holds for whole lines. A muted
+    line runs, loads and underruns exactly as an unmuted one, and none of its frames drives beats."""
+
+    def __init__(self, toggle=False, step_gap=0, column_order=True, step_back=True, mute=False):
         self.decoders = [Decoder(bank, column_order, step_back) for bank in range(2)]
         self.queues = [[] for _ in range(BUFFERS)]
         self.slot_owner = [None] * SLOTS
@@ -254,6 +258,7 @@
         self.ignored_strobes = []
         self.toggle = toggle
         self.step_gap = step_gap
+        self.mute = mute
         self.pushes = None
         self.active_context = 0
         self.last_context = 1
@@ -322,6 +327,7 @@
         job = next((j for j in active.jobs if j.index == index), None)
         loaded = slot is not None and job is not None and job.loaded is not None
         active.frames.append(loaded)
+        active.beats.append(loaded and not self.mute)
 
     def walk(self):
         """Advance each line's walk by one focal point, opening a job at each new cell."""
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -282,6 +282,26 @@
         self.assertFalse(frames[0])
         self.assertTrue(frames[-1])
 
+    def test_muted_line(self):
+        # strobe early, so that the line has frames without beats as well as with
+        descriptor = refill.line((0, 0, 1), [("+x", 1, 128)], 60)
+        lines = []
+        steps = []
+        for mute in (False, True):
+            run = schedule.Schedule(mute=mute)
+            run.offer(0, descriptor)
+            run.strobe(2)
+            run.run(2 + 80 * 61)
+            lines.append(run.finished[0])
+            steps.append([cycle for cycle, _ in run.steps])
+        unmuted, muted = lines
+        self.assertEqual(steps[1], steps[0])
+        self.assertEqual(muted.frames, unmuted.frames)
+        self.assertEqual(muted.ended, unmuted.ended)
+        self.assertIn(False, unmuted.frames)
+        self.assertEqual(unmuted.beats, unmuted.frames)
+        self.assertFalse(any(muted.beats))
+
     def test_writes_only_in_refill(self):
         descriptor = refill.line((0, 0, 0), [("+z", 1, 32)], 40)
         run = self.run_line(descriptor, strobe=3000, until=3000)
