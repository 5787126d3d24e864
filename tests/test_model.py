# ============================================================================
# test_model.py : tests of the Bansko-FLK reference model
# ============================================================================

import dataclasses
import math
import random
import sys
from fractions import Fraction
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import flk_model as flk


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

NVID = 32768
SHORT_LINE = dict(htotal=60, vtotal=6, hstart=8, vstart=2, hwidth=46, vheight=3)
FRAME_60HZ = flk.ref_period_cycles(60)


def random_frames(msa, count, rng):
    top = 1 << msa.bpc
    return [[[tuple(rng.randrange(top) for _ in range(3)) for _ in range(msa.hwidth)]
             for _ in range(msa.vheight)]
            for _ in range(count)]


def expected_lines(frames, bpc):
    return [(v == 0, [flk.expand_pixel(*pixel, bpc) for pixel in line])
            for frame in frames for v, line in enumerate(frame)]


def stream_msa(bpc, slot_count, timing=SHORT_LINE, exact=False):
    rate = flk.max_pixel_rate(slot_count, bpc)
    if exact:
        return flk.make_msa(bpc, rate.numerator, rate.denominator, **timing)
    return flk.make_msa(bpc, math.floor(rate * NVID), NVID, **timing)


def build_link(allocation, bpc, frame_count, rng, timing=SHORT_LINE, exact=()):
    """Link source of random frames, the expected lines and the MTPs they need."""
    streams = {}
    expected = {}
    mtps = 0
    for stream, slots in allocation.items():
        msa = stream_msa(bpc, len(slots), timing, stream in exact)
        assert flk.allocation_carries(len(slots), msa.mvid, msa.nvid, bpc)
        frames = random_frames(msa, frame_count, rng)
        streams[stream] = flk.StreamSource(msa, frames, start=2 * flk.SLOTS_PER_MTP)
        expected[stream] = expected_lines(frames, bpc)
        duration = frame_count * msa.vtotal * msa.htotal * Fraction(msa.nvid, msa.mvid)
        mtps = max(mtps, 4 + math.ceil(duration / flk.SLOTS_PER_MTP))
    return flk.LinkSource(flk.table_from_slots(allocation), streams), expected, mtps


def unpack_stream(words, stream):
    unpacker = flk.Unpacker()
    for word in words:
        if word.stream == stream:
            unpacker.feed(word.in_tag, word.data)
    return unpacker


def received_lines(unpacker):
    assert all(line.complete for line in unpacker.lines)
    return [(line.frame_start, line.pixels) for line in unpacker.lines]


def msa_words(msa):
    payload = msa.to_bytes()
    first = (flk.KIND_MSA << 3) | (1 << 2) | 3
    second = (flk.KIND_MSA << 3) | 1
    return [(first, payload[:16]), (second, payload[16:24].ljust(16, b"\0"))]


# ----------------------------------------------------------------------------
# Link format
# ----------------------------------------------------------------------------

def test_rx_word_layout():
    slots = [flk.IDLE_SLOT] * 4
    slots[2] = (flk.IDLE_SLOT[0], flk.IDLE_SLOT[1], flk.IDLE_SLOT[2], (1, 0xAB))
    assert flk.pack_rx_word(slots) == 0x1AB << (36 * 3 + 9 * 2)

    rng = random.Random(1)
    for _ in range(50):
        value = rng.getrandbits(144)
        assert flk.pack_rx_word(flk.unpack_rx_word(value)) == value


def test_pixel_packing_and_widening():
    assert [len(flk.pack_pixels([(1, 2, 3)] * 4, bpc)) for bpc in (6, 8, 10)] == [9, 12, 15]
    assert flk.widen(0x3F, 6) == 0x3FF
    assert flk.widen(0x21, 6) == 0x218
    assert flk.widen(0x81, 8) == 0x206
    assert flk.widen(0x2A5, 10) == 0x2A5
    assert flk.expand_pixel(0x3F, 0, 0x01, 6) == (0x3FF << 20) | 0x010


def fewest_slots(bpc):
    """Stream 0 on the fewest slots that carry its highest valid rate, stream 3
    on the rest, if any."""
    fewest = math.ceil(flk.max_pixel_rate(flk.SLOTS_PER_MTP - 1, bpc) * 6 * bpc)
    allocation = {0: range(1, 1 + fewest)}
    if fewest < flk.SLOTS_PER_MTP - 1:
        allocation[3] = range(1 + fewest, flk.SLOTS_PER_MTP)
    return allocation


