import re
from collections import deque, namedtuple
from pathlib import Path

import numpy as np

# SIZES
PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "gsbf_pkg.sv"


def read_beam_units(path=PACKAGE):
    match = re.search(r"localparam\s+int\s+BEAM_UNITS\s*=\s*(\d+)\s*;", Path(path).read_text())
    if match is None:
        raise RuntimeError(f"no BEAM_UNITS in {path}")
    return int(match.group(1))


BEAM_UNITS = read_beam_units()
BEAMS = 2 * BEAM_UNITS
assert 1 <= BEAM_UNITS <= 8, "the beam beat holds at most 8 beams a half"

ELEMENTS = 64
HISTORY_DEPTH = 8
WORDS_PER_POINTING = 16                # beams from BEAMS to 15 are stored but unused
FRAME_SAMPLES = 256
POINTINGS = 64
COUNT_BITS = 48
COUNT_MASK = (1 << COUNT_BITS) - 1
ACCUMULATOR_MASK = (1 << 20) - 1

ELEMENT_X = np.arange(ELEMENTS) % 8
ELEMENT_Y = np.arange(ELEMENTS) // 8
ELEMENT_TILE = 2 * (ELEMENT_X // 4) + ELEMENT_Y // 4    # u_tile0 to u_tile3

COSINE = np.array([2, 1, 0, -1, -2, -1, 0, 1])
SINE = np.array([0, 1, 2, 1, 0, -1, -2, -1])

# NUMBER FORMATS
Weight = namedtuple("Weight", "phase phase_gx phase_gy delay delay_gx delay_gy rate")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_weight(word):
    return Weight(
        phase=word & 0xFFF,
        phase_gx=signed(word >> 12, 12),
        phase_gy=signed(word >> 24, 12),
        delay=(word >> 36) & 0xFF,
        delay_gx=signed(word >> 44, 6),
        delay_gy=signed(word >> 50, 6),
        rate=signed(word >> 56, 8),
    )


def pack_weight(phase=0, phase_gx=0, phase_gy=0, delay=0, delay_gx=0, delay_gy=0, rate=0):
    return ((phase & 0xFFF)
            | (phase_gx & 0xFFF) << 12
            | (phase_gy & 0xFFF) << 24
            | (delay & 0xFF) << 36
            | (delay_gx & 0x3F) << 44
            | (delay_gy & 0x3F) << 50
            | (rate & 0xFF) << 56)


def level(code):
    return 2 * code - 3


def sample_elements(beat0, beat1):
    word = beat1 << 128 | beat0
    return np.array([(word >> 4 * e) & 0xF for e in range(ELEMENTS)])


# BEAMFORMING
# The formulas take an element index or numpy arrays of them alike.
def tap(weight, x, y):
    delay = weight.delay + weight.delay_gx * x + weight.delay_gy * y
    return np.clip((delay + 8) >> 4, 0, HISTORY_DEPTH - 1)


def phase_index(accumulator, weight, x, y):
    phase = ((accumulator >> 8) + weight.phase_gx * x + weight.phase_gy * y) % 4096
    return ((phase + 256) >> 9) % 8


def rotate(i, q, k):
    c, s = COSINE[k], SINE[k]
    return i * c - q * s, i * s + q * c


def rotated_elements(history, word, accumulator):
    weight = unpack_weight(word)
    taps = tap(weight, ELEMENT_X, ELEMENT_Y)
    k = phase_index(accumulator, weight, ELEMENT_X, ELEMENT_Y)
    elements = history[taps, np.arange(ELEMENTS)]
    return rotate(level(elements & 3), level(elements >> 2), k)


def partial_sums(history, word, accumulator):
    i, q = rotated_elements(history, word, accumulator)
    return [(int(i[ELEMENT_TILE == t].sum()), int(q[ELEMENT_TILE == t].sum())) for t in range(4)]


def beam_sum(history, word, accumulator):
    i, q = rotated_elements(history, word, accumulator)
    return int(i.sum()), int(q.sum())


def requantize(value, shift):
    if shift:
        value = (value + (1 << (shift - 1))) >> shift
    return max(-7, min(7, value))


def beam_byte(i, q):
    return (q & 0xF) << 4 | (i & 0xF)


def beam_position(beam):
    if beam < BEAM_UNITS:
        return 8 * beam
    return 64 + 8 * (beam - BEAM_UNITS)


def beam_beat(beam_bytes):
    beat = 0
    for beam, value in enumerate(beam_bytes):
        beat |= value << beam_position(beam)
    return beat


def switch_due(count, switch_count):
    return (count - switch_count) & COUNT_MASK < 1 << (COUNT_BITS - 1)


# SAMPLE INPUT
Slot = namedtuple("Slot", "cycle beat0 beat1")


def pair_beats(beats):
    """Turn (valid, first, data) beats, one per clk edge, into slots and a framing error count.

    Edge 0 is the first edge at which the core takes beats after reset, and a slot's cycle is the
    edge of its beat 1.
    """
    slots, errors, held = [], 0, None
    for cycle, (valid, first, data) in enumerate(beats):
        if not valid:
            continue
        if first:
            if held is not None:
                errors += 1
            held = data
        elif held is None:
            errors += 1
        else:
            slots.append(Slot(cycle, held, data))
            held = None
    return slots, errors


# SLOTS
class Core:
    """Slot-level state of gsbf_core from reset.

    Register writes are applied between slots: arm() and stage() stand for an arm performed and for
    its load completing before the next slot, and shift is read when a slot issues.
    """

    def __init__(self, weights):
        self.weights = weights
        self.shift = 0
        self.count = 0
        self.history = np.zeros((HISTORY_DEPTH, ELEMENTS), dtype=np.int64)
        self.active = [0] * BEAMS
        self.accumulators = [0] * BEAMS
        self.pointing = 0
        self.armed = None           # (pointing, switch count)
        self.staged = None          # staged words, None while loading
        self.late = False

    def arm(self, pointing, switch_count):
        self.armed = (pointing & 0x3F, switch_count & COUNT_MASK)
        self.staged = None
        self.late = False

    def stage(self):
        base = WORDS_PER_POINTING * self.armed[0]
        self.staged = list(self.weights[base:base + BEAMS])

    def status(self):
        return (self.pointing
                | (self.armed is not None) << 8
                | (self.staged is not None) << 9
                | self.late << 10)

    def slot(self, beat0, beat1):
        count = self.count
        self.history = np.vstack([sample_elements(beat0, beat1), self.history[:-1]])

        if self.armed is not None and self.staged is not None and switch_due(count, self.armed[1]):
            self.pointing, switch_count = self.armed
            self.armed = None
            self.late = count != switch_count
            self.active = list(self.staged)
            self.staged = None
            self.accumulators = [(word & 0xFFF) << 8 for word in self.active]

        beam_bytes = []
        for beam, word in enumerate(self.active):
            i, q = beam_sum(self.history, word, self.accumulators[beam])
            beam_bytes.append(beam_byte(requantize(i, self.shift), requantize(q, self.shift)))
            rate = unpack_weight(word).rate
            self.accumulators[beam] = (self.accumulators[beam] + rate) & ACCUMULATOR_MASK

        self.count = (count + 1) & COUNT_MASK
        return beam_beat(beam_bytes)


# FRAMES AND BANKS
WRITE_EDGE = 12     # second-cycle beams written, edge after the slot's beat 1

# The bank-full-to-first-beat time is not in the interface, so decisions that fall within GUARD
# cycles of a bank emptying are reported as ambiguous and a testbench must keep its stall
# patterns clear of them.
DECIDE_EDGE = 3     # frame start checks its bank, the edge after issue
FILL_EDGES = 2      # bank full to its first beat loadable
GUARD = 16

Stream = namedtuple("Stream", "transfers frames dropped ambiguous")


def stream_frames(slot_cycles, enable=lambda count: True, ready=(), decide=DECIDE_EDGE,
                  fill=FILL_EDGES, guard=GUARD):
    """Frame, bank and drop rule over the slots since reset.

    slot_cycles[n] is the edge of slot n's beat 1, enable(n) the enable seen by a frame start at
    count n, and ready[t] the bo_ready sampled at edge t (1 past the end of the list). Returns the
    transfers as (edge, slot), the frames as (count, bank, delivered), the drop count and the
    frame starts that come too close to a bank emptying.
    """
    starts = {slot_cycles[n] + decide: n for n in range(0, len(slot_cycles), FRAME_SAMPLES)}
    fills = {}
    empty = [True, True]
    next_bank = 0
    queue = deque()                 # [bank, first slot, next beat, edge it can load]
    register = None
    transfers, frames, decisions, emptied = [], [], [], []
    dropped = 0
    last_event = slot_cycles[-1] + max(decide, WRITE_EDGE) if slot_cycles else 0

    cycle = 0
    while cycle <= last_event or queue or register is not None:
        # transfer, then reload in the same edge
        if register is not None and (cycle >= len(ready) or ready[cycle]):
            transfers.append((cycle, register))
            register = None
        if register is None and queue and queue[0][3] <= cycle:
            entry = queue[0]
            register = entry[1] + entry[2]
            entry[2] += 1
            entry[3] = cycle + 1
            if entry[2] == FRAME_SAMPLES:
                empty[entry[0]] = True
                emptied.append((cycle, entry[0]))
                queue.popleft()

        # frame start
        if cycle in starts and enable(starts[cycle]):
            count = starts[cycle]
            decisions.append((cycle, next_bank, count))
            delivered = empty[next_bank]
            frames.append((count, next_bank, delivered))
            if delivered:
                empty[next_bank] = False
                last = count + FRAME_SAMPLES - 1
                if last < len(slot_cycles):
                    fills[slot_cycles[last] + WRITE_EDGE] = (next_bank, count)
                next_bank ^= 1
            else:
                dropped += 1

        # bank full
        if cycle in fills:
            bank, first = fills.pop(cycle)
            queue.append([bank, first, 0, cycle + fill])

        cycle += 1

    ambiguous = sorted({count for start, bank, count in decisions
                        for edge, emptied_bank in emptied
                        if emptied_bank == bank and abs(edge - start) <= guard})
    return Stream(transfers, frames, dropped, ambiguous)


def output_beat(slot, beats):
    """bo_data, bo_last and bo_frame of one slot's beat."""
    return beats[slot], slot % FRAME_SAMPLES == FRAME_SAMPLES - 1, (slot >> 8) & 0xFFFF
