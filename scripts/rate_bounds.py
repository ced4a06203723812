#!/usr/bin/env python3
import argparse
import math
import random
import sys

# MEMORIES AND PORTS
LANES = 4
BEAT_BYTES = 64
EGRESS_BYTES = 32
PACKET_SIZE = 8192
PACKET_HEADER = 8
ROW_HEADER = 7
STAGING_WORDS = 512
OFFSET_WORDS = 64
BANK_WORDS = 4                  # words a cycle into or out of the four banks of a half
READ_LATENCY = 3                # address to usable data
HANDOVER = 3                    # last read address to a new descriptor in that half
INGEST_QUEUE = 2                # beats waiting for each memory
DISPATCH_GROUPS = 8             # fetch output groups of LANES fields held ahead of the lanes
CLOSE_LATENCY = 1               # last lane slot to packet close
OFFSETS_PER_WORD = 5            # 12-bit end offsets; release 1.0 holds four of 16 bits
PACKED_OFFSETS = True           # string column q takes entries q x R to q x R + R - 1; release 1.0 starts a word

WIDTH = {"int16": 2, "int32": 4, "int64": 8, "float64": 8, "timestamp": 8}


def column(kind, text=False, shortest=0, longest=0, bitmap=True):
    return {"kind": kind, "text": text, "shortest": shortest, "longest": longest, "bitmap": bitmap}


# ROW SHAPES
SHAPES = [
    {
        "name": "workload",
        "columns": [column("int32", text=True), column("int32"), column("int16", text=True), column("int64"),
                    column("float64"), column("timestamp"), column("string", text=True, longest=32),
                    column("string", longest=8)],
        "null": 0.10, "owned": 0.0, "rows": (64, 112), "bench_bytes": 6 * PACKET_SIZE,
    },
    {
        "name": "string rows",
        "columns": [column("string", longest=8) for _ in range(4)] + [column("int32") for _ in range(4)],
        "null": 0.10, "owned": 0.5, "rows": (32, 64), "bench_bytes": 4 * PACKET_SIZE,
    },
    {
        "name": "short strings",
        "columns": [column("string", longest=4) for _ in range(8)],
        "null": 0.10, "owned": 0.5, "rows": (16, 32), "bench_bytes": 4 * PACKET_SIZE,
    },
    {
        "name": "medium strings",
        "columns": [column("string", shortest=9, longest=16, bitmap=False) for _ in range(4)],
        "null": 0.0, "owned": 0.0, "rows": (32, 64), "bench_bytes": 4 * PACKET_SIZE,
    },
    {
        "name": "long strings",
        "columns": [column("string", shortest=17, longest=64, bitmap=False) for _ in range(4)],
        "null": 0.0, "owned": 0.0, "rows": (8, 16), "bench_bytes": 4 * PACKET_SIZE,
    },
]


# TESTBENCH CASES
# The figures measured at seed 1 on release 1.0: the two string-rates probes that the row shapes replaced
# (fixed row counts, bitmaps on every column, no owned NULL bytes), and the runs of the sign-off bench. A
# model figure under a measured one is a fault of the model.
CHECKS = [
    dict(SHAPES[0], measured=98),
    dict(SHAPES[1], measured=95),
    dict(SHAPES[2], name="eight strings, 32 rows", owned=0.0, rows=(32, 32), measured=79),
    dict(SHAPES[3], name="ten-byte strings, 64 rows", null=0.0, rows=(64, 64), measured=58,
         columns=[column("string", shortest=10, longest=10) for _ in range(4)]),
    dict(SHAPES[2], measured=76),
    dict(SHAPES[3], measured=64),
    dict(SHAPES[4], measured=62),
]


class ModelError(Exception):
    pass


def check(condition, message):
    if not condition:
        raise ModelError(message)


