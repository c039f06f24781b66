# ============================================================================
# golden.py : reference labeler and case writer for the labeler bench
# ============================================================================

import argparse
import random
import sys

ROWS = 256
COLUMNS = 128
LABELS = 64
MAX_BITS = 256
WORDS_PER_CASE = 3 + ROWS + 1 + LABELS


# ----------------------------------------------------------------------------
# Reference labeler
# ----------------------------------------------------------------------------

def union(first, second):
    if first is None:
        return second
    return (min(first[0], second[0]), min(first[1], second[1]),
            max(first[2], second[2]), max(first[3], second[3]),
            first[4] + second[4])


def label_block(rows, row_mask, col_mask, occupancy):
    equivalence = list(range(LABELS))
    roots = set()
    boxes = {}
    above = {}
    current = {}
    previous = None
    cycles = 0
    bits = 0
    fail_bits = False
    fail_clusters = False

    def root_above(column):
        if column < 0 or column >= COLUMNS or column not in above:
            return None
        return equivalence[above[column]]

    def merge(keep, absorbed):
        nonlocal cycles
        for label in range(LABELS):
            if equivalence[label] == absorbed:
                equivalence[label] = keep
        roots.discard(absorbed)
        boxes[keep] = union(boxes[keep], boxes.pop(absorbed))
        cycles += 1

    for r in range(ROWS):
        if not (occupancy >> r) & 1 or (row_mask >> r) & 1:
            continue
        above = current if previous == r - 1 else {}
        current = {}
        previous = r
        remaining = rows[r] & ~col_mask
        cycles += 1
        root = None
        for c in range(COLUMNS):
            if not (remaining >> c) & 1:
                root = None
                continue
            bits += 1
            cycles += 1
            if bits > MAX_BITS:
                fail_bits = True
            if root is None:
                cycles += 1
                for neighbour in (c - 1, c, c + 1):
                    other = root_above(neighbour)
                    if other is None:
                        continue
                    if root is None:
                        root = other
                    elif other != root:
                        merge(root, other)
                if root is None:
                    used = roots | set(current.values()) | set(above.values())
                    if len(used) >= LABELS:
                        fail_clusters = True
                    else:
                        root = min(set(range(LABELS)) - used)
                        equivalence[root] = root
                        roots.add(root)
                        boxes[root] = None
            else:
                other = root_above(c + 1)
                if other is not None and other != root:
                    merge(root, other)
            if fail_bits or fail_clusters:
                break
            current[c] = root
            boxes[root] = union(boxes[root], (r, c, r, c, 1))
        if fail_bits or fail_clusters:
            break

    return {
        "cycles": cycles,
        "bits": bits,
        "fail_bits": fail_bits,
        "fail_clusters": fail_clusters,
        "roots": {label: boxes[label] for label in roots},
    }


# ----------------------------------------------------------------------------
# Case patterns
# ----------------------------------------------------------------------------

def empty():
    return [0] * ROWS


def put(rows, r, c):
    if 0 <= r < ROWS and 0 <= c < COLUMNS:
        rows[r] |= 1 << c


def occupied(rows, row_mask, col_mask, stale=0.0, rng=None):
    occupancy = 0
    for r in range(ROWS):
        if (row_mask >> r) & 1:
            continue
        if rows[r] & ~col_mask or (rng and rng.random() < stale and rows[r]):
            occupancy |= 1 << r
        elif rng and rng.random() < stale:
            occupancy |= 1 << r
    return occupancy


def case(rows, row_mask=0, col_mask=0, occupancy=None):
    if occupancy is None:
        occupancy = occupied(rows, row_mask, col_mask)
    return (rows, row_mask, col_mask, occupancy)


def v_shapes(count, per_pair, first_row=0):
    rows = empty()
    r = first_row
    placed = 0
    while placed < count:
        for k in range(per_pair):
            if placed == count:
                break
            c = 4 * k
            put(rows, r, c)
            put(rows, r, c + 2)
            put(rows, r + 1, c + 1)
            placed += 1
        r += 3
    return case(rows)


def u_shapes(count, width, height):
    rows = empty()
    r = 0
    placed = 0
    while placed < count:
        c = 0
        while c + width < COLUMNS and placed < count:
            for h in range(height):
                put(rows, r + h, c)
                put(rows, r + h, c + width - 1)
            for x in range(width):
                put(rows, r + height, c + x)
            c += width + 1
            placed += 1
        r += height + 2
    return case(rows)


