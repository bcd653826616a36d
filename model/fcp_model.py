#!/usr/bin/env python3
# Satinwood-FCP reference model

import argparse
import os
import random
import sys

NUM_LANES = 15
LANE_BITS = (NUM_LANES - 1).bit_length()
LANE_SPAN = 1 << LANE_BITS
POOL_CREDITS = 15
CELLS = 256
BEATS_PER_CELL = 8
MAX_FRAME_BEATS = 134
MAX_FRAME_CELLS = 17
MIN_FRAME_WORDS = 7
DESC_DEPTH = 64 // NUM_LANES
CRC_POLY = 0x04C11DB7
CRC_RESIDUE = 0xC704DD7B
TX_CREDIT_MAX = 31

K28_5 = 0xBC
OS_IDLE = 0x95
OS_SOF = 0xB5
OS_EOF = 0xF5
OS_VC_RDY = 0xD5
OS_BB_SCS = 0x96
OS_BB_SCR = 0xD6

SOF_I3, SOF_N3, SOF_I2, SOF_N2 = 0, 1, 2, 3
EOF_N, EOF_T, EOF_NI, EOF_A = 0, 1, 2, 3

# terminators of a frame on the link
END_EOF = 0
END_IDLE = 1
END_NEXT_SOF = 2

# outcomes of a frame at the crossbar
OUT_GOOD = 0
OUT_BAD_CRC = 1
OUT_CUT = 2
OUT_DROP_LANE = 3

INDEX_MAGIC = 0xFC01

# positions in the scenario file, one slot of 16 per set of lane counts
SCENARIO_LINES = 128
LANE_SLOT = 16
SCN_BURST_CYCLES = 1
SCN_LOSS1_CYCLES = 2
SCN_LOSS2_CYCLES = 3
SCN_BURST_COUNTS = 16
SCN_LOSS1_COUNTS = 32
SCN_LOSS2_COUNTS = 48
SCN_HELD_DROPS = 64
SCN_HELD_DROP_INDEX = 65
SCN_HELD_STORED = 66
SCN_R5_PEAK = 72
SCN_R7_CELLS = 73


# CRC-32, most significant bit first

def crc32_update(crc, word):
    for bit in range(31, -1, -1):
        feedback = ((crc >> 31) ^ (word >> bit)) & 1
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def crc32_words(words, crc=0xFFFFFFFF):
    for word in words:
        crc = crc32_update(crc, word)
    return crc


def crc_word_for(words):
    return crc32_words(words) ^ 0xFFFFFFFF


def crc_good(words):
    return crc32_words(words) == CRC_RESIDUE


# Ordered sets

def ordered_set(kind, argument=0):
    return K28_5 | (kind << 8) | ((argument & 0xFF) << 16)


def idle():
    return ordered_set(OS_IDLE)


def sof(kind):
    return ordered_set(OS_SOF, kind)


def eof(kind):
    return ordered_set(OS_EOF, kind)


def vc_rdy(lane):
    return ordered_set(OS_VC_RDY, lane)


def bb_scs(lane):
    return ordered_set(OS_BB_SCS, lane)


def bb_scr(lane):
    return ordered_set(OS_BB_SCR, lane)


# Lane allotments

