Release 1.2 model: a pair read realigns when it is not where the output line expects it, with tests of a single cut (next line stored, and empty buffer), of the double cut and of an unflagged line start read off its place

diff --git a/model/flk_model.py b/model/flk_model.py
index db7ea6c..b5e7972 100644
--- a/model/flk_model.py
+++ b/model/flk_model.py
@@ -648,7 +648,9 @@ class LineBuffer:
     Writes and reads are events in the order of the calls, so the fill and
     any overflow follow that order. The output starts from the frame-start
     pair once the fill reaches the depth target, and reads the active lines
-    of each frame.
+    of each frame. A pair read realigns when it is not where the output line
+    expects it: an unflagged first pair, or a line start, flagged or not,
+    anywhere else.
     """
 
     def __init__(self, hwidth, vheight, depth_target=DEPTH_DEFAULT, capacity=LB_PAIRS):
@@ -683,7 +685,7 @@ class LineBuffer:
 
         # Waiting output
         if self.waiting and frame_start:
-            self.pairs = deque([(True, pair)])
+            self.pairs = deque([(True, True, pair)])
             self.anchored = True
             self.dropping = False
             return
@@ -700,7 +702,7 @@ class LineBuffer:
         flag = line_start and not self.dropping and not lost
         if line_start:
             self.dropping = False
-        self.pairs.append((flag, pair))
+        self.pairs.append((flag, line_start, pair))
 
     def read_line(self):
         """Pixels of the next output line, 0 for each empty read, or None
@@ -717,8 +719,8 @@ class LineBuffer:
                 self.underflows += 1
                 pixels.extend((0, 0))
                 continue
-            flag, pair = self.pairs.popleft()
-            if index == 0 and not flag:
+            flag, line_start, pair = self.pairs.popleft()
+            if (index == 0 and not flag) or (index > 0 and line_start):
                 self.realignments += 1
                 self.realigned = True
             pixels.extend(pair)
diff --git a/tests/test_model.py b/tests/test_model.py
index 5e69700..863ff2d 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -473,36 +473,120 @@ def test_line_buffer_overflow():
     assert buffer.realignments == 1 and buffer.underflows == 0
 
 
-def test_double_cut():
-    """The case that Bansko-FLK ports and registers, section 3.5, does not
-    cover, still open: two cut lines in a row whose written pairs add up to
-    exactly one line. Line 2 is cut by a DATA word at a full queue after 14
-    words (49 pairs), and line 3, whose LINE word is taken, is cut at once
-    after 2 words (7 pairs). Every line start keeps its flag, so the output
-    line that reads line 2 ends where line 4 begins, no realignment is
-    reported, and every later output line shows the source line after its
-    own. The test passes on this behaviour, which is not the one wanted."""
+def cut_lines(pairs, count, cuts):
+    """Lines of 2 x pairs pixels, frame start first, with the pairs kept of
+    each cut line in cuts (index to pairs)."""
+    lines = []
+    for index in range(count):
+        kept = cuts.get(index, pairs)
+        pixels = [1000 * index + column for column in range(2 * kept)]
+        lines.append(flk.Line(index == 0, pixels, True))
+    return lines
+
+
+def test_single_cut_next_line_stored():
+    """A DATA word of line 2 meets a full queue after 49 of its 56 pairs.
+    The buffer holds line 3 by then, so its flagged first pair is read at
+    the 50th place of the output line that reads line 2, which realigns at
+    once. The output restarts after that frame, with every line in place."""
     msa = LOSS_MSA
-    pairs = msa.hwidth // 2
-
-    # One cut line realigns at the next output line
-    _, buffer, shown = play(msa, 3, {(1, 2): 14})
+    _, buffer, shown = play(msa, 5, {(1, 2): 14})
     names = [name for name, _ in shown]
     first = names.index((1, 1))
