#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib

FIGURE = "throughput_pct"
GOAL_FIGURE = "bench_throughput_pct"
FIGURE_LINE = re.compile(rf"^FIGURE {FIGURE} (\d+)\s*$", re.MULTILINE)


def goal_from_limits(path):
    with open(path, "rb") as source:
        limits = tomllib.load(source)
    for goal in limits.get("goal", []):
        if goal.get("figure") == GOAL_FIGURE and "min" in goal:
            return goal["min"]
    sys.exit(f"workload seeds: {path} has no lower bound on {GOAL_FIGURE}")


def bench_sources(design, models):
    with open(design) as source:
        spec = json.load(source)
    bench = spec["bench"]
    # The cell models set a 10 ps precision, which would carry into the files after them, so they go last.
    return bench["top"], spec["files"] + bench["files"] + models


def run_seed(command, top, sources, seed, out):
    log = os.path.join(out, f"seed_{seed}.log")
    # The bench's own pass mark is off, so that a low figure is told apart from a functional fault.
    words = command + [top] + sources + ["+test=workload", f"+seed={seed}", "+throughput_goal=0"]
    with open(log, "w") as stream:
        try:
            status = subprocess.run(words, stdout=stream, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            return seed, None, f"the simulator did not start: {error.strerror}"
    return judge(seed, log, status)


# A run counts only with exit 0, BENCH PASS as its verdict and exactly one figure line.
def judge(seed, log, status):
    text = open(log, errors="replace").read()
    figures = FIGURE_LINE.findall(text)
    if status != 0:
        return seed, None, f"exit {status}"
    if "BENCH FAIL" in text or not re.search(r"^BENCH PASS\s*$", text, re.MULTILINE):
        return seed, None, "no BENCH PASS"
    if len(figures) != 1:
        return seed, None, f"{len(figures)} {FIGURE} lines"
    return seed, int(figures[0]), ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--limits", default="signoff/row_encoder.limits.toml")
    parser.add_argument("--seeds", type=int, default=8)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--out", required=True)
    parser.add_argument("models", nargs="*")
    args = parser.parse_args()

    command = shlex.split(os.environ.get("BENCH_RUN", ""))
    if not command:
        sys.exit("workload seeds: BENCH_RUN is not set")
    goal = goal_from_limits(args.limits)
    top, sources = bench_sources(args.design, args.models)
    os.makedirs(args.out, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=min(args.jobs, 6)) as pool:
        jobs = [pool.submit(run_seed, command, top, sources, seed, args.out) for seed in range(1, args.seeds + 1)]
        results = sorted(job.result() for job in jobs)

    # SEED TABLE
    failed = 0
    rows = ["seed,throughput_pct,verdict"]
    for seed, figure, fault in results:
        if fault:
            verdict = f"FAIL ({fault}, {os.path.join(args.out, f'seed_{seed}.log')})"
        elif figure < goal:
            verdict = f"FAIL (under {goal})"
        else:
            verdict = "PASS"
        failed += verdict != "PASS"
        rows.append(f"{seed},{'' if figure is None else figure},{verdict}")
        print(f"workload seed {seed}: {FIGURE} {'-' if figure is None else figure}, {verdict}")
    with open(os.path.join(args.out, "seeds.csv"), "w") as table:
        table.write("\n".join(rows) + "\n")

    measured = [figure for _, figure, fault in results if not fault]
    if measured:
        print(f"workload seeds: {len(measured)} of {len(results)} measured, {FIGURE} {min(measured)} to {max(measured)},"
              f" goal {goal}; table in {os.path.join(args.out, 'seeds.csv')}")
    if failed:
        print(f"workload seeds: FAIL, {failed} of {len(results)} seeds")
        sys.exit(1)
    print("workload seeds: PASS")


if __name__ == "__main__":
    main()
