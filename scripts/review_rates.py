#!/usr/bin/env python3
import argparse
import random
import sys

import rate_bounds as model
from rate_bounds import column, ceil_div, check, ModelError

STREAM_WORDS = 24
LONG_STRING = 40                # bytes above which a string goes through the stream queue


def with_format(bits, packed):
    model.OFFSETS_PER_WORD = 64 // bits
    model.PACKED_OFFSETS = packed


def shape_of(name, columns, rows, null=0.0, owned=0.0):
    return {"name": name, "columns": columns, "null": null, "owned": owned, "rows": rows, "bench_bytes": 0}


def batches_in_turn(shape, sizes, seed, count):
    rng = random.Random(seed)
    return [model.make_batch(rng, dict(shape, rows=(sizes[n % len(sizes)],) * 2)) for n in range(count)]


def pipeline_figure(shape, batches):
    run = model.run_pipeline(shape, batches)
    return 100 * max(run["fields"] / model.LANES, run["bytes"] / model.EGRESS_BYTES) / run["cycles"]


# CLOSED FORMS
# One long string a cycle window: a stream queue with one window builds at most two slots of a long string
# in a cycle and never starts the next string in the same cycle, so a row of one long string column takes
# ceil(slots / 2) cycles against (header + length word + bytes) / 32 at the egress.
def one_window(length):
    cycles = ceil_div(model.lane_slots(length), 2)
    egress = (model.ROW_HEADER + 4 + length) / model.EGRESS_BYTES
    return 100 * egress / cycles


# A batch of one 4,096-byte string: ingest writes 512 string words four a cycle after the descriptor and the
# offsets beat.
def one_full_string():
    ingest = 3 + 1 + 4096 // 8 // model.BANK_WORDS
    egress = (model.ROW_HEADER + 4 + 4096) / model.EGRESS_BYTES
    return ingest, egress, 100 * egress / ingest


# WORD COUNTS
# Words that the column queues read when they pass every byte of their column, and words that the stream
# queue reads for each string of more than 40 bytes, from its first word to its last. Every column starts
# on a word, as the rate model places it.
def word_counts(batches, shape):
    rows = sum(b["rows"] for b in batches)
    column_words = 0
    stream_words = 0
    for batch in batches:
        for c, col in enumerate(shape["columns"]):
            if col["kind"] != "string":
                continue
            start = 0
            for row in batch["cells"]:
                stored = row[c][1]
                if stored > LONG_STRING:
                    stream_words += (start + stored - 1) // 8 - start // 8 + 1
                start += stored
            column_words += ceil_div(start, 8)
    egress = sum(sum(b["row_bytes"]) for b in batches) / model.EGRESS_BYTES
    return column_words / rows, stream_words / rows, egress / rows


