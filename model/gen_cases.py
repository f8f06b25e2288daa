#!/usr/bin/env python3
# ============================================================================
# gen_cases.py  Test blocks, expected codes and step table sweep
# ============================================================================

import argparse
import functools
import itertools
import math
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import rfc_model

REPOSITORY = Path(__file__).resolve().parent.parent
CASES_DIRECTORY = REPOSITORY / "tests" / "cases"
GENERATOR = "model/gen_cases.py"

# ============================================================================
# Deterministic generator
# ============================================================================

MASK_64 = (1 << 64) - 1


class SplitMix64:
    # Own generator, so the content never depends on the Python or numpy version.
    def __init__(self, seed):
        self.state = seed & MASK_64

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK_64
        value = self.state
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK_64
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK_64
        return value ^ (value >> 31)

    def integer(self, low, high):
        return low + self.next() % (high - low + 1)

    def uniform(self, low, high):
        return low + (high - low) * (self.next() >> 11) / (1 << 53)

    def choice(self, items):
        return items[self.integer(0, len(items) - 1)]

    def triangle(self, amplitude):
        if amplitude == 0:
            return 0
        return self.integer(-amplitude, amplitude) + self.integer(-amplitude, amplitude) >> 1

# ============================================================================
# Content classes
# ============================================================================

LENGTH = rfc_model.BLOCK_SAMPLES
TOP    = rfc_model.SAMPLE_MAX


def limit(values):
    return [rfc_model.clamp(int(round(value)), 0, TOP) for value in values]


def flat(random, index):
    fixed = [0, TOP, 512, 511, 1, TOP - 1]
    level = fixed[index] if index < len(fixed) else random.integer(0, TOP)
    return [level] * LENGTH


def ramp_slow(random, index):
    slope = random.uniform(0.05, 2.0) * (1 if index % 2 == 0 else -1)
    span = abs(slope) * (LENGTH - 1)
    start = random.uniform(0, TOP - span)
    if slope < 0:
        start += span
    return limit(start + slope * sample for sample in range(LENGTH))


def ramp_steep(random, index):
    # Slopes beyond the widest level let the field limits bind, and the ramp saturates.
    slope = random.uniform(6.0, 72.0) * (1 if index % 2 == 0 else -1)
    start = random.uniform(0, TOP)
    return limit(start + slope * sample for sample in range(LENGTH))


def noise_small(random, index):
    amplitude = 1 + index % 6
    mean = random.integer(16, TOP - 16)
    return limit(mean + random.triangle(amplitude) for _ in range(LENGTH))


