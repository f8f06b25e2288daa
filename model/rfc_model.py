# ============================================================================
# rfc_model.py  Bit-exact reference model of the block code
# ============================================================================

import re
from dataclasses import dataclass
from pathlib import Path

# ============================================================================
# Block code constants
# ============================================================================

BLOCK_SAMPLES       = 128
SAMPLE_BITS         = 10
SAMPLE_MAX          = 1023
CODE_BITS           = 512
COST_BITS           = 27
MAX_CANDIDATES      = 4

CANDIDATE_FIELD     = 2
WIDE_LAST_SAMPLE    = 119
WIDE_LEVELS         = (-8, 7)
NARROW_LEVELS       = (-4, 3)
WIDE_FIELD_BITS     = 4
NARROW_FIELD_BITS   = 3
WIDE_FIELD_START    = 12
NARROW_FIELD_START  = 488

WORD_BITS           = 64
BEAT_SAMPLES        = 16
SURVIVOR_LANE_BITS  = 8

PACKAGE_PATH = Path(__file__).resolve().parent.parent / "rtl" / "rfc_pkg.sv"

# ============================================================================
# Package parameters
# ============================================================================


def parse_package(text):
    code = re.sub(r"//[^\n]*", "", text)
    code = re.sub(r"/\*.*?\*/", "", code, flags=re.DOTALL)

    candidates = re.findall(r"localparam\s+int\s+NUM_CANDIDATES\s*=\s*(\d+)\s*;", code)
    steps = re.findall(r"localparam\s+int\s+STEP_SHIFT_(\d+)\s*=\s*(\d+)\s*;", code)
    indices = [int(index) for index, _ in steps]
    if len(candidates) != 1 or not steps or sorted(indices) != list(range(len(steps))):
        raise ValueError("package must declare NUM_CANDIDATES once and STEP_SHIFT_0 upwards once each")

    table = tuple(int(value) for _, value in sorted(steps, key=lambda entry: int(entry[0])))
    return int(candidates[0]), table


def read_package(path=PACKAGE_PATH):
    return parse_package(Path(path).read_text())


def configuration(num_candidates=None, steps=None):
    # Only the first num_candidates entries apply, as with the four-entry package table.
    if num_candidates is None and steps is not None:
        num_candidates = len(steps)
    if num_candidates is None or steps is None:
        package_candidates, package_steps = read_package()
        if num_candidates is None:
            num_candidates = package_candidates
        if steps is None:
            steps = package_steps

    if not 1 <= num_candidates <= MAX_CANDIDATES:
        raise ValueError(f"num_candidates {num_candidates} outside 1..{MAX_CANDIDATES}")
    if len(steps) < num_candidates:
        raise ValueError(f"step table {tuple(steps)} shorter than {num_candidates} candidates")
    table = tuple(int(shift) for shift in steps[:num_candidates])
    if any(shift < 0 for shift in table):
        raise ValueError(f"negative shift in step table {table}")
    return num_candidates, table


def enabled_candidates(num_candidates, enable=None):
    # Candidate 0 is always enabled, whatever bit 0 of the mask says.
    if enable is None:
        enable = (1 << num_candidates) - 1
    return tuple(candidate == 0 or bool(enable >> candidate & 1) for candidate in range(num_candidates))

# ============================================================================
# Quantizer branch
# ============================================================================


def clamp(value, low, high):
    return min(max(value, low), high)


def level_bounds(index):
    return WIDE_LEVELS if index <= WIDE_LAST_SAMPLE else NARROW_LEVELS


def block_bounds(length=BLOCK_SAMPLES):
    return [level_bounds(index) for index in range(length)]


def branch(sample, prediction, shift, choice, bounds):
    residual = sample - prediction
    level = clamp((residual >> shift) + choice, bounds[0], bounds[1])
    reconstruction = clamp(prediction + level * (1 << shift), 0, SAMPLE_MAX)
    error = sample - reconstruction
    return level, reconstruction, error * error