ALLOCATIONS = {
    "two_runs": lambda bpc: {0: range(1, 30), 1: range(30, 64)},
    "interleaved": lambda bpc: {stream: range(stream + 1, 64, 4) for stream in range(4)},
    "one_stream": lambda bpc: {2: range(5, 63)},
    "fewest_slots": fewest_slots,
}


@pytest.mark.parametrize("name", sorted(ALLOCATIONS))
@pytest.mark.parametrize("bpc", [6, 8, 10])
def test_round_trip(bpc, name):
    allocation = ALLOCATIONS[name](bpc)
    link, expected, mtps = build_link(allocation, bpc, 2, random.Random(bpc), exact=(0,))
    _, words = flk.run_framer(link.words(mtps), flk.Framer(link.table))
    for stream in allocation:
        unpacker = unpack_stream(words, stream)
        assert unpacker.msa == link.streams[stream].msa
        assert received_lines(unpacker) == expected[stream]


def test_mtp_lock():
    link, _, _ = build_link({0: range(1, 64)}, 8, 3, random.Random(2))
    link.missing_headers = {5, 6, 10, 11, 12}
    framer = flk.Framer(link.table)
    locked = []
    emitted = []
    for value in link.words(16):
        emitted.append(bool(framer.step(value)))
        locked.append(framer.locked)

    assert locked.index(True) == 16
    assert all(locked[16:192]) and not any(locked[192:224]) and all(locked[224:])
    assert not any(emitted[:16] + emitted[192:224])
    assert any(emitted[16:192])


# ----------------------------------------------------------------------------
# VC payload table
# ----------------------------------------------------------------------------

def test_table_change_after_act():
    bpc = 6
    before = {0: range(1, 25), 1: range(25, 49)}
    after = {0: range(30, 64), 1: range(1, 21)}
    rng = random.Random(3)
    streams = {}
    expected = {}
    for stream in (0, 1):
        slot_count = min(len(before[stream]), len(after[stream]))
        msa = stream_msa(bpc, slot_count)
        frames = random_frames(msa, 3, rng)
        streams[stream] = flk.StreamSource(msa, frames, start=2 * flk.SLOTS_PER_MTP)
        expected[stream] = expected_lines(frames, bpc)
    table = flk.table_from_slots(before)
    new_table = flk.table_from_slots(after)

    link = flk.LinkSource(table, streams)
    link.change_table(12, new_table)
    framer, words = flk.run_framer(link.words(60), flk.Framer(table), {40: new_table})
    assert framer.takes == [16 * 16]
    assert framer.live_flag == 1 and not framer.armed
    for stream in (0, 1):
        assert received_lines(unpack_stream(words, stream)) == expected[stream]

    # Without an arm, or with three ACT headers, the table stays
    link = flk.LinkSource(table, {})
    link.change_table(12, new_table)
    framer, _ = flk.run_framer(link.words(30), flk.Framer(table))
    assert framer.takes == []
    link = flk.LinkSource(table, {})
    link.act_mtps = {12, 13, 14}
    framer, _ = flk.run_framer(link.words(30), flk.Framer(table), {40: new_table})
    assert framer.takes == [] and framer.armed

    # LOAD takes effect at the next MTP without an ACT sequence
    link = flk.LinkSource(table, {})
    framer = flk.Framer(table)
    for cycle, value in enumerate(link.words(6)):
        if cycle == 40:
            framer.load(new_table)
        framer.step(value)
    assert framer.loads == [48] and framer.live == new_table and framer.takes == []


# ----------------------------------------------------------------------------
# MSA
# ----------------------------------------------------------------------------

def test_msa_validity():
    good = flk.make_msa(8, 29309, NVID, 2200, 1125, 192, 41, 1920, 1080, hsw=44, vsw=5)
    bad = [
        dict(htotal=2201),
        dict(hstart=193),
        dict(hsw=(1 << 15) | 45),
        dict(hwidth=1919),
        dict(misc0=3 << 5),
        dict(hstart=282),
        dict(vstart=46),
    ]
    unpacker = flk.Unpacker()
    for tag, data in msa_words(good):
        unpacker.feed(tag, data)
    assert unpacker.msa == good
    for change in bad:
        msa = dataclasses.replace(good, **change)
        for tag, data in msa_words(msa):
            unpacker.feed(tag, data)
        assert unpacker.msa == good, change

    # Both MSA words are needed
    other = dataclasses.replace(good, mvid=1000)
    first, second = msa_words(other)
    unpacker.feed(*first)
    unpacker.feed(flk.KIND_DATA << 3 | 3, bytes(16))
    unpacker.feed(*second)
    assert unpacker.msa == good
    unpacker.feed(*first)
    unpacker.feed(*second)
    assert unpacker.msa == other


