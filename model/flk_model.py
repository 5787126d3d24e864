# ============================================================================
# flk_model.py : Bansko-FLK reference model and derived figures
# ============================================================================

import argparse
import math
import os
from collections import deque
from dataclasses import dataclass
from fractions import Fraction
from functools import lru_cache

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

PIXELS_PER_CYCLE = 2
STREAMS          = 4
# The core clock: the 150 MHz grade, or FLK_CORE_MHZ (130 for the 130 MHz
# grade, whose own figures the tests do not hold)
CORE_MHZ         = int(os.environ.get("FLK_CORE_MHZ", "150"))
LINK_SYMBOL_MHZ  = 270
LS_CLK_MHZ       = Fraction(135, 2)
SLOTS_PER_MTP    = 64
WORDS_PER_MTP    = 16
WORD_BYTES       = 16
NCO_BITS         = 40
NCO_FULL_SCALE   = (1 << NCO_BITS) - 1

# Full-scale increment and the clock recovery's rate constant
FULL_SCALE_MHZ   = CORE_MHZ * PIXELS_PER_CYCLE
FULL_SCALE_RATIO = Fraction(FULL_SCALE_MHZ, LINK_SYMBOL_MHZ)
NCO_RATE         = Fraction(LINK_SYMBOL_MHZ, FULL_SCALE_MHZ)

MVID_WINDOW_TX   = 8192
MVID_WINDOWS     = 4
MVID_NVID        = 32768
MVID_BITS        = 24
MVID_SYNC_TX     = 2

REF_LEAD         = 4
REF_COUNT_BITS   = 24

LB_PAIRS         = 512

DEPTH_MIN        = 128
DEPTH_MAX        = 896
DEPTH_DEFAULT    = 512
NUDGE_MAX        = 64
LOCK_PIXELS      = 4
LOCK_FRAMES      = 3
PHASE_ERROR_BITS = 16

K_MTPH = 0x1C
K_ACT  = 0x3C
K_SF   = 0xFE
K_BS   = 0xBC
K_BE   = 0xFB
K_BF   = 0xF7
K_SS   = 0x5C
K_SE   = 0xFD

KIND_DATA  = 0
KIND_LINE  = 1
KIND_MSA   = 2
KIND_FRAME = 3

DEPTH_CODES = {6: 0, 8: 1, 10: 2}
DEPTH_BPC   = {code: bpc for bpc, code in DEPTH_CODES.items()}


# ----------------------------------------------------------------------------
# Symbols, slots and rx words
# ----------------------------------------------------------------------------

# A symbol is (k, byte), a slot is four symbols in lane order, and an rx
# word is four slots. rx words travel as 144-bit integers, as on rx_symbols.

def control_slot(code):
    return ((1, code),) * 4


def data_slot(four_bytes):
    return tuple((0, byte) for byte in four_bytes)


def header_slot(act=False):
    return ((1, K_MTPH), (1, K_ACT if act else K_MTPH), (1, K_MTPH), (1, K_MTPH))


IDLE_SLOT = data_slot(bytes(4))
SF_SLOT   = control_slot(K_SF)
BS_SLOT   = control_slot(K_BS)
BE_SLOT   = control_slot(K_BE)
BF_SLOT   = control_slot(K_BF)
SS_SLOT   = control_slot(K_SS)
SE_SLOT   = control_slot(K_SE)


def pack_rx_word(slots):
    value = 0
    for symbol_index, slot in enumerate(slots):
        for lane, (k, byte) in enumerate(slot):
            value |= ((k << 8) | byte) << (36 * lane + 9 * symbol_index)
    return value


def unpack_rx_word(value):
    return tuple(
        tuple(((value >> (36 * lane + 9 * symbol_index + 8)) & 1,
               (value >> (36 * lane + 9 * symbol_index)) & 0xFF)
              for lane in range(4))
        for symbol_index in range(4))


def table_from_slots(allocation):
    """VC payload table (64 entries, None for no stream) from {stream: slots}."""
    table = [None] * SLOTS_PER_MTP
    for stream, slots in allocation.items():
        for slot in slots:
            if not 1 <= slot < SLOTS_PER_MTP or table[slot] is not None:
                raise ValueError(f"slot {slot} is not free")
            table[slot] = stream
    return table


# ----------------------------------------------------------------------------
# Pixel packing and expansion
# ----------------------------------------------------------------------------

def line_bytes(pixel_count, bpc):
    return (pixel_count * 3 * bpc + 7) // 8


def pack_pixels(pixels, bpc):
    value = 0
    for red, green, blue in pixels:
        for component in (red, green, blue):
            value = (value << bpc) | component
    bits = len(pixels) * 3 * bpc
    count = line_bytes(len(pixels), bpc)
    return (value << (8 * count - bits)).to_bytes(count, "big")


def widen(component, bpc):
    if bpc == 6:
        return (component << 4) | (component >> 2)
    if bpc == 8:
        return (component << 2) | (component >> 6)
    return component


def expand_pixel(red, green, blue, bpc):
    return (widen(red, bpc) << 20) | (widen(green, bpc) << 10) | widen(blue, bpc)


def unpack_pixels(data, pixel_count, bpc):
    value = int.from_bytes(data, "big")
    bits = 8 * len(data)
    mask = (1 << bpc) - 1
    pixels = []
    for index in range(pixel_count):
        shift = bits - (index + 1) * 3 * bpc
        raw = value >> shift
        pixels.append(expand_pixel((raw >> (2 * bpc)) & mask, (raw >> bpc) & mask,
                                   raw & mask, bpc))
    return pixels


