Release 1.1 reference model: a line buffer, and the tests of a lost line start

diff --git a/model/flk_model.py b/model/flk_model.py
index ac24f76..db7ea6c 100644
--- a/model/flk_model.py
+++ b/model/flk_model.py
@@ -32,6 +32,8 @@ MVID_SYNC_TX     = 2
 
 REF_LEAD         = 4
 
+LB_PAIRS         = 512
+
 DEPTH_MIN        = 128
 DEPTH_MAX        = 896
 DEPTH_DEFAULT    = 512
@@ -636,6 +638,103 @@ class Unpacker:
         self.line = None
 
 
+# ----------------------------------------------------------------------------
+# Line buffer
+# ----------------------------------------------------------------------------
+
+class LineBuffer:
+    """Stored pairs with their line-start flags, and the output's line checks.
+
+    Writes and reads are events in the order of the calls, so the fill and
+    any overflow follow that order. The output starts from the frame-start
+    pair once the fill reaches the depth target, and reads the active lines
+    of each frame.
+    """
+
+    def __init__(self, hwidth, vheight, depth_target=DEPTH_DEFAULT, capacity=LB_PAIRS):
+        self.line_pairs = hwidth // 2
+        self.vheight = vheight
+        self.depth_target = depth_target
+        self.capacity = capacity
+        self.pairs = deque()
+        self.waiting = True
+        self.anchored = False
+        self.dropping = False
+        self.realigned = False
+        self.output_line = 0
+        self.overflows = 0
+        self.underflows = 0
+        self.realignments = 0
+
+    @property
+    def fill(self):
+        return 2 * len(self.pairs)
+
+    def write(self, line):
+        """Writes the whole pairs of an unpacker line."""
+        for index in range(len(line.pixels) // 2):
+            first = index == 0
+            self._write_pair(tuple(line.pixels[2 * index:2 * index + 2]), first,
+                             first and line.frame_start, first and not line.flagged)
+
+    def _write_pair(self, pair, line_start, frame_start, lost):
+        if self.dropping and not line_start:
+            return
+
+        # Waiting output
+        if self.waiting and frame_start:
+            self.pairs = deque([(True, pair)])
+            self.anchored = True
+            self.dropping = False
+            return
+        if self.waiting and not self.anchored:
+            self.dropping = False
+            return
+
+        # Overflow
+        if len(self.pairs) == self.capacity:
+            self.dropping = True
+            self.overflows += 1
+            return
+
+        flag = line_start and not self.dropping and not lost
+        if line_start:
+            self.dropping = False
+        self.pairs.append((flag, pair))
+
+    def read_line(self):
+        """Pixels of the next output line, 0 for each empty read, or None
+        while the output waits."""
+        if self.waiting:
+            if not self.anchored or self.fill < self.depth_target:
+                return None
+            self.waiting = False
+            self.output_line = 0
+
+        pixels = []
+        for index in range(self.line_pairs):
+            if not self.pairs:
+                self.underflows += 1
+                pixels.extend((0, 0))
+                continue
+            flag, pair = self.pairs.popleft()
+            if index == 0 and not flag:
+                self.realignments += 1
+                self.realigned = True
+            pixels.extend(pair)
+
+        # Restart at the end of a frame that realigned
+        self.output_line += 1
+        if self.output_line == self.vheight:
+            self.output_line = 0
+            if self.realigned:
+                self.realigned = False
+                self.waiting = True
+                self.anchored = False
+                self.pairs.clear()
+        return pixels
+
+
 # ----------------------------------------------------------------------------
 # Clock recovery
 # ----------------------------------------------------------------------------
diff --git a/tests/test_model.py b/tests/test_model.py
index 11c6a19..5e69700 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -324,6 +324,187 @@ def test_master_early_frame_start():
     assert flk.phase_reading(5 * period, strobes) == 1
 
 
+# ----------------------------------------------------------------------------
+# Lost and cut lines
+# ----------------------------------------------------------------------------
+
+# Lines of 112 pixels at 6 bpc take 16 words, the last of three slots
+LOSS_MSA = flk.make_msa(6, 26, 27, 320, 10, 8, 2, 112, 6)
+
+
+def source_line(msa, frame, line):
+    return [((frame * msa.vheight + line) & 63, column & 63, column >> 6)
+            for column in range(msa.hwidth)]
+
+
+def line_words(msa, frame, line):
+    data = flk.pack_pixels(source_line(msa, frame, line), msa.bpc)
+    first = flk.KIND_FRAME if line == 0 else flk.KIND_LINE
+    words = []
+    for offset in range(0, len(data), 16):
+        chunk = data[offset:offset + 16]
+        kind = first if offset == 0 else flk.KIND_DATA
+        words.append(((kind << 3) | ((len(chunk) + 3) // 4 - 1), chunk.ljust(16, b"\0")))
+    return words
+
+
+def play(msa, frame_count, drops, depth_target=flk.DEPTH_DEFAULT):
+    """Source lines through the unpacker and the line buffer, one output line
+    read after each source line. drops maps (frame, line) to the first word
+    of that line that meets a full input queue. Returns the unpacker, the
+    buffer and, for each output line, the source line that it shows (None
+    for any other pixels) and whether it reported a realignment."""
+    names = {}
+    for frame in range(frame_count):
+        for line in range(msa.vheight):
+            pixels = source_line(msa, frame, line)
+            names[tuple(flk.expand_pixel(*pixel, msa.bpc) for pixel in pixels)] = (frame, line)
+
+    unpacker = flk.Unpacker()
+    buffer = flk.LineBuffer(msa.hwidth, msa.vheight, depth_target)
+    shown = []
+    written = 0
+    for frame in range(frame_count):
+        for tag, data in msa_words(msa):
+            unpacker.feed(tag, data)
+        for line in range(msa.vheight):
+            for index, (tag, data) in enumerate(line_words(msa, frame, line)):
+                if drops.get((frame, line)) == index:
+                    unpacker.overflow(tag)
+                else:
+                    unpacker.feed(tag, data)
+            for done in unpacker.lines[written:]:
+                buffer.write(done)
+            written = len(unpacker.lines)
+            realignments = buffer.realignments
+            pixels = buffer.read_line()
+            if pixels is not None:
+                shown.append((names.get(tuple(pixels)), buffer.realignments > realignments))
+    return unpacker, buffer, shown
+
+
+def whole_frames(shown, vheight):
+    """Frames shown whole and in place, from the last realignment on."""
+    last = max([index for index, (_, realigned) in enumerate(shown) if realigned], default=-1)
+    frames = []
+    for start in range(last + 1, len(shown) - vheight + 1):
+        lines = [name for name, _ in shown[start:start + vheight]]
+        if lines[0] is not None and lines == [(lines[0][0], v) for v in range(vheight)]:
+            frames.append(lines[0][0])
+    return frames
+
+
+def test_lost_line_word():
+    """A LINE word that meets a full input queue loses its line whole. The
+    next LINE word that the queue takes marks its line, whose first pair is
+    stored without the line-start flag, so the output line that reads the
+    lost line's place realigns and the output restarts at a frame."""
+    msa = LOSS_MSA
+    unpacker, buffer, shown = play(msa, 6, {(1, 3): 0})
+    lines = unpacker.lines
+    assert [line.flagged for line in lines].count(False) == 1
+    assert not lines[msa.vheight + 3].flagged
+    assert lines[msa.vheight + 3].pixels[0] == flk.expand_pixel(*source_line(msa, 1, 4)[0], 6)
+    assert buffer.realignments == 1 and buffer.overflows == 0
+    realigned = [index for index, (_, flag) in enumerate(shown) if flag]
+    assert shown[realigned[0]][0] == (1, 4)
+    assert shown[realigned[0] - 1][0] == (1, 2)
+    assert whole_frames(shown, msa.vheight) == [3, 4]
+
+
+def test_lost_frame_word():
+    """A FRAME word lost at a full input queue loses the frame's first line,
+    and the next line, a LINE line, is stored without its flag. The output
+    is running, so the output line at the frame start realigns."""
+    msa = LOSS_MSA
+    unpacker, buffer, shown = play(msa, 6, {(2, 0): 0})
+    lines = unpacker.lines
+    assert [line.flagged for line in lines].count(False) == 1
+    assert not lines[2 * msa.vheight].flagged and not lines[2 * msa.vheight].frame_start
+    assert buffer.realignments == 1
+    realigned = [index for index, (_, flag) in enumerate(shown) if flag]
+    assert shown[realigned[0]][0] == (2, 1)
+    assert shown[realigned[0] - 1][0] == (1, msa.vheight - 1)
+    assert whole_frames(shown, msa.vheight) == [4]
+
+
+def test_lost_line_frame_start_exception():
+    """The last LINE word of frame 0 is lost, so the FRAME line of frame 1
+    carries the mark. While the output waits, that pair is the one it starts
+    from and keeps its flag. A running output realigns on it instead."""
+    msa = LOSS_MSA
+    last = msa.vheight - 1
+
+    # Output still waiting for a fill of six lines at the loss
+    unpacker, buffer, shown = play(msa, 3, {(0, last): 0}, depth_target=672)
+    marked = unpacker.lines[last]
+    assert marked.frame_start and not marked.flagged
+    assert buffer.realignments == 0
+    assert shown[0][0] == (1, 0)
+    assert whole_frames(shown, msa.vheight) == [1]
+
+    # Output running at the loss
+    unpacker, buffer, shown = play(msa, 4, {(0, last): 0})
+    assert buffer.realignments == 1
+    realigned = [index for index, (_, flag) in enumerate(shown) if flag]
+    assert shown[realigned[0]][0] == (1, 0)
+    assert whole_frames(shown, msa.vheight) == [2]
+
+
+def test_line_buffer_overflow():
+    """The buffer fills exactly at a line end, so the next line and a second
+    line start that finds it still full are dropped, each with its own event.
+    The pair that ends the run is stored without its flag."""
+    pairs = 56
+    buffer = flk.LineBuffer(2 * pairs, 20, capacity=6 * pairs)
+    lines = [flk.Line(index == 0, [1000 * index + column for column in range(2 * pairs)], True)
+             for index in range(12)]
+    for line in lines[:5]:
+        buffer.write(line)
+    assert buffer.read_line() == lines[0].pixels
+    for line in lines[5:9]:
+        buffer.write(line)
+    assert buffer.overflows == 2 and buffer.fill == 12 * pairs
+    assert buffer.read_line() == lines[1].pixels
+    buffer.write(lines[9])
+    shown = [buffer.read_line() for _ in range(6)]
+    assert shown[:5] == [line.pixels for line in lines[2:7]]
+    assert shown[5] == lines[9].pixels
+    assert buffer.realignments == 1 and buffer.underflows == 0
+
+
+def test_double_cut():
+    """The case that Bansko-FLK ports and registers, section 3.5, does not
+    cover, still open: two cut lines in a row whose written pairs add up to
+    exactly one line. Line 2 is cut by a DATA word at a full queue after 14
+    words (49 pairs), and line 3, whose LINE word is taken, is cut at once
+    after 2 words (7 pairs). Every line start keeps its flag, so the output
+    line that reads line 2 ends where line 4 begins, no realignment is
+    reported, and every later output line shows the source line after its
+    own. The test passes on this behaviour, which is not the one wanted."""
+    msa = LOSS_MSA
+    pairs = msa.hwidth // 2
+
+    # One cut line realigns at the next output line
+    _, buffer, shown = play(msa, 3, {(1, 2): 14})
+    names = [name for name, _ in shown]
+    first = names.index((1, 1))
+    assert names[first + 1] is None and not shown[first + 1][1]
+    assert shown[first + 2][1]
+
+    # Two cuts that add up to one line do not
+    unpacker, buffer, shown = play(msa, 3, {(1, 2): 14, (1, 3): 2})
+    cut = unpacker.lines[msa.vheight + 2:msa.vheight + 4]
+    assert [len(line.pixels) // 2 for line in cut] == [49, 7]
+    assert sum(len(line.pixels) // 2 for line in cut) == pairs
+    assert all(line.flagged for line in unpacker.lines)
+    assert buffer.realignments == 0 and buffer.overflows == 0 and buffer.underflows == 0
+    names = [name for name, _ in shown]
+    first = names.index((1, 1))
+    assert names[first + 1] is None
+    assert names[first + 2:first + 6] == [(1, 4), (1, 5), (2, 0), (2, 1)]
+
+
 # ----------------------------------------------------------------------------
 # Clock recovery and framelock
 # ----------------------------------------------------------------------------
