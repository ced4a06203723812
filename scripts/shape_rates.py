#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import tomllib

BENCH_TOP = "tb_string_cases"
SHAPES = ["mixed_64", "one_64", "one_4096", "eight_256", "four_1024", "nine_64"]
FIGURE_LINE = re.compile(r"^FIGURE (\w+) (-?\d+)\s*$", re.MULTILINE)


# The project's bench is the sign-off's extra bench of that top.
def bench_sources(design, configuration, models):
    with open(design) as source:
        spec = json.load(source)
    with open(configuration, "rb") as source:
        benches = [bench for bench in tomllib.load(source).get("extra_bench", []) if bench.get("top") == BENCH_TOP]
    if len(benches) != 1:
        sys.exit(f"shape rates: {len(benches)} extra benches of top {BENCH_TOP} in {configuration}")
    # The cell models set a 10 ps precision, which would carry into the files after them, so they go last.
    return spec["files"] + benches[0]["files"] + models


def run_seed(command, sources, seed, out, timeout, watchdog_us):
    log = os.path.join(out, f"seed_{seed}.log")
    words = command + [BENCH_TOP] + sources + ["+test=string_shapes", f"+seed={seed}", f"+watchdog_us={watchdog_us}"]
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen(words, stdout=stream, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            return seed, {}, f"the simulator did not start: {error.strerror}"
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # The whole group goes, because a wrapper's child outlives the wrapper.
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return seed, {}, f"timed out after {timeout} s"
    return judge(seed, log, status)


# A run counts only with exit 0, BENCH PASS as its verdict and exactly one figure for each shape.
def judge(seed, log, status):
    text = open(log, errors="replace").read()
    lines = [(name.removeprefix("shape_"), int(value)) for name, value in FIGURE_LINE.findall(text)]
    unparsed = [line for line in text.splitlines() if line.startswith("FIGURE") and not FIGURE_LINE.match(line)]
    figures = {name: value for name, value in lines if name in SHAPES}
    counts = {name: sum(1 for seen, _ in lines if seen == name) for name in SHAPES}
    if status == 124:
        return seed, figures, "timed out in the simulator's wrapper"
    if status != 0:
        return seed, figures, f"exit {status}"
    if "BENCH FAIL" in text or not re.search(r"^BENCH PASS\s*$", text, re.MULTILINE):
        return seed, figures, "no BENCH PASS"
    if unparsed:
        return seed, figures, f"unparsed line '{unparsed[0]}'"
    missing = [name for name in SHAPES if counts[name] == 0]
    repeated = [name for name in SHAPES if counts[name] > 1]
    if missing:
        return seed, figures, f"no figure for {' or '.join(missing)}"
    if repeated:
        return seed, figures, f"{' and '.join(repeated)} printed more than once"
    return seed, figures, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--configuration", default="signoff/row_encoder.toml")
    parser.add_argument("--seeds", type=int, default=8)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--watchdog-us", type=int, default=1000)
    parser.add_argument("--out", required=True)
    parser.add_argument("models", nargs="*")
    args = parser.parse_args()

    command = shlex.split(os.environ.get("BENCH_RUN", ""))
    if not command:
        sys.exit("shape rates: BENCH_RUN is not set")
    sources = bench_sources(args.design, args.configuration, args.models)
    os.makedirs(args.out, exist_ok=True)

    # One thread a simulation.
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        jobs = [pool.submit(run_seed, command, sources, seed, args.out, args.timeout, args.watchdog_us)
                for seed in range(1, args.seeds + 1)]
        results = sorted((job.result() for job in jobs), key=lambda result: result[0])

    # SEED TABLE
    failed = 0
    rows = ["seed," + ",".join(SHAPES) + ",verdict"]
    for seed, figures, fault in results:
        verdict = f"FAIL ({fault}, {os.path.join(args.out, f'seed_{seed}.log')})" if fault else "measured"
        failed += bool(fault)
        cells = [str(figures[name]) if name in figures else "" for name in SHAPES]
        rows.append(f"{seed},{','.join(cells)},\"{verdict}\"")
        shown = ", ".join(f"{name} {figures.get(name, '-')}" for name in SHAPES)
        print(f"seed {seed}: {shown}: {verdict}")
    table = os.path.join(args.out, "rates.csv")
    with open(table, "w") as stream:
        stream.write("\n".join(rows) + "\n")

    for name in SHAPES:
        measured = [figures[name] for _, figures, fault in results if not fault and name in figures]
        if measured:
            print(f"shape rates: {name} {min(measured)} to {max(measured)} over {len(measured)} of"
                  f" {len(results)} seeds")
    print(f"shape rates: table in {table}")
    if failed:
        print(f"shape rates: FAIL, {failed} of {len(results)} seeds")
        sys.exit(1)
    print("shape rates: every seed measured")


if __name__ == "__main__":
    main()
