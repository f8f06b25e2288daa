# ============================================================================
# test_model.py  Tests of the reference model and test vectors
# ============================================================================

import itertools
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
import rfc_model

TABLE_FOUR = (2, 6, 7, 9)

# ============================================================================
# Fixtures and reference searches
# ============================================================================


@pytest.fixture(scope="module")
def content():
    return gen_cases.test_content()


def random_blocks(seed, count):
    random = gen_cases.SplitMix64(seed)
    return [[random.integer(0, 1023) for _ in range(128)] for _ in range(count)]


def exhaustive_least_cost(samples, shift, bounds):
    least = None
    for choices in itertools.product((0, 1), repeat=len(samples) - 1):
        _, _, cost = rfc_model.reencode(samples, shift, (0,) + choices, bounds)
        if least is None or cost < least:
            least = cost
    return least


def register_exchange(samples, shift, bounds):
    # Keeps each state's whole path and recomputes every cost from scratch,
    # unlike the model, which carries costs and reconstructions forward.
    paths = [[0], [0]]
    for index in range(1, len(samples)):
        prefix = samples[:index + 1]
        next_paths = []
        for choice in (0, 1):
            sums = [rfc_model.reencode(prefix, shift, paths[state] + [choice], bounds)[2] for state in (0, 1)]
            best = 0 if sums[0] <= sums[1] else 1
            next_paths.append(paths[best] + [choice])
        paths = next_paths
    costs = [rfc_model.reencode(samples, shift, path, bounds)[2] for path in paths]
    final = 0 if costs[0] <= costs[1] else 1
    return costs[final], paths[final]


def short_case(random, length):
    kind = random.integer(0, 2)
    if kind == 0:
        start = random.integer(0, 1023)
        slope = random.integer(5, 200) * random.choice((-1, 1))
        samples = [rfc_model.clamp(start + slope * index, 0, 1023) for index in range(length)]
    elif kind == 1:
        samples = [random.integer(0, 1023) for _ in range(length)]
    else:
        samples = [random.choice((0, 1023, random.integer(0, 1023))) for _ in range(length)]
    bounds = [rfc_model.WIDE_LEVELS] + [random.choice((rfc_model.WIDE_LEVELS, rfc_model.NARROW_LEVELS)) for _ in range(length - 1)]
    shift = random.choice((0, 1, 2, 3, 4, 6, 9))
    return samples, shift, bounds

# ============================================================================
# Package and configuration
# ============================================================================


def test_parse_package_text():
    text = """
      // localparam int NUM_CANDIDATES = 2;
      localparam int NUM_CANDIDATES     = 3;
      /* localparam int STEP_SHIFT_0 = 9; */
      localparam int STEP_SHIFT_0 = 1;
      localparam int STEP_SHIFT_1 = 3;
      localparam int STEP_SHIFT_2 = 5;
      localparam int STEP_SHIFT_3 = 8;
    """
    assert rfc_model.parse_package(text) == (3, (1, 3, 5, 8))


def test_parse_package_rejects_missing_and_duplicate():
    with pytest.raises(ValueError):
        rfc_model.parse_package("localparam int NUM_CANDIDATES = 4;")
    with pytest.raises(ValueError):
        rfc_model.parse_package(
            "localparam int NUM_CANDIDATES = 4; localparam int NUM_CANDIDATES = 3; "
            "localparam int STEP_SHIFT_0 = 0; localparam int STEP_SHIFT_1 = 2;")
    with pytest.raises(ValueError):
        rfc_model.parse_package(
            "localparam int NUM_CANDIDATES = 2; localparam int STEP_SHIFT_0 = 0; localparam int STEP_SHIFT_2 = 6;")


def test_repository_package_parses():
    candidates, table = rfc_model.read_package()
    assert 2 <= candidates <= 4
    assert len(table) >= candidates
    assert rfc_model.configuration() == (candidates, table[:candidates])


def test_configuration_overrides():
    assert rfc_model.configuration(2, (5, 8, 1, 1)) == (2, (5, 8))
    assert rfc_model.configuration(None, (1, 4, 7)) == (3, (1, 4, 7))
    with pytest.raises(ValueError):
        rfc_model.configuration(4, (0, 2))
    with pytest.raises(ValueError):
        rfc_model.configuration(5, (0, 1, 2, 3, 4))
    with pytest.raises(ValueError):
        rfc_model.configuration(2, (0, -1))

