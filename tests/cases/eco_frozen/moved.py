#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[3]
CHECK = PROJECT / "eco" / "frozen_check.py"
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def rewrite(source, target, edit):
    section, done = None, False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("END "):
                section = None
            elif re.match(r"[A-Z]+ \d+ ;", line):
                section = line.split()[0]
            if not done:
                changed = edit(section, line)
                done = changed is not None
                line = line if changed is None else changed
            writer.write(line)
    if not done:
        sys.exit(f"no line to edit in {source}")


def shifted(line, dx, dy=0):
    return POINT.sub(lambda point: f"( {int(point.group(1)) + dx} {int(point.group(2)) + dy} )", line)


# DAMAGE
# Each edit changes the first line it matches and returns None for every other line.
def strap_moved(section, line):
    if section == "SPECIALNETS" and re.match(r"\s*NEW M5 \d+ \+ SHAPE STRIPE \( \S+ \S+ \) \( ", line):
        return shifted(line, 54)
    return None


def macro_moved(section, line):
    if section == "COMPONENTS" and re.search(r" fake(ram|regfile)\w* \+ (FIXED|PLACED) ", line):
        return shifted(line, 0, 1080)
    return None


def macro_flipped(section, line):
    if section == "COMPONENTS" and re.search(r" fake(ram|regfile)\w* \+ (FIXED|PLACED) .* FN ;", line):
        return line.replace(" FN ;", " N ;")
    return None


def pin_moved():
    state = {"signal": False}

    def edit(section, line):
        if section == "PINS" and line.lstrip().startswith("- "):
            state["signal"] = "USE SIGNAL" in line
        elif section == "PINS" and state["signal"] and re.match(r"\s*\+ (PLACED|FIXED) \(", line):
            return shifted(line, 384)
        return None

    return edit


def rail_dropped(section, line):
    if section == "SPECIALNETS" and re.match(r"\s*NEW M1 \d+ \+ SHAPE FOLLOWPIN ", line):
        return ""
    return None


def cell_moved(section, line):
    if section == "COMPONENTS" and re.search(r"_ASAP7_75t_\w+ \+ PLACED ", line) and not re.search(r" (FILLER|DECAP)", line):
        return shifted(line, 54)
    return None


def run_check(name, base, layout, expect_pass, text=""):
    command = [sys.executable, str(CHECK), "--base", str(base), "--eco", str(layout)]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired:
        output, code = "time-out", None
    passed = (code == 0 and "frozen check: PASS" in output) if expect_pass else \
        (code == 1 and "frozen check: FAIL" in output and re.search(text, output, re.M) is not None)
    print(f"{'PASS' if passed else 'FAIL'} {name}: exit {code}, expected {'a pass' if expect_pass else 'a failure'}")
    for line in output.splitlines()[1:]:
        print(f"    {line.strip()}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Run the frozen check on the base DEF and on copies with moved shapes.")
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="DEF of the frozen base")
    parser.add_argument("work", type=Path)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    results = [run_check("base", args.layout, args.layout, True)]
    cases = [
        ("strap_moved", strap_moved, False, r"supply net VDD: missing in the ECO: NEW M5"),
        ("rail_dropped", rail_dropped, False, r"FOLLOWPIN"),
        ("macro_moved", macro_moved, False, r"macro .*fake"),
        ("macro_flipped", macro_flipped, False, r"macro .* FN, ECO .* N$"),
        ("pin_moved", pin_moved(), False, r"pin ahb_\S+: base"),
        ("cell_moved", cell_moved, True, ""),  # standard cells may move in the ECO
    ]
    for name, edit, expect_pass, text in cases:
        copy = args.work / f"{name}.def"
        rewrite(args.layout, copy, edit)
        results.append(run_check(name, args.layout, copy, expect_pass, text))
        copy.unlink()

    print(f"frozen check cases: {sum(results)} of {len(results)} as expected")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
