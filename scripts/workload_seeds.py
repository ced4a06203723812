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

TESTS = ["workload", "string_rows", "short_strings", "medium_strings", "long_strings"]
FIGURES = ["throughput_pct", "string_rows_pct", "short_strings_pct", "medium_strings_pct", "long_strings_pct"]
GOAL_FILES = ["signoff/row_encoder.limits.toml", "signoff/row_encoder.common.toml"]
FIGURE_LINE = re.compile(r"^FIGURE (\w+) (-?\d+)\s*$", re.MULTILINE)


# A bench figure X is held to the sign-off goal bench_X.
def goals_from_configuration(paths):
    found = {}
    for path in paths:
        with open(path, "rb") as source:
            configuration = tomllib.load(source)
        for goal in configuration.get("goal", []):
            if "figure" in goal and "min" in goal:
                found.setdefault(goal["figure"], []).append((goal["min"], path))
    goals = {}
    faults = []
    for figure in FIGURES:
        entries = found.get(f"bench_{figure}", [])
        if not entries:
            faults.append(f"no lower bound on bench_{figure} in {', '.join(paths)}")
        elif len({minimum for minimum, _ in entries}) > 1:
            faults.append(f"bench_{figure} has differing lower bounds: {entries}")
        else:
            goals[figure] = entries[0][0]
    return goals, faults


def bench_sources(design, models):
    with open(design) as source:
        spec = json.load(source)
    bench = spec["bench"]
    # The cell models set a 10 ps precision, which would carry into the files after them, so they go last.
    return bench["top"], spec["files"] + bench["files"] + models


def run_seed(command, top, sources, seed, out, timeout):
    log = os.path.join(out, f"seed_{seed}.log")
    # The workload's own pass mark is off, so that a low figure is told apart from a functional fault.
    words = command + [top] + sources + [f"+test={','.join(TESTS)}", f"+seed={seed}", "+throughput_goal=0"]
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


# A run counts only with exit 0, BENCH PASS as its verdict and exactly one line for each figure.
def judge(seed, log, status):
    text = open(log, errors="replace").read()
    lines = FIGURE_LINE.findall(text)
    unparsed = [line for line in text.splitlines() if line.startswith("FIGURE") and not FIGURE_LINE.match(line)]
    figures = {name: int(value) for name, value in lines if name in FIGURES}
    counts = {name: sum(1 for seen, _ in lines if seen == name) for name in FIGURES}
    if status == 124:
        return seed, figures, "timed out in the simulator's wrapper"
    if status != 0:
        return seed, figures, f"exit {status}"
    if "BENCH FAIL" in text or not re.search(r"^BENCH PASS\s*$", text, re.MULTILINE):
        return seed, figures, "no BENCH PASS"
    if unparsed:
        return seed, figures, f"unparsed line '{unparsed[0]}'"
    missing = [name for name in FIGURES if counts[name] == 0]
    repeated = [name for name in FIGURES if counts[name] > 1]
    if missing:
        return seed, figures, f"no {' or '.join(missing)} line"
    if repeated:
        return seed, figures, f"{' and '.join(repeated)} printed more than once"
    return seed, figures, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--goals", action="append", metavar="TOML")
    parser.add_argument("--seeds", type=int, default=8)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--out", required=True)
    parser.add_argument("models", nargs="*")
    args = parser.parse_args()

    command = shlex.split(os.environ.get("BENCH_RUN", ""))
    if not command:
        sys.exit("workload seeds: BENCH_RUN is not set")
    goals, faults = goals_from_configuration(args.goals or GOAL_FILES)
    if faults:
        for fault in faults:
            print(f"workload seeds: {fault}")
        print("workload seeds: FAIL, goals missing from the sign-off configuration")
        sys.exit(1)
    top, sources = bench_sources(args.design, args.models)
    os.makedirs(args.out, exist_ok=True)

    # One thread a simulation.
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(args.jobs, 6)) as pool:
        jobs = [pool.submit(run_seed, command, top, sources, seed, args.out, args.timeout)
                for seed in range(1, args.seeds + 1)]
        results = sorted((job.result() for job in jobs), key=lambda result: result[0])

    # SEED TABLE
    failed = 0
    rows = ["seed," + ",".join(FIGURES) + ",verdict"]
    for seed, figures, fault in results:
        under = [f"{name} under {goals[name]}" for name in FIGURES
                 if name in figures and figures[name] < goals[name]]
        if fault:
            verdict = f"FAIL ({fault}, {os.path.join(args.out, f'seed_{seed}.log')})"
        elif under:
            verdict = f"FAIL ({', '.join(under)})"
        else:
            verdict = "PASS"
        failed += verdict != "PASS"
        cells = [str(figures[name]) if name in figures else "" for name in FIGURES]
        rows.append(f"{seed},{','.join(cells)},\"{verdict}\"")
        shown = ", ".join(f"{name} {figures.get(name, '-')}" for name in FIGURES)
        print(f"seed {seed}: {shown}: {verdict}")
    table = os.path.join(args.out, "seeds.csv")
    with open(table, "w") as stream:
        stream.write("\n".join(rows) + "\n")

    for name in FIGURES:
        measured = [figures[name] for _, figures, fault in results if not fault and name in figures]
        if measured:
            print(f"workload seeds: {name} {min(measured)} to {max(measured)} over {len(measured)} of"
                  f" {len(results)} seeds, goal {goals[name]}")
    print(f"workload seeds: table in {table}")
    if failed:
        print(f"workload seeds: FAIL, {failed} of {len(results)} seeds")
        sys.exit(1)
    print("workload seeds: PASS")


if __name__ == "__main__":
    main()
