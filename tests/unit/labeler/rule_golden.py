# ============================================================================
# rule_golden.py : reference records and case writer for the rule unit bench
# ============================================================================

import argparse
import random
import sys

ROWS = 256
COLUMNS = 128
WORDS_PER_CASE = 3 + ROWS + 64 + 1 + 20


# ----------------------------------------------------------------------------
# Reference records
# ----------------------------------------------------------------------------

def records(block):
    body = []
    if block["reason"]:
        body.append(bytes((0x60 | block["reason"], 0, 0, 255, 127, 0)))
    else:
        rows = [r for r in range(ROWS) if (block["row_mask"] >> r) & 1]
        columns = [c for c in range(COLUMNS) if (block["col_mask"] >> c) & 1]
        if len(rows) == 1 and len(columns) == 1:
            summary = block["summary"][rows[0]]
            body.append(bytes((0x50, rows[0], columns[0], summary & 0xFF, summary >> 8, 0)))
        else:
            for r in rows:
                summary = block["summary"][r]
                body.append(bytes((0x30, r, summary & 0xFF, summary >> 8, 0, 0)))
            for c in columns:
                body.append(bytes((0x40, 0, c, 0, 0, 0)))
        for label in range(64):
            if not (block["roots"] >> label) & 1:
                continue
            word = block["clusters"][label]
            count = (word >> 30) & 0x1FF
            first = 0x10 if count == 1 else 0x20 if count == 2 else 0x60 | ((count >> 8) & 1) << 3
            body.append(bytes((first, word & 0xFF, (word >> 8) & 0x7F, (word >> 15) & 0xFF,
                               (word >> 23) & 0x7F, count & 0xFF)))
    header = bytes(((block["engine"] << 3) | ((block["passes"] - 1) << 1), block["sequence"], len(body),
                    block["lines"], block["cycles"] >> 8, block["cycles"] & 0xFF))
    return b"".join([header] + body)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def random_mask(rng, width, count):
    mask = 0
    for _ in range(count):
        mask |= 1 << rng.randrange(width)
    return mask


def random_block(rng, row_lines, col_lines, roots, reason=0):
    clusters = []
    for _ in range(64):
        count = rng.choice((1, 2, 3, rng.randrange(1, 257), 256))
        r0 = rng.randrange(256)
        c0 = rng.randrange(128)
        clusters.append(r0 | c0 << 8 | rng.randrange(r0, 256) << 15 | rng.randrange(c0, 128) << 23
                        | count << 30)
    return {
        "row_mask": random_mask(rng, ROWS, row_lines),
        "col_mask": random_mask(rng, COLUMNS, col_lines),
        "roots": random_mask(rng, 64, roots) if roots < 64 else (1 << 64) - 1,
        "summary": [rng.getrandbits(16) for _ in range(ROWS)],
        "clusters": clusters,
        "engine": rng.randrange(2),
        "passes": rng.randrange(1, 5),
        "sequence": rng.randrange(256),
        "lines": rng.randrange(256),
        "cycles": rng.getrandbits(16),
        "reason": reason,
        "labeled": reason & 4 == 0,
    }


def all_cases(seed, count):
    rng = random.Random(seed)
    blocks = [
        random_block(rng, 0, 0, 0),
        random_block(rng, 1, 1, 0),
        random_block(rng, 1, 1, 5),
        random_block(rng, 1, 0, 3),
        random_block(rng, 0, 1, 3),
        random_block(rng, 2, 1, 1),
        random_block(rng, 32, 0, 64),
        random_block(rng, 16, 16, 64),
        random_block(rng, 0, 32, 64),
        random_block(rng, 40, 0, 10, reason=4),
        random_block(rng, 3, 3, 10, reason=1),
        random_block(rng, 3, 3, 10, reason=2),
        random_block(rng, 3, 3, 10, reason=3),
    ]
    # every row line at the top of the range
    block = random_block(rng, 0, 0, 2)
    block["row_mask"] = ((1 << 32) - 1) << 224
    blocks.append(block)
    for _ in range(count):
        rows = rng.choice((0, 1, 2, rng.randrange(33)))
        columns = rng.choice((0, 1, 2, rng.randrange(33 - rows)))
        if rows + columns > 32:
            columns = 32 - rows
        blocks.append(random_block(rng, rows, columns, rng.randrange(65)))
    return blocks


def write_cases(blocks, path):
    with open(path, "w") as out:
        out.write("// rule unit cases\n")
        for block in blocks:
            # The engine reports every row and column line of a block
            # without a fail in its line count
            if block["reason"] == 0:
                block["lines"] = bin(block["row_mask"]).count("1") + bin(block["col_mask"]).count("1")
            stream = records(block)
            control = (block["roots"] | block["engine"] << 64 | block["passes"] << 65 | block["sequence"] << 68
                       | block["lines"] << 76 | block["cycles"] << 84 | block["reason"] << 100
                       | int(block["labeled"]) << 103)
            words = [block["row_mask"], block["col_mask"], control]
            words += block["summary"]
            words += block["clusters"]
            words.append(len(stream))
            padded = stream.ljust(20 * 32, b"\0")
            for k in range(20):
                words.append(int.from_bytes(padded[32 * k:32 * k + 32], "little"))
            for word in words:
                out.write(f"{word:064x}\n")
    return len(blocks)


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--random", type=int, default=150)
    args = parser.parse_args(argv)
    print(write_cases(all_cases(args.seed, args.random), f"{args.out}/rule_cases.hex"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
