#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[3]
CHECK = PROJECT / "eco" / "banned_check.py"

# Legal masters and the banned ones with the same pins, and how many instances of each to swap.
SWAPS = {
    "AOI22x1_ASAP7_75t_L": ("AOI22xp33_ASAP7_75t_L", 3),
    "NAND2x1_ASAP7_75t_R": ("NAND2xp33_ASAP7_75t_R", 2),
    "INVx1_ASAP7_75t_SL": ("INVxp33_ASAP7_75t_SL", 1),
}
NETLIST_INSTANCE = re.compile(r"^(\s*)(\S+)(\s+)(\\\S+|\S+)(\s*\()")
DEF_COMPONENT = re.compile(r"^(\s*-\s+)(\S+)(\s+)(\S+)")


def swap_netlist(source, target):
    chosen = {}
    remaining = {master: count for master, (_, count) in SWAPS.items()}
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            match = NETLIST_INSTANCE.match(line)
            if match and remaining.get(match.group(2)):
                master = match.group(2)
                remaining[master] -= 1
                chosen[match.group(4)] = SWAPS[master][0]
                line = match.expand(r"\1") + SWAPS[master][0] + line[match.end(2):]
            writer.write(line)
    if any(remaining.values()):
        sys.exit(f"too few instances to swap in {source}: {remaining}")
    return chosen


def swap_def(source, target, chosen):
    swapped = 0
    in_components = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = DEF_COMPONENT.match(line)
                if match and match.group(2) in chosen:
                    line = match.group(1) + match.group(2) + match.group(3) + chosen[match.group(2)] + line[match.end(4):]
                    swapped += 1
            writer.write(line)
    if swapped != len(chosen):
        sys.exit(f"swapped {swapped} components in {target}, expected {len(chosen)}")


def run_check(name, banned, netlist, layout, expected):
    command = [sys.executable, str(CHECK), "--banned", str(banned), "--netlist", str(netlist), "--def", str(layout)]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired:
        output, code = "time-out", None
    if expected:
        passed = code == 1 and f"banned check: FAIL: {expected} banned instances" in output
    else:
        passed = code == 0 and "banned check: PASS" in output
    print(f"{'PASS' if passed else 'FAIL'} {name}: exit {code}, expected {expected} banned instances")
    for line in output.splitlines():
        print(f"    {line}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Run the banned-cell check on the base and on a copy with banned masters.")
    parser.add_argument("--banned", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--def", dest="layout", type=Path, required=True)
    parser.add_argument("work", type=Path)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    results = [run_check("base", args.banned, args.netlist, args.layout, 0)]

    # The copies stay in the work folder, so that the ECO's own replacement can be run on them.
    netlist, layout = args.work / "swapped.v", args.work / "swapped.def"
    chosen = swap_netlist(args.netlist, netlist)
    swap_def(args.layout, layout, chosen)
    results.append(run_check("swapped_masters", args.banned, netlist, layout, 2 * len(chosen)))

    print(f"banned check cases: {sum(results)} of {len(results)} as expected")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