def cases():
    found = []

    def note(row, quoted, computed, digits, label, judged=True):
        found.append((row, label, quoted, computed, digits, judged))

    # W4: one long string column, one window
    for length, quoted in ((41, 81), (61, 75), (64, 78), (93, 81)):
        note("W4", quoted, one_window(length), 0, f"one column of {length}-byte strings, one window, percent")

    # V17: one column of 12-byte strings, rows a cycle at the egress
    note("V17", 1.4, model.EGRESS_BYTES / (model.ROW_HEADER + 4 + 12), 1, "one column of 12-byte strings, rows a cycle")

    # V8: one 4,096-byte string a batch
    ingest, egress, percent = one_full_string()
    note("V8", 132, ingest, 0, "one 4,096-byte string, ingest cycles a batch")
    note("V8", 128.3, egress, 1, "one 4,096-byte string, egress cycles a batch")
    note("V8", 97, percent, 0, "one 4,096-byte string, percent")

    # W1 and W7: long strings at the rate model's seeds
    with_format(12, True)
    long_shape = model.SHAPES[4]
    batches = model.steady_batches(long_shape, 1004, 5000)
    column_words, stream_words, egress = word_counts(batches, long_shape)
    note("W1", 20.4, column_words, 1, "long strings, column queue words a row")
    note("W1", 14.8, stream_words, 1, "long strings, stream queue words a row")
    note("W1", 35.2, column_words + stream_words, 1, "long strings, words read a row")
    note("W1", 8.80, (column_words + stream_words) / model.BANK_WORDS, 2, "long strings, bank cycles a row")
    note("W1", 5.10, column_words / model.BANK_WORDS, 2, "long strings, bank cycles a row for used words")
    note("W1", 5.78, egress, 2, "long strings, egress cycles a row")
    spare = (egress / 0.95 - column_words / model.BANK_WORDS) * model.BANK_WORDS
    note("W1", 27, 100 * spare / stream_words, 0, "long strings, percent of stream words read twice at 95")
    note("V19", 0.9, column_words / 4 / egress, 1, "long strings, words a column a cycle at the egress rate")
    note("W7", 1.6, STREAM_WORDS / stream_words, 1, "stream queue words as rows of long strings")
    note("W7", 9.4, STREAM_WORDS / stream_words * egress, 1, "stream queue words as egress cycles")

    # The plan's word reads a row for short strings, which no kept model gave
    short_shape = model.SHAPES[2]
    column_words, _, _ = word_counts(model.steady_batches(short_shape, 1002, 5000), short_shape)
    note("plan", 2.3, column_words, 1, "short strings, column queue words a row", judged=False)

    medium_shape = model.SHAPES[3]
    batches = model.steady_batches(medium_shape, 1003, 5000)
    column_words, _, egress = word_counts(batches, medium_shape)
    check(column_words / 4 / egress <= 0.9, f"medium strings take {column_words / 4 / egress:.2f} words a column a cycle")

    mixed = shape_of("column 0 of 64 bytes, seven of 0 to 4", [column("string", shortest=64, longest=64, bitmap=False)]
                     + [column("string", longest=4) for _ in range(7)], (16, 32), null=0.10, owned=0.5)
    batches = model.steady_batches(mixed, 1005, 5000)
    column_words, _, egress = word_counts(batches, mixed)
    # The review's NULL rule for this case is not known, so its figures are shown and not judged.
    note("W1", 9.9, column_words, 1, "column 0 of 64 bytes, used words a row", judged=False)
    note("W1", 4.47, (column_words + 8) / model.BANK_WORDS, 2, "column 0 of 64 bytes, bank cycles a row with 8 more",
         judged=False)
    note("W1", 3.63, egress, 2, "column 0 of 64 bytes, egress cycles a row", judged=False)
    note("W1", 81, 100 * egress / ((column_words + 8) / model.BANK_WORDS), 0, "column 0 of 64 bytes, percent",
         judged=False)
    return found


# RATE MODEL RUNS
# Cases of the review run through the rate model's pipeline, in release 1.0's end-offset format and in the
# next release's. They give no check, because the review's own figures came from other models.
def model_runs(count):
    short = model.SHAPES[2]
    string_rows = model.SHAPES[1]
    sixteen = shape_of("sixteen short strings", [column("string", longest=4) for _ in range(16)], (16, 16),
                       null=0.10, owned=0.5)
    full = shape_of("one 4,096-byte string", [column("string", shortest=4096, longest=4096, bitmap=False)],
                    (1, 1))
    runs = [
        ("V7", "string rows, batches of 32 and 64 rows in turn", string_rows, (32, 64)),
        ("V7", "short strings, batches of 16 and 32 rows in turn", short, (16, 32)),
        ("V8", "short strings, batches of 32 rows", short, (32,)),
        ("V8", "short strings, batches of 16 rows", short, (16,)),
        ("V8", "sixteen short strings, batches of 16 rows", sixteen, (16,)),
        ("V8", "one 4,096-byte string a batch", full, (1,)),
    ]
    table = []
    for row, label, shape, sizes in runs:
        figures = []
        for bits, packed in ((16, False), (12, True)):
            with_format(bits, packed)
            figures.append(pipeline_figure(shape, batches_in_turn(shape, sizes, 7, count)))
        table.append((row, label, figures))
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--batches", type=int, default=4000)
    args = parser.parse_args()

    try:
        found = cases()
        runs = model_runs(args.batches)
    except ModelError as error:
        print(f"review rates: {error}", file=sys.stderr)
        return 1

    failed = 0
    print("row  case                                                          quoted  computed")
    for row, label, quoted, computed, digits, judged in found:
        same = abs(quoted - computed) <= 0.5 * 10 ** -digits
        failed += judged and not same
        verdict = ("" if same else "DIFFERS") if judged else "not judged"
        print(f"{row:<4} {label:<61} {quoted:<7} {computed:<8.{digits + 1}f} {verdict}")
    print()
    print("row  rate model pipeline, steady state                  release 1.0 offsets  12-bit, five a word, packed")
    for row, label, figures in runs:
        print(f"{row:<4} {label:<50} {figures[0]:<20.1f} {figures[1]:.1f}")
    if failed:
        print(f"review rates: {failed} quoted figures differ from their computation", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