def comb(teeth, spacing, first_row=10):
    rows = empty()
    for k in range(teeth):
        put(rows, first_row, k * spacing)
    for c in range((teeth - 1) * spacing + 1):
        put(rows, first_row + 1, c)
    return case(rows)


def comb_up(teeth, spacing, first_row=10):
    rows = empty()
    for c in range((teeth - 1) * spacing + 1):
        put(rows, first_row, c)
    for k in range(teeth):
        put(rows, first_row + 1, k * spacing)
    return case(rows)


def diagonal(length, slope, start_column):
    rows = empty()
    for k in range(length):
        put(rows, k, start_column + slope * k)
    return case(rows)


def zig_zag(first_row, bits_per_row):
    rows = empty()
    for k in range(bits_per_row):
        put(rows, first_row, 2 * k + 1)
        put(rows, first_row + 1, 2 * k)
    return case(rows)


def joining_singles(first_row):
    rows = empty()
    for c in range(COLUMNS):
        put(rows, first_row, c)
    for c in range(0, COLUMNS, 2):
        put(rows, first_row + 1, c)
    return case(rows)


def isolated_grid(count, row_step, first_row=0):
    rows = empty()
    placed = 0
    r = first_row
    while placed < count:
        for c in range(0, COLUMNS, 2):
            if placed == count:
                break
            put(rows, r, c)
            placed += 1
        r += row_step
    return case(rows)


def square(size, extra=0):
    rows = empty()
    for r in range(size):
        for c in range(size):
            put(rows, 100 + r, 20 + c)
    for k in range(extra):
        put(rows, 200, 2 * k)
    return case(rows)


def stale_then_zig_zag(rng):
    rows = empty()
    col_mask = 1 << 20
    for r in range(252):
        put(rows, r, 20)
    for r in range(252, 256):
        for k in range(64):
            put(rows, r, 2 * k + (r % 2 == 0))
    occupancy = (1 << ROWS) - 1
    return (rows, 0, col_mask, occupancy)


def random_case(rng, blobs, spread, row_lines, col_lines, stale):
    rows = empty()
    for _ in range(blobs):
        r0 = rng.randrange(ROWS - spread)
        c0 = rng.randrange(COLUMNS - spread)
        for _ in range(rng.randrange(1, 3 * spread)):
            put(rows, r0 + rng.randrange(spread), c0 + rng.randrange(spread))
    row_mask = 0
    col_mask = 0
    for _ in range(row_lines):
        r = rng.randrange(ROWS)
        row_mask |= 1 << r
        rows[r] |= rng.getrandbits(COLUMNS)
    for _ in range(col_lines):
        c = rng.randrange(COLUMNS)
        col_mask |= 1 << c
        for r in range(ROWS):
            if rng.random() < 0.5:
                put(rows, r, c)
    return (rows, row_mask, col_mask, occupied(rows, row_mask, col_mask, stale, rng))


def random_walks(rng, walks, length, col_lines, stale):
    rows = empty()
    for _ in range(walks):
        r = rng.randrange(ROWS)
        c = rng.randrange(COLUMNS)
        for _ in range(rng.randrange(1, length)):
            put(rows, r, c)
            r = min(ROWS - 1, max(0, r + rng.choice((-1, 0, 1))))
            c = min(COLUMNS - 1, max(0, c + rng.choice((-1, 0, 1))))
    col_mask = 0
    for _ in range(col_lines):
        col_mask |= 1 << rng.randrange(COLUMNS)
    return (rows, 0, col_mask, occupied(rows, 0, col_mask, stale, rng))


def held_pair_reuse():
    rows = empty()
    put(rows, 0, 0)
    put(rows, 0, 10)
    put(rows, 0, 20)
    put(rows, 2, 11)
    put(rows, 3, 10)
    put(rows, 3, 12)
    return case(rows)