# ============================================================================
# Quantizer branch
# ============================================================================


@pytest.mark.parametrize("sample, prediction, shift, choice, bounds, expected", [
    (100, 90,   2, 0, (-8, 7), (2, 98, 4)),
    (100, 90,   2, 1, (-8, 7), (3, 102, 4)),
    (89,  90,   2, 0, (-8, 7), (-1, 86, 9)),
    (89,  90,   2, 1, (-8, 7), (0, 90, 1)),
    (1023, 1000, 6, 1, (-8, 7), (1, 1023, 0)),
    (1023, 1000, 6, 0, (-8, 7), (0, 1000, 529)),
    (0,   10,   6, 0, (-8, 7), (-1, 0, 0)),
    (0,   10,   6, 1, (-8, 7), (0, 10, 100)),
    (300, 0,    0, 1, (-8, 7), (7, 7, 293 * 293)),
    (300, 0,    0, 0, (-4, 3), (3, 3, 297 * 297)),
    (0,   300,  0, 0, (-4, 3), (-4, 296, 296 * 296)),
    (1023, 0,   9, 1, (-8, 7), (2, 1023, 0)),
])
def test_branch_hand_values(sample, prediction, shift, choice, bounds, expected):
    assert rfc_model.branch(sample, prediction, shift, choice, bounds) == expected


def test_level_bounds_boundary():
    assert rfc_model.level_bounds(1) == (-8, 7)
    assert rfc_model.level_bounds(119) == (-8, 7)
    assert rfc_model.level_bounds(120) == (-4, 3)
    assert rfc_model.level_bounds(127) == (-4, 3)

# ============================================================================
# Code layout
# ============================================================================


def test_fields_tile_512_bits():
    covered = set(range(0, 12))
    for index in range(1, 128):
        position, width = rfc_model.level_field(index)
        bits = set(range(position, position + width))
        assert not bits & covered
        covered |= bits
    assert covered == set(range(512))


def test_all_ones_code():
    assert rfc_model.pack_code(3, 1023, [-1] * 128) == (1 << 512) - 1


def test_field_positions():
    levels = [0] * 128
    levels[1] = -8
    levels[119] = 7
    levels[120] = -4
    levels[127] = 3
    code = rfc_model.pack_code(2, 0x2A5, levels)
    assert code & 0x3 == 2
    assert code >> 2 & 0x3FF == 0x2A5
    assert code >> 12 & 0xF == 0x8
    assert code >> 484 & 0xF == 0x7
    assert code >> 488 & 0x7 == 0x4
    assert code >> 509 & 0x7 == 0x3
    assert rfc_model.unpack_code(code) == (2, 0x2A5, levels)


def test_pack_rejects_level_outside_field():
    levels = [0] * 128
    levels[120] = 4
    with pytest.raises(ValueError):
        rfc_model.pack_code(0, 0, levels)
    levels[120] = 0
    levels[119] = -9
    with pytest.raises(ValueError):
        rfc_model.pack_code(0, 0, levels)

# ============================================================================
# Encoder and decoder
# ============================================================================


@pytest.mark.parametrize("num_candidates, table", [(4, TABLE_FOUR), (4, (0, 2, 4, 6)), (3, (2, 6, 8)), (2, (5, 8))])
def test_round_trip(content, num_candidates, table):
    blocks, _ = content
    for samples in blocks + random_blocks(7, 16):
        encoding = rfc_model.encode(samples, num_candidates, table)
        assert 0 <= encoding.code < 1 << 512
        assert len(rfc_model.code_hex(encoding.code)) == 128
        assert encoding.code & 0x3 == encoding.winner < num_candidates
        assert encoding.code >> 2 & 0x3FF == samples[0]
        assert rfc_model.decode(encoding.code, num_candidates, table) == encoding.reconstruction
        error = sum((sample - value) ** 2 for sample, value in zip(samples, encoding.reconstruction))
        assert error == encoding.cost == encoding.candidates[encoding.winner].cost
        assert encoding.cost == min(trellis.cost for trellis in encoding.candidates)