def test_output_start():
    msa = flk.make_msa(10, 29309, NVID, 16, 4, 0, 1, 4, 2)
    pixels = [(1, 2, 3), (4, 5, 6), (7, 8, 9), (10, 11, 12)]
    line = flk.pack_pixels(pixels, 10).ljust(16, b"\0")
    line_tag = (flk.KIND_LINE << 3) | 3
    frame_tag = (flk.KIND_FRAME << 3) | 3

    unpacker = flk.Unpacker()
    unpacker.feed(frame_tag, line)
    for tag, data in msa_words(msa):
        unpacker.feed(tag, data)
    unpacker.feed(line_tag, line)
    assert unpacker.lines == []
    unpacker.feed(frame_tag, line)
    unpacker.feed(line_tag, line)
    assert [line.frame_start for line in unpacker.lines] == [True, False]

    # A timing change waits for the next FRAME word
    for tag, data in msa_words(dataclasses.replace(msa, htotal=18)):
        unpacker.feed(tag, data)
    unpacker.feed(line_tag, line)
    assert len(unpacker.lines) == 2
    unpacker.feed(frame_tag, line)
    assert len(unpacker.lines) == 3

    disabled = flk.Unpacker(enable=False)
    for tag, data in msa_words(msa) + [(frame_tag, line)]:
        disabled.feed(tag, data)
    assert disabled.lines == []


def test_queue_overflow():
    msa = flk.make_msa(8, 29309, NVID, 40, 8, 8, 2, 20, 3)
    words = {}
    for line in range(4):
        data = flk.pack_pixels([(line, column, 7) for column in range(20)], 8)
        words[line] = [data[:16], data[16:32], data[32:48], data[48:60].ljust(16, b"\0")]
    frame_tag = (flk.KIND_FRAME << 3) | 3
    line_tag = (flk.KIND_LINE << 3) | 3
    data_tag = (flk.KIND_DATA << 3) | 3
    last_tag = (flk.KIND_DATA << 3) | 2

    def send(unpacker, line, first_tag, drop=None):
        for index, data in enumerate(words[line]):
            tag = first_tag if index == 0 else last_tag if index == 3 else data_tag
            if index == drop:
                unpacker.overflow(tag)
            else:
                unpacker.feed(tag, data)

    # An overflow in the last line cuts it to its whole pairs, and the next
    # FRAME word, with no MSA before it, ends the discarding
    unpacker = flk.Unpacker()
    for tag, data in msa_words(msa):
        unpacker.feed(tag, data)
    send(unpacker, 0, frame_tag)
    send(unpacker, 1, line_tag)
    send(unpacker, 2, line_tag, drop=2)
    send(unpacker, 3, frame_tag)
    unpacker._end_line()
    lines = unpacker.lines
    assert [len(line.pixels) for line in lines] == [20, 20, 10, 20]
    assert lines[2].pixels == [flk.expand_pixel(2, column, 7, 8) for column in range(10)]
    assert lines[3].frame_start and lines[3].complete and lines[3].flagged

    # A LINE word that finds the queue full loses its line whole, and the
    # next line is written without its line-start flag
    unpacker = flk.Unpacker()
    for tag, data in msa_words(msa):
        unpacker.feed(tag, data)
    send(unpacker, 0, frame_tag)
    send(unpacker, 1, line_tag, drop=0)
    for tag, data in msa_words(msa):
        unpacker.feed(tag, data)
    send(unpacker, 2, line_tag)
    assert [line.pixels[0] for line in unpacker.lines] == [flk.expand_pixel(line, 0, 7, 8)
                                                          for line in (0, 2)]
    assert [line.flagged for line in unpacker.lines] == [True, False]


def test_master_early_frame_start():
    period = 5000
    for early, sent in ((3, True), (4, True), (5, False), (10, False)):
        starts = [k * period for k in range(5)] + [5 * period - early + k * period for k in range(4)]
        strobes = flk.master_strobes(starts)
        assert (5 * period in strobes) == sent
        readings = [flk.phase_reading(start, strobes) for start in starts[4:]]
        assert readings == [0, 1 - early, early, 0, 0]
        assert starts[6] - starts[5] == period
        assert starts[5] - starts[4] == period - early

    # A strobe sent after stream 0's early frame start still reaches a
    # stream that kept the old phase, which reads it as a lag of 1 before
    starts = [k * period for k in range(5)] + [5 * period - 10]
    strobes = flk.master_strobes(starts + [6 * period - 10])
    assert flk.phase_reading(5 * period, strobes) == 1