def allot_pattern(value=0, first=0, count=0):
    """value on lanes first to first+count-1 while the pool lasts, the rest spread over the other lanes, lowest first."""
    allot = [0] * NUM_LANES
    rest = POOL_CREDITS
    for lane in range(first, first + count):
        allot[lane] = min(value, rest, DESC_DEPTH)
        rest -= allot[lane]
    others = [lane for lane in range(NUM_LANES) if not first <= lane < first + count]
    for k, lane in enumerate(others):
        allot[lane] = min(rest // len(others) + (1 if k < rest % len(others) else 0), DESC_DEPTH)
    return allot


# every lane carries traffic
ALLOT_BASE = allot_pattern()

# R5: one lane at the queue depth, the others at the spread rest
ALLOT_R5 = allot_pattern(DESC_DEPTH, 0, 1)


# Frame construction

def frame_words(frame_id, lane_byte, payload_words, rng, bad_crc=False):
    """Header, payload and CRC word of one frame."""
    header = [
        0x06000000 | (frame_id & 0xFFFFFF),
        ((lane_byte & 0xFF) << 24) | 0x0A0B0C,
        0x08290000 | (frame_id & 0xFFFF),
        (frame_id * 0x9E3779B1) & 0xFFFFFFFF,
        0x00010000 | ((frame_id >> 16) & 0xFF),
        0xC0DE0000 | (payload_words & 0xFFFF),
    ]
    payload = [rng.getrandbits(32) for _ in range(payload_words)]
    words = header + payload
    words.append(crc_word_for(words))
    if bad_crc:
        position = 6 + payload_words // 2 if payload_words else 3
        words[position] ^= 1 << (frame_id % 32)
    return words


def frame_lane(words):
    return (words[1] >> 24) & 0xFF if len(words) >= 2 else None


# Link decoder

class DecodedFrame:
    def __init__(self, sof_kind):
        self.sof = sof_kind
        self.words = []
        self.eof = None
        self.cause = None

    @property
    def lane(self):
        return frame_lane(self.words)

    @property
    def dropped(self):
        lane = self.lane
        return lane is not None and lane >= NUM_LANES


class Decoder:
    """Delimits frames and extracts primitives, per the link receive rules."""

    def __init__(self):
        self.frame = None
        self.frames = []
        self.primitives = []

    def _end(self, delimiter, cause=None):
        frame = self.frame
        self.frame = None
        if len(frame.words) < MIN_FRAME_WORDS:
            delimiter, cause = EOF_A, cause or "short"
        elif delimiter != EOF_A and not crc_good(frame.words):
            delimiter = EOF_NI
        frame.eof = delimiter
        frame.cause = cause
        self.frames.append(frame)

    def cycle(self, valid, sync, ctrl, words):
        if not valid:
            return
        if not sync:
            if self.frame is not None:
                self._end(EOF_A, "sync")
            return
        for position in range(4):
            word = words[position]
            if ctrl >> position & 1:
                self._ordered_set(word)
            elif self.frame is not None:
                self.frame.words.append(word)
                if len(self.frame.words) == MAX_FRAME_BEATS * 4:
                    self._end(EOF_A, "oversize")

    def _ordered_set(self, word):
        if word & 0xFF != K28_5:
            return
        kind = (word >> 8) & 0xFF
        argument = (word >> 16) & 0xFF
        if kind == OS_SOF:
            if self.frame is not None:
                self._end(EOF_A, "early")
            self.frame = DecodedFrame(argument & 7)
        elif kind == OS_IDLE:
            if self.frame is not None:
                self._end(EOF_A, "early")
        elif kind == OS_EOF:
            if self.frame is not None:
                self._end(argument & 7)
        elif kind in (OS_VC_RDY, OS_BB_SCS, OS_BB_SCR):
            if argument < NUM_LANES:
                self.primitives.append((kind, argument))


def link_cycles(words_ctrl, valid=1, sync=1):
    """Pack (word, ctrl) pairs four to a cycle, padding with IDLE."""
    cycles = []
    for start in range(0, len(words_ctrl), 4):
        chunk = list(words_ctrl[start:start + 4])
        while len(chunk) < 4:
            chunk.append((idle(), 1))
        ctrl = sum(c << k for k, (_, c) in enumerate(chunk))
        cycles.append((valid, sync, ctrl, [w for w, _ in chunk]))
    return cycles


# Crossbar beats

def beats_of(frame):
    """Beats of one delivered frame: (data words, valid words, sof, eof, delimiter)."""
    words = frame.words
    beats = []
    for start in range(0, len(words), 4):
        chunk = words[start:start + 4]
        first = start == 0
        last = start + 4 >= len(words)
        delimiter = frame.eof if last else (frame.sof if first else 0)
        beats.append((chunk, len(chunk), first, last, delimiter))
    return beats


def cells_of(beat_count):
    return -(-beat_count // BEATS_PER_CELL)


# Credit manager of the core

class CreditManager:
    """Granted, held and BB_SCs counts with the grant rule and the pool."""

    def __init__(self, lanes=NUM_LANES):
        self.lanes = lanes
        self.allot = [0] * lanes
        self.enable = [False] * lanes
        self.granted = [0] * lanes
        self.held = [0] * lanes
        self.scs_count = [0] * lanes
        self.queued = [0] * lanes
        self.bb_sc_n = 0
        self.free_cells = CELLS - 1
        self.next_lane = 0
        self.counters = {name: 0 for name in (
            "RX_FRAMES", "DROP_LANE", "DROP_DISABLED", "DROP_UNCREDITED",
            "DROP_NO_BUFFER", "BB_SCS_RECOVERED")}

    def outstanding(self):
        return sum(self.granted[i] + self.held[i] for i in range(self.lanes))

    def grant(self):
        """One core cycle of the credit arbiter: the lane given a VC_RDY, or None."""
        if self.outstanding() >= POOL_CREDITS:
            return None
        for step in range(self.lanes):
            lane = (self.next_lane + step) % self.lanes
            if self.granted[lane] + self.held[lane] < self.allot[lane]:
                self.granted[lane] += 1
                self.next_lane = (lane + 1) % self.lanes
                return lane
        return None

    def arrive(self, lane, cells):
        """A frame's first word reaches the packer; returns the outcome."""
        if lane >= self.lanes:
            self.counters["DROP_LANE"] += 1
            return "drop_lane"
        had_credit = self.granted[lane] > 0
        if had_credit:
            self.granted[lane] -= 1
        if self.bb_sc_n:
            self.scs_count[lane] = (self.scs_count[lane] + 1) % (1 << self.bb_sc_n)
        if not self.enable[lane]:
            self.counters["DROP_DISABLED"] += 1
            return "drop_disabled"
        if not had_credit:
            self.counters["DROP_UNCREDITED"] += 1
            return "drop_uncredited"
        if self.free_cells < MAX_FRAME_CELLS or self.queued[lane] >= DESC_DEPTH:
            self.counters["DROP_NO_BUFFER"] += 1
            return "drop_no_buffer"
        self.free_cells -= cells
        assert self.free_cells >= 0, "free list underflow"
        self.held[lane] += 1
        self.queued[lane] += 1
        self.counters["RX_FRAMES"] += 1
        return "stored"

    def release(self, lane, cells):
        assert self.held[lane] > 0
        self.held[lane] -= 1
        self.queued[lane] -= 1
        self.free_cells += cells

    def bb_scs(self, lane):
        if not self.bb_sc_n:
            return 0
        modulus = 1 << self.bb_sc_n
        lost = (modulus - self.scs_count[lane]) % modulus
        recovered = min(lost, self.granted[lane])
        self.granted[lane] -= recovered
        self.scs_count[lane] = 0
        self.counters["BB_SCS_RECOVERED"] += recovered
        return recovered

    def link_reset_marker(self):
        """The partner's login credit is 0, so the grant rule gives each lane its allotment less the frames held."""
        for lane in range(self.lanes):
            self.granted[lane] = 0
            self.scs_count[lane] = 0

    def grant_all(self):
        granted = []
        lane = self.grant()
        while lane is not None:
            granted.append(lane)
            lane = self.grant()
        return granted


# Partner credit of the local transmitter

class PartnerCredit:
    def __init__(self, lanes=NUM_LANES):
        self.lanes = lanes
        self.count = [0] * lanes
        self.vc_count = [0] * lanes
        self.bb_sc_n = 0

    def link_reset(self, login):
        self.count = list(login)
        self.vc_count = [0] * self.lanes

    def vc_rdy(self, lane):
        self.count[lane] = min(TX_CREDIT_MAX, self.count[lane] + 1)
        if self.bb_sc_n:
            self.vc_count[lane] = (self.vc_count[lane] + 1) % (1 << self.bb_sc_n)

    def bb_scr(self, lane):
        if not self.bb_sc_n:
            return
        modulus = 1 << self.bb_sc_n
        lost = (modulus - self.vc_count[lane]) % modulus
        self.count[lane] = min(TX_CREDIT_MAX, self.count[lane] + lost)
        self.vc_count[lane] = 0

    def tx_start(self, lane):
        self.count[lane] = max(0, self.count[lane] - 1)

    def credit(self, lane):
        return self.count[lane] > 0


# Credit request output of the link side

class RequestOutput:
    """BB_SCr after every 2^BB_SC_N VC_RDYs taken for a lane."""

    def __init__(self, bb_sc_n, lanes=NUM_LANES):
        self.bb_sc_n = bb_sc_n
        self.taken = [0] * lanes
        self.bb_scr_due = [False] * lanes

    def offer(self, lane):
        if self.bb_scr_due[lane]:
            self.bb_scr_due[lane] = False
            return "BB_SCr"
        if self.bb_sc_n:
            self.taken[lane] = (self.taken[lane] + 1) % (1 << self.bb_sc_n)
            self.bb_scr_due[lane] = self.taken[lane] == 0
        return "VC_RDY"


# Frame library

class LibraryFrame:
    def __init__(self, words, sof_kind, eof_kind, end=END_EOF, note=""):
        self.words = words
        self.sof = sof_kind
        self.eof = eof_kind
        self.end = end
        self.note = note

    def link_words(self):
        stream = [(sof(self.sof), 1)] + [(w, 0) for w in self.words]
        if self.end == END_EOF:
            stream.append((eof(self.eof), 1))
        elif self.end == END_IDLE:
            stream.append((idle(), 1))
        return stream

    def expected(self):
        """Decode the frame alone on the link; returns (outcome, delivered frame)."""
        decoder = Decoder()
        stream = self.link_words()
        if self.end == END_NEXT_SOF:
            stream.append((sof(SOF_N3), 1))
        stream += [(idle(), 1)] * 4
        for valid, sync, ctrl, words in link_cycles(stream):
            decoder.cycle(valid, sync, ctrl, words)
        frame = decoder.frames[0]
        if frame.dropped:
            return OUT_DROP_LANE, frame
        if frame.eof == EOF_A:
            return OUT_CUT, frame
        if not crc_good(frame.words):
            return OUT_BAD_CRC, frame
        return OUT_GOOD, frame


def build_library(seed=20261220):
    """Workload frames for every lane, then the special frames."""
    rng = random.Random(seed)
    frames = []
    next_id = 1

    def add(lane, payload, sof_kind=SOF_N3, eof_kind=EOF_N, bad=False, end=END_EOF, cut_at=None, note=""):
        nonlocal next_id
        words = frame_words(next_id, lane, payload, rng, bad_crc=bad)
        if cut_at is not None:
            words = words[:cut_at]
        frames.append(LibraryFrame(words, sof_kind, eof_kind, end, note))
        next_id += 1
        return len(frames) - 1

    # per lane workload sets
    sizes = ([0] * 12) + ([5] * 8) + ([37] * 8) + ([528] * 2)
    for lane in range(NUM_LANES):
        for payload in sizes:
            add(lane, payload, sof_kind=rng.choice((SOF_I3, SOF_N3)),
                eof_kind=rng.choice((EOF_N, EOF_T)), note="workload")
        for _ in range(18):
            add(lane, rng.randint(0, 190), sof_kind=rng.randrange(4),
                eof_kind=rng.choice((EOF_N, EOF_T)), note="workload")

    # special frames, each lane in turn
    for lane in range(NUM_LANES):
        add(lane, 9, bad=True, note="bad_crc")
        add(lane, 60, eof_kind=EOF_NI, note="eofni_good")
        add(lane, 593, note="oversize")
        add(lane, 13, end=END_NEXT_SOF, cut_at=17, note="cut_sof")
        add(lane, 21, end=END_IDLE, cut_at=22, note="cut_idle")
        add(lane, 0, cut_at=5, note="short")
        add(lane, 0, cut_at=6, note="short")
        add(lane, 40, note="long_for_cut")
    for lane_byte in (NUM_LANES, LANE_SPAN, 0xC3):
        add(lane_byte, 4, note="bad_lane")
    return frames


def library_index_line(position, frame, outcome, delivered, beat_offset, beats):
    nwords = len(frame.words)
    lane = frame_lane(frame.words)
    last = beats[-1] if beats else None
    value = position & 0xFFFFF
    value |= (nwords & 0xFFF) << 20
    value |= (lane & 0xFF) << 32
    value |= (frame.sof & 7) << 40
    value |= (frame.eof & 7) << 44
    value |= (frame.end & 3) << 48
    value |= (outcome & 3) << 50
    value |= (len(beats) & 0xFFF) << 52
    value |= ((last[4] if last else 0) & 7) << 64
    value |= (((last[1] - 1) if last else 0) & 3) << 68
    value |= (beat_offset & 0xFFFFFF) << 72
    value |= (crc32_words(frame.words) & 0xFFFFFFFF) << 96
    return value


def beat_line(beat):
    words, count, first, last, delimiter = beat
    data = 0
    for k, word in enumerate(words):
        data |= word << (32 * k)
    return data | ((count - 1) << 128) | (delimiter << 130) | (int(last) << 133) | (int(first) << 134)


# Scenarios with fixed expectations

def scenario_recovery_burst():
    """Primitives several to a cycle for the local transmitter's credit, BB_SC_N = 1, no loss."""
    stream = [
        (vc_rdy(3), 1), (vc_rdy(3), 1), (bb_scr(3), 1), (vc_rdy(5), 1),
        (vc_rdy(5), 1), (bb_scr(5), 1), (vc_rdy(1), 1), (idle(), 1),
        (vc_rdy(1), 1), (bb_scr(1), 1), (vc_rdy(1), 1), (vc_rdy(LANE_SPAN + 2), 1),
        (bb_scs(NUM_LANES), 1), (vc_rdy(6), 1), (vc_rdy(NUM_LANES), 1), (idle(), 1),
    ]
    return link_cycles(stream)


def scenario_recovery_loss(bb_sc_n):
    """Lane 2 loses one VC_RDY before its BB_SCr; lane 4 loses none."""
    if bb_sc_n == 1:
        stream = [(vc_rdy(4), 1), (vc_rdy(2), 1), (vc_rdy(4), 1), (idle(), 1),
                  (bb_scr(2), 1), (bb_scr(4), 1), (idle(), 1), (idle(), 1)]
    else:
        stream = [(vc_rdy(2), 1), (vc_rdy(4), 1), (vc_rdy(4), 1), (vc_rdy(2), 1),
                  (vc_rdy(2), 1), (vc_rdy(4), 1), (vc_rdy(4), 1), (bb_scr(2), 1),
                  (bb_scr(4), 1), (idle(), 1), (idle(), 1), (idle(), 1)]
    return link_cycles(stream)


def expected_tx_counts(cycles, login, bb_sc_n):
    credit = PartnerCredit()
    credit.bb_sc_n = bb_sc_n
    credit.link_reset(login)
    decoder = Decoder()
    for cycle in cycles:
        decoder.cycle(*cycle)
    for kind, lane in decoder.primitives:
        if kind == OS_VC_RDY:
            credit.vc_rdy(lane)
        elif kind == OS_BB_SCR:
            credit.bb_scr(lane)
    return credit.count


def scenario_held_link_reset(library, held_frames, sent_frames, allot):
    """Frames held on every credit, a Link Reset by the partner, then full-size frames on every credit."""
    manager = CreditManager()
    manager.allot = list(allot)
    manager.enable = [True] * NUM_LANES
    manager.link_reset_marker()
    manager.grant_all()
    for index in held_frames:
        frame = library[index]
        lane = frame_lane(frame.words)
        assert manager.arrive(lane, cells_of(-(-len(frame.words) // 4))) == "stored"
    manager.link_reset_marker()
    assert not manager.grant_all(), "credit issued while held frames fill the allotment"

    # the held frames drain, and each freed buffer returns its credit
    for index in held_frames:
        frame = library[index]
        manager.release(frame_lane(frame.words), cells_of(-(-len(frame.words) // 4)))
    manager.grant_all()
    outcomes = []
    for index in sent_frames:
        frame = library[index]
        lane = frame_lane(frame.words)
        outcomes.append(manager.arrive(lane, cells_of(-(-len(frame.words) // 4))))
    assert manager.free_cells >= 0 and not manager.grant_all()
    return outcomes


def workload_lane_ids(library, lane, note="workload"):
    return [i for i, f in enumerate(library) if f.note == note and frame_lane(f.words) == lane]


def special_ids(library, note):
    return [i for i, f in enumerate(library) if f.note == note]


# Generation

HEADER = "// Generated by model/fcp_model.py --generate tests/cases; do not edit\n"


def write_hex(path, values, digits, comment=""):
    with open(path, "w") as handle:
        handle.write(HEADER)
        if comment:
            handle.write("// " + comment + "\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def scenario_values(library):
    """Scalar expectations read by the testbench, at fixed positions."""
    assert NUM_LANES <= LANE_SLOT
    values = [0] * SCENARIO_LINES
    values[0] = INDEX_MAGIC

    # recovery burst, BB_SC_N = 1, login 2 on every lane
    login = [2] * NUM_LANES
    counts = expected_tx_counts(scenario_recovery_burst(), login, 1)
    for lane in range(NUM_LANES):
        values[SCN_BURST_COUNTS + lane] = counts[lane]

    # loss on lane 2 with BB_SC_N of 1 and 2, login 1
    for slot, bb_sc_n in ((SCN_LOSS1_COUNTS, 1), (SCN_LOSS2_COUNTS, 2)):
        counts = expected_tx_counts(scenario_recovery_loss(bb_sc_n), [1] * NUM_LANES, bb_sc_n)
        for lane in range(NUM_LANES):
            values[slot + lane] = counts[lane]
    values[SCN_BURST_CYCLES] = len(scenario_recovery_burst())
    values[SCN_LOSS1_CYCLES] = len(scenario_recovery_loss(1))
    values[SCN_LOSS2_CYCLES] = len(scenario_recovery_loss(2))

    # Link Reset with frames held
    allot = ALLOT_BASE
    held = [workload_lane_ids(library, lane)[0] for lane in range(NUM_LANES) for _ in range(allot[lane])]
    full = [i for i, f in enumerate(library) if f.note == "workload" and len(f.words) == 535]
    sent = []
    for lane in range(NUM_LANES):
        lane_full = [i for i in full if frame_lane(library[i].words) == lane]
        sent += [lane_full[k % len(lane_full)] for k in range(allot[lane])]
    outcomes = scenario_held_link_reset(library, held, sent, allot)
    values[SCN_HELD_DROPS] = outcomes.count("drop_no_buffer")
    values[SCN_HELD_DROP_INDEX] = outcomes.index("drop_no_buffer") if "drop_no_buffer" in outcomes else 0xFF
    values[SCN_HELD_STORED] = outcomes.count("stored")

    # R5: partner never holds more than the pool backs
    values[SCN_R5_PEAK] = r5_peak_outstanding()

    # R7: cells in use at the peak
    values[SCN_R7_CELLS] = r7_peak_cells(library)
    return values


def r5_peak_outstanding():
    manager = CreditManager()
    manager.allot = list(ALLOT_R5)
    manager.enable = [True] * NUM_LANES
    manager.link_reset_marker()
    manager.grant_all()

    # the other lanes spend their credits with the crossbar stalled
    for lane in range(1, NUM_LANES):
        while manager.granted[lane]:
            assert manager.arrive(lane, MAX_FRAME_CELLS) == "stored"

    # lane 0 lowered while the partner holds its credits, lane 1 raised
    manager.allot[0] = 1
    manager.allot[1] = DESC_DEPTH
    assert sum(manager.allot) <= POOL_CREDITS
    peak = manager.outstanding()
    for _ in range(32):
        manager.grant()
        peak = max(peak, manager.outstanding())

    # partner spends every credit while the crossbar holds them
    for lane in range(NUM_LANES):
        while manager.granted[lane]:
            assert manager.arrive(lane, MAX_FRAME_CELLS) == "stored"
            for _ in range(4):
                manager.grant()
            peak = max(peak, manager.outstanding())
    # lane 0 drains, credits move to lane 1
    while manager.held[0]:
        manager.release(0, MAX_FRAME_CELLS)
        for _ in range(4):
            manager.grant()
        peak = max(peak, manager.outstanding())
        while manager.granted[1]:
            assert manager.arrive(1, MAX_FRAME_CELLS) == "stored"
    assert manager.allot[1] >= manager.held[1]
    return peak


def r7_peak_cells(library):
    manager = CreditManager()
    manager.allot = list(ALLOT_BASE)
    manager.enable = [True] * NUM_LANES
    manager.link_reset_marker()
    manager.grant_all()
    used = 0
    count = 0
    for lane in range(NUM_LANES - 1):
        for _ in range(manager.allot[lane]):
            if count == POOL_CREDITS - 1:
                break
            assert manager.arrive(lane, MAX_FRAME_CELLS) == "stored"
            used += MAX_FRAME_CELLS
            count += 1
    assert count == POOL_CREDITS - 1 and manager.granted[NUM_LANES - 1] > 0
    oversize = special_ids(library, "oversize")[NUM_LANES - 1]
    outcome, frame = library[oversize].expected()
    assert outcome == OUT_CUT and len(beats_of(frame)) == MAX_FRAME_BEATS
    assert manager.arrive(NUM_LANES - 1, cells_of(MAX_FRAME_BEATS)) == "stored"
    used += cells_of(MAX_FRAME_BEATS)
    assert used + 1 <= CELLS
    return used + 1


def generate(folder):
    library = build_library()
    os.makedirs(folder, exist_ok=True)
    words = []
    index = []
    beats = []
    for frame in library:
        outcome, delivered = frame.expected()
        frame_beats = [] if outcome == OUT_DROP_LANE else beats_of(delivered)
        index.append(library_index_line(len(words), frame, outcome, delivered, len(beats), frame_beats))
        words += frame.words
        beats += frame_beats
    head = INDEX_MAGIC | (len(library) << 16) | (len(words) << 32) | (len(beats) << 64)
    write_hex(os.path.join(folder, "frames.hex"), words, 8, "frame words, header to CRC word")
    write_hex(os.path.join(folder, "index.hex"), [head] + index, 32,
              "line 0: magic, frames, words, beats; then one line per frame")
    write_hex(os.path.join(folder, "beats.hex"), [beat_line(b) for b in beats], 34,
              "expected crossbar beats: sof, eof, delimiter, words - 1, data")
    recovery = scenario_recovery_burst() + scenario_recovery_loss(1) + scenario_recovery_loss(2)
    write_hex(os.path.join(folder, "recovery.hex"),
              [cycle_line(c) for c in recovery], 34,
              "link cycles: valid, sync, ctrl, data; burst, loss with BB_SC_N 1, loss with BB_SC_N 2")
    write_hex(os.path.join(folder, "scenarios.hex"), scenario_values(library), 8,
              "fixed expectations, positions as in the testbench")
    print(f"generated {len(library)} frames, {len(words)} words, {len(beats)} beats, "
          f"{len(recovery)} recovery cycles in {folder}")


def cycle_line(cycle):
    valid, sync, ctrl, words = cycle
    data = 0
    for k, word in enumerate(words):
        data |= word << (32 * k)
    return data | (ctrl << 128) | (sync << 132) | (valid << 133)


# Self-test

def self_test():
    failures = []

    def check(condition, name):
        print(("pass " if condition else "FAIL ") + name)
        if not condition:
            failures.append(name)

    rng = random.Random(1)

    # CRC residue and bad CRC
    words = frame_words(5, 1, 20, rng)
    check(crc32_words(words) == CRC_RESIDUE, "crc residue of a good frame")
    check(bzip2_check(), "crc matches CRC-32/BZIP2 check value")
    bad = frame_words(5, 1, 20, random.Random(1), bad_crc=True)
    check(not crc_good(bad), "bad crc detected")

    # framing and cuts
    library = build_library()
    notes = {}
    for frame in library:
        notes.setdefault(frame.note, []).append(frame.expected())
    check(all(o == OUT_GOOD for o, _ in notes["workload"]), "workload frames delivered good")
    check(all(o == OUT_BAD_CRC and f.eof == EOF_NI for o, f in notes["bad_crc"]), "bad crc ends with EOFni")
    check(all(o == OUT_GOOD and f.eof == EOF_NI for o, f in notes["eofni_good"]), "good EOFni passed on")
    check(all(o == OUT_CUT and len(f.words) == 536 and len(beats_of(f)) == MAX_FRAME_BEATS
              for o, f in notes["oversize"]), "oversize cut at 134 beats")
    check(all(o == OUT_CUT and len(f.words) == 17 for o, f in notes["cut_sof"]), "SOF before EOF cuts")
    check(all(o == OUT_CUT and len(f.words) == 22 for o, f in notes["cut_idle"]), "IDLE before EOF cuts")
    check(all(o == OUT_CUT and f.cause == "short" for o, f in notes["short"]), "short frame ends with EOFa")
    check(all(o == OUT_DROP_LANE for o, _ in notes["bad_lane"]), "lane of NUM_LANES or more dropped")
    full = [f for f in library if len(f.words) == 535]
    check(full and all(cells_of(-(-len(f.words) // 4)) == MAX_FRAME_CELLS for f in full),
          "full-size frame takes 17 cells")

    # word alignment at every SOF position, primitives in word order
    aligned = True
    for offset in range(4):
        decoder = Decoder()
        frame = library[0]
        stream = [(idle(), 1)] * offset + [(vc_rdy(2), 1)] + frame.link_words() + [(vc_rdy(2), 1), (bb_scs(2), 1)]
        for cycle in link_cycles(stream):
            decoder.cycle(*cycle)
        aligned &= len(decoder.frames) == 1 and decoder.frames[0].words == frame.words
        aligned &= decoder.primitives == [(OS_VC_RDY, 2), (OS_VC_RDY, 2), (OS_BB_SCS, 2)]
    check(aligned, "frame words aligned and primitives in order for every SOF position")

    # sync loss mid-frame keeps the words before the cycle
    decoder = Decoder()
    cycles = link_cycles(library[special_ids(library, "long_for_cut")[0]].link_words())
    for n, cycle in enumerate(cycles):
        valid, sync, ctrl, data = cycle
        decoder.cycle(valid, 0 if n == 5 else 1, ctrl, data)
    check(decoder.frames[0].eof == EOF_A and decoder.frames[0].cause == "sync"
          and len(decoder.frames[0].words) == 19, "sync loss cuts with the words before it")

    # allotment patterns of the runs
    check(all(sum(a) <= POOL_CREDITS and max(a) <= DESC_DEPTH for a in (ALLOT_BASE, ALLOT_R5)),
          "allotment patterns within the pool and the queue depth")
    check(min(ALLOT_BASE) >= 1 and sum(ALLOT_BASE) == min(POOL_CREDITS, NUM_LANES * DESC_DEPTH),
          "R10 every lane has an allotment and the pool is given out")

    # grant rule and the pool
    manager = CreditManager()
    manager.allot = [DESC_DEPTH] * 4 + [0] * (NUM_LANES - 4)
    manager.enable = [True] * NUM_LANES
    issued = [manager.grant() for _ in range(40)]
    check(sum(x is not None for x in issued) == POOL_CREDITS, "at most 15 credits over all lanes")
    check(issued[:4] == [0, 1, 2, 3], "credits issued round robin")
    check(r5_peak_outstanding() <= POOL_CREDITS, "R5 allotment writes keep the partner within 15 credits")
    check(r7_peak_cells(library) <= CELLS, "R7 fourteen full frames and a cut long frame fit the pool")

    # BB_SCs recovery
    manager = CreditManager()
    manager.allot = [4, 4] + [0] * (NUM_LANES - 2)
    manager.enable = [True] * NUM_LANES
    manager.bb_sc_n = 1
    manager.link_reset_marker()
    check(manager.granted == [0] * NUM_LANES and len(manager.grant_all()) == 8,
          "Link Reset marker clears the grants, VC_RDYs give the allotments")
    manager.arrive(0, 1)
    manager.arrive(0, 1)
    check(manager.bb_scs(0) == 0, "BB_SCs after two frames recovers nothing")
    manager.arrive(0, 1)
    check(manager.bb_scs(0) == 1 and manager.granted[0] == 0, "BB_SCs after one lost frame recovers one")
    check(manager.bb_scs(1) == 0 and manager.granted[1] == 4, "BB_SCs of another lane untouched")

    # BB_SCr recovery of the local transmitter's credit
    counts = expected_tx_counts(scenario_recovery_burst(), [2] * NUM_LANES, 1)
    check(counts[3] == 4 and counts[5] == 4 and counts[1] == 5 and counts[6] == 3 and counts[0] == 2,
          "R8 burst recovers nothing and counts primitives in word order")
    check(counts[2] == 2, "primitive lanes of NUM_LANES or more ignored, not taken modulo 2^LANE_BITS")
    credit = PartnerCredit()
    credit.bb_sc_n = 2
    credit.link_reset([30] * NUM_LANES)
    for _ in range(3):
        credit.vc_rdy(0)
    check(credit.count[0] == TX_CREDIT_MAX, "partner credit saturates at 31")
    for _ in range(40):
        credit.tx_start(0)
    check(credit.count[0] == 0, "partner credit saturates at 0")

    # BB_SCr insertion on the request output
    output = RequestOutput(2)
    sequence = [output.offer(1) for _ in range(6)]
    check(sequence == ["VC_RDY"] * 4 + ["BB_SCr", "VC_RDY"], "BB_SCr after every 2^BB_SC_N VC_RDYs")

    # Link Reset with frames held
    values = scenario_values(library)
    check(values[SCN_HELD_DROPS] == 0 and values[SCN_HELD_STORED] == POOL_CREDITS,
          "Link Reset with held frames gives no credit until they drain, then drops nothing")
    check(values[SCN_LOSS1_COUNTS + 2] == 3 and values[SCN_LOSS1_COUNTS + 4] == 3,
          "one lost VC_RDY recovered on its lane, BB_SC_N 1")
    check(values[SCN_LOSS2_COUNTS + 2] == 5 and values[SCN_LOSS2_COUNTS + 4] == 5,
          "one lost VC_RDY recovered on its lane, BB_SC_N 2")
    check(values[SCN_R5_PEAK] == POOL_CREDITS, "R5 peak of granted and held is the pool")

    if failures:
        print(f"SELF-TEST FAIL: {len(failures)} of the checks failed")
        return 1
    print("SELF-TEST PASS")
    return 0


def bzip2_check():
    """CRC-32/BZIP2 of '123456789' is FC891918; run bytewise through the same register."""
    crc = 0xFFFFFFFF
    for byte in b"123456789":
        for bit in range(7, -1, -1):
            feedback = ((crc >> 31) ^ (byte >> bit)) & 1
            crc = (crc << 1) & 0xFFFFFFFF
            if feedback:
                crc ^= CRC_POLY
    return crc ^ 0xFFFFFFFF == 0xFC891918


def main():
    parser = argparse.ArgumentParser(description="Satinwood-FCP reference model")
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    parser.add_argument("--generate", metavar="FOLDER", help="write the test cases into FOLDER")
    arguments = parser.parse_args()
    if not arguments.self_test and not arguments.generate:
        parser.error("give --self-test or --generate FOLDER")
    status = 0
    if arguments.self_test:
        status = self_test()
    if arguments.generate and status == 0:
        generate(arguments.generate)
    return status


if __name__ == "__main__":
    sys.exit(main())
