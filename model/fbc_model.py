#!/usr/bin/env python3
# ============================================================================
# fbc_model.py : reference model of one engine's block analysis
# ============================================================================

import argparse
import sys
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes and cycle constants
# ----------------------------------------------------------------------------

ROWS         = 256
COLUMNS      = 128
WORDS        = 1024
LABELS       = 64
MAX_BITS     = 256
MAX_PASSES   = 4
MAX_LINES    = 32
PASS_CYCLES  = 264
CYCLE_LIMIT  = 2000
SATURATE     = 255

# K of the analysis cycle formula, fixed by the RTL
K_CYCLES     = 36
LINE_FAIL_CYCLES = 1

ROW_FULL     = (1 << COLUMNS) - 1

# Fail reasons of a block fail record
REASON_BITS     = 1
REASON_CLUSTERS = 2
REASON_LINES    = 4

# Record classes
CLASS_HEADER    = 0
CLASS_SINGLE    = 1
CLASS_PAIR      = 2
CLASS_ROW       = 3
CLASS_COLUMN    = 4
CLASS_CROSS     = 5
CLASS_BLOCK     = 6


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Config:
    row_count: int    = 32
    row_run: int      = 16
    column_count: int = 64
    column_run: int   = 32
    line_cap: int     = 32

    @classmethod
    def from_registers(cls, row_thresh, col_thresh, line_cap):
        return cls(row_count=row_thresh & 0xFF,
                   row_run=(row_thresh >> 8) & 0xFF,
                   column_count=col_thresh & 0xFF,
                   column_run=(col_thresh >> 8) & 0xFF,
                   line_cap=line_cap & 0x3F)

    @classmethod
    def from_word(cls, word):
        return cls.from_registers(word & 0xFFFF, (word >> 16) & 0xFFFF, (word >> 32) & 0x3F)

    @property
    def row_thresh(self):
        return (self.row_run << 8) | self.row_count

    @property
    def col_thresh(self):
        return (self.column_run << 8) | self.column_count

    @property
    def effective_line_cap(self):
        return min(self.line_cap & 0x3F, MAX_LINES)

    def word(self):
        return ((self.line_cap & 0x3F) << 32) | (self.col_thresh << 16) | self.row_thresh


# ----------------------------------------------------------------------------
# Bitmap helpers
# ----------------------------------------------------------------------------

def rows_from_words(words):
    rows = [0] * ROWS
    for index, word in enumerate(words):
        rows[index >> 2] |= (word & 0xFFFFFFFF) << (32 * (index & 3))
    return rows


def words_from_rows(rows):
    words = []
    for row in rows:
        for w in range(4):
            words.append((row >> (32 * w)) & 0xFFFFFFFF)
    return words


def rows_from_points(points):
    rows = [0] * ROWS
    for r, c in points:
        rows[r] |= 1 << c
    return rows


def bit(value, position):
    return (value >> position) & 1


def longest_run(fails, bridges, length):
    # A masked position continues a run but never starts or ends one
    best = 0
    start = -1
    for position in range(length):
        if (fails >> position) & 1:
            if start < 0:
                start = position
            best = max(best, position - start + 1)
        elif not (bridges >> position) & 1:
            start = -1
    return best


# ----------------------------------------------------------------------------
# Analysis result
# ----------------------------------------------------------------------------

@dataclass
class Analysis:
    config: Config
    passes: int = 0
    row_mask: int = 0
    column_mask: int = 0
    occupancy: int = 0
    summary: dict = field(default_factory=dict)
    row_lines: list = field(default_factory=list)
    column_lines: list = field(default_factory=list)
    lines_per_pass: list = field(default_factory=list)
    fail_reason: int = 0
    clusters: list = field(default_factory=list)
    visited_rows: int = 0
    stale_rows: int = 0
    bits: int = 0
    runs: int = 0
    merges: int = 0
    new_labels: int = 0
    peak_labels: int = 0
    labeling_cycles: int = 0
    labeled: bool = False

    @property
    def lines(self):
        return len(self.row_lines) + len(self.column_lines)

    @property
    def block_fail(self):
        return self.fail_reason != 0

    @property
    def projection_cycles(self):
        return PASS_CYCLES * self.passes

    @property
    def cycles(self):
        # A line-cap fail ends one cycle after its last pass, with no labeling
        if self.fail_reason == REASON_LINES:
            return self.projection_cycles + LINE_FAIL_CYCLES
        return min(self.projection_cycles + self.labeling_cycles + K_CYCLES, 0xFFFF)


# ----------------------------------------------------------------------------
# Projection passes
# ----------------------------------------------------------------------------

def transpose(rows):
    columns = [0] * COLUMNS
    for r, row in enumerate(rows):
        c = 0
        while row:
            if row & 1:
                columns[c] |= 1 << r
            row >>= 1
            c += 1
    return columns


