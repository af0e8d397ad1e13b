import sys

import numpy as np

import gsbf_model as model

results = {"passed": 0, "failed": 0}


def check(name, got, expected):
    if got == expected:
        results["passed"] += 1
    else:
        results["failed"] += 1
        print(f"FAIL {name}: got {got}, expected {expected}")


def uniform_history(element):
    return np.full((model.HISTORY_DEPTH, model.ELEMENTS), element, dtype=np.int64)


# PHASE INDEX
zero = model.unpack_weight(0)
check("phase 4095 gives k 0", model.phase_index(4095 << 8, zero, 0, 0), 0)
check("phase 4000 gives k 0", model.phase_index(4000 << 8, zero, 0, 0), 0)
check("phase 3839 gives k 7", model.phase_index(3839 << 8, zero, 0, 0), 7)
check("phase 255 gives k 0, 256 gives k 1",
      (model.phase_index(255 << 8, zero, 0, 0), model.phase_index(256 << 8, zero, 0, 0)), (0, 1))
gradient = model.unpack_weight(model.pack_weight(phase_gx=-1, phase_gy=100))
check("phase 0 - 7 + 700 wraps to 693, k 1", model.phase_index(0, gradient, 7, 7), 1)

# TAPS
# Delays 7 and 8 sit either side of the rounding point, -35 and 255 are clipped.
delays = [(7, 0, 0, 0, 0), (8, 0, 0, 0, 0), (0, -5, 0, 7, 0), (255, 0, 0, 0, 0),
          (119, 0, 0, 0, 0), (20, 0, 31, 0, 2)]
taps = []
for delay, delay_gx, delay_gy, x, y in delays:
    weight = model.unpack_weight(model.pack_weight(delay=delay, delay_gx=delay_gx,
                                                   delay_gy=delay_gy))
    taps.append(int(model.tap(weight, x, y)))
check("taps of delays 7, 8, -35, 255, 119 and 82", taps, [0, 1, 0, 7, 7, 5])

# SUMS
# Element nibble 0xF is I and Q code 3, level +3 each.
history = uniform_history(0xF)
check("sum at k 0", model.beam_sum(history, 0, 0), (384, 384))
check("sum at k 2", model.beam_sum(history, 0, 1024 << 8), (-384, 384))
check("sum at k 4", model.beam_sum(history, 0, 2048 << 8), (-384, -384))
check("quadrant sums at k 0", model.partial_sums(history, 0, 0), [(96, 96)] * 4)

# REQUANTIZER
check("SHIFT 7 rounds half up",
      [model.requantize(value, 7) for value in (63, 64, -64, -65, 384, -384)],
      [0, 1, 0, -1, 3, -3])
check("saturation at +/-7",
      [model.requantize(value, shift) for value, shift in ((384, 0), (-384, 0), (8, 0), (-8, 0),
                                                           (7, 0), (-384, 5))],
      [7, -7, 7, -7, 7, -7])
check("beam byte {Q, I}", (model.beam_byte(-7, 7), model.beam_byte(-1, -1)), (0x79, 0xFF))
check("beam BEAM_UNITS starts the upper half", model.beam_position(model.BEAM_UNITS), 64)

# BEAT PAIRING
beats = [(1, 0, 1), (1, 1, 2), (0, 0, 9), (1, 1, 3), (1, 0, 4), (1, 0, 5), (1, 1, 6), (1, 0, 7)]
slots, errors = model.pair_beats(beats)
check("pairing with a lone beat 1 and a repeated beat 0",
      ([tuple(slot) for slot in slots], errors), ([(4, 3, 4), (7, 6, 7)], 3))

# POINTING SWITCH
core = model.Core([model.pack_weight(phase=0x800, rate=-1)] * 1024)
all_three = (1 << 128) - 1
check("before any switch every beam sums to +384 and saturates",
      core.slot(all_three, all_three), int("77" * model.BEAM_UNITS, 16) * (1 | 1 << 64))
core.arm(5, (1 << 48) - 1)
core.stage()
core.slot(0, 0)
check("count 1 is past switch count -1, late", (core.pointing, core.late), (5, True))
check("accumulator steps by the rate", core.accumulators[0], (0x800 << 8) - 1)
core.arm(6, 1 << 47)
core.stage()
core.slot(0, 0)
check("count 2 - 2^47 is not yet due", core.status(), 5 | 1 << 8 | 1 << 9)

# FRAMES
back_to_back = [2 * n + 1 for n in range(4 * model.FRAME_SAMPLES)]
stream = model.stream_frames(back_to_back)
check("four frames, one beat an edge", (stream.dropped, len(stream.transfers), stream.ambiguous),
      (0, 1024, []))
stalled = model.stream_frames(back_to_back, ready=[0] * 1200)
check("ready low for 1200 edges drops frame 2",
      ([delivered for _, _, delivered in stalled.frames], stalled.dropped, len(stalled.transfers)),
      ([True, True, False, True], 1, 768))
check("frame 3 follows frame 1 into bank 0",
      stalled.frames[3][:2], (768, 0))
close = model.stream_frames(back_to_back, ready=[0] * 782)
check("bank 0 empties at the edge of frame 2's start", close.ambiguous, [512])
disabled = model.stream_frames(back_to_back, enable=lambda count: count != 0)
check("frame 1 takes bank 0 when frame 0 is not enabled",
      (disabled.frames[0][:2], disabled.dropped, len(disabled.transfers)), ((256, 0), 0, 768))

print(f"{results['passed']} passed, {results['failed']} failed")
sys.exit(1 if results["failed"] else 0)
