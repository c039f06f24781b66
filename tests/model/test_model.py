# ============================================================================
# test_model.py : checks of the reference model and case files
# ============================================================================

import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fbc_model as model
import gen_cases
from fbc_model import Config

CASES = os.path.join(ROOT, "tests", "cases")


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def classes_of(records):
    return [record[0] >> 4 for record in records[1:]]


def run(points, config=None):
    result = model.analyse(model.rows_from_points(points), config or Config())
    return result, model.records(result)


CLASS_CASES = {name: (rows, config) for name, rows, config in gen_cases.class_cases()}


def class_case(name):
    rows, config = CLASS_CASES[name]
    result = model.analyse(rows, config)
    return result, model.records(result)


# ----------------------------------------------------------------------------
# Run rule and configuration
# ----------------------------------------------------------------------------

def test_masked_position_bridges_only_between_fails():
    assert model.longest_run(0b101, 0b010, 3) == 3
    assert model.longest_run(0b100, 0b011, 3) == 1
    assert model.longest_run(0b000, 0b111, 3) == 0
    assert model.longest_run(0b1001, 0b0010, 4) == 1


def test_config_word_packing():
    config = Config.from_registers(0x1020, 0x2040, 32)
    assert config == Config()
    assert config.word() == 0x2020401020
    assert Config.from_word(config.word()) == config
    assert Config(line_cap=40).effective_line_cap == 32


def test_word_order_round_trip():
    rows = model.rows_from_points({(0, 0), (0, 33), (255, 127), (7, 64)})
    words = model.words_from_rows(rows)
    assert words[0] == 1 and words[1] == 2 and words[1023] == 1 << 31 and words[30] == 1
    assert model.rows_from_words(words) == rows


# ----------------------------------------------------------------------------
# Signature classes
# ----------------------------------------------------------------------------

EXPECTED_CLASSES = {
    "clean":                  [],
    "single_bit":             [1],
    "pair":                   [2],
    "block_signature":        [6, 6, 6],
    "row_line":               [3, 1],
    "column_line":            [4, 2],
    "cross":                  [5],
    "lines_each_threshold":   [3, 3, 4, 4],
    "masked_line_joins":      [3, 4, 4],
}


@pytest.mark.parametrize("name", sorted(EXPECTED_CLASSES))
def test_signature_class(name):
    result, records = class_case(name)
    assert not result.block_fail
    assert classes_of(records) == EXPECTED_CLASSES[name]


def test_every_class_is_covered():
    seen = set()
    for name in CLASS_CASES:
        seen.update(classes_of(class_case(name)[1]))
    assert seen == {1, 2, 3, 4, 5, 6}


@pytest.mark.parametrize("name, reason", [
    ("fail_bits", model.REASON_BITS),
    ("fail_clusters", model.REASON_CLUSTERS),
    ("fail_lines", model.REASON_LINES),
    ("fail_line_cap_4", model.REASON_LINES),
    ("fail_line_cap_above_32", model.REASON_LINES),
    ("labels_over_limit", model.REASON_CLUSTERS),
])
def test_block_fail(name, reason):
    result, records = class_case(name)
    assert result.fail_reason == reason
    assert len(records) == 2 and records[0][2] == 1
    assert records[1] == bytes((0x60 | reason, 0, 0, 255, 127, 0))


@pytest.mark.parametrize("name", ["bits_256", "clusters_64", "labels_at_limit", "comb_joined_below",
                                  "v_33_row_pairs", "u_33_row_pairs", "lines_at_threshold"])
def test_limits_held(name):
    result, _ = class_case(name)
    assert not result.block_fail


def test_held_labels():
    result, _ = class_case("v_33_row_pairs")
    assert len(result.clusters) == 33 and result.merges == 33
    result, _ = class_case("labels_at_limit")
    assert result.peak_labels == 64 and len(result.clusters) == 64
    result, _ = class_case("comb_joined_below")
    assert result.peak_labels == 64 and result.merges == 63 and len(result.clusters) == 1