def run_passes(rows, config, result):
    columns = transpose(rows)
    row_mask = 0
    column_mask = 0
    cap = config.effective_line_cap

    for number in range(1, MAX_PASSES + 1):

        # row unit
        new_rows = 0
        occupancy = 0
        for r in range(ROWS):
            if bit(row_mask, r):
                continue
            unmasked = rows[r] & ~column_mask & ROW_FULL
            count = bin(unmasked).count("1")
            run = longest_run(unmasked, column_mask, COLUMNS)
            result.summary[r] = (count, run)
            if count:
                occupancy |= 1 << r
            if count > config.row_count or run > config.row_run:
                new_rows |= 1 << r

        # column accumulators
        new_columns = 0
        for c in range(COLUMNS):
            if bit(column_mask, c):
                continue
            unmasked = columns[c] & ~row_mask
            count = min(bin(unmasked).count("1"), SATURATE)
            run = min(longest_run(unmasked, row_mask, ROWS), SATURATE)
            if count > config.column_count or run > config.column_run:
                new_columns |= 1 << c

        # masks at the end of the pass
        row_mask |= new_rows
        column_mask |= new_columns
        occupancy &= ~row_mask
        result.passes = number
        result.lines_per_pass.append((bin(new_rows).count("1"), bin(new_columns).count("1")))

        total = bin(row_mask).count("1") + bin(column_mask).count("1")
        if total > cap:
            result.fail_reason = REASON_LINES
            break
        if not (new_rows or new_columns):
            break

    result.row_mask = row_mask
    result.column_mask = column_mask
    result.occupancy = occupancy
    result.row_lines = [r for r in range(ROWS) if bit(row_mask, r)]
    result.column_lines = [c for c in range(COLUMNS) if bit(column_mask, c)]


# ----------------------------------------------------------------------------
# Raster labeler
# ----------------------------------------------------------------------------

class Labeler:

    def __init__(self):
        self.equivalence = list(range(LABELS))
        self.roots = set()
        self.boxes = {}
        self.above = {}
        self.current = {}
        self.peak = 0
        self.new_labels = 0

    def in_use(self):
        return self.roots | set(self.current.values()) | set(self.above.values())

    def allocate(self):
        used = self.in_use()
        if len(used) >= LABELS:
            return None
        label = min(set(range(LABELS)) - used)
        self.equivalence[label] = label
        self.roots.add(label)
        self.boxes[label] = None
        self.new_labels += 1
        self.peak = max(self.peak, len(used) + 1)
        return label

    def merge(self, keep, absorbed):
        for label in range(LABELS):
            if self.equivalence[label] == absorbed:
                self.equivalence[label] = keep
        self.roots.discard(absorbed)
        self.boxes[keep] = union(self.boxes[keep], self.boxes.pop(absorbed))

    def root_above(self, column):
        if column < 0 or column >= COLUMNS or column not in self.above:
            return None
        return self.equivalence[self.above[column]]


def union(first, second):
    if first is None:
        return second
    if second is None:
        return first
    return (min(first[0], second[0]), min(first[1], second[1]),
            max(first[2], second[2]), max(first[3], second[3]),
            first[4] + second[4])


def run_labeler(rows, result):
    labeler = Labeler()
    previous = None
    cycles = 0
    bits = 0
    fail = 0

    for r in range(ROWS):
        if not bit(result.occupancy, r):
            continue

        # label buffers: the old row stays as the row above only when adjacent
        labeler.above = labeler.current if previous == r - 1 else {}
        labeler.current = {}
        previous = r
        remaining = rows[r] & ~result.column_mask & ROW_FULL
        result.visited_rows += 1
        if not remaining:
            result.stale_rows += 1
        cycles += 1

        root = None
        for c in range(COLUMNS):
            if not bit(remaining, c):
                root = None
                continue
            bits += 1
            cycles += 1
            if bits > MAX_BITS:
                fail |= REASON_BITS

            if root is None:
                # run start: neighbours c-1, c, c+1 above, in that order
                cycles += 1
                result.runs += 1
                for neighbour in (c - 1, c, c + 1):
                    other = labeler.root_above(neighbour)
                    if other is None:
                        continue
                    if root is None:
                        root = other
                    elif other != root:
                        labeler.merge(root, other)
                        result.merges += 1
                        cycles += 1
                if root is None:
                    root = labeler.allocate()
                    if root is None:
                        fail |= REASON_CLUSTERS
            else:
                # continuing bit: neighbour c+1 above
                other = labeler.root_above(c + 1)
                if other is not None and other != root:
                    labeler.merge(root, other)
                    result.merges += 1
                    cycles += 1

            if fail:
                break
            labeler.current[c] = root
            labeler.boxes[root] = union(labeler.boxes[root], (r, c, r, c, 1))

        if fail:
            break

    result.bits = bits
    result.labeling_cycles = cycles
    result.new_labels = labeler.new_labels
    result.peak_labels = labeler.peak
    result.labeled = True
    if fail:
        result.fail_reason |= fail
        return
    result.clusters = [labeler.boxes[label] for label in sorted(labeler.roots)]