# ----------------------------------------------------------------------------
# Main stream attribute
# ----------------------------------------------------------------------------

MSA_LAYOUT = (("mvid", 3), ("nvid", 3), ("htotal", 2), ("vtotal", 2),
              ("hstart", 2), ("vstart", 2), ("hsw", 2), ("vsw", 2),
              ("hwidth", 2), ("vheight", 2), ("misc0", 1), ("misc1", 1))

TIMING_FIELDS = ("htotal", "vtotal", "hstart", "vstart", "hsw", "vsw",
                 "hwidth", "vheight", "misc0")


@dataclass(frozen=True)
class Msa:
    mvid: int
    nvid: int
    htotal: int
    vtotal: int
    hstart: int
    vstart: int
    hsw: int
    vsw: int
    hwidth: int
    vheight: int
    misc0: int
    misc1: int = 0

    def to_bytes(self):
        return b"".join(getattr(self, name).to_bytes(size, "big")
                        for name, size in MSA_LAYOUT)

    @classmethod
    def from_bytes(cls, data):
        values = {}
        offset = 0
        for name, size in MSA_LAYOUT:
            values[name] = int.from_bytes(data[offset:offset + size], "big")
            offset += size
        return cls(**values)

    @property
    def bpc(self):
        return DEPTH_BPC.get(self.misc0 >> 5)

    def timing(self):
        return tuple(getattr(self, name) for name in TIMING_FIELDS)


def make_msa(bpc, mvid, nvid, htotal, vtotal, hstart, vstart, hwidth, vheight,
             hsw=8, vsw=1, hsync_high=True, vsync_high=True):
    return Msa(mvid=mvid, nvid=nvid, htotal=htotal, vtotal=vtotal,
               hstart=hstart, vstart=vstart,
               hsw=(hsync_high << 15) | hsw, vsw=(vsync_high << 15) | vsw,
               hwidth=hwidth, vheight=vheight, misc0=DEPTH_CODES[bpc] << 5)


def msa_is_valid(msa):
    if msa.bpc is None:
        return False
    if any(value % 2 for value in (msa.htotal, msa.hstart, msa.hsw & 0x7FFF, msa.hwidth)):
        return False
    if msa.hstart + msa.hwidth > msa.htotal:
        return False
    return msa.vstart + msa.vheight <= msa.vtotal


# ----------------------------------------------------------------------------
# Source
# ----------------------------------------------------------------------------