def test_decode_rejects_candidate_beyond_table():
    code = rfc_model.pack_code(3, 0, [0] * 128)
    with pytest.raises(ValueError):
        rfc_model.decode(code, 3, (0, 2, 4))


def test_reconstruction_clamps_at_rails():
    high = rfc_model.encode([1000] + [1023] * 127, 1, (6,))
    assert high.levels[1] == 1
    assert high.levels[2:] == [0] * 126
    assert high.reconstruction == [1000] + [1023] * 127
    assert high.cost == 0

    low = rfc_model.encode([10] + [0] * 127, 1, (6,))
    assert low.levels[1] == -1
    assert low.reconstruction == [10] + [0] * 127
    assert low.cost == 0

    for samples in random_blocks(11, 8):
        encoding = rfc_model.encode(samples, 4, (0, 7, 8, 9))
        assert all(0 <= value <= 1023 for value in encoding.reconstruction)


def test_narrow_fields_bind_on_steep_ramp():
    samples = [8 * index for index in range(128)]
    encoding = rfc_model.encode(samples, 1, (0,))
    assert encoding.levels[1:120] == [7] * 119
    assert encoding.levels[120:] == [3] * 8
    assert encoding.reconstruction[119] == 7 * 119
    assert encoding.reconstruction[127] == 7 * 119 + 3 * 8
    assert rfc_model.decode(encoding.code, 1, (0,)) == encoding.reconstruction


def test_cost_fits_27_bits():
    worst = rfc_model.encode([0] + [1023] * 127, 1, (0,))
    assert 127 * 1023 ** 2 < 1 << 27
    assert 0 < worst.cost < 1 << 27

# ============================================================================
# Tie rules
# ============================================================================


def test_survivors_follow_compare_rule(content):
    blocks, _ = content
    ties = 0
    for samples in blocks[::4]:
        for shift in TABLE_FOUR:
            trellis = rfc_model.run_trellis(samples, shift)
            assert trellis.survivor[1] == (0, 0)
            for index in range(1, 128):
                for choice in (0, 1):
                    sums = []
                    for state in (0, 1):
                        prediction = trellis.state_reconstruction[index - 1][state]
                        metric = rfc_model.branch(samples[index], prediction, shift, choice, rfc_model.level_bounds(index))[2]
                        sums.append(trellis.state_cost[index - 1][state] + metric)
                    ties += index > 1 and sums[0] == sums[1]
                    assert trellis.survivor[index][choice] == (0 if sums[0] <= sums[1] else 1)
                    assert trellis.state_cost[index][choice] == min(sums)
    assert ties > 0


def test_final_state_tie_goes_to_floor():
    samples = [0] * 127 + [1]
    trellis = rfc_model.run_trellis(samples, 1)
    assert trellis.state_cost[127] == (1, 1)
    assert trellis.final_state == 0
    assert trellis.path[127] == 0
    encoding = rfc_model.encode(samples, 1, (1,))
    assert encoding.levels[127] == 0
    assert encoding.reconstruction[127] == 0


def test_candidate_tie_goes_to_lower_index():
    flat = rfc_model.encode([300] * 128, 4, TABLE_FOUR)
    assert [trellis.cost for trellis in flat.candidates] == [0, 0, 0, 0]
    assert flat.winner == 0

    ramp = [2 * index for index in range(128)]
    encoding = rfc_model.encode(ramp, 3, (6, 0, 1))
    costs = [trellis.cost for trellis in encoding.candidates]
    assert costs[0] > 0
    assert costs[1] == costs[2] == 0
    assert encoding.winner == 1

# ============================================================================
# Trellis against exhaustive search
# ============================================================================


def test_trellis_against_exhaustive_search():
    random = gen_cases.SplitMix64(2024)
    cheaper_paths = 0
    for _ in range(300):
        samples, shift, bounds = short_case(random, 9)
        trellis = rfc_model.run_trellis(samples, shift, bounds)
        _, _, path_cost = rfc_model.reencode(samples, shift, trellis.path, bounds)
        least = exhaustive_least_cost(samples, shift, bounds)
        assert path_cost == trellis.cost
        assert least <= trellis.cost
        cheaper_paths += least < trellis.cost

    # Two states do not hold the reconstruction, so a binding clamp can hide the best path.
    assert cheaper_paths > 0