# ============================================================================
# Two-state trellis of one candidate
# ============================================================================


@dataclass
class Trellis:
    shift: int
    state_cost: list
    state_reconstruction: list
    survivor: list
    final_state: int
    cost: int
    path: list


def run_trellis(samples, shift, bounds=None):
    length = len(samples)
    if bounds is None:
        bounds = block_bounds(length)

    # Sample 0 loads both states
    cost = [0, 0]
    reconstruction = [samples[0], samples[0]]
    state_cost = [tuple(cost)]
    state_reconstruction = [tuple(reconstruction)]
    survivor = [(0, 0)]

    # Add, compare, select
    for index in range(1, length):
        next_cost = [0, 0]
        next_reconstruction = [0, 0]
        decision = [0, 0]
        for choice in (0, 1):
            sums = []
            values = []
            for state in (0, 1):
                _, value, metric = branch(samples[index], reconstruction[state], shift, choice, bounds[index])
                sums.append(cost[state] + metric)
                values.append(value)
            best = 0 if sums[0] <= sums[1] else 1
            next_cost[choice] = sums[best]
            next_reconstruction[choice] = values[best]
            decision[choice] = best
        cost = next_cost
        reconstruction = next_reconstruction
        state_cost.append(tuple(cost))
        state_reconstruction.append(tuple(reconstruction))
        survivor.append(tuple(decision))

    # Final state
    final_state = 0 if cost[0] <= cost[1] else 1
    if cost[final_state] >= 1 << COST_BITS:
        raise OverflowError(f"candidate cost {cost[final_state]} exceeds {COST_BITS} bits")

    # Traceback
    path = [0] * length
    path[length - 1] = final_state
    for index in range(length - 1, 1, -1):
        path[index - 1] = survivor[index][path[index]]

    return Trellis(shift, state_cost, state_reconstruction, survivor, final_state, cost[final_state], path)

# ============================================================================
# Re-encode along a path
# ============================================================================


def reencode(samples, shift, path, bounds=None):
    # Entry 0 of the path is ignored, because sample 0 is sent raw.
    length = len(samples)
    if bounds is None:
        bounds = block_bounds(length)

    levels = [0] * length
    reconstruction = [samples[0]] * length
    cost = 0
    for index in range(1, length):
        level, value, metric = branch(samples[index], reconstruction[index - 1], shift, path[index], bounds[index])
        levels[index] = level
        reconstruction[index] = value
        cost += metric
    return levels, reconstruction, cost

# ============================================================================
# Code layout
# ============================================================================


def level_field(index):
    if index <= WIDE_LAST_SAMPLE:
        return WIDE_FIELD_START + WIDE_FIELD_BITS * (index - 1), WIDE_FIELD_BITS
    return NARROW_FIELD_START + NARROW_FIELD_BITS * (index - WIDE_LAST_SAMPLE - 1), NARROW_FIELD_BITS


def pack_code(candidate, first_sample, levels):
    if not 0 <= candidate < 1 << CANDIDATE_FIELD:
        raise ValueError(f"candidate {candidate} does not fit its field")
    if not 0 <= first_sample <= SAMPLE_MAX:
        raise ValueError(f"sample 0 value {first_sample} out of range")

    code = candidate | first_sample << CANDIDATE_FIELD
    for index in range(1, BLOCK_SAMPLES):
        low, high = level_bounds(index)
        if not low <= levels[index] <= high:
            raise ValueError(f"level {levels[index]} of sample {index} outside {low}..{high}")
        position, width = level_field(index)
        code |= (levels[index] & ((1 << width) - 1)) << position
    return code


def unpack_code(code):
    if not 0 <= code < 1 << CODE_BITS:
        raise ValueError("code does not fit in 512 bits")

    candidate = code & ((1 << CANDIDATE_FIELD) - 1)
    first_sample = code >> CANDIDATE_FIELD & SAMPLE_MAX
    levels = [0] * BLOCK_SAMPLES
    for index in range(1, BLOCK_SAMPLES):
        position, width = level_field(index)
        field = code >> position & ((1 << width) - 1)
        levels[index] = field - (1 << width) if field >> (width - 1) else field
    return candidate, first_sample, levels