-    assert names[first + 1] is None and not shown[first + 1][1]
-    assert shown[first + 2][1]
+    assert names[first + 1] is None and shown[first + 1][1]
+    assert not any(flag for _, flag in shown[:first + 1])
+    assert buffer.underflows == 0 and buffer.overflows == 0
+    restart = names.index((3, 0))
+    assert names[restart:] == [(3 + v // msa.vheight, v % msa.vheight) for v in range(len(names) - restart)]
+    assert not any(flag for _, flag in shown[restart:])
+    assert whole_frames(shown, msa.vheight) == [3]
+
+
+def test_single_cut_empty_buffer():
+    """The same cut with the output close behind the input: the buffer is
+    empty when the output line has read line 2's 49 pairs, so the rest is
+    sent as zero with 7 underflows, line 3's flagged first pair starts the
+    next output line, and no realignment is reported."""
+    pairs = 56
+    lines = cut_lines(pairs, 6, {2: 49})
+    buffer = flk.LineBuffer(2 * pairs, 6, depth_target=2)
+    shown = []
+    for line in lines:
+        buffer.write(line)
+        shown.append(buffer.read_line())
+    assert shown[2] == lines[2].pixels + [0] * 14
+    assert shown[:2] + shown[3:] == [line.pixels for line in lines[:2] + lines[3:]]
+    assert buffer.underflows == 7 and buffer.realignments == 0
+    assert not buffer.waiting
 
-    # Two cuts that add up to one line do not
-    unpacker, buffer, shown = play(msa, 3, {(1, 2): 14, (1, 3): 2})
+
+def test_double_cut():
+    """Review finding S7: two cut lines in a row whose written pairs add up
+    to exactly one line. Line 2 is cut by a DATA word at a full queue after
+    14 words (49 pairs), and line 3, whose LINE word is taken, is cut at
+    once after 2 words (7 pairs). Line 4's flagged first pair then starts an
+    output line, but line 3's was read at the 50th place of the output line
+    that reads line 2, which realigns. The output restarts after that
+    frame, and no whole-line shift follows."""
+    msa = LOSS_MSA
+    pairs = msa.hwidth // 2
+    unpacker, buffer, shown = play(msa, 5, {(1, 2): 14, (1, 3): 2})
     cut = unpacker.lines[msa.vheight + 2:msa.vheight + 4]
     assert [len(line.pixels) // 2 for line in cut] == [49, 7]
     assert sum(len(line.pixels) // 2 for line in cut) == pairs
     assert all(line.flagged for line in unpacker.lines)
-    assert buffer.realignments == 0 and buffer.overflows == 0 and buffer.underflows == 0
+    assert buffer.realignments == 1 and buffer.overflows == 0 and buffer.underflows == 0
+    names = [name for name, _ in shown]
+    first = names.index((1, 1))
+    assert names[first + 1] is None and shown[first + 1][1]
+    restart = names.index((3, 0))
+    assert restart == 2 * msa.vheight
+    assert names[restart:] == [(3 + v // msa.vheight, v % msa.vheight) for v in range(len(names) - restart)]
+    assert whole_frames(shown, msa.vheight) == [3]
+
+    # The same pairs through the buffer alone
+    lines = cut_lines(pairs, 6, {2: 49, 3: 7})
+    buffer = flk.LineBuffer(2 * pairs, 6)
+    for line in lines:
+        buffer.write(line)
+    shown = [buffer.read_line() for _ in range(5)]
+    assert shown[2] == lines[2].pixels + lines[3].pixels
+    assert shown[3] == lines[4].pixels
+    assert buffer.realignments == 1 and buffer.realigned
+
+
+def test_unflagged_start_off_place():
+    """Line starts stored without their flag are kept apart from other
+    pairs, so one read off the first place realigns too. The buffer drops
+    line 3 from its 8th pair, and line 4, which ends the run and is stored
+    without its flag, is cut at a full queue after 49 pairs: the 7 and 49
+    pairs add up to one line. The same holds for a cut, a line lost whole
+    and a cut of 7 pairs at the input queue."""
+    pairs = 56
+    lines = cut_lines(pairs, 6, {4: 49})
+    buffer = flk.LineBuffer(2 * pairs, 20, depth_target=2, capacity=3 * pairs + 7)
+    for line in lines[:4]:
+        buffer.write(line)
+    assert buffer.overflows == 1
+    assert [buffer.read_line() for _ in range(2)] == [lines[0].pixels, lines[1].pixels]
+    for line in lines[4:]:
+        buffer.write(line)
+    shown = [buffer.read_line() for _ in range(3)]
+    assert shown[1] == lines[3].pixels[:14] + lines[4].pixels
+    assert shown[2] == lines[5].pixels
+    assert buffer.realignments == 1 and buffer.realigned
+
+    msa = LOSS_MSA
+    unpacker, buffer, shown = play(msa, 5, {(1, 2): 14, (1, 3): 0, (1, 4): 2})
+    cut = unpacker.lines[msa.vheight + 2:msa.vheight + 4]
+    assert [len(line.pixels) // 2 for line in cut] == [49, 7]
+    assert not cut[1].flagged
+    assert buffer.realignments == 1
     names = [name for name, _ in shown]
     first = names.index((1, 1))
-    assert names[first + 1] is None
-    assert names[first + 2:first + 6] == [(1, 4), (1, 5), (2, 0), (2, 1)]
+    assert names[first + 1] is None and shown[first + 1][1]
+    restart = names.index((3, 0))
+    assert names[restart:] == [(3 + v // msa.vheight, v % msa.vheight) for v in range(len(names) - restart)]
 
 
 # ----------------------------------------------------------------------------