def test_trellis_exact_without_clamps():
    random = gen_cases.SplitMix64(77)
    for _ in range(200):
        shift = random.integer(0, 5)
        step = 1 << shift
        length = random.integer(4, 10)
        samples = [random.integer(step, 1023 - step)]
        while len(samples) < length:
            samples.append(rfc_model.clamp(samples[-1] + random.integer(-step, step), step, 1023 - step))
        bounds = rfc_model.block_bounds(length)
        trellis = rfc_model.run_trellis(samples, shift, bounds)
        assert trellis.cost == exhaustive_least_cost(samples, shift, bounds)

        # Without clamps every sample rounds to the nearer level, ties to the floor.
        expected = [2 * ((sample - samples[0]) % step) > step for sample in samples]
        assert trellis.path[1:] == [int(value) for value in expected[1:]]


def test_trellis_matches_register_exchange():
    random = gen_cases.SplitMix64(31)
    for _ in range(200):
        samples, shift, bounds = short_case(random, 12)
        trellis = rfc_model.run_trellis(samples, shift, bounds)
        cost, path = register_exchange(samples, shift, bounds)
        assert (trellis.cost, trellis.path[1:]) == (cost, path[1:])

# ============================================================================
# Candidate enable mask
# ============================================================================


def test_candidate_zero_only(content):
    blocks, _ = content
    changed = 0
    for samples in blocks:
        full = rfc_model.encode(samples, 4, TABLE_FOUR)
        for enable in (0b0001, 0b0000):
            first = rfc_model.encode(samples, 4, TABLE_FOUR, enable=enable)
            assert first.winner == 0
            assert first.code & 0x3 == 0
            assert first.cost == full.candidates[0].cost
        changed += full.winner != 0
    assert changed > 0


def test_mask_selects_least_enabled(content):
    blocks, _ = content
    for samples in blocks[::8]:
        reference = rfc_model.encode(samples, 4, TABLE_FOUR)
        costs = [trellis.cost for trellis in reference.candidates]
        for enable in range(16):
            encoding = rfc_model.encode(samples, 4, TABLE_FOUR, enable=enable)
            enabled = [candidate for candidate in range(4) if candidate == 0 or enable >> candidate & 1]
            expected = min(enabled, key=lambda candidate: (costs[candidate], candidate))
            assert encoding.enabled == tuple(candidate in enabled for candidate in range(4))
            assert [trellis.cost for trellis in encoding.candidates] == costs
            assert encoding.winner == expected


def test_disabled_best_candidate_is_skipped():
    samples = [0 if index % 2 == 0 else 1023 for index in range(128)]
    full = rfc_model.encode(samples, 4, TABLE_FOUR)
    assert full.winner == 3
    assert full.cost == 0
    partial = rfc_model.encode(samples, 4, TABLE_FOUR, enable=0b0111)
    assert partial.winner != 3
    assert partial.cost > 0

# ============================================================================
# Bit strings
# ============================================================================


def test_block_and_code_strings():
    samples = [(37 * index + 5) % 1024 for index in range(128)]
    text = rfc_model.block_hex(samples)
    assert len(text) == 320
    assert int(text[-1], 16) == samples[0] & 0xF
    assert int(text[-3:], 16) & 0x3FF == samples[0]
    assert rfc_model.block_samples(int(text, 16)) == samples

    beats = rfc_model.pixel_beats(samples)
    assert len(beats) == 8
    assert beats[3] >> 50 & 0x3FF == samples[16 * 3 + 5]

    words = rfc_model.slot_words(samples)
    assert len(words) == 20
    assert words[1] & 0x3FF == (samples[6] >> 4) | (samples[7] & 0xF) << 6

    code = rfc_model.pack_code(1, 0x155, [0] * 128)
    assert rfc_model.code_hex(code)[-3:] == "555"
    assert rfc_model.code_words(code)[0] == 0x555
    assert rfc_model.output_beats(code)[0] == 0x555


def test_survivor_word_layout():
    samples = [0 if index % 3 else 1023 for index in range(128)]
    encoding = rfc_model.encode(samples, 4, TABLE_FOUR)
    for index in range(1, 128):
        word = rfc_model.survivor_word([None, encoding], index)
        assert word & 0xFF == 0
        assert word >> 16 == 0
        for candidate in range(4):
            for state in (0, 1):
                assert word >> (8 + 2 * candidate + state) & 1 == encoding.candidates[candidate].survivor[index][state]
    assert any(rfc_model.survivor_word([encoding], index) for index in range(1, 128))