# ----------------------------------------------------------------------------
# Block analysis
# ----------------------------------------------------------------------------

def analyse(rows, config=None):
    config = config or Config()
    result = Analysis(config=config)
    run_passes(rows, config, result)
    if not result.block_fail:
        run_labeler(rows, result)
    return result


def breakdown(result):
    return {
        "passes": result.passes,
        "projection_cycles": result.projection_cycles,
        "visited_rows": result.visited_rows,
        "stale_rows": result.stale_rows,
        "bits": result.bits,
        "runs": result.runs,
        "merges": result.merges,
        "labeling_cycles": result.labeling_cycles,
        "k_cycles": K_CYCLES,
        "cycles": result.cycles,
        "lines": result.lines,
        "new_labels": result.new_labels,
        "peak_labels": result.peak_labels,
        "fail_reason": result.fail_reason,
    }


def cycle_formula(passes, visited_rows, bits, runs, merges):
    return PASS_CYCLES * passes + visited_rows + bits + runs + merges + K_CYCLES


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

def cluster_record(box):
    row_min, col_min, row_max, col_max, count = box
    if count == 1:
        first = CLASS_SINGLE << 4
    elif count == 2:
        first = CLASS_PAIR << 4
    else:
        first = (CLASS_BLOCK << 4) | ((count >> 8) & 1) << 3
    return bytes((first, row_min, col_min, row_max, col_max, count & 0xFF))


def records(result, engine=0, sequence=0):
    body = []
    if result.block_fail:
        body.append(bytes(((CLASS_BLOCK << 4) | result.fail_reason, 0, 0, ROWS - 1, COLUMNS - 1, 0)))
    else:
        if len(result.row_lines) == 1 and len(result.column_lines) == 1:
            r = result.row_lines[0]
            count, run = result.summary[r]
            body.append(bytes((CLASS_CROSS << 4, r, result.column_lines[0], count, run, 0)))
        else:
            for r in result.row_lines:
                count, run = result.summary[r]
                body.append(bytes((CLASS_ROW << 4, r, count, run, 0, 0)))
            for c in result.column_lines:
                body.append(bytes((CLASS_COLUMN << 4, 0, c, 0, 0, 0)))
        body.extend(cluster_record(box) for box in result.clusters)

    cycles = result.cycles
    first = (CLASS_HEADER << 4) | (engine & 1) << 3 | ((result.passes - 1) & 3) << 1
    header = bytes((first, sequence & 0xFF, len(body), min(result.lines, SATURATE),
                    cycles >> 8, cycles & 0xFF))
    return [header] + body


def record_hex(record):
    return record.hex().upper()


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def read_blocks(path):
    words = read_hex(path)
    if len(words) % WORDS:
        raise ValueError(f"{path}: {len(words)} words is not a whole number of blocks")
    return [rows_from_words(words[i:i + WORDS]) for i in range(0, len(words), WORDS)]


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Analyse blocks of a capture word file.")
    parser.add_argument("blocks", help="hex file, 1,024 words of 8 digits a block")
    parser.add_argument("--config", help="hex file, one configuration word a block")
    parser.add_argument("--row-thresh", type=lambda text: int(text, 0), default=0x1020)
    parser.add_argument("--col-thresh", type=lambda text: int(text, 0), default=0x2040)
    parser.add_argument("--line-cap", type=lambda text: int(text, 0), default=32)
    parser.add_argument("--block", type=int, help="analyse only this block")
    arguments = parser.parse_args(argv)

    blocks = read_blocks(arguments.blocks)
    if arguments.config:
        configs = [Config.from_word(word) for word in read_hex(arguments.config)]
        if len(configs) != len(blocks):
            parser.error(f"{len(configs)} configurations for {len(blocks)} blocks")
    else:
        single = Config.from_registers(arguments.row_thresh, arguments.col_thresh, arguments.line_cap)
        configs = [single] * len(blocks)

    for number, (rows, config) in enumerate(zip(blocks, configs)):
        if arguments.block is not None and number != arguments.block:
            continue
        result = analyse(rows, config)
        steps = breakdown(result)
        print(f"// block {number}: " + " ".join(f"{name}={value}" for name, value in steps.items()))
        for record in records(result):
            print(record_hex(record))
    return 0


if __name__ == "__main__":
    sys.exit(main())
