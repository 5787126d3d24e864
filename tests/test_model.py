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


ALLOCATIONS = {
    "two_runs": lambda bpc: {0: range(1, 30), 1: range(30, 64)},
    "interleaved": lambda bpc: {stream: range(stream + 1, 64, 4) for stream in range(4)},
    "one_stream": lambda bpc: {2: range(5, 63)},
    "fewest_slots": lambda bpc: {
        0: range(1, 1 + math.ceil(Fraction(26, 27) * 6 * bpc)),
        3: range(1 + math.ceil(Fraction(26, 27) * 6 * bpc), 64)},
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
# Clock recovery and framelock
# ----------------------------------------------------------------------------

def test_inc_nominal():
    assert flk.inc_nominal(26, 27) == (1 << 40) - 1
    assert flk.inc_nominal(161, 180) == math.floor(Fraction(2415, 2600) * (1 << 40))
    assert flk.inc_nominal(29309, 32768) == 1021271726237
    assert flk.inc_nominal(13, 27, pixels_per_cycle=1) == (1 << 40) - 1
    assert flk.inc_nominal(13, 27) == 1 << 39


def test_phase_error_and_window():
    full = flk.NCO_FULL_SCALE
    assert flk.phase_error(100, 1000) == 100
    assert flk.phase_error(500, 1000) == 500
    assert flk.phase_error(501, 1000) == -499
    assert flk.phase_error(999, 1000) == -1
    assert flk.phase_error(40000, 2_000_000) == 32767
    assert flk.phase_error(1_960_000, 2_000_000) == -32768
    assert flk.cycles_to_pixels(1, full) == 2

    period = 2_166_666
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
    period = 2_166_666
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

QUEUE_BOUND = {6: 5, 8: 5, 10: 3}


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
    fewest = math.ceil(Fraction(26, 27) * 6 * bpc)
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
    assert figure == 260
    assert flk.pixel_rate_figure(flk.NCO_FULL_SCALE, 2561, 2720, 4) < 260
    assert flk.pixel_rate_figure(1 << 39, 2560, 2720, 4) < 131
    assert flk.slots_needed(26, 27, 6) == Fraction(104, 3)
    assert flk.allocation_carries(40, 26, 27, 6)
    assert not flk.allocation_carries(34, 26, 27, 6)