def all_cases(seed, random_count):
    rng = random.Random(seed)
    cases = [
        ("empty", case(empty())),
        ("one_bit", case([1 << 5 if r == 7 else 0 for r in range(ROWS)])),
        ("v33_one_pair_plus_one", v_shapes(33, 32)),
        ("v33_eleven_per_pair", v_shapes(33, 11)),
        ("v33_one_per_pair", v_shapes(33, 1)),
        ("u33", u_shapes(33, 3, 2)),
        ("u_wide", u_shapes(12, 9, 4)),
        ("comb_down", comb(64, 2)),
        ("comb_up", comb_up(64, 2)),
        ("comb_sparse", comb(32, 4)),
        ("diagonal_right", diagonal(120, 1, 0)),
        ("diagonal_left", diagonal(120, -1, 127)),
        ("diagonal_steep", diagonal(256, 0, 64)),
        ("joining_singles", joining_singles(40)),
        ("zig_zag", zig_zag(0, 64)),
        ("labels_64_at_limit", isolated_grid(64, 2)),
        ("labels_65_over_limit", isolated_grid(65, 2)),
        ("labels_64_reused", isolated_grid(64, 1)),
        ("bits_256", square(16)),
        ("bits_257", square(16, 1)),
        ("stale_then_zig_zag", stale_then_zig_zag(rng)),
        ("full_rows", case([(1 << COLUMNS) - 1 if r in (3, 4) else 0 for r in range(ROWS)])),
    ]
    # 64 at the limit, then a 65th cluster after the buffers drop
    rows = isolated_grid(64, 2)[0]
    put(rows, 250, 0)
    cases.append(("labels_65_after_drop", case(rows)))
    # 32 pairs merged, freeing 32 labels for a second grid
    rows = empty()
    for k in range(64):
        put(rows, 0, 2 * k)
    for k in range(32):
        put(rows, 1, 4 * k + 1)
    for k in range(32):
        put(rows, 3, 4 * k)
    cases.append(("labels_reuse_after_merge", case(rows)))
    cases.append(("labels_reuse_then_over", case([r | (1 if i == 5 else 0) for i, r in enumerate(rows)])))
    cases.append(("held_pair_reuse", held_pair_reuse()))
    for k in range(random_count):
        kind = k % 4
        if kind == 0:
            cases.append((f"random_sparse_{k}", random_case(rng, rng.randrange(1, 50), 3, rng.randrange(3), rng.randrange(4), 0.1)))
        elif kind == 1:
            cases.append((f"random_blobs_{k}", random_case(rng, rng.randrange(5, 40), 6, rng.randrange(5), rng.randrange(6), 0.3)))
        elif kind == 2:
            cases.append((f"random_walks_{k}", random_walks(rng, rng.randrange(2, 12), rng.choice((30, 60)), rng.randrange(3), 0.5)))
        else:
            cases.append((f"random_over_{k}", random_case(rng, rng.randrange(40, 90), 4, 0, rng.randrange(3), 0.5)))
    return cases


# ----------------------------------------------------------------------------
# Case file
# ----------------------------------------------------------------------------

def pack_record(box):
    row_min, col_min, row_max, col_max, count = box
    return row_min | col_min << 8 | row_max << 15 | col_max << 23 | count << 30


def write_cases(cases, path, names_path):
    with open(path, "w") as out, open(names_path, "w") as names:
        out.write("// labeler unit cases\n")
        for name, (rows, row_mask, col_mask, occupancy) in cases:
            result = label_block(rows, row_mask, col_mask, occupancy)
            words = [row_mask, col_mask, occupancy] + list(rows)
            summary = (result["cycles"] | result["bits"] << 16 | len(result["roots"]) << 25
                       | int(result["fail_bits"]) << 32 | int(result["fail_clusters"]) << 33)
            words.append(summary)
            for label in range(LABELS):
                box = result["roots"].get(label)
                words.append(0 if box is None else (1 << 39) | pack_record(box))
            for word in words:
                out.write(f"{word:064x}\n")
            fails = ("bits " if result["fail_bits"] else "") + ("clusters" if result["fail_clusters"] else "")
            names.write(f"{name} cycles={result['cycles']} bits={result['bits']} "
                        f"clusters={len(result['roots'])} {fails}\n")
    return len(cases)


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=200)
    args = parser.parse_args(argv)
    count = write_cases(all_cases(args.seed, args.random), f"{args.out}/cases.hex", f"{args.out}/cases.txt")
    print(count)
    return 0


if __name__ == "__main__":
    sys.exit(main())