def ceil_div(a, b):
    return -(-a // b)


def lane_slots(length):
    if length <= 12:
        return 1
    return 1 + ceil_div(length - 12, 16)


# BATCH CONTENTS
def value_length(rng, col):
    kind = col["kind"]
    if col["text"] and kind == "int32":
        return len(str(rng.randint(-2**31, 2**31 - 1)))
    if col["text"] and kind == "int16":
        return len(str(rng.randint(-2**15, 2**15 - 1)))
    return WIDTH[kind]


def fits(shape, rows, string_bytes):
    cursor = 0
    string_words = 0
    offset_words = 0
    for c, col in enumerate(shape["columns"]):
        if col["kind"] == "string":
            string_words += ceil_div(string_bytes[c], 8)
            offset_words += ceil_div(rows, 4)
        else:
            start = cursor + (c - cursor) % 4
            cursor = start + ceil_div(rows * WIDTH[col["kind"]], 8)
    return cursor <= STAGING_WORDS and string_words <= STAGING_WORDS and offset_words <= OFFSET_WORDS


# Rows are drawn up to the wanted count and the largest count that fits a half is kept, as the testbench
# does.
def make_batch(rng, shape):
    columns = shape["columns"]
    wanted = rng.randint(*shape["rows"])
    cells = []
    for _ in range(wanted):
        row = []
        for col in columns:
            valid = not (col["bitmap"] and rng.random() < shape["null"])
            if col["kind"] == "string":
                stored = rng.randint(col["shortest"], col["longest"])
                if not valid and rng.random() >= shape["owned"]:
                    stored = 0
                row.append((valid, stored, stored if valid else 0))
            else:
                row.append((valid, WIDTH[col["kind"]], value_length(rng, col) if valid else 0))
        cells.append(row)

    rows = wanted
    while rows > 0:
        string_bytes = [sum(cells[r][c][1] for r in range(rows)) if col["kind"] == "string" else 0
                        for c, col in enumerate(columns)]
        if fits(shape, rows, string_bytes):
            break
        rows -= 1
    check(rows > 0, f"{shape['name']}: no row of a batch fits a staging half")
    cells = cells[:rows]
    return describe_batch(shape, cells, string_bytes)


def describe_batch(shape, cells, string_bytes):
    columns = shape["columns"]
    rows = len(cells)
    beats = [("descriptor", 0)]
    fixed_words = 0
    fixed_reads = 0
    string_words = 0
    offset_words = 0
    validity_words = 0
    payload_bytes = 0
    packed_offsets = 0
    string_columns = 0
    for c, col in enumerate(columns):
        if col["bitmap"]:
            words = ceil_div(rows, 64)
            beats.append(("validity", words))
            validity_words += words
            payload_bytes += ceil_div(rows, 8)
        if col["kind"] == "string" and PACKED_OFFSETS:
            # Packed, the end offsets of consecutive string columns share words, and a word is written once
            # its last end offset has come, or at the batch's last end offset.
            last_string = all(other["kind"] != "string" for other in columns[c + 1:])
            for first in range(0, rows + 1, 16):
                packed_offsets += min(first + 15, rows) - max(first, 1) + 1
                if last_string and first + 16 > rows:
                    complete = ceil_div(packed_offsets, OFFSETS_PER_WORD)
                else:
                    complete = packed_offsets // OFFSETS_PER_WORD
                beats.append(("offsets", complete - offset_words))
                offset_words = complete
            string_columns += 1
            check(packed_offsets == string_columns * rows,
                  f"{shape['name']}: string column {string_columns - 1} ends at entry {packed_offsets}, "
                  f"not {string_columns * rows}")
            payload_bytes += 4 * (rows + 1) + string_bytes[c]
            words = ceil_div(string_bytes[c], 8)
            string_words += words
            for first in range(0, words, 8):
                beats.append(("strings", ceil_div(min(8, words - first), BANK_WORDS)))
        elif col["kind"] == "string":
            # An offsets beat completes the words whose last end offset it carries.
            done = 0
            column_words = ceil_div(rows, OFFSETS_PER_WORD)
            for first in range(0, rows + 1, 16):
                last_value = min(first + 15, rows)
                complete = min(column_words, last_value // OFFSETS_PER_WORD) if last_value < rows else column_words
                beats.append(("offsets", complete - done))
                done = complete
            check(done == column_words, f"{shape['name']}: offsets beats complete {done} words for {rows} rows")
            offset_words += done
            payload_bytes += 4 * (rows + 1) + string_bytes[c]
            words = ceil_div(string_bytes[c], 8)
            string_words += words
            for first in range(0, words, 8):
                beats.append(("strings", ceil_div(min(8, words - first), BANK_WORDS)))
        else:
            count = rows * WIDTH[col["kind"]]
            words = ceil_div(count, 8)
            fixed_words += words
            fixed_reads += ceil_div(words, BANK_WORDS)
            payload_bytes += count
            for first in range(0, words, 8):
                beats.append(("fixed", ceil_div(min(8, words - first), BANK_WORDS)))

    # OFFSET CHECKS
    # An offsets beat carries 16 end offsets, and a packed word can wait for up to OFFSETS_PER_WORD - 1 of
    # the string column before, so a beat completes at most ceil((16 + N - 1) / N) words.
    strings = sum(1 for col in columns if col["kind"] == "string")
    if PACKED_OFFSETS:
        expected = ceil_div(strings * rows, OFFSETS_PER_WORD)
    else:
        expected = strings * ceil_div(rows, OFFSETS_PER_WORD)
    check(offset_words == expected,
          f"{shape['name']}: {offset_words} offset words for {strings} string columns of {rows} rows, not {expected}")
    check(offset_words <= OFFSET_WORDS, f"{shape['name']}: {offset_words} offset words overflow a half")
    most = ceil_div(16 + OFFSETS_PER_WORD - 1, OFFSETS_PER_WORD)
    check(all(0 <= cost <= most for name, cost in beats if name == "offsets"),
          f"{shape['name']}: an offsets beat completes more than {most} words or fewer than none")

    row_bytes = [ROW_HEADER + sum(4 + cell[2] for cell in row) for row in cells]
    row_slots = []
    for row in cells:
        slots = 0
        for col, (valid, _, length) in zip(columns, row):
            slots += lane_slots(length) if col["kind"] == "string" and valid else 1
        row_slots.append(slots)

    reads = {
        "fixed": fixed_reads,
        "strings": ceil_div(string_words, BANK_WORDS),
        "offsets": offset_words,
        "validity": validity_words,
    }
    writes = {kind: sum(cost for name, cost in beats if name == kind)
              for kind in ("fixed", "strings", "offsets", "validity")}
    return {
        "rows": rows, "beats": beats, "reads": reads, "writes": writes, "fetch": max(reads.values()),
        "row_bytes": row_bytes, "row_slots": row_slots, "fields": rows * len(columns),
        "payload_bytes": payload_bytes, "fixed_words": fixed_words, "string_words": string_words,
        "cells": cells,
    }


# INGEST
# Every beat goes to the queue of its memory; the bus stops when that queue already holds INGEST_QUEUE
# beats. A beat accepted in cycle t is written from t + 1. The validity memory is shared by both halves, so
# its queue carries over from one batch to the next.
class Ingest:
    def __init__(self):
        self.bus = 0
        self.free = {}
        self.started = {}

    def run(self, batch, half, earliest):
        descriptor = max(self.bus, earliest)
        accepted = descriptor
        done = descriptor + 1
        for kind, cost in batch["beats"][1:]:
            memory = kind if kind == "validity" else (kind, half)
            history = self.started.setdefault(memory, [])
            room = history[-INGEST_QUEUE] if len(history) >= INGEST_QUEUE else 0
            accepted = max(accepted + 1, room)
            start = max(accepted + 1, self.free.get(memory, 0))
            history.append(start)
            if len(history) > INGEST_QUEUE:
                del history[0]
            self.free[memory] = start + cost
            done = max(done, start + cost)
        self.bus = accepted + 1
        return descriptor, done


# PIPELINE
# Halves are taken in turn. A half takes its descriptor once fetch has released the batch two before, is
# read from the cycle after its last write, and is free again READ_LATENCY cycles after its last read
# address. Fetch reads one half at a time in batch order, at F / R cycles a row where F is the largest
# read count of any of the half's memories. The lanes take slots at LANES a cycle as a fluid, a packet's
# egress starts after it closes, and a packet buffer takes new rows only once the packet two before it
# has left.
def run_pipeline(shape, batches, steady=True):
    ingest = Ingest()
    released = [0, 0]
    fetch_free = 0
    fetch_wait = 0.0
    half_busy = 0.0
    lane_free = 0.0
    lane_starts = []
    fields_per_row = len(shape["columns"])
    queue_rows = max(1, DISPATCH_GROUPS * LANES // fields_per_row)

    packet_bytes = PACKET_HEADER
    packet_rows = 0
    packet_index = 0
    packet_first_lane = None
    egress_end = []
    egress_first = None
    total_bytes = 0
    total_fields = 0
    total_rows = 0
    early_fields = 0

    def close_packet(close_time):
        nonlocal packet_bytes, packet_rows, packet_index, egress_first, total_bytes, early_fields
        beats = ceil_div(packet_bytes, EGRESS_BYTES)
        start = max(close_time, egress_end[-1] if egress_end else 0)
        if egress_first is None:
            egress_first = start
            early_fields = packet_rows * fields_per_row
        egress_end.append(start + beats)
        total_bytes += packet_bytes
        packet_bytes = PACKET_HEADER
        packet_rows = 0
        packet_index += 1

    for n, batch in enumerate(batches):
        half = n % 2
        descriptor, written = ingest.run(batch, half, released[half])
        start = max(written, fetch_free)
        fetch_wait += max(0, written - fetch_free) if n > 0 else 0
        cost = batch["fetch"] / batch["rows"]
        fetched = float(start)
        last = len(batches) - 1
        for r in range(batch["rows"]):
            size = batch["row_bytes"][r]
            if packet_rows and packet_bytes + size > PACKET_SIZE:
                close_packet(math.ceil(lane_free) + CLOSE_LATENCY)
            index = len(lane_starts)
            gate = lane_starts[index - queue_rows] if index >= queue_rows else 0.0
            fetched = max(fetched, gate) + cost
            ready = fetched + READ_LATENCY - 1
            buffer_free = egress_end[packet_index - 2] if packet_rows == 0 and packet_index >= 2 else 0
            lane_start = max(lane_free, ready, buffer_free)
            lane_starts.append(lane_start)
            lane_free = lane_start + batch["row_slots"][r] / LANES
            packet_bytes += size
            packet_rows += 1
        total_fields += batch["fields"]
        total_rows += batch["rows"]
        fetch_free = math.ceil(fetched)
        released[half] = fetch_free + HANDOVER - 1
        half_busy += released[half] - descriptor
        check(released[half] > descriptor, f"{shape['name']}: batch {n} released before its descriptor")
        if n == last:
            close_packet(math.ceil(lane_free) + CLOSE_LATENCY)

    cycles = egress_end[-1] - egress_first
    check(cycles > 0, f"{shape['name']}: no egress cycle")
    check(total_bytes <= EGRESS_BYTES * cycles, f"{shape['name']}: egress faster than 32 bytes a cycle")
    # A short set may show more than LANES fields a cycle, because the first packet is filled before the
    # window opens. Where the lanes bind, a long set shows it too, so the first packet's fields are left out.
    if steady:
        check(total_fields - early_fields <= LANES * cycles,
              f"{shape['name']}: lanes faster than {LANES} fields a cycle")
    return {
        "cycles": cycles, "bytes": total_bytes, "fields": total_fields, "rows": total_rows,
        "packets": packet_index, "fetch_wait": fetch_wait / len(batches), "half_busy": half_busy,
    }


def figure(fields, egress_bytes, cycles):
    return (100 * max(egress_bytes * LANES, fields * EGRESS_BYTES)) // (LANES * EGRESS_BYTES * cycles)


# PARTS TAKEN ALONE
# Fetch of batch n + 1 waits for the other half to be released by fetch of batch n - 1, written again and
# handed over. With w the wait before a batch's fetch, I the ingest window and F the fetch reads,
# w(n + 1) = max(0, I(n + 1) + HANDOVER - 1 - F(n) - w(n)). The sum of F + w is what the two halves
# allow when ingest and the downstream never hold fetch back.
def ping_pong(windows, reads):
    wait = 0
    cycles = reads[0]
    waits = 0
    for n in range(1, len(reads)):
        wait = max(0, windows[n] + HANDOVER - 1 - reads[n - 1] - wait)
        cycles += reads[n] + wait
        waits += wait
    return cycles, waits / (len(reads) - 1)


def packets_of(batches):
    count = 0
    beats = 0
    egress = 0
    open_bytes = PACKET_HEADER
    open_rows = 0
    for batch in batches:
        for size in batch["row_bytes"]:
            if open_rows and open_bytes + size > PACKET_SIZE:
                count += 1
                beats += ceil_div(open_bytes, EGRESS_BYTES)
                egress += open_bytes
                open_bytes = PACKET_HEADER
                open_rows = 0
            open_bytes += size
            open_rows += 1
    count += 1
    beats += ceil_div(open_bytes, EGRESS_BYTES)
    egress += open_bytes
    return count, beats, egress


def parts_alone(shape, batches):
    rows = sum(b["rows"] for b in batches)
    fields = sum(b["fields"] for b in batches)
    count, beats, egress = packets_of(batches)
    row_bytes = sum(sum(b["row_bytes"]) for b in batches)
    slots = sum(sum(b["row_slots"]) for b in batches)

    windows = []
    for batch in batches:
        descriptor, written = Ingest().run(batch, 0, 0)
        windows.append(written - descriptor)
    continuous = Ingest()
    for n, batch in enumerate(batches):
        _, written = continuous.run(batch, n % 2, 0)
    requirement = max(fields / LANES, egress / EGRESS_BYTES) / rows

    parts = {}
    parts["ingest, bus beats"] = sum(len(b["beats"]) for b in batches) / rows
    for kind, label in (("fixed", "fixed-width banks"), ("strings", "string banks"),
                        ("offsets", "offset memory"), ("validity", "validity memory")):
        parts[f"ingest, {label}"] = sum(b["writes"][kind] for b in batches) / rows
    parts["ingest, halves always free"] = written / rows
    parts["ingest window, descriptor to last write"] = sum(windows) / rows
    for kind, label in (("fixed", "fixed-width banks"), ("strings", "string banks"),
                        ("offsets", "offset memory"), ("validity", "validity memory")):
        parts[f"fetch, {label}"] = sum(b["reads"][kind] for b in batches) / rows
    parts["fetch, busiest memory a batch"] = sum(b["fetch"] for b in batches) / rows
    parts["staging halves, strict ping-pong"] = ping_pong(windows, [b["fetch"] for b in batches])[0] / rows
    parts["lanes"] = slots / LANES / rows
    parts["egress"] = beats / rows

    fixed = {
        "rows a batch": rows / len(batches),
        "bus beats a batch": sum(len(b["beats"]) for b in batches) / len(batches),
        "validity beats a batch": sum(sum(1 for k, _ in b["beats"] if k == "validity")
                                      for b in batches) / len(batches),
        "bus beats of padding, past descriptor and bytes / 64": sum(
            len(b["beats"]) - 1 - b["payload_bytes"] / BEAT_BYTES for b in batches) / len(batches),
        "offset words a batch": sum(b["writes"]["offsets"] for b in batches) / len(batches),
        "offset words past S x R / N, N end offsets a word": sum(b["writes"]["offsets"] for b in batches)
        / len(batches) - sum(b["rows"] / OFFSETS_PER_WORD * sum(1 for c in shape["columns"] if c["kind"] == "string")
                             for b in batches) / len(batches),
        "validity words a batch": sum(b["writes"]["validity"] for b in batches) / len(batches),
        "ingest window past the busiest memory": sum(
            w - max(b["writes"].values()) for w, b in zip(windows, batches)) / len(batches),
        "fetch reads a batch": sum(b["fetch"] for b in batches) / len(batches),
        "egress bytes a packet, header included": egress / count,
        "egress beats a packet past row bytes / 32": (beats - row_bytes / EGRESS_BYTES) / count,
    }
    return requirement, parts, fixed, {"rows": rows, "fields": fields, "egress": egress, "beats": beats,
                                       "packets": count}


# RESULT SETS
def steady_batches(shape, seed, count):
    rng = random.Random(seed)
    return [make_batch(rng, shape) for _ in range(count)]


# A result set of the testbench's size: batches are added until the DataRow bytes reach bench_bytes.
def bench_batches(shape, seed):
    rng = random.Random(seed)
    batches = []
    total = 0
    while total < shape["bench_bytes"]:
        batch = make_batch(rng, shape)
        batches.append(batch)
        total += sum(batch["row_bytes"])
    return batches


def evaluate(shape, index, batch_count, bench_sets):
    batches = steady_batches(shape, 1000 + index, batch_count)
    requirement, parts, fixed, totals = parts_alone(shape, batches)
    model = run_pipeline(shape, batches)
    check(model["rows"] == totals["rows"] and model["bytes"] == totals["egress"],
          f"{shape['name']}: the pipeline and the packet count disagree")
    per_row = model["cycles"] / model["rows"]

    # The pipeline can be no faster than any part taken alone. The startup before the first egress beat
    # lies outside the window, so a few batches' worth of slack is allowed.
    slack = 4 * max(b["fetch"] + 64 for b in batches[:50]) / model["rows"]
    for name in ("lanes", "egress", "staging halves, strict ping-pong", "fetch, busiest memory a batch",
                 "ingest, halves always free", "ingest, bus beats"):
        check(per_row >= parts[name] - slack,
              f"{shape['name']}: the pipeline runs at {per_row:.4f} cycles a row, under {name} alone "
              f"({parts[name]:.4f})")

    bench = []
    for s in range(bench_sets):
        run = run_pipeline(shape, bench_batches(shape, 50000 + 1000 * index + s), steady=False)
        bench.append(figure(run["fields"], run["bytes"], run["cycles"]))
    return {
        "shape": shape, "requirement": requirement, "parts": parts, "fixed": fixed, "model": model,
        "per_row": per_row, "figure": figure(model["fields"], model["bytes"], model["cycles"]),
        "exact": 100 * max(model["fields"] / LANES, model["bytes"] / EGRESS_BYTES) / model["cycles"],
        "bench_mean": sum(bench) / len(bench), "bench_min": min(bench), "bench_max": max(bench),
    }


# SELF TEST
# Short strings in batches of one size, end offsets as release 1.0 holds them: every column takes
# W / 8 = ceil(R / 4) offset words, ingest ends 3 cycles after W writes (descriptor, validity beat, first
# offsets beat), and fetch reads W words. The fetch of every second batch then waits d = W + 3 + 2 - W = 5
# cycles, so a batch takes W + 2.5 cycles.
def self_test():
    global OFFSETS_PER_WORD, PACKED_OFFSETS
    saved = OFFSETS_PER_WORD, PACKED_OFFSETS
    OFFSETS_PER_WORD, PACKED_OFFSETS = 4, False
    try:
        release_test()
        OFFSETS_PER_WORD, PACKED_OFFSETS = 5, True
        packed_test()
    finally:
        OFFSETS_PER_WORD, PACKED_OFFSETS = saved


def release_test():
    shape = SHAPES[2]
    for rows in (16, 17, 32):
        batches = steady_batches(dict(shape, rows=(rows, rows)), 7, 2000)
        words = 8 * ceil_div(rows, 4)
        windows = []
        for batch in batches:
            descriptor, written = Ingest().run(batch, 0, 0)
            windows.append(written - descriptor)
            check(batch["fetch"] == words, f"self test: {rows} rows read in {batch['fetch']} cycles, not {words}")
        check(set(windows) == {words + 3}, f"self test: {rows}-row ingest windows {sorted(set(windows))}")
        cycles, wait = ping_pong(windows, [b["fetch"] for b in batches])
        expected = len(batches) * words + (len(batches) - 1) * 2.5
        check(abs(cycles - expected) <= 5, f"self test: {rows} rows, ping-pong {cycles} cycles, {expected} expected")
        model = run_pipeline(shape, batches)
        # The window opens after the first packet has been filled, so the totals differ by about a packet.
        check(abs(model["cycles"] - cycles) <= 0.005 * cycles,
              f"self test: {rows} rows, pipeline {model['cycles']} cycles, ping-pong {cycles}")


# Packed five to a word, a batch of R rows of eight short strings takes ceil(8R / 5) offset words, written
# and read once each, and from 16 rows on no other memory of a half comes near (a single row reads its
# eight validity words). At 32 rows that is 52 words against the lanes' 64 cycles, and the ingest window
# of 55 cycles with the hand-over also stays under 64, so the lanes bind at 2.00 cycles a row.
def packed_test():
    shape = SHAPES[2]
    for rows in (1, 16, 17, 32):
        batches = steady_batches(dict(shape, rows=(rows, rows)), 7, 200)
        words = ceil_div(8 * rows, 5)
        for batch in batches:
            check(batch["writes"]["offsets"] == words and batch["reads"]["offsets"] == words,
                  f"self test: {rows} rows packed in {batch['writes']['offsets']} words, not {words}")
            check(rows < 16 or batch["fetch"] == words,
                  f"self test: {rows} rows packed, read in {batch['fetch']} cycles")
    batches = steady_batches(dict(shape, rows=(32, 32)), 7, 2000)
    model = run_pipeline(shape, batches)
    lanes = sum(sum(b["row_slots"]) for b in batches) / LANES
    check(abs(model["cycles"] - lanes) <= 0.005 * lanes,
          f"self test: 32 rows packed, pipeline {model['cycles']} cycles, lanes {lanes:.0f}")


# OUTPUT
def runner_up(result):
    ranked = sorted(((result["parts"][k], k) for k in BINDING), reverse=True)
    return f"{ranked[1][1]}, {100 * (ranked[0][0] / ranked[1][0] - 1):.0f}%"


def percent(requirement, cycles):
    return 100 * requirement / cycles


def table_rows(results):
    names = list(results[0]["parts"])
    header = ["cycles a row (percent of requirement)"] + [r["shape"]["name"] for r in results]
    body = [["requirement"] + [f"{r['requirement']:.3f}" for r in results]]
    for name in names:
        cells = [name]
        for r in results:
            value = r["parts"][name]
            cells.append(f"{value:.3f} ({percent(r['requirement'], value):.0f})" if value else "0")
        body.append(cells)
    body.append(["pipeline model, steady state"]
                + [f"{r['per_row']:.3f} ({r['figure']})" for r in results])
    body.append(["pipeline model, percent unrounded"] + [f"{r['exact']:.1f}" for r in results])
    body.append(["points over the goal of 95"] + [f"{r['exact'] - 95:+.1f}" for r in results])
    body.append(["binding part alone"] + [binding(r) for r in results])
    body.append(["next part alone, its margin"] + [runner_up(r) for r in results])
    body.append(["fetch wait for ingest a batch"] + [f"{r['model']['fetch_wait']:.2f}" for r in results])
    body.append(["testbench-length sets, mean (min to max)"]
                + [f"{r['bench_mean']:.1f} ({r['bench_min']} to {r['bench_max']})" for r in results])
    fixed_names = list(results[0]["fixed"])
    fixed_header = ["per batch or packet"] + [r["shape"]["name"] for r in results]
    fixed_body = [[name] + [f"{r['fixed'][name]:.2f}" for r in results] for name in fixed_names]
    return (header, body), (fixed_header, fixed_body)


BINDING = ("ingest, halves always free", "fetch, busiest memory a batch", "staging halves, strict ping-pong",
           "lanes", "egress")


def binding(result):
    candidates = {k: v for k, v in result["parts"].items() if k in BINDING}
    return max(candidates, key=candidates.get)


def print_plain(tables):
    for header, body in tables:
        widths = [max(len(row[i]) for row in [header] + body) for i in range(len(header))]
        print("  ".join(cell.ljust(widths[i]) for i, cell in enumerate(header)))
        print("  ".join("-" * w for w in widths))
        for row in body:
            print("  ".join(cell.ljust(widths[i]) for i, cell in enumerate(row)))
        print()


def print_rst(tables):
    for header, body in tables:
        print(".. list-table::")
        print("   :header-rows: 1")
        print()
        for row in [header] + body:
            for i, cell in enumerate(row):
                print(f"   {'* -' if i == 0 else '  -'} {cell}")
        print()


# SENSITIVITY
VARIANTS = [
    ("as stated", {}),
    ("half free 1 cycle after the last read address", {"HANDOVER": 1}),
    ("half free 6 cycles after the last read address", {"HANDOVER": 6}),
    ("32 fetch groups ahead of the lanes", {"DISPATCH_GROUPS": 32}),
    ("ingest queue of 8 beats a memory", {"INGEST_QUEUE": 8}),
    ("largest batches only", {"rows": True}),
    ("end offsets of 16 bits, four a word, packed", {"OFFSETS_PER_WORD": 4, "PACKED_OFFSETS": True}),
    ("end offsets of 16 bits, four a word, a word for each column's first (release 1.0)",
     {"OFFSETS_PER_WORD": 4, "PACKED_OFFSETS": False}),
]


def sensitivity(shapes, batch_count):
    header = ["steady-state figure"] + [s["name"] for s in shapes]
    body = []
    saved = {name: globals()[name]
             for name in ("HANDOVER", "DISPATCH_GROUPS", "INGEST_QUEUE", "OFFSETS_PER_WORD", "PACKED_OFFSETS")}
    for label, change in VARIANTS:
        cells = [label]
        for s in shapes:
            globals().update({k: v for k, v in change.items() if k != "rows"})
            shape = dict(s, rows=(s["rows"][1], s["rows"][1])) if change.get("rows") else s
            batches = steady_batches(shape, 1000 + SHAPES.index(s), batch_count)
            run = run_pipeline(shape, batches)
            cells.append(str(figure(run["fields"], run["bytes"], run["cycles"])))
            globals().update(saved)
        body.append(cells)
    return header, body


def assumptions():
    return [
        f"LANES {LANES}, {EGRESS_BYTES}-byte egress beats, {PACKET_SIZE}-byte packets with an {PACKET_HEADER}-byte header",
        f"bank writes and reads {BANK_WORDS} words a cycle, rounded up for every beat; offsets and validity one word a cycle",
        f"{INGEST_QUEUE} beats may wait at each memory; the bus stops when the target queue is full",
        "a beat is written from the cycle after it is accepted; the descriptor writes nothing",
        "fetch reads a half from the cycle after its last write; string words are read 4 a cycle, owned NULL bytes included",
        f"read data usable {READ_LATENCY} cycles after the address; a half takes a new descriptor {HANDOVER} cycles after its last read address",
        "fetch reads one half at a time, halves in turn, evenly across the rows of a batch",
        f"{DISPATCH_GROUPS} groups of {LANES} fields may wait between fetch and the lanes",
        "lanes take slots as a fluid across rows; a packet leaves after its close, two packet buffers",
        f"a packet closes {CLOSE_LATENCY} cycle after its last slot; no early close on a wait between batches",
        "steady state: one result set of the given batch count; window from the first to the last egress beat",
        f"end offsets of {64 // OFFSETS_PER_WORD} bits, {OFFSETS_PER_WORD} a 64-bit word, "
        + ("packed across string columns" if PACKED_OFFSETS else "each string column's first on a new word"),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--batches", type=int, default=20000)
    parser.add_argument("--bench-sets", type=int, default=200)
    parser.add_argument("--rst", action="store_true")
    parser.add_argument("--shape", action="append")
    parser.add_argument("--sensitivity", action="store_true")
    layout = parser.add_mutually_exclusive_group()
    layout.add_argument("--packed-offsets", dest="packed", action="store_true", default=True,
                        help="end offsets of consecutive string columns share words of the offset memory (default)")
    layout.add_argument("--column-offsets", dest="packed", action="store_false",
                        help="each string column's end offsets start a word, as release 1.0 stores them")
    parser.add_argument("--offset-bits", type=int, choices=(12, 16), default=12,
                        help="bits an end offset is held in: 12 puts five in a word, 16 four as release 1.0")
    args = parser.parse_args()

    shapes = [s for s in SHAPES if not args.shape or s["name"] in args.shape]
    if not shapes:
        sys.exit("rate bounds: no shape selected")
    try:
        self_test()
        global PACKED_OFFSETS, OFFSETS_PER_WORD
        PACKED_OFFSETS = args.packed
        OFFSETS_PER_WORD = 64 // args.offset_bits
        results = [evaluate(s, SHAPES.index(s), args.batches, args.bench_sets) for s in shapes]
        checks = [evaluate(s, 10 + i, args.batches // 4, args.bench_sets) for i, s in enumerate(CHECKS)]
        for r in checks:
            name = r["shape"]["name"]
            measured = r["shape"]["measured"]
            check(r["figure"] >= measured and r["bench_mean"] >= measured,
                  f"{name}: the model allows {r['figure']} (testbench-length mean {r['bench_mean']:.1f}), "
                  f"under the measured {measured}")
    except ModelError as error:
        print(f"rate bounds: {error}", file=sys.stderr)
        return 1

    tables = list(table_rows(results))
    tables.append((["testbench case", "measured at seed 1", "model, steady state",
                    "model, testbench-length sets, mean (min to max)"],
                   [[r["shape"]["name"], str(r["shape"]["measured"]), str(r["figure"]),
                     f"{r['bench_mean']:.1f} ({r['bench_min']} to {r['bench_max']})"] for r in checks]))
    if args.sensitivity:
        try:
            tables.append(sensitivity(shapes, args.batches // 4))
        except ModelError as error:
            print(f"rate bounds: {error}", file=sys.stderr)
            return 1
    if args.rst:
        print_rst(tables)
    else:
        print_plain(tables)
    print("assumptions:")
    for line in assumptions():
        print(f"  {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
