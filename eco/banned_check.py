#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


class Unreadable(Exception):
    pass


# NETLIST
def netlist_cells(path):
    cells = Counter()
    modules = 0
    with open(path) as reader:
        for line in reader:
            if line.startswith("module "):
                modules += 1
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells[match.group(1)] += 1
    if modules != 1:
        raise Unreadable(f"{path}: {modules} modules, expected one flat module")
    return cells


# DEF COMPONENTS
def def_cells(path):
    cells = Counter()
    declared = None
    with open(path) as reader:
        for line in reader:
            if declared is None:
                match = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = COMPONENT.match(line)
            if match:
                cells[match.group(2)] += 1
            elif line.strip() and not line.lstrip().startswith("+"):
                raise Unreadable(f"{path}: unread line in COMPONENTS: {line.strip()[:80]}")
        else:
            raise Unreadable(f"{path}: no complete COMPONENTS section")
    if sum(cells.values()) != declared:
        raise Unreadable(f"{path}: {sum(cells.values())} components read, {declared} declared")
    return cells


def report(label, cells, banned):
    found = {cell: count for cell, count in sorted(cells.items()) if cell in banned}
    print(f"{label}: {sum(cells.values())} instances, {sum(found.values())} of banned cells")
    for cell, count in found.items():
        print(f"    {cell:32} {count}")
    return sum(found.values())


def main():
    parser = argparse.ArgumentParser(description="Count instances of banned cells in a netlist and a DEF.")
    parser.add_argument("--banned", type=Path, required=True, help="banned_cells.txt of the kit update")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--def", dest="layout", type=Path, required=True)
    args = parser.parse_args()

    try:
        banned = set(args.banned.read_text().split())
        if not banned:
            raise Unreadable(f"{args.banned} is empty")
        total = report(f"netlist {args.netlist}", netlist_cells(args.netlist), banned)
        total += report(f"DEF {args.layout}", def_cells(args.layout), banned)
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        print(f"banned check: FAIL: {error}")
        return 1
    if total:
        print(f"banned check: FAIL: {total} banned instances")
        return 1
    print("banned check: PASS: no banned instance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