# ============================================================================
# Test content and committed vectors
# ============================================================================


def test_generator_reference_values():
    random = gen_cases.SplitMix64(0)
    assert [random.next() for _ in range(3)] == [0xE220A8397B1DCDAF, 0x6E789E6AA1B965F4, 0x06C45D188009454F]


def test_content_classes(content):
    blocks, classes = content
    assert len(blocks) == 280
    assert len({tuple(samples) for samples in blocks}) == 280
    assert [name for _, _, name in classes] == [name for name, _, _ in gen_cases.CLASSES]
    assert classes[0][0] == 0
    for (first, count, _), (following, _, _) in zip(classes, classes[1:]):
        assert first + count == following
    named = {name: blocks[first:first + count] for first, count, name in classes}
    assert all(len(set(samples)) == 1 for samples in named["flat"])
    assert all(set(samples) == {0, 1023} for samples in named["steps_full"])
    assert any(0 in samples for samples in named["saturation"])
    assert any(1023 in samples for samples in named["saturation"])


def landing_margins(samples, shift):
    # Path sums of both states into each landing of the wide field, state 0 less state 1
    trellis = rfc_model.run_trellis(samples, shift)
    margins = []
    errors = set()
    for index in range(2, rfc_model.WIDE_LAST_SAMPLE + 1, 2):
        for choice in (0, 1):
            sums = []
            for state in (0, 1):
                prediction = trellis.state_reconstruction[index - 1][state]
                _, value, metric = rfc_model.branch(samples[index], prediction, shift, choice, rfc_model.level_bounds(index))
                sums.append(trellis.state_cost[index - 1][state] + metric)
                errors.add(abs(samples[index] - value))
            margins.append(sums[0] - sums[1])
    return margins, errors


def test_rail_landings_decide_near_ties(content):
    blocks, classes = content
    first, count, _ = [entry for entry in classes if entry[2] == "rail_landings"][0]
    assert count == 16

    # Offsets of 1 to 4 codes and errors up to 575 bound every margin by 2 x 4 x 575
    rising = [landing_margins(samples, 6) for samples in blocks[first:first + 8]]
    margins = [margin for block_margins, _ in rising for margin in block_margins]
    errors = set().union(*(block_errors for _, block_errors in rising))
    assert all(0 < margin < 2 * 4 * 575 for margin in margins)
    assert set(range(104, 576)) <= errors

    falling = [landing_margins(samples, 6)[0] for samples in blocks[first + 8:first + 16]]
    margins = [margin for block_margins in falling for margin in block_margins]
    assert all(-2 * 4 * 575 < margin <= 0 for margin in margins)
    assert margins.count(0) > 0


def test_winner_ties_meet_their_offsets(content):
    blocks, classes = content
    first, count, _ = [entry for entry in classes if entry[2] == "winner_ties"][0]
    assert count == len(gen_cases.WINNER_TIES)

    num_candidates, table = rfc_model.configuration()
    for samples, (_, offset) in zip(blocks[first:first + count], gen_cases.WINNER_TIES):
        encoding = rfc_model.encode(samples, num_candidates, table)
        costs = [candidate.cost for candidate in encoding.candidates]
        assert costs[0] - costs[1] == offset
        assert 1 << 13 < costs[1] < 1 << 16
        assert encoding.winner == (1 if offset > 0 else 0)
        assert all(sample == 0 for sample in samples[rfc_model.WIDE_LAST_SAMPLE + 1:])


def test_unit_step_never_prefers_state_one(content):
    # With step 1 the floor is exact or clamps with the ceiling, so state 0
    # never costs more than state 1 and the final state is always 0.
    blocks, _ = content
    for samples in blocks + random_blocks(11, 40):
        trellis = rfc_model.run_trellis(samples, 0)
        assert all(cost[0] <= cost[1] for cost in trellis.state_cost)
        assert trellis.final_state == 0