def test_bits_and_clusters_on_one_bit():
    points = gen_cases.rectangle(0, 0, 32, 6) | {(32, 0)}
    points |= {(40 + 2 * (k // 16), 8 * (k % 16)) for k in range(63)}
    points |= {(60, 64)}
    result, records = run(points, gen_cases.NO_LINES)
    assert result.bits == 257
    assert result.fail_reason == model.REASON_BITS | model.REASON_CLUSTERS


def test_count_above_255_in_box():
    result, records = class_case("bits_256")
    assert records[1] == bytes((0x68, 100, 40, 131, 47, 0))


def test_row_line_carries_pass_summary():
    result, records = class_case("masked_line_joins")
    assert result.passes == 3
    assert records[1] == bytes((0x30, 100, 28, 29, 0, 0))


def test_lines_found_saturates():
    points = {(r, c) for r in range(256) for c in range(128)}
    result, records = run(points)
    assert result.lines == 384 and records[0][3] == 255


def test_most_records():
    result, records = class_case("records_97")
    assert len(records) == 97 and records[0][2] == 96


@pytest.mark.parametrize("name, rows, columns", [
    ("one_row_two_columns", 1, 2),
    ("two_rows_one_column", 2, 1),
    ("lines_16_by_16_full_0", 16, 16),
])
def test_several_lines_give_no_cross(name, rows, columns):
    result, records = class_case(name)
    assert (len(result.row_lines), len(result.column_lines)) == (rows, columns)
    assert classes_of(records).count(3) == rows and classes_of(records).count(4) == columns
    assert 5 not in classes_of(records)


def test_line_grid_fills_the_byte_budget():
    result, records = class_case("lines_16_by_16_full_0")
    assert result.lines == 32 and len(result.clusters) == 64 and not result.block_fail
    assert len(records) == 97 and records[0][3] == 32
    assert 6 * len(records) <= 10240 // 15


def test_kept_settings_change_the_records():
    cases = {name: (rows, config) for name, rows, config in gen_cases.random_cases()}
    engines = (gen_cases.ENGINE_0_KEPT, gen_cases.ENGINE_1_KEPT)
    for number, own in enumerate(engines):
        rows, config = cases[f"kept_settings_{number}"]
        assert config == own
        expected = model.records(model.analyse(rows, own))
        for other in (Config(), engines[1 - number]):
            assert model.records(model.analyse(rows, other)) != expected

    # the line cap alone turns the first block into a line fail
    rows, own = cases["kept_settings_0"]
    wide = Config(own.row_count, own.row_run, own.column_count, own.column_run, 32)
    assert model.analyse(rows, own).fail_reason == model.REASON_LINES
    assert not model.analyse(rows, wide).block_fail


def test_tiles_stand_exactly_at_thresholds():
    for engine in range(2):
        result, records = class_case(f"tiles_at_threshold_{engine}")
        assert result.lines == 0 and result.passes == 1 and not result.block_fail
        assert classes_of(records) == [6] * 16
    rows, config = CLASS_CASES["tiles_at_threshold_0"]
    lower = {"column_count": 128, "column_run": 128, "row_count": 32, "row_run": 32}
    for field, lines in lower.items():
        values = dict(vars(config))
        values[field] -= 1
        result = model.analyse(rows, Config(**values))
        assert len(result.row_lines) + len(result.column_lines) == lines, field


def test_row_lines_use_every_group_offset():
    for name in ("row_lines_32", "row_lines_shifted"):
        for engine in range(2):
            result, records = class_case(f"{name}_{engine}")
            assert len(result.row_lines) == 32 and result.column_lines == [] and result.passes == 2
            assert sorted(row % 32 for row in result.row_lines) == list(range(32))
            assert [record[1] for record in records[1:]] == result.row_lines
            assert len({record[2] for record in records[1:]}) == 32
    first, _ = class_case("row_lines_32_0")
    shifted, _ = class_case("row_lines_shifted_0")
    assert {96, 104, 112, 120} <= set(first.row_lines)
    assert {146, 154} <= set(shifted.row_lines) and not set(first.row_lines) & set(shifted.row_lines)


def test_diagonal_counts():
    result, records = class_case("diagonal_lines")
    assert sorted(record[5] for record in records[1:]) == [100, 110]


# ----------------------------------------------------------------------------
# Cascades and cycles
# ----------------------------------------------------------------------------

def test_four_pass_cascades():
    for name in ("cascade_four", "stale_rows", "cascade_clears_rows", "worst_cycles"):
        result, records = class_case(name)
        assert result.passes == 4 and not result.block_fail
        assert records[0][0] == 0x06
    result, _ = class_case("stale_rows")
    assert result.stale_rows >= 249
    result, _ = class_case("cascade_clears_rows")
    assert result.visited_rows == 32 and result.bits == 256


def test_column_lines_do_not_make_row_lines():
    result, records = class_case("column_lines_8")
    assert result.row_lines == [] and result.column_lines == list(range(40, 48))


def test_worst_case_cycles():
    result, _ = class_case("worst_cycles")
    assert (result.visited_rows, result.bits, result.runs, result.merges) == (254, 256, 256, 126)
    assert result.cycles == 1948 + model.K_CYCLES
    assert result.cycles <= model.CYCLE_LIMIT


# ----------------------------------------------------------------------------
# Committed case files
# ----------------------------------------------------------------------------

def read_set(name):
    paths = [os.path.join(CASES, f"{name}.{suffix}") for suffix in ("blocks.hex", "cfg.hex", "records.hex")]
    for path in paths:
        with open(path) as handle:
            assert handle.readline().strip() == gen_cases.BANNER
    blocks = model.read_blocks(paths[0])
    configs = [Config.from_word(word) for word in model.read_hex(paths[1])]
    with open(paths[2]) as handle:
        lines = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
    return blocks, configs, lines


@pytest.mark.parametrize("name, count", [("classes", 43), ("workload", 10), ("random", 21)])
def test_case_set(name, count):
    blocks, configs, lines = read_set(name)
    assert len(blocks) == count and len(configs) == count
    assert lines[-1] == "FFFFFFFFFFFF"
    position = 0
    for rows, config in zip(blocks, configs):
        result = model.analyse(rows, config)
        records = model.records(result)
        header = bytes.fromhex(lines[position])
        assert header[0] & 0xF9 == 0 and header[1] == 0
        assert header[2] == len(records) - 1
        assert [bytes.fromhex(line) for line in lines[position:position + len(records)]] == records
        position += len(records)

        for record in records[1:]:
            kind = record[0] >> 4
            if kind in (1, 2, 6):
                assert record[1] <= record[3] <= 255 and record[2] <= record[4] <= 127
            if kind in (1, 2) or kind == 6 and not result.block_fail:
                count_value = (record[0] >> 3 & 1) << 8 | record[5]
                assert 1 <= count_value <= 256
                area = (record[3] - record[1] + 1) * (record[4] - record[2] + 1)
                assert count_value <= area
        assert len(records) <= 97
        assert sum(box[4] for box in result.clusters) == (0 if result.block_fail else result.bits)

        assert result.cycles <= model.CYCLE_LIMIT
        if not result.block_fail:
            assert result.cycles == model.cycle_formula(result.passes, result.visited_rows, result.bits,
                                                        result.runs, result.merges)
            assert result.cycles == header[4] << 8 | header[5]
    assert position == len(lines) - 1


def test_workload_stays_in_four_passes():
    blocks, configs, _ = read_set("workload")
    cycles = []
    for rows, config in zip(blocks, configs):
        result = model.analyse(rows, config)
        assert result.passes == 4 and not result.block_fail
        cycles.append(result.cycles)
    assert max(cycles) == 1948 + model.K_CYCLES


def test_generation_is_deterministic(tmp_path):
    gen_cases.main(["--out", str(tmp_path)])
    for name in sorted(os.listdir(CASES)):
        with open(os.path.join(CASES, name)) as committed, open(tmp_path / name) as fresh:
            assert committed.read() == fresh.read(), name