def pixels_produced(elapsed, nvid, active_at, hwidth):
    """Pixels of a line produced when elapsed/nvid pixel times have passed."""
    return min(hwidth, max(0, (elapsed - active_at * nvid) // nvid))


def allocation_carries(slot_count, mvid, nvid, bpc):
    """True when slot_count slots per MTP carry the pixel rate Mvid/Nvid x 270 MHz."""
    return Fraction(mvid, nvid) * 3 * bpc * 2 <= slot_count


class StreamSource:
    """One stream's slots: pixel data as it is produced, stuffing between."""

    def __init__(self, msa, frames, start=0):
        if not msa_is_valid(msa):
            raise ValueError("invalid MSA")
        self.msa = msa
        self.bpc = msa.bpc
        self.frames = frames
        self.start = start
        self.line = 0
        self.line_count = len(frames) * msa.vtotal
        self.active = False
        self.active_at = 0
        self.data = b""
        self.sent = 0
        self.pending = deque()
        self.msa_frame = -1

    def _advance(self, elapsed):
        msa = self.msa
        while not self.active and self.line < self.line_count:
            frame, v = divmod(self.line, msa.vtotal)
            line_start = self.line * msa.htotal
            if elapsed < line_start * msa.nvid:
                return

            # MSA once per frame, at the start of its first line
            if v == 0 and self.msa_frame != frame:
                self.msa_frame = frame
                self.pending.append(SS_SLOT)
                payload = msa.to_bytes()
                for offset in range(0, len(payload), 4):
                    self.pending.append(data_slot(payload[offset:offset + 4]))
                self.pending.append(SE_SLOT)

            if not msa.vstart <= v < msa.vstart + msa.vheight:
                self.line += 1
                continue

            active_at = line_start + msa.hstart
            if elapsed < active_at * msa.nvid:
                return
            self.pending.append(BF_SLOT if v == msa.vstart else BE_SLOT)
            self.data = pack_pixels(self.frames[frame][v - msa.vstart], self.bpc)
            self.sent = 0
            self.active_at = active_at
            self.active = True

    def next_slot(self, symbol_time):
        msa = self.msa
        if symbol_time < self.start:
            return SF_SLOT
        elapsed = (symbol_time - self.start) * msa.mvid
        self._advance(elapsed)
        if self.pending:
            return self.pending.popleft()
        if not self.active:
            return SF_SLOT

        produced = pixels_produced(elapsed, msa.nvid, self.active_at, msa.hwidth)
        if produced == msa.hwidth:
            available = len(self.data)
        else:
            available = produced * 3 * self.bpc // 8
        if available - self.sent < 4 and not available == len(self.data) > self.sent:
            return SF_SLOT

        chunk = self.data[self.sent:self.sent + 4].ljust(4, b"\0")
        self.sent += 4
        if self.sent >= len(self.data):
            self.pending.append(BS_SLOT)
            self.active = False
            self.line += 1
        return data_slot(chunk)


class LinkSource:
    """MTP stream of the upstream link: headers, ACT sequences and stream slots."""

    def __init__(self, table, streams):
        self.table = list(table)
        self.streams = streams
        self.changes = {}
        self.act_mtps = set()
        self.missing_headers = set()
        self.mtp = 0

    def change_table(self, act_mtp, table):
        """ACT headers at MTPs act_mtp to act_mtp + 3, new table from act_mtp + 4."""
        self.act_mtps.update(range(act_mtp, act_mtp + 4))
        self.changes[act_mtp + 4] = list(table)

    def next_mtp(self):
        mtp = self.mtp
        self.mtp += 1
        if mtp in self.changes:
            self.table = self.changes.pop(mtp)

        if mtp in self.missing_headers:
            slots = [IDLE_SLOT]
        else:
            slots = [header_slot(mtp in self.act_mtps)]
        for slot in range(1, SLOTS_PER_MTP):
            stream = self.table[slot]
            if stream in self.streams:
                slots.append(self.streams[stream].next_slot(mtp * SLOTS_PER_MTP + slot))
            else:
                slots.append(IDLE_SLOT)
        return [pack_rx_word(slots[4 * word:4 * word + 4]) for word in range(WORDS_PER_MTP)]

    def words(self, mtps):
        for _ in range(mtps):
            yield from self.next_mtp()


# ----------------------------------------------------------------------------
# MTP framer
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class LinkWord:
    stream: int
    kind: int
    msa_first: int
    count: int
    data: bytes
    cycle: int

    @property
    def tag(self):
        return (self.stream << 5) | self.in_tag

    @property
    def in_tag(self):
        return (self.kind << 3) | (self.msa_first << 2) | self.count

    @property
    def value(self):
        return int.from_bytes(self.data, "big")


class _Gather:
    def __init__(self):
        self.state = "idle"
        self.kind = KIND_DATA
        self.msa_first = 0
        self.buffer = bytearray()


class Framer:
    """MTP lock, live VC payload table and word gathering on rx_ls_clk."""

    def __init__(self, active_table=None):
        self.live = list(active_table) if active_table else [None] * SLOTS_PER_MTP
        self.pending = None
        self.armed = False
        self.load_table = None
        self.take_due = False
        self.act_count = 0
        self.live_flag = 0
        self.takes = []
        self.loads = []
        self.locked = False
        self.cycle = 0
        self.word_in_mtp = 0
        self.misses = 0
        self.recent_headers = deque()
        self.gathers = [_Gather() for _ in range(STREAMS)]

    def arm(self, table):
        self.pending = list(table)
        self.armed = True

    def load(self, table):
        self.load_table = list(table)

    def step(self, value):
        slots = unpack_rx_word(value)
        cycle = self.cycle
        self.cycle += 1
        header = slots[0][0] == (1, K_MTPH)
        out = []

        # Search for two headers 16 words apart
        if not self.locked:
            while self.recent_headers and self.recent_headers[0] < cycle - WORDS_PER_MTP:
                self.recent_headers.popleft()
            if not (header and self.recent_headers
                    and self.recent_headers[0] == cycle - WORDS_PER_MTP):
                if header:
                    self.recent_headers.append(cycle)
                return out
            self.locked = True
            self.word_in_mtp = 0
            self.misses = 0
            self.act_count = 0
            self.recent_headers.clear()

        # MTP header, table take and ACT count
        first_slot = 0
        if self.word_in_mtp == 0:
            first_slot = 1
            act = header and slots[0][1] == (1, K_ACT)
            if header:
                self.misses = 0
            else:
                self.misses += 1
                if self.misses == 3:
                    self._lose_lock()
                    return out
            self._start_mtp(cycle)
            if act and self.armed:
                self.act_count += 1
                if self.act_count == 4:
                    self.take_due = True
                    self.act_count = 0
            else:
                self.act_count = 0

        for symbol_index in range(first_slot, 4):
            stream = self.live[4 * self.word_in_mtp + symbol_index]
            if stream is not None:
                self._slot(stream, slots[symbol_index], cycle, out)
        self.word_in_mtp = (self.word_in_mtp + 1) % WORDS_PER_MTP
        return out

    def _start_mtp(self, cycle):
        if self.take_due:
            self.live = self.pending
            self.armed = False
            self.take_due = False
            self.live_flag ^= 1
            self.takes.append(cycle)
        if self.load_table is not None:
            self.live = self.load_table
            self.load_table = None
            self.loads.append(cycle)

    def _lose_lock(self):
        self.locked = False
        self.take_due = False
        self.act_count = 0
        self.misses = 0
        self.gathers = [_Gather() for _ in range(STREAMS)]

    def _slot(self, stream, slot, cycle, out):
        gather = self.gathers[stream]
        k, code = slot[0]
        if k:
            if code in (K_BS, K_BE, K_BF, K_SS, K_SE):
                self._flush(stream, cycle, out)
                if code == K_BE:
                    gather.state, gather.kind = "pixel", KIND_LINE
                elif code == K_BF:
                    gather.state, gather.kind = "pixel", KIND_FRAME
                elif code == K_SS:
                    gather.state, gather.kind, gather.msa_first = "msa", KIND_MSA, 1
                else:
                    gather.state = "idle"
            return
        if gather.state == "idle":
            return
        gather.buffer.extend(byte for _, byte in slot)
        if len(gather.buffer) == WORD_BYTES:
            self._flush(stream, cycle, out)

    def _flush(self, stream, cycle, out):
        gather = self.gathers[stream]
        if not gather.buffer:
            return
        out.append(LinkWord(stream=stream, kind=gather.kind,
                            msa_first=gather.msa_first if gather.state == "msa" else 0,
                            count=len(gather.buffer) // 4 - 1,
                            data=bytes(gather.buffer.ljust(WORD_BYTES, b"\0")),
                            cycle=cycle))
        gather.buffer = bytearray()
        if gather.state == "pixel":
            gather.kind = KIND_DATA
        gather.msa_first = 0


def run_framer(link_words, framer=None, arm_at=None):
    """Feed rx words to a framer. arm_at maps an rx cycle to a table to arm."""
    framer = framer or Framer()
    words = []
    for cycle, value in enumerate(link_words):
        if arm_at and cycle in arm_at:
            framer.arm(arm_at[cycle])
        words.extend(framer.step(value))
    return framer, words


# ----------------------------------------------------------------------------
# Unpacker
# ----------------------------------------------------------------------------

@dataclass
class Line:
    frame_start: bool
    pixels: list
    complete: bool
    flagged: bool = True


class Unpacker:
    """MSA capture and pixel expansion of one partition."""

    def __init__(self, enable=True):
        self.enable = enable
        self.msa = None
        self.in_use = None
        self.started = False
        self.msa_bytes = None
        self.line = None
        self.line_data = bytearray()
        self.lines = []
        self.discarding = False
        self.start_lost = False

    @property
    def msa_valid(self):
        return self.msa is not None

    def feed(self, in_tag, data):
        if isinstance(data, int):
            data = data.to_bytes(WORD_BYTES, "big")
        kind = (in_tag >> 3) & 3
        msa_first = (in_tag >> 2) & 1
        payload = data[:4 * ((in_tag & 3) + 1)]

        # Input-queue overflow
        if self.discarding and kind == KIND_DATA:
            return

        # MSA words
        if kind == KIND_MSA:
            if msa_first:
                self.msa_bytes = payload if len(payload) == WORD_BYTES else None
            elif self.msa_bytes is not None and len(payload) >= 8:
                self._capture(Msa.from_bytes(self.msa_bytes + payload[:8]))
                self.msa_bytes = None
            else:
                self.msa_bytes = None
            return
        self.msa_bytes = None

        # Line start
        if kind in (KIND_LINE, KIND_FRAME):
            self._end_line()
            if kind == KIND_FRAME and self.enable and self.msa_valid:
                self.started = True
            if self.started:
                self.in_use = self.msa
                self.line = Line(kind == KIND_FRAME, [], False, not self.start_lost)
                self.line_data = bytearray()
            self.discarding = False
            self.start_lost = False

        if self.line is not None:
            self.line_data.extend(payload)
            need = line_bytes(self.in_use.hwidth, self.in_use.bpc)
            if len(self.line_data) >= need:
                self.line.pixels = unpack_pixels(bytes(self.line_data[:need]),
                                                 self.in_use.hwidth, self.in_use.bpc)
                self.line.complete = True
                self.lines.append(self.line)
                self.line = None

    def overflow(self, in_tag):
        """A word that finds the input queue full. It is dropped, and DATA words
        are discarded up to the next LINE or FRAME word that the queue takes.
        When the dropped word starts a line, that line is lost whole, and the
        next line is written with flagged False: the line buffer stores its
        first pair without the line-start flag, unless a waiting output
        starts from that pair."""
        kind = (in_tag >> 3) & 3
        self.discarding = True
        if kind in (KIND_LINE, KIND_FRAME):
            self.start_lost = True
        if kind == KIND_MSA:
            self.msa_bytes = None

    def _capture(self, msa):
        if not msa_is_valid(msa):
            return
        if self.in_use is not None and msa.timing() != self.in_use.timing():
            self.started = False
        self.msa = msa

    def _end_line(self):
        if self.line is None:
            return
        bpc = self.in_use.bpc
        count = len(self.line_data) * 8 // (3 * bpc)
        self.line.pixels = unpack_pixels(bytes(self.line_data), count, bpc)
        self.lines.append(self.line)
        self.line = None


# ----------------------------------------------------------------------------
# Line buffer
# ----------------------------------------------------------------------------

class LineBuffer:
    """Stored pairs with their line-start flags, and the output's line checks.

    Writes and reads are events in the order of the calls, so the fill and
    any overflow follow that order. The output starts from the frame-start
    pair once the fill reaches the depth target, and reads the active lines
    of each frame. A pair read realigns when it is not where the output line
    expects it: an unflagged first pair, or a line start, flagged or not,
    anywhere else.
    """

    def __init__(self, hwidth, vheight, depth_target=DEPTH_DEFAULT, capacity=LB_PAIRS):
        self.line_pairs = hwidth // 2
        self.vheight = vheight
        self.depth_target = depth_target
        self.capacity = capacity
        self.pairs = deque()
        self.waiting = True
        self.anchored = False
        self.dropping = False
        self.realigned = False
        self.output_line = 0
        self.overflows = 0
        self.underflows = 0
        self.realignments = 0

    @property
    def fill(self):
        return 2 * len(self.pairs)

    def write(self, line):
        """Writes the whole pairs of an unpacker line."""
        for index in range(len(line.pixels) // 2):
            first = index == 0
            self._write_pair(tuple(line.pixels[2 * index:2 * index + 2]), first,
                             first and line.frame_start, first and not line.flagged)

    def _write_pair(self, pair, line_start, frame_start, lost):
        if self.dropping and not line_start:
            return

        # Waiting output
        if self.waiting and frame_start:
            self.pairs = deque([(True, True, pair)])
            self.anchored = True
            self.dropping = False
            return
        if self.waiting and not self.anchored:
            self.dropping = False
            return

        # Overflow
        if len(self.pairs) == self.capacity:
            self.dropping = True
            self.overflows += 1
            return

        flag = line_start and not self.dropping and not lost
        if line_start:
            self.dropping = False
        self.pairs.append((flag, line_start, pair))

    def read_line(self):
        """Pixels of the next output line, 0 for each empty read, or None
        while the output waits."""
        if self.waiting:
            if not self.anchored or self.fill < self.depth_target:
                return None
            self.waiting = False
            self.output_line = 0

        pixels = []
        for index in range(self.line_pairs):
            if not self.pairs:
                self.underflows += 1
                pixels.extend((0, 0))
                continue
            flag, line_start, pair = self.pairs.popleft()
            if (index == 0 and not flag) or (index > 0 and line_start):
                self.realignments += 1
                self.realigned = True
            pixels.extend(pair)

        # Restart at the end of a frame that realigned
        self.output_line += 1
        if self.output_line == self.vheight:
            self.output_line = 0
            if self.realigned:
                self.realigned = False
                self.waiting = True
                self.anchored = False
                self.pairs.clear()
        return pixels


# ----------------------------------------------------------------------------
# Clock recovery
# ----------------------------------------------------------------------------

def inc_nominal(mvid, nvid, pixels_per_cycle=PIXELS_PER_CYCLE):
    """Nominal NCO increment. A rate at or above full scale gives 2^40 - 1."""
    if nvid == 0:
        raise ValueError("Nvid is 0")
    value = (mvid * LINK_SYMBOL_MHZ << NCO_BITS) // (nvid * CORE_MHZ * pixels_per_cycle)
    return min(value, NCO_FULL_SCALE)


def increment_for_rate(pixel_mhz, pixels_per_cycle=PIXELS_PER_CYCLE):
    value = math.floor(Fraction(pixel_mhz) / (CORE_MHZ * pixels_per_cycle) * (1 << NCO_BITS))
    return min(value, NCO_FULL_SCALE)


def pixel_rate_of(increment, pixels_per_cycle=PIXELS_PER_CYCLE):
    return Fraction(CORE_MHZ * pixels_per_cycle * increment, 1 << NCO_BITS)


def nco_enables(increment, cycles, phase=0):
    """Pixel enable of each core cycle, the carry out of bit 39."""
    enables = []
    for _ in range(cycles):
        phase += increment
        enables.append(phase >> NCO_BITS)
        phase &= (1 << NCO_BITS) - 1
    return enables


# ----------------------------------------------------------------------------
# Framelock
# ----------------------------------------------------------------------------

def ref_period_cycles(frame_hz):
    """REF_PERIOD of a steady reference at frame_hz, in core cycles."""
    return round(Fraction(CORE_MHZ * 10**6) / Fraction(frame_hz))


def lowest_frame_hz():
    """Lowest frame rate whose period REF_PERIOD can hold."""
    return Fraction(CORE_MHZ * 10**6, (1 << REF_COUNT_BITS) - 1)


def phase_error(lag, period):
    """Signed frame-start error in core cycles, positive for a lag."""
    error = lag - period if 2 * lag > period else lag
    limit = 1 << (PHASE_ERROR_BITS - 1)
    return max(-limit, min(limit - 1, error))


def master_strobes(frame_starts, ref_lead=REF_LEAD):
    """Arrivals of ref_strobe at the partitions with stream 0 as master.

    Times are core cycles in which a stream's frame start would read
    ref_count 0, so stream 0's own frame starts are on the same scale. Each
    period counted from stream 0 sends a strobe that arrives that many
    cycles after the frame start that ended the period, and again every
    period while no frame start comes. A frame start that reaches the timer
    before a strobe is due, more than ref_lead cycles early, cancels it.
    """
    strobes = []
    for i in range(1, len(frame_starts)):
        period = frame_starts[i] - frame_starts[i - 1]
        due = frame_starts[i] + period
        last = i + 1 == len(frame_starts)
        while period > 0 and (last or due - ref_lead <= frame_starts[i + 1]):
            strobes.append(due)
            if last:
                break
            due += period
    return strobes


def phase_reading(frame_start, strobes):
    """sts_phase_error of a stream whose frame start falls in that cycle, or
    None before two strobes. The period is ref_count in the cycle before the
    last strobe, and a strobe in the cycle of the frame start is taken with
    the period before it."""
    earlier = [strobe for strobe in strobes if strobe <= frame_start]
    if len(earlier) < 2 or (earlier[-1] == frame_start and len(earlier) < 3):
        return None
    if earlier[-1] == frame_start:
        period = earlier[-2] - earlier[-3] - 1
    else:
        period = earlier[-1] - earlier[-2] - 1
    return phase_error(frame_start - earlier[-1], period)


def cycles_to_pixels(cycles, increment, pixels_per_cycle=PIXELS_PER_CYCLE):
    """Core cycles to pixel times at the NCO rate, rounded to nearest."""
    magnitude = (abs(cycles) * pixels_per_cycle * increment + (1 << (NCO_BITS - 1))) >> NCO_BITS
    return magnitude if cycles >= 0 else -magnitude


def within_lock_bound(cycles, increment, pixels_per_cycle=PIXELS_PER_CYCLE):
    return abs(cycles) * pixels_per_cycle * increment <= LOCK_PIXELS << NCO_BITS


class Framelock:
    """Depth-target controller and lock status, updated once per frame."""

    def __init__(self, depth_target=DEPTH_DEFAULT, lock_enable=True):
        self.depth_target = depth_target
        self.lock_enable = lock_enable
        self.target = depth_target
        self.phase_error = 0
        self.locked = False
        self.out_of_window = False
        self.good_frames = 0

    def frame(self, ref_count, ref_period, increment, pixels_per_cycle=PIXELS_PER_CYCLE):
        error = phase_error(ref_count, ref_period)
        self.phase_error = error
        if not self.lock_enable:
            self.target = self.depth_target
            self.locked = False
            self.out_of_window = False
            self.good_frames = 0
            return

        pixels = cycles_to_pixels(error, increment, pixels_per_cycle)
        if self.out_of_window:
            if not DEPTH_MIN <= self.target - pixels <= DEPTH_MAX:
                return
            self.out_of_window = False

        # Lagging output needs a shallower buffer
        candidate = self.target - max(-NUDGE_MAX, min(NUDGE_MAX, pixels))
        if not DEPTH_MIN <= candidate <= DEPTH_MAX:
            self.target = self.depth_target
            self.out_of_window = True
            self.locked = False
            self.good_frames = 0
            return
        self.target = candidate

        if within_lock_bound(error, increment, pixels_per_cycle):
            self.good_frames += 1
        else:
            self.good_frames = 0
        self.locked = self.good_frames >= LOCK_FRAMES


# ----------------------------------------------------------------------------
# Mvid measurement
# ----------------------------------------------------------------------------

class MvidMeter:
    """tx_ls_clk side: samples of the pixel count and the averaged difference."""

    def __init__(self):
        self.history = deque(maxlen=MVID_WINDOWS + 1)
        self.mvid = 0
        self.nvid = 0

    def clear(self):
        self.history.clear()
        self.mvid = 0
        self.nvid = 0

    def sample(self, count):
        mask = (1 << MVID_BITS) - 1
        self.history.append(count & mask)
        if len(self.history) == MVID_WINDOWS + 1:
            difference = (self.history[-1] - self.history[0]) & mask
            self.mvid = (difference + MVID_WINDOWS // 2) // MVID_WINDOWS
            self.nvid = MVID_NVID


def mvid_trace(increment, tx_cycles, core_resets=(), tx_resets=(),
               core_offset=Fraction(0), pixels_per_cycle=PIXELS_PER_CYCLE):
    """(tx cycle, dptx_mvid, dptx_nvid) after each sample.

    Resets are (assert, release) pairs in tx_ls_clk cycles. The window counter
    restarts at each tx release, and the NCO phase and pixel count at each core
    release. core_offset places the first core edge, in core cycles.
    """
    core_per_tx = Fraction(CORE_MHZ) / LS_CLK_MHZ
    meter = MvidMeter()
    trace = []
    releases = [0] + [release for _, release in tx_resets]

    def core_state(tx_time):
        for start, release in core_resets:
            if start <= tx_time < release:
                return None
        base = max([0] + [release for _, release in core_resets if release <= tx_time])
        edges = (math.floor(tx_time * core_per_tx - core_offset)
                 - math.floor(base * core_per_tx - core_offset))
        return pixels_per_cycle * ((edges * increment) >> NCO_BITS)

    for index, release in enumerate(releases):
        meter.clear()
        end = tx_resets[index][0] if index < len(tx_resets) else tx_cycles
        previous_seen = None
        cycle = release + MVID_WINDOW_TX - 1
        while cycle < end:
            seen = cycle - MVID_SYNC_TX
            count = core_state(seen)
            spanned = previous_seen is not None and any(
                previous_seen < start <= seen for start, _ in core_resets)
            if count is None or spanned:
                meter.clear()
            if count is not None:
                meter.sample(count)
            trace.append((cycle, meter.mvid, meter.nvid))
            previous_seen = seen
            cycle += MVID_WINDOW_TX
    return trace


def expected_mvid(pixel_mhz, nvid=MVID_NVID):
    return Fraction(nvid) * Fraction(pixel_mhz) / LINK_SYMBOL_MHZ


# ----------------------------------------------------------------------------
# Input queue
# ----------------------------------------------------------------------------

def deliver(rx_cycles, phase=Fraction(0)):
    """Core cycle at which each framer word reaches the partitions.

    The framer queue writes one word per rx_ls_clk cycle into the FIFO and the
    distributor reads one per core cycle. The fixed latency of the crossing and
    the registers is left out because it moves every word alike.
    """
    core_per_rx = Fraction(CORE_MHZ) / LS_CLK_MHZ
    written = -1
    read = -1
    arrivals = []
    for cycle in rx_cycles:
        written = max(cycle + 1, written + 1)
        read = max(math.ceil((written + 1) * core_per_rx + phase), read + 1)
        arrivals.append(read)
    return arrivals


def input_queue_peak(arrivals, bpc, hwidth, pixels_per_cycle=PIXELS_PER_CYCLE,
                     depth=None):
    """Largest number of words queued at the end of a core cycle.

    arrivals holds (core cycle, kind, count) in order. The word under expansion
    is not counted, and its bits can be written from the cycle after it is
    taken. With depth given, returns -1 once a word finds the queue full.
    """
    bpp = 3 * bpc
    queue = deque()
    peak = 0
    residue = 0
    remaining = 0
    index = 0
    cycle = arrivals[0][0] if arrivals else 0
    while index < len(arrivals) or queue:

        # Line-buffer write
        need = min(pixels_per_cycle, remaining) * bpp
        if remaining and residue >= need:
            residue -= need
            remaining -= min(pixels_per_cycle, remaining)
            if remaining == 0:
                residue = 0

        # Take a word into the expansion register
        need = min(pixels_per_cycle, remaining) * bpp
        if queue and (remaining == 0 or residue < need):
            kind, count = queue.popleft()
            if kind in (KIND_LINE, KIND_FRAME):
                residue = 32 * (count + 1)
                remaining = hwidth
            elif kind == KIND_DATA and remaining:
                residue += 32 * (count + 1)

        # Arrivals
        while index < len(arrivals) and arrivals[index][0] == cycle:
            if depth is not None and len(queue) == depth:
                return -1
            queue.append(arrivals[index][1:])
            index += 1
        peak = max(peak, len(queue))
        cycle += 1
    return peak


def run_word_cycles(rate, slot_count, first_slot, bpc, mtps):
    """rx cycles at which a stream on a contiguous slot run completes its words."""
    bpp = 3 * bpc
    sent = 0
    data_slots = 0
    cycles = []
    for mtp in range(mtps):
        for slot in range(first_slot, first_slot + slot_count):
            symbol_time = mtp * SLOTS_PER_MTP + slot
            produced = pixels_produced(symbol_time * rate.numerator, rate.denominator,
                                       0, 1 << 30) * bpp // 8
            if produced - sent >= 4:
                sent += 4
                data_slots += 1
                if data_slots % 4 == 0:
                    cycles.append(symbol_time // 4)
    return cycles


def max_pixel_rate(slot_count, bpc, pixels_per_cycle=PIXELS_PER_CYCLE):
    """Highest valid pixel rate of an allocation, in pixels per link-symbol period."""
    return min(Fraction(CORE_MHZ * pixels_per_cycle, LINK_SYMBOL_MHZ),
               Fraction(slot_count, 6 * bpc))


def run_arrivals(slot_count, first_slot, bpc, phase, mtps=30,
                 pixels_per_cycle=PIXELS_PER_CYCLE):
    """Partition arrivals of a contiguous run at its highest valid rate, in one long line."""
    rate = max_pixel_rate(slot_count, bpc, pixels_per_cycle)
    cycles = run_word_cycles(rate, slot_count, first_slot, bpc, mtps)
    kinds = [(KIND_LINE, 3)] + [(KIND_DATA, 3)] * (len(cycles) - 1)
    return [(cycle,) + kind for cycle, kind in zip(deliver(cycles, phase), kinds)]


QUEUE_PHASES = (Fraction(0), Fraction(1, 3), Fraction(2, 3))


@lru_cache(maxsize=None)
def input_queue_bound(bpc, pixels_per_cycle=PIXELS_PER_CYCLE):
    """Worst queue depth over valid allocations of 1 to 63 contiguous slots.

    Each slot count runs at its highest valid pixel rate, from each of the four
    word phases of its first slot and at three phases of core_clk against
    rx_ls_clk. Returns the depth in words and the slot counts that reach it.
    """
    peaks = {}
    for slot_count in range(1, SLOTS_PER_MTP):
        for first_slot in range(1, min(5, SLOTS_PER_MTP - slot_count + 1)):
            for phase in QUEUE_PHASES:
                arrivals = run_arrivals(slot_count, first_slot, bpc, phase,
                                        pixels_per_cycle=pixels_per_cycle)
                peak = input_queue_peak(arrivals, bpc, 1 << 30, pixels_per_cycle)
                peaks[slot_count] = max(peaks.get(slot_count, 0), peak)
    words = max(peaks.values())
    return words, tuple(count for count, peak in peaks.items() if peak == words)


def fluid_queue_excess(bpc, pixels_per_cycle=PIXELS_PER_CYCLE):
    """Words left over at the end of the densest slot run, without quantization."""
    rate = max_pixel_rate(SLOTS_PER_MTP - 1, bpc, pixels_per_cycle)
    slots = math.ceil(rate * 6 * bpc)
    words = rate * 6 * bpc / 4
    word_drain = Fraction(128, 3 * bpc * pixels_per_cycle)
    word_arrival = Fraction(CORE_MHZ) / LS_CLK_MHZ * Fraction(slots, 4) / words
    return words * (1 - word_arrival / word_drain)


# ----------------------------------------------------------------------------
# Workload figures
# ----------------------------------------------------------------------------

WORKLOAD_BPC    = 6
WORKLOAD_SLOTS  = 40
WORKLOAD_MVID   = FULL_SCALE_RATIO.numerator
WORKLOAD_NVID   = FULL_SCALE_RATIO.denominator
WORKLOAD_HWIDTH = 2560
WORKLOAD_HTOTAL = 2720


def slots_needed(mvid, nvid, bpc):
    return Fraction(mvid, nvid) * 6 * bpc


def pixel_rate_figure(increment, hwidth, htotal, lines, hstart=0,
                      pixels_per_cycle=PIXELS_PER_CYCLE):
    """FIGURE pixel_rate_mpx_s: CORE_MHZ x pixels over the cycles of each line, inclusive."""
    enables = Fraction(lines * htotal, pixels_per_cycle)
    cycles = math.ceil(enables * (1 << NCO_BITS) / increment) + 1
    first = {}
    last = {}
    position = 0
    for cycle, enable in enumerate(nco_enables(increment, cycles)):
        if not enable:
            continue
        line, start = divmod(position, htotal)
        for pixel in range(start, start + pixels_per_cycle):
            if hstart <= pixel < hstart + hwidth:
                first.setdefault(line, cycle)
                last[line] = cycle
        position += pixels_per_cycle
    spans = sum(last[line] - first[line] + 1 for line in range(lines))
    return Fraction(CORE_MHZ * hwidth * lines, spans)


def print_figures():
    print("=" * 72)
    print("Bansko-FLK derived figures")
    print("=" * 72)

    # Input queue
    print("\nInput-queue depth in 128-bit words, beside the word under expansion")
    for bpc in (6, 8, 10):
        words, slot_counts = input_queue_bound(bpc)
        fluid = float(fluid_queue_excess(bpc))
        print(f"  {bpc:2d} bpc  {words} words  at {min(slot_counts):2d} to "
              f"{max(slot_counts):2d} slots  fluid estimate {fluid:4.2f}")
    for bpc in (6, 8, 10):
        print(f"  At {bpc} bpc the input queue must hold {input_queue_bound(bpc)[0]} words.")

    # Nominal increment
    full = f"{FULL_SCALE_RATIO.numerator}/{FULL_SCALE_RATIO.denominator}"
    print(f"\nNominal NCO increment at {CORE_MHZ} MHz and PIXELS_PER_CYCLE = {PIXELS_PER_CYCLE}, "
          f"rate constant {NCO_RATE.numerator}/{NCO_RATE.denominator}")
    for mvid, nvid, note in ((FULL_SCALE_RATIO.numerator, FULL_SCALE_RATIO.denominator,
                              f"{FULL_SCALE_MHZ} MHz, full scale"),
                             (32586, 32768, "268.5 MHz, Nvid 32,768"),
                             (179, 180, "268.5 MHz exactly"),
                             (29309, 32768, "241.5 MHz, Nvid 32,768"),
                             (161, 180, "241.5 MHz exactly")):
        value = inc_nominal(mvid, nvid)
        rate = float(pixel_rate_of(value))
        ratio = f"{mvid}/{nvid}"
        print(f"  {ratio:12s} {value:13d}  0x{value:010X}  {rate:10.6f} MHz  {note}")
    print(f"  {full} gives exactly 2^40, which saturates at 2^40 - 1.")

    # Workload
    rate = Fraction(WORKLOAD_MVID, WORKLOAD_NVID) * LINK_SYMBOL_MHZ
    needed = slots_needed(WORKLOAD_MVID, WORKLOAD_NVID, WORKLOAD_BPC)
    capacity = Fraction(WORKLOAD_SLOTS, 6 * WORKLOAD_BPC) * LINK_SYMBOL_MHZ
    figure = pixel_rate_figure(NCO_FULL_SCALE, WORKLOAD_HWIDTH, WORKLOAD_HTOTAL, 4)
    print(f"\nWorkload at {WORKLOAD_BPC} bpc, "
          f"{WORKLOAD_HWIDTH} of {WORKLOAD_HTOTAL} pixels per line")
    print(f"  pixel rate                  {float(rate):7.2f} MHz")
    print(f"  slots needed                {float(needed):7.2f} of {WORKLOAD_SLOTS}")
    print(f"  capacity of {WORKLOAD_SLOTS} slots        {float(capacity):7.2f} MHz")
    print(f"  line-buffer write rate      {CORE_MHZ * PIXELS_PER_CYCLE:7d} Mpx/s")
    print(f"  FIGURE pixel_rate_mpx_s     {float(figure):7.1f}")

    # Mvid
    print("\nMvid against Nvid 32,768, averaged over four windows of 8,192 tx_ls_clk cycles")
    for pixel_mhz in (Fraction(483, 2), Fraction(537, 2), Fraction(FULL_SCALE_MHZ)):
        increment = increment_for_rate(pixel_mhz)
        expected = float(expected_mvid(pixel_rate_of(increment)))
        measured = set()
        for offset in (Fraction(0), Fraction(1, 3), Fraction(2, 3)):
            trace = mvid_trace(increment, (MVID_WINDOWS + 5) * MVID_WINDOW_TX,
                               core_offset=offset)
            measured.update(mvid for _, mvid, _ in trace[MVID_WINDOWS:])
        print(f"  {float(pixel_mhz):5.1f} MHz  expected {expected:9.2f}"
              f"  measured {min(measured)} to {max(measured)}")
    print(f"  Both ports read 0 after a reset until the fifth sample, "
          f"{(MVID_WINDOWS + 1) * MVID_WINDOW_TX} tx_ls_clk cycles after a tx reset.")

    # Reference timer
    longest = (1 << REF_COUNT_BITS) - 1
    step_ns = Fraction(1000, CORE_MHZ)
    limit = (1 << (PHASE_ERROR_BITS - 1)) - 1
    print(f"\nReference timer and phase error in {CORE_MHZ} MHz core cycles")
    for frame_hz, note in ((60, "60 Hz"), (Fraction(60000, 1001), "59.94 Hz"), (30, "30 Hz"),
                           (24, "24 Hz")):
        print(f"  REF_PERIOD at {note:9s}   {ref_period_cycles(frame_hz):10d}")
    print(f"  longest period          {longest:10d}  {float(longest * step_ns) / 1e6:7.2f} ms, "
          f"{float(lowest_frame_hz()):5.2f} Hz")
    print(f"  sts_phase_error step    {float(step_ns):10.3f} ns, "
          f"limit {float(limit * step_ns) / 1000:6.1f} us")


def main():
    parser = argparse.ArgumentParser(description="Bansko-FLK reference model")
    parser.add_argument("--figures", action="store_true", help="print the derived figures")
    arguments = parser.parse_args()
    if arguments.figures:
        print_figures()
    else:
        parser.print_help()


if __name__ == "__main__":
    main()