def noise_large(random, index):
    if index % 4 == 0:
        return [random.integer(0, TOP) for _ in range(LENGTH)]
    amplitude = random.integer(48, 400)
    mean = random.integer(amplitude // 2, TOP - amplitude // 2)
    return limit(mean + random.triangle(amplitude) for _ in range(LENGTH))


def edges(random, index):
    count = 1 + index % 6
    positions = sorted(random.integer(1, LENGTH - 1) for _ in range(count))
    noise = index % 2
    values = []
    level = random.integer(0, TOP)
    for sample in range(LENGTH):
        if sample in positions:
            level = random.integer(0, TOP)
        values.append(level + random.triangle(noise))
    return limit(values)


def steps_full(random, index):
    # Square waves between the rails, then single steps around the field boundary.
    periods = [2, 4, 8, 16, 32, 64, 128, 6]
    low, high = (0, TOP) if index % 2 == 0 else (TOP, 0)
    if index < len(periods):
        period = periods[index]
        return [low if sample % period < period // 2 else high for sample in range(LENGTH)]
    positions = [1, 2, 37, 118, 119, 120, 121, 127]
    position = positions[index - len(periods)]
    return [low if sample < position else high for sample in range(LENGTH)]


def saturation(random, index):
    rail = 0 if index % 2 == 0 else TOP
    style = index // 2 % 4
    if style == 0:
        return limit(abs(rail - random.integer(0, 3)) for _ in range(LENGTH))
    if style == 1:
        slope = random.uniform(4.0, 24.0)
        start = random.integer(200, 800)
        direction = -1 if rail == 0 else 1
        return limit(start + direction * slope * sample for sample in range(LENGTH))
    if style == 2:
        period = random.uniform(24.0, 128.0)
        amplitude = random.uniform(600.0, 1400.0)
        return limit(512 + amplitude * math.cos(2 * math.pi * sample / period) for sample in range(LENGTH))
    peak = random.integer(8, 40)
    return limit(abs(rail - peak * abs(math.sin(math.pi * sample / 64))) for sample in range(LENGTH))


def natural(random, index):
    # Low-frequency cosines plus sensor-like noise, from smooth to textured.
    detail = index % 6
    components = 2 + index % 3
    total_amplitude = random.uniform(16.0, 96.0 + 80.0 * detail)
    mean = random.uniform(64.0, TOP - 64.0)
    waves = []
    for _ in range(components):
        period = random.uniform(16.0 + 8.0 * (5 - detail), 512.0)
        phase = random.uniform(0.0, 2 * math.pi)
        waves.append((total_amplitude / components, period, phase))
    noise = detail // 2 + 1
    values = []
    for sample in range(LENGTH):
        value = mean
        for amplitude, period, phase in waves:
            value += amplitude * math.cos(2 * math.pi * sample / period + phase)
        values.append(value + random.triangle(noise))
    return limit(values)


def rail_landings(random, index):
    # Full-scale steps from a rail, so that large squared errors decide near
    # ties. After the first drop the step-64 candidate's floor clamps at the rail
    # and its ceiling stops 1 to 4 codes above it, and each landing then meets the
    # two states that far apart. Block n lands on 1023 - n - 8j (j = 0 to 62).
    # Blocks 8 to 15 mirror blocks 0 to 7, and their ties go the other way.
    block = index % 8
    values = [385 + block % 4]
    for landing in range(63):
        values += [0, TOP - block - 8 * landing]
    values.append(0)
    if index >= 8:
        values = [TOP - value for value in values]
    return values


# Winner ties: offset of candidate 0's cost over candidate 1's, and the
# number of excursions that set the size of both costs.
WINNER_TIES = [(3, 0), (3, 1), (3, -1), (14, 0), (14, 1), (14, -1), (17, 0), (17, 1)]
WIDE_END = rfc_model.WIDE_LAST_SAMPLE + 1


@functools.lru_cache(maxsize=None)
def quiet_table(limit, top):
    # Fewest samples, and the first value, that spend a given sum of squares
    # from a given value and end on 0.
    table = [[None] * (top + 1) for _ in range(limit + 1)]
    for value in range(8):
        table[0][value] = (1, 0)
    table[0][0] = (0, 0)
    for remaining in range(1, limit + 1):
        for value in range(top + 1):
            for step in range(max(1, value - 7), min(top, value + 7) + 1):
                if step * step > remaining:
                    break
                rest = table[remaining - step * step][step]
                if rest is not None and (table[remaining][value] is None or rest[0] + 1 < table[remaining][value][0]):
                    table[remaining][value] = (rest[0] + 1, step)
    return table


def quiet_run(total, top):
    # Values 1 to top, moving at most 7 a sample from 0 and back to 0, whose
    # squares sum to total, then the closing 0.
    table = quiet_table(2 * top * top, top)
    run = []
    value = 0
    while total > 0:
        value = table[total][value][1]
        run.append(value)
        total -= value * value
    return run + [0]


def winner_ties(random, index):
    # Near ties in the winner compare, at candidate costs of 2^13 to 2^16.
    # Excursions by one step of candidate 1 cost candidate 0 alone. A run of
    # values below half that step, moving at most 7 a sample, then costs
    # candidate 1 alone exactly the sum of their squares, since candidate 0
    # follows it without error and candidate 1 stays on its floor.
    _, table = rfc_model.configuration()
    step = 1 << table[1]
    top = 7 * ((step // 2 - 1) // 7)
    excursions, offset = WINNER_TIES[index]

    values = [0] * LENGTH
    for excursion in range(excursions):
        values[2 * excursion + 1] = step
    first_cost = rfc_model.run_trellis(values, table[0]).cost
    need = first_cost - offset

    # Long plateau at the top for the bulk, a shortest run for the rest
    run = []
    ramp = list(range(7, top, 7))
    plateau = max(0, (need - 2 * sum(value * value for value in ramp)) // (top * top) - 1)
    if plateau > 0:
        run = ramp + [top] * plateau + ramp[::-1] + [0]
        need -= sum(value * value for value in run)
    run += quiet_run(need, top)

    start = 2 * excursions + 1
    if start + len(run) > WIDE_END:
        raise ValueError(f"winner tie {index} needs {start + len(run)} samples")
    values[start:start + len(run)] = run
    return values


# High costs: swing, period, samples high per period, phase and whether the
# wave hangs from 1023. Candidate 0's cost has bit 24, 25 or 26 as its top
# bit, and lies less than that bit's weight above candidate 1's cost, so
# the winner compare turns on it. Step 1 saturates on the swings, which
# step 64 follows.
HIGH_COSTS = [
    (520,  2, 1, 1, False), (624,  4, 1, 0, False), (1008, 6, 1, 5, False), (1023, 6, 1, 5, True),
    (792,  8, 3, 2, False), (816,  5, 2, 4, True),  (1023, 6, 2, 5, False), (1023, 3, 1, 2, True),
    (1023, 6, 2, 0, True),  (1008, 5, 2, 1, True),  (1023, 8, 3, 2, True),  (1023, 5, 2, 1, True),
]


def high_costs(random, index):
    swing, period, duty, phase, hanging = HIGH_COSTS[index]
    values = [swing if (sample + phase) % period < duty else 0 for sample in range(LENGTH)]
    if hanging:
        values = [TOP - value for value in values]
    return values


CLASSES = [
    ("flat",          flat,          16),
    ("ramp_slow",     ramp_slow,     16),
    ("ramp_steep",    ramp_steep,    16),
    ("noise_small",   noise_small,   16),
    ("noise_large",   noise_large,   16),
    ("edges",         edges,         24),
    ("steps_full",    steps_full,    16),
    ("saturation",    saturation,    16),
    ("natural",       natural,       120),
    ("rail_landings", rail_landings, 16),
    ("winner_ties",   winner_ties,   8),
]

# Directed classes test the RTL and stay out of the step table sweep.
DIRECTED = {"rail_landings", "winner_ties"}

SEED_BASE = 0x52464300


def class_blocks(number, generator, count):
    random = SplitMix64(SEED_BASE + number)
    return [generator(random, index) for index in range(count)]


# Classes in files of their own, read by one bench run alone: name, generator,
# count, and the files of blocks and of codes with all candidates enabled.
SEPARATE_CLASSES = [
    ("high_costs", high_costs, len(HIGH_COSTS), "blocks_high_costs.hex", "codes_high_costs.hex"),
]


def separate_content():
    return {name: class_blocks(len(CLASSES) + number, generator, count)
            for number, (name, generator, count, _, _) in enumerate(SEPARATE_CLASSES)}


def test_content(directed=True):
    blocks = []
    classes = []
    for number, (name, generator, count) in enumerate(CLASSES):
        if name in DIRECTED and not directed:
            continue
        classes.append((len(blocks), count, name))
        blocks.extend(class_blocks(number, generator, count))
    return blocks, classes

# ============================================================================
# Vector files
# ============================================================================


def banner(name, description):
    return f"// {name}  {description}, generated by {GENERATOR}\n"


def vector_files(num_candidates, steps):
    blocks, classes = test_content()
    codes_all = []
    codes_first = []
    for samples in blocks:
        codes_all.append(rfc_model.encode(samples, num_candidates, steps).code)
        codes_first.append(rfc_model.encode(samples, num_candidates, steps, enable=1).code)

    manifest = [banner("manifest.txt", "Test vector manifest")]
    manifest.append(f"blocks          {len(blocks)}\n")
    manifest.append(f"num_candidates  {num_candidates}\n")
    manifest.append(f"step_shift      {' '.join(str(shift) for shift in steps)}\n")
    manifest.append("//    first  count  name\n")
    for first, count, name in classes:
        manifest.append(f"class  {first:5d}  {count:5d}  {name}\n")

    files = {
        "blocks.hex":    banner("blocks.hex", "Test blocks") + "".join(rfc_model.block_hex(samples) + "\n" for samples in blocks),
        "codes_all.hex": banner("codes_all.hex", "Codes, all candidates") + "".join(rfc_model.code_hex(code) + "\n" for code in codes_all),
        "codes_c0.hex":  banner("codes_c0.hex", "Codes, candidate 0 only") + "".join(rfc_model.code_hex(code) + "\n" for code in codes_first),
    }

    # Separate classes
    separate = separate_content()
    manifest.append("//        count  name  files\n")
    for name, _, count, blocks_file, codes_file in SEPARATE_CLASSES:
        manifest.append(f"separate  {count:5d}  {name}  {blocks_file} {codes_file}\n")
        files[blocks_file] = banner(blocks_file, f"Test blocks of class {name}") + "".join(
            rfc_model.block_hex(samples) + "\n" for samples in separate[name])
        files[codes_file] = banner(codes_file, f"Codes of class {name}, all candidates") + "".join(
            rfc_model.code_hex(rfc_model.encode(samples, num_candidates, steps).code) + "\n" for samples in separate[name])

    files["manifest.txt"] = "".join(manifest)
    return files


def write_files(directory, files):
    directory.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        (directory / name).write_text(text)
        print(f"wrote {directory / name}")


def read_manifest(directory):
    fields = {}
    for line in (directory / "manifest.txt").read_text().splitlines():
        if line and not line.startswith("//"):
            key, _, value = line.partition(" ")
            fields.setdefault(key, value.strip())
    return int(fields["num_candidates"]), parse_steps(fields["step_shift"].replace(" ", ","))


def check_files(directory, files):
    failures = 0
    for name, text in files.items():
        path = directory / name
        if not path.is_file():
            print(f"CHECK FAIL {path}: missing")
            failures += 1
            continue
        committed = path.read_text().splitlines()
        fresh = text.splitlines()
        for line, (old, new) in enumerate(zip(committed, fresh), start=1):
            if old != new:
                print(f"CHECK FAIL {path}: line {line} differs from a fresh generation")
                failures += 1
                break
        else:
            if len(committed) != len(fresh):
                print(f"CHECK FAIL {path}: {len(committed)} lines, fresh generation has {len(fresh)}")
                failures += 1
    return failures

# ============================================================================
# Step table sweep
# ============================================================================

# Shifts 0 to 9 cover every step below the sample range of 1023.
SWEEP_SHIFTS = range(0, 10)

LISTED_TABLES = {
    4: [(0, 2, 4, 6), (0, 1, 3, 5), (1, 2, 4, 6), (0, 2, 3, 5)],
    3: [(0, 2, 4), (0, 3, 6), (2, 4, 6)],
    2: [(0, 4), (0, 6), (2, 6)],
}


# A lossless block scores as if its error were that of rounding to integers.
PSNR_FLOOR = 1 / 12


def mean_squared_error(total, blocks):
    return total / (blocks * LENGTH)


def psnr(error):
    return math.inf if error == 0 else 10 * math.log10(TOP * TOP / error)


def table_text(table):
    return ",".join(str(shift) for shift in table)


def sweep(selected_counts):
    blocks, classes = test_content(directed=False)
    natural_class = [index for index, (_, _, name) in enumerate(classes) if name == "natural"][0]

    # Candidate cost of every shift on every block
    costs = {shift: [rfc_model.run_trellis(samples, shift).cost for samples in blocks] for shift in SWEEP_SHIFTS}

    def evaluate(table):
        best = [min(costs[shift][block] for shift in table) for block in range(len(blocks))]
        per_class = [mean_squared_error(sum(best[first:first + count]), count) for first, count, _ in classes]
        block_psnr = sum(psnr(mean_squared_error(cost, 1) + PSNR_FLOOR) for cost in best) / len(blocks)
        return mean_squared_error(sum(best), len(blocks)), per_class, block_psnr

    # Every table of each size
    rows = []
    chosen = {}
    for count in selected_counts:
        results = {table: evaluate(table) for table in itertools.combinations(SWEEP_SHIFTS, count)}
        least = min(results, key=lambda table: (-results[table][2], table))
        least_overall = min(results, key=lambda table: (results[table][0], table))
        natural_least = min(results, key=lambda table: (results[table][1][natural_class], table))
        chosen[count] = least
        for table in LISTED_TABLES.get(count, []):
            rows.append((count, table, "listed", results[table]))
        rows.append((count, natural_least, "least natural", results[natural_least]))
        rows.append((count, least_overall, "least MSE", results[least_overall]))
        rows.append((count, least, "chosen", results[least]))

    # Overall error
    print(f"Error per sample over {len(blocks)} blocks, sample 0 included, PSNR for a peak of {TOP}")
    print(f"{'NC':<4}{'table':<10}{'selection':<15}{'MSE':>10}{'PSNR dB':>10}{'block dB':>10}")
    for count, table, selection, (error, _, block_psnr) in rows:
        print(f"{count:<4}{table_text(table):<10}{selection:<15}{error:10.3f}{psnr(error):10.2f}{block_psnr:10.2f}")

    # Error per class
    print()
    print(f"{'NC':<4}{'table':<10}" + "".join(f"{name:>13}" for _, _, name in classes))
    for count, table, selection, (_, per_class, _) in rows:
        print(f"{count:<4}{table_text(table):<10}" + "".join(f"{value:13.3f}" for value in per_class))

    print()
    for count in selected_counts:
        print(f"chosen NC={count}: {table_text(chosen[count])}")
    return chosen

# ============================================================================
# Command line
# ============================================================================


def parse_steps(text):
    return tuple(int(item) for item in text.split(","))


def main():
    parser = argparse.ArgumentParser(description="Generate or check the test vectors, or sweep step tables.")
    parser.add_argument("--candidates", type=int, help="NUM_CANDIDATES (default from rtl/rfc_pkg.sv)")
    parser.add_argument("--steps", type=parse_steps, help="step shifts, comma separated (default from rtl/rfc_pkg.sv)")
    parser.add_argument("--output", type=Path, default=CASES_DIRECTORY, help="vector directory")
    parser.add_argument("--check", action="store_true", help="compare the vector directory with a fresh generation")
    parser.add_argument("--sweep", action="store_true", help="measure the error of candidate step tables")
    parser.add_argument("--sweep-candidates", type=parse_steps, default=(4, 3, 2), help="NC values of the sweep")
    arguments = parser.parse_args()

    start = time.monotonic()
    if arguments.sweep:
        sweep(arguments.sweep_candidates)
        print(f"sweep took {time.monotonic() - start:.1f} s")
        return 0

    num_candidates, steps = rfc_model.configuration(arguments.candidates, arguments.steps)
    files = vector_files(num_candidates, steps)
    if arguments.check:
        failures = check_files(arguments.output, files)
        print("CHECK FAIL" if failures else "CHECK PASS", f"{arguments.output} against NC={num_candidates} steps={steps}")
        return 1 if failures else 0

    write_files(arguments.output, files)
    print(f"generation took {time.monotonic() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