# ============================================================================
# Encoder
# ============================================================================


@dataclass
class Encoding:
    candidates: list
    enabled: tuple
    winner: int
    shift: int
    path: list
    levels: list
    reconstruction: list
    cost: int
    code: int


def check_block(samples):
    if len(samples) != BLOCK_SAMPLES:
        raise ValueError(f"block holds {len(samples)} samples, not {BLOCK_SAMPLES}")
    if any(not 0 <= sample <= SAMPLE_MAX for sample in samples):
        raise ValueError("sample outside 0..1023")


def encode(samples, num_candidates=None, steps=None, enable=None):
    samples = [int(sample) for sample in samples]
    check_block(samples)
    num_candidates, table = configuration(num_candidates, steps)
    enabled = enabled_candidates(num_candidates, enable)

    # Trellis of every candidate
    candidates = [run_trellis(samples, shift) for shift in table]

    # Winner, ties to the lower index
    winner = 0
    for candidate in range(1, num_candidates):
        if enabled[candidate] and candidates[candidate].cost < candidates[winner].cost:
            winner = candidate

    # Re-encode and pack
    chosen = candidates[winner]
    levels, reconstruction, cost = reencode(samples, chosen.shift, chosen.path)
    code = pack_code(winner, samples[0], levels)

    return Encoding(candidates, enabled, winner, chosen.shift, chosen.path, levels, reconstruction, cost, code)

# ============================================================================
# Decoder
# ============================================================================


def decode(code, num_candidates=None, steps=None):
    num_candidates, table = configuration(num_candidates, steps)
    candidate, first_sample, levels = unpack_code(code)
    if candidate >= num_candidates:
        raise ValueError(f"candidate {candidate} not in a table of {num_candidates}")

    shift = table[candidate]
    reconstruction = [first_sample]
    for index in range(1, BLOCK_SAMPLES):
        reconstruction.append(clamp(reconstruction[-1] + levels[index] * (1 << shift), 0, SAMPLE_MAX))
    return reconstruction

# ============================================================================
# Bit strings of the ports and memories
# ============================================================================


def block_value(samples):
    check_block(samples)
    value = 0
    for index, sample in enumerate(samples):
        value |= int(sample) << (SAMPLE_BITS * index)
    return value


def block_samples(value):
    return [value >> (SAMPLE_BITS * index) & SAMPLE_MAX for index in range(BLOCK_SAMPLES)]


def block_hex(samples):
    return format(block_value(samples), f"0{BLOCK_SAMPLES * SAMPLE_BITS // 4}x")


def code_hex(code):
    return format(code, f"0{CODE_BITS // 4}x")


def split_words(value, total_bits, word_bits):
    return [value >> (word_bits * index) & ((1 << word_bits) - 1) for index in range(total_bits // word_bits)]


def slot_words(samples):
    return split_words(block_value(samples), BLOCK_SAMPLES * SAMPLE_BITS, WORD_BITS)


def code_words(code):
    return split_words(code, CODE_BITS, WORD_BITS)


def pixel_beats(samples):
    return split_words(block_value(samples), BLOCK_SAMPLES * SAMPLE_BITS, BEAT_SAMPLES * SAMPLE_BITS)


def output_beats(code):
    return split_words(code, CODE_BITS, 2 * WORD_BITS)


def survivor_word(lanes, index):
    # Idle lanes (None) and candidates beyond the table leave their bits 0.
    word = 0
    for lane, encoding in enumerate(lanes):
        if encoding is None:
            continue
        for candidate, trellis in enumerate(encoding.candidates):
            for state in (0, 1):
                bit = lane * SURVIVOR_LANE_BITS + candidate * 2 + state
                word |= trellis.survivor[index][state] << bit
    return word