def test_high_costs_turn_on_their_top_bit():
    # Without its top bit, candidate 0's cost would no longer exceed candidate 1's.
    blocks = gen_cases.separate_content()["high_costs"]
    assert len(blocks) == len(gen_cases.HIGH_COSTS)
    assert len({tuple(samples) for samples in blocks}) == len(blocks)

    num_candidates, table = rfc_model.configuration()
    margins = {24: [], 25: [], 26: []}
    for samples in blocks:
        encoding = rfc_model.encode(samples, num_candidates, table)
        first, second = (candidate.cost for candidate in encoding.candidates)
        top = first.bit_length() - 1
        assert top in margins
        assert second < first <= second + (1 << top)
        assert encoding.winner == 1
        margins[top].append(first - (1 << top))
    for top, above in margins.items():
        assert min(above) < 1 << 17, f"no block just above 2^{top}"
        assert len(above) >= 4


def unit_step_configuration(trellis, index):
    # 0: both states equal, 1: state 1 one code above state 0 at one more cost
    (cost0, cost1), (value0, value1) = trellis.state_cost[index], trellis.state_reconstruction[index]
    if (cost0, value0) == (cost1, value1):
        return 0
    if (cost1 - cost0, value1 - value0) == (1, 1):
        return 1
    return None


def test_unit_step_states_equal_or_one_apart(content):
    # State 1 only takes state 1's path where both states come out equal.
    blocks, _ = content
    separate = [samples for class_blocks in gen_cases.separate_content().values() for samples in class_blocks]
    for samples in blocks + separate + random_blocks(12, 40):
        trellis = rfc_model.run_trellis(samples, 0)
        for index in range(128):
            assert unit_step_configuration(trellis, index) is not None
            if trellis.survivor[index][1] == 1:
                assert unit_step_configuration(trellis, index) == 0


def test_unit_step_transitions():
    # Each sample value from both configurations, with predictions near both
    # rails and mid-scale, in both fields. Decisions depend on cost
    # differences alone, so starting at cost 0 covers every cost. A block
    # that opens with two equal samples p holds state 0 at p and state 1 at
    # p + 1 after sample 1.
    predictions = list(range(0, 17)) + list(range(504, 521)) + list(range(1006, 1023))
    for bounds in (rfc_model.WIDE_LEVELS, rfc_model.NARROW_LEVELS):
        for prediction in predictions:
            for opening in ([prediction], [prediction, prediction]):
                index = len(opening)
                before = rfc_model.run_trellis(opening, 0, [bounds] * index)
                assert unit_step_configuration(before, index - 1) == index - 1
                for sample in range(1024):
                    trellis = rfc_model.run_trellis(opening + [sample], 0, [bounds] * (index + 1))
                    configuration = unit_step_configuration(trellis, index)
                    assert configuration is not None
                    if trellis.survivor[index][1] == 1:
                        assert configuration == 0


def test_committed_vectors_match_fresh_generation():
    num_candidates, table = gen_cases.read_manifest(gen_cases.CASES_DIRECTORY)
    files = gen_cases.vector_files(num_candidates, table)
    assert gen_cases.check_files(gen_cases.CASES_DIRECTORY, files) == 0


def test_committed_vectors_use_package_table():
    assert gen_cases.read_manifest(gen_cases.CASES_DIRECTORY) == rfc_model.configuration()


def test_check_detects_edited_vector(tmp_path):
    num_candidates, table = rfc_model.configuration()
    files = gen_cases.vector_files(num_candidates, table)
    gen_cases.write_files(tmp_path, files)
    assert gen_cases.check_files(tmp_path, files) == 0
    lines = (tmp_path / "codes_all.hex").read_text().splitlines(keepends=True)
    lines[5] = ("1" if lines[5][0] == "0" else "0") + lines[5][1:]
    (tmp_path / "codes_all.hex").write_text("".join(lines))
    assert gen_cases.check_files(tmp_path, files) == 1
    lines = (tmp_path / "codes_high_costs.hex").read_text().splitlines(keepends=True)
    lines[-1] = lines[-1][:-2] + ("1" if lines[-1][-2] == "0" else "0") + "\n"
    (tmp_path / "codes_high_costs.hex").write_text("".join(lines))
    assert gen_cases.check_files(tmp_path, files) == 2
    (tmp_path / "manifest.txt").unlink()
    assert gen_cases.check_files(tmp_path, files) == 3