# ----------------------------------------------------------------------------
# Lost and cut lines
# ----------------------------------------------------------------------------

# Lines of 112 pixels at 6 bpc take 16 words, the last of three slots
LOSS_MSA = flk.make_msa(6, 26, 27, 320, 10, 8, 2, 112, 6)


def source_line(msa, frame, line):
    return [((frame * msa.vheight + line) & 63, column & 63, column >> 6)
            for column in range(msa.hwidth)]


def line_words(msa, frame, line):
    data = flk.pack_pixels(source_line(msa, frame, line), msa.bpc)
    first = flk.KIND_FRAME if line == 0 else flk.KIND_LINE
    words = []
    for offset in range(0, len(data), 16):
        chunk = data[offset:offset + 16]
        kind = first if offset == 0 else flk.KIND_DATA
        words.append(((kind << 3) | ((len(chunk) + 3) // 4 - 1), chunk.ljust(16, b"\0")))
    return words


def play(msa, frame_count, drops, depth_target=flk.DEPTH_DEFAULT):
    """Source lines through the unpacker and the line buffer, one output line
    read after each source line. drops maps (frame, line) to the first word
    of that line that meets a full input queue. Returns the unpacker, the
    buffer and, for each output line, the source line that it shows (None
    for any other pixels) and whether it reported a realignment."""
    names = {}
    for frame in range(frame_count):
        for line in range(msa.vheight):
            pixels = source_line(msa, frame, line)
            names[tuple(flk.expand_pixel(*pixel, msa.bpc) for pixel in pixels)] = (frame, line)

    unpacker = flk.Unpacker()
    buffer = flk.LineBuffer(msa.hwidth, msa.vheight, depth_target)
    shown = []
    written = 0
    for frame in range(frame_count):
        for tag, data in msa_words(msa):
            unpacker.feed(tag, data)
        for line in range(msa.vheight):
            for index, (tag, data) in enumerate(line_words(msa, frame, line)):
                if drops.get((frame, line)) == index:
                    unpacker.overflow(tag)
                else:
                    unpacker.feed(tag, data)
            for done in unpacker.lines[written:]:
                buffer.write(done)
            written = len(unpacker.lines)
            realignments = buffer.realignments
            pixels = buffer.read_line()
            if pixels is not None:
                shown.append((names.get(tuple(pixels)), buffer.realignments > realignments))
    return unpacker, buffer, shown


def whole_frames(shown, vheight):
    """Frames shown whole and in place, from the last realignment on."""
    last = max([index for index, (_, realigned) in enumerate(shown) if realigned], default=-1)
    frames = []
    for start in range(last + 1, len(shown) - vheight + 1):
        lines = [name for name, _ in shown[start:start + vheight]]
        if lines[0] is not None and lines == [(lines[0][0], v) for v in range(vheight)]:
            frames.append(lines[0][0])
    return frames


def test_lost_line_word():
    """A LINE word that meets a full input queue loses its line whole. The
    next LINE word that the queue takes marks its line, whose first pair is
    stored without the line-start flag, so the output line that reads the
    lost line's place realigns and the output restarts at a frame."""
    msa = LOSS_MSA
    unpacker, buffer, shown = play(msa, 6, {(1, 3): 0})
    lines = unpacker.lines
    assert [line.flagged for line in lines].count(False) == 1
    assert not lines[msa.vheight + 3].flagged
    assert lines[msa.vheight + 3].pixels[0] == flk.expand_pixel(*source_line(msa, 1, 4)[0], 6)
    assert buffer.realignments == 1 and buffer.overflows == 0
    realigned = [index for index, (_, flag) in enumerate(shown) if flag]
    assert shown[realigned[0]][0] == (1, 4)
    assert shown[realigned[0] - 1][0] == (1, 2)
    assert whole_frames(shown, msa.vheight) == [3, 4]


def test_lost_frame_word():
    """A FRAME word lost at a full input queue loses the frame's first line,
    and the next line, a LINE line, is stored without its flag. The output
    is running, so the output line at the frame start realigns."""
    msa = LOSS_MSA
    unpacker, buffer, shown = play(msa, 6, {(2, 0): 0})
    lines = unpacker.lines
    assert [line.flagged for line in lines].count(False) == 1
    assert not lines[2 * msa.vheight].flagged and not lines[2 * msa.vheight].frame_start
    assert buffer.realignments == 1
    realigned = [index for index, (_, flag) in enumerate(shown) if flag]
    assert shown[realigned[0]][0] == (2, 1)
    assert shown[realigned[0] - 1][0] == (1, msa.vheight - 1)
    assert whole_frames(shown, msa.vheight) == [4]


def test_lost_line_frame_start_exception():
    """The last LINE word of frame 0 is lost, so the FRAME line of frame 1
    carries the mark. While the output waits, that pair is the one it starts
    from and keeps its flag. A running output realigns on it instead."""
    msa = LOSS_MSA
    last = msa.vheight - 1

    # Output still waiting for a fill of six lines at the loss
    unpacker, buffer, shown = play(msa, 3, {(0, last): 0}, depth_target=672)
    marked = unpacker.lines[last]
    assert marked.frame_start and not marked.flagged
    assert buffer.realignments == 0
    assert shown[0][0] == (1, 0)
    assert whole_frames(shown, msa.vheight) == [1]

    # Output running at the loss
    unpacker, buffer, shown = play(msa, 4, {(0, last): 0})
    assert buffer.realignments == 1
    realigned = [index for index, (_, flag) in enumerate(shown) if flag]
    assert shown[realigned[0]][0] == (1, 0)
    assert whole_frames(shown, msa.vheight) == [2]


def test_line_buffer_overflow():
    """The buffer fills exactly at a line end, so the next line and a second
    line start that finds it still full are dropped, each with its own event.
    The pair that ends the run is stored without its flag."""
    pairs = 56
    buffer = flk.LineBuffer(2 * pairs, 20, capacity=6 * pairs)
    lines = [flk.Line(index == 0, [1000 * index + column for column in range(2 * pairs)], True)
             for index in range(12)]
    for line in lines[:5]:
        buffer.write(line)
    assert buffer.read_line() == lines[0].pixels
    for line in lines[5:9]:
        buffer.write(line)
    assert buffer.overflows == 2 and buffer.fill == 12 * pairs
    assert buffer.read_line() == lines[1].pixels
    buffer.write(lines[9])
    shown = [buffer.read_line() for _ in range(6)]
    assert shown[:5] == [line.pixels for line in lines[2:7]]
    assert shown[5] == lines[9].pixels
    assert buffer.realignments == 1 and buffer.underflows == 0


def cut_lines(pairs, count, cuts):
    """Lines of 2 x pairs pixels, frame start first, with the pairs kept of
    each cut line in cuts (index to pairs)."""
    lines = []
    for index in range(count):
        kept = cuts.get(index, pairs)
        pixels = [1000 * index + column for column in range(2 * kept)]
        lines.append(flk.Line(index == 0, pixels, True))
    return lines


def test_single_cut_next_line_stored():
    """A DATA word of line 2 meets a full queue after 49 of its 56 pairs.
    The buffer holds line 3 by then, so its flagged first pair is read at
    the 50th place of the output line that reads line 2, which realigns at
    once. The output restarts after that frame, with every line in place."""
    msa = LOSS_MSA
    _, buffer, shown = play(msa, 5, {(1, 2): 14})
    names = [name for name, _ in shown]
    first = names.index((1, 1))
    assert names[first + 1] is None and shown[first + 1][1]
    assert not any(flag for _, flag in shown[:first + 1])
    assert buffer.underflows == 0 and buffer.overflows == 0
    restart = names.index((3, 0))
    assert names[restart:] == [(3 + v // msa.vheight, v % msa.vheight) for v in range(len(names) - restart)]
    assert not any(flag for _, flag in shown[restart:])
    assert whole_frames(shown, msa.vheight) == [3]


def test_single_cut_empty_buffer():
    """The same cut with the output close behind the input: the buffer is
    empty when the output line has read line 2's 49 pairs, so the rest is
    sent as zero with 7 underflows, line 3's flagged first pair starts the
    next output line, and no realignment is reported."""
    pairs = 56
    lines = cut_lines(pairs, 6, {2: 49})
    buffer = flk.LineBuffer(2 * pairs, 6, depth_target=2)
    shown = []
    for line in lines:
        buffer.write(line)
        shown.append(buffer.read_line())
    assert shown[2] == lines[2].pixels + [0] * 14
    assert shown[:2] + shown[3:] == [line.pixels for line in lines[:2] + lines[3:]]
    assert buffer.underflows == 7 and buffer.realignments == 0
    assert not buffer.waiting


def test_double_cut():
    """Review finding S7: two cut lines in a row whose written pairs add up
    to exactly one line. Line 2 is cut by a DATA word at a full queue after
    14 words (49 pairs), and line 3, whose LINE word is taken, is cut at
    once after 2 words (7 pairs). Line 4's flagged first pair then starts an
    output line, but line 3's was read at the 50th place of the output line
    that reads line 2, which realigns. The output restarts after that
    frame, and no whole-line shift follows."""
    msa = LOSS_MSA
    pairs = msa.hwidth // 2
    unpacker, buffer, shown = play(msa, 5, {(1, 2): 14, (1, 3): 2})
    cut = unpacker.lines[msa.vheight + 2:msa.vheight + 4]
    assert [len(line.pixels) // 2 for line in cut] == [49, 7]
    assert sum(len(line.pixels) // 2 for line in cut) == pairs
    assert all(line.flagged for line in unpacker.lines)
    assert buffer.realignments == 1 and buffer.overflows == 0 and buffer.underflows == 0
    names = [name for name, _ in shown]
    first = names.index((1, 1))
    assert names[first + 1] is None and shown[first + 1][1]
    restart = names.index((3, 0))
    assert restart == 2 * msa.vheight
    assert names[restart:] == [(3 + v // msa.vheight, v % msa.vheight) for v in range(len(names) - restart)]
    assert whole_frames(shown, msa.vheight) == [3]

    # The same pairs through the buffer alone
    lines = cut_lines(pairs, 6, {2: 49, 3: 7})
    buffer = flk.LineBuffer(2 * pairs, 6)
    for line in lines:
        buffer.write(line)
    shown = [buffer.read_line() for _ in range(5)]
    assert shown[2] == lines[2].pixels + lines[3].pixels
    assert shown[3] == lines[4].pixels
    assert buffer.realignments == 1 and buffer.realigned


def test_unflagged_start_off_place():
    """Line starts stored without their flag are kept apart from other
    pairs, so one read off the first place realigns too. The buffer drops
    line 3 from its 8th pair, and line 4, which ends the run and is stored
    without its flag, is cut at a full queue after 49 pairs: the 7 and 49
    pairs add up to one line. The same holds for a cut, a line lost whole
    and a cut of 7 pairs at the input queue."""
    pairs = 56
    lines = cut_lines(pairs, 6, {4: 49})
    buffer = flk.LineBuffer(2 * pairs, 20, depth_target=2, capacity=3 * pairs + 7)
    for line in lines[:4]:
        buffer.write(line)
    assert buffer.overflows == 1
    assert [buffer.read_line() for _ in range(2)] == [lines[0].pixels, lines[1].pixels]
    for line in lines[4:]:
        buffer.write(line)
    shown = [buffer.read_line() for _ in range(3)]
    assert shown[1] == lines[3].pixels[:14] + lines[4].pixels
    assert shown[2] == lines[5].pixels
    assert buffer.realignments == 1 and buffer.realigned

    msa = LOSS_MSA
    unpacker, buffer, shown = play(msa, 5, {(1, 2): 14, (1, 3): 0, (1, 4): 2})
    cut = unpacker.lines[msa.vheight + 2:msa.vheight + 4]
    assert [len(line.pixels) // 2 for line in cut] == [49, 7]
    assert not cut[1].flagged
    assert buffer.realignments == 1
    names = [name for name, _ in shown]
    first = names.index((1, 1))
    assert names[first + 1] is None and shown[first + 1][1]
    restart = names.index((3, 0))
    assert names[restart:] == [(3 + v // msa.vheight, v % msa.vheight) for v in range(len(names) - restart)]


# ----------------------------------------------------------------------------
# Clock recovery and framelock
# ----------------------------------------------------------------------------

def test_inc_nominal():
    assert flk.inc_nominal(10, 9) == (1 << 40) - 1
    assert flk.inc_nominal(161, 180) == math.floor(Fraction(2415, 3000) * (1 << 40))
    assert flk.inc_nominal(29309, 32768) == 885102162739
    assert flk.inc_nominal(5, 9, pixels_per_cycle=1) == (1 << 40) - 1
    assert flk.inc_nominal(5, 9) == 1 << 39


def test_grade_clock():
    """150 MHz core clock: the rate constant 9/10 of flk_pkg (270 over 150 x 2)
    and a full scale of 300 Mpx/s."""
    assert flk.CORE_MHZ == 150
    assert flk.NCO_RATE == Fraction(9, 10)
    assert flk.FULL_SCALE_MHZ == 300 and flk.FULL_SCALE_RATIO == Fraction(10, 9)
    assert flk.pixel_rate_of(1 << 40) == 300
    assert 300 - Fraction(1, 10**9) < flk.pixel_rate_of(flk.NCO_FULL_SCALE) < 300
    assert flk.increment_for_rate(300) == flk.NCO_FULL_SCALE
    assert flk.increment_for_rate(Fraction(2999, 10)) < flk.NCO_FULL_SCALE
    assert flk.inc_nominal(10, 9) == flk.inc_nominal(11, 9) == flk.NCO_FULL_SCALE
    assert flk.inc_nominal(26, 27) == 0xDDDDDDDDDD
    assert flk.max_pixel_rate(63, 6) == Fraction(10, 9)
    assert flk.max_pixel_rate(63, 10) == Fraction(21, 20)


def test_inc_nominal_268_5():
    """2560 x 1600 at 60 Hz with reduced blanking, 268.5 MHz."""
    increment = flk.inc_nominal(179, 180)
    assert Fraction(179, 180) == Fraction(537, 2) / 270
    assert increment == 984062906859 == 0xE51EB851EB
    assert 0 <= Fraction(537, 2) - flk.pixel_rate_of(increment) < flk.pixel_rate_of(1)
    assert flk.increment_for_rate(Fraction(537, 2)) == increment
    assert flk.inc_nominal(32586, 32768) == 984064249036


def test_reference_period():
    assert FRAME_60HZ == 2_500_000
    assert flk.ref_period_cycles(Fraction(60000, 1001)) == 2_502_500
    assert flk.ref_period_cycles(24) == 6_250_000 < (1 << flk.REF_COUNT_BITS)
    assert 8.9 < flk.lowest_frame_hz() < 9


def test_phase_error_and_window():
    full = flk.NCO_FULL_SCALE
    assert flk.phase_error(100, 1000) == 100
    assert flk.phase_error(500, 1000) == 500
    assert flk.phase_error(501, 1000) == -499
    assert flk.phase_error(999, 1000) == -1
    assert flk.phase_error(40000, 2_000_000) == 32767
    assert flk.phase_error(1_960_000, 2_000_000) == -32768
    assert flk.cycles_to_pixels(1, full) == 2

    period = FRAME_60HZ
    control = flk.Framelock(512)
    control.frame(10, period, full)
    assert control.target == 492
    control.frame(period - 5, period, full)
    assert control.target == 502
    control.frame(1000, period, full)
    assert control.target == 438

    control = flk.Framelock(150)
    control.frame(20, period, full)
    assert (control.target, control.out_of_window, control.locked) == (150, True, False)
    control.frame(20, period, full)
    assert (control.target, control.out_of_window) == (150, True)
    control.frame(5, period, full)
    assert (control.target, control.out_of_window) == (140, False)

    control = flk.Framelock(128)
    control.frame(period - 400, period, full)
    assert (control.target, control.out_of_window) == (192, False)


def test_lock_status():
    full = flk.NCO_FULL_SCALE
    period = FRAME_60HZ
    control = flk.Framelock(512)
    states = []
    for lag in (2, period - 2, 2, 2, 3, 1):
        control.frame(lag, period, full)
        states.append(control.locked)
    assert states == [False, False, True, True, False, False]

    control = flk.Framelock(300, lock_enable=False)
    for _ in range(4):
        control.frame(0, period, full)
    assert (control.target, control.locked) == (300, False)


# ----------------------------------------------------------------------------
# Mvid measurement
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("offset", [Fraction(0), Fraction(1, 3), Fraction(5, 7)])
def test_mvid_241_5(offset):
    increment = flk.increment_for_rate(Fraction(483, 2))
    expected = flk.expected_mvid(flk.pixel_rate_of(increment))
    assert math.floor(expected) == 29309
    trace = flk.mvid_trace(increment, 9 * flk.MVID_WINDOW_TX, core_offset=offset)
    assert [(mvid, nvid) for _, mvid, nvid in trace[:4]] == [(0, 0)] * 4
    for _, mvid, nvid in trace[4:]:
        assert abs(mvid - expected) <= 1 and nvid == 32768


@pytest.mark.parametrize("pixel_mhz", [Fraction(537, 2), Fraction(300)])
def test_mvid_grade_rates(pixel_mhz):
    """268.5 MHz and the full scale of 300 MHz, with up to 2.22 core cycles in
    each tx_ls_clk cycle."""
    increment = flk.increment_for_rate(pixel_mhz)
    expected = flk.expected_mvid(flk.pixel_rate_of(increment))
    assert round(expected) == {Fraction(537, 2): 32586, 300: 36409}[pixel_mhz]
    for offset in (Fraction(0), Fraction(1, 3), Fraction(5, 7)):
        trace = flk.mvid_trace(increment, 9 * flk.MVID_WINDOW_TX, core_offset=offset)
        for _, mvid, nvid in trace[4:]:
            assert abs(mvid - expected) <= 1 and nvid == 32768


def test_mvid_after_resets():
    increment = flk.increment_for_rate(Fraction(483, 2))
    expected = flk.expected_mvid(flk.pixel_rate_of(increment))
    window = flk.MVID_WINDOW_TX
    reset = 34

    start = 6 * window + 1000
    trace = flk.mvid_trace(increment, 12 * window, core_resets=[(start, start + reset)])
    values = [mvid for _, mvid, _ in trace]
    assert len(values) == 12
    assert all(abs(mvid - expected) <= 1 for mvid in values[4:6] + values[10:])
    assert values[6:10] == [0] * 4

    start = 3 * window + 500
    trace = flk.mvid_trace(increment, 12 * window, tx_resets=[(start, start + reset)])
    after = [(cycle, mvid, nvid) for cycle, mvid, nvid in trace if cycle > start]
    assert after[0][0] == start + reset + window - 1
    assert [(mvid, nvid) for _, mvid, nvid in after[:4]] == [(0, 0)] * 4
    assert len(after) == 8
    assert all(abs(mvid - expected) <= 1 and nvid == 32768 for _, mvid, nvid in after[4:])


# ----------------------------------------------------------------------------
# Input queue and workload
# ----------------------------------------------------------------------------

QUEUE_BOUND = {6: 5, 8: 4, 10: 1}


@pytest.mark.parametrize("bpc", [6, 8, 10])
def test_queue_bound(bpc):
    words, slot_counts = flk.input_queue_bound(bpc)
    assert words == QUEUE_BOUND[bpc]
    assert flk.fluid_queue_excess(bpc) <= words <= flk.fluid_queue_excess(bpc) + 2

    # The bound is needed at the worst allocation
    worst = slot_counts[0]
    overflows = any(
        flk.input_queue_peak(flk.run_arrivals(worst, first, bpc, phase), bpc, 1 << 30,
                             depth=words - 1) == -1
        for first in range(1, 5) for phase in flk.QUEUE_PHASES)
    assert overflows


def test_queue_bound_full_chain():
    bpc = 6
    fewest = math.ceil(flk.FULL_SCALE_RATIO * 6 * bpc)
    allocation = {0: range(1, 1 + fewest), 1: range(1 + fewest, 50), 2: range(50, 64)}
    timing = dict(htotal=544, vtotal=3, hstart=16, vstart=1, hwidth=512, vheight=2)
    link, expected, _ = build_link(allocation, bpc, 1, random.Random(4), timing, exact=(0,))
    _, words = flk.run_framer(link.words(40), flk.Framer(link.table))
    for phase in flk.QUEUE_PHASES:
        cycles = flk.deliver([word.cycle for word in words], phase)
        arrivals = [(cycle, word.kind, word.count)
                    for cycle, word in zip(cycles, words) if word.stream == 0]
        peak = flk.input_queue_peak(arrivals, bpc, timing["hwidth"],
                                    depth=QUEUE_BOUND[bpc])
        assert 0 < peak <= QUEUE_BOUND[bpc]
    assert received_lines(unpack_stream(words, 0)) == expected[0]


def test_workload_figure():
    figure = flk.pixel_rate_figure(flk.NCO_FULL_SCALE, 2560, 2720, 4)
    assert figure == 300
    assert flk.pixel_rate_figure(flk.NCO_FULL_SCALE, 2561, 2720, 4) < 300
    assert flk.pixel_rate_figure(1 << 39, 2560, 2720, 4) < 151
    assert (flk.WORKLOAD_MVID, flk.WORKLOAD_NVID) == (10, 9)
    assert flk.slots_needed(10, 9, 6) == 40
    assert flk.allocation_carries(40, 10, 9, 6)
    assert not flk.allocation_carries(39, 10, 9, 6)
