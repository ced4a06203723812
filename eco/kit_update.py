#!/usr/bin/env python3
import argparse
import functools
import gzip
import math
import os
import re
import shutil
import sys
from collections import defaultdict
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[1]
SCALE = 1.10
SCALED_METALS = range(1, 8)  # M1 to M7
WRITTEN = ("setRC.tcl", "rcx_patterns.rules", "banned_cells.txt", "dont_use.txt")

BANNED = [
    ("xp33 drive", re.compile(r"^\w+xp33_ASAP7_75t_\w+$")),
    ("333 families", re.compile(r"^(AOI|OAI|AO|OA)333x\w*_ASAP7_75t_\w+$")),
]
CELL_NAME = re.compile(r"^(?P<family>[A-Z0-9]+?)(?P<drive>x\w+?)_ASAP7_75t_(?P<flavour>\w+)$")

LAYER_RC = re.compile(r"^(\s*set_layer_rc\s+-layer\s+M(\d+)\b.*-capacitance\s+)(\S+)(.*)$")
CAP_TABLES = {"OVER", "UNDER", "DIAGUNDER", "OVER UNDER"}  # columns: distance, coupling, fringe, resistance


class CheckFailed(Exception):
    pass


# KIT CELLS
def liberty_cells(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as reader:
        return {match.group(1) for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", reader.read(), re.M)}


def lef_cells(path):
    with open(path, errors="replace") as reader:
        return {match.group(1) for match in re.finditer(r"^MACRO\s+(\S+)", reader.read(), re.M)}


@functools.cache
def kit_cells(kit):
    cells = set()
    for path in sorted((kit / "lib").rglob("*.lib*")):
        cells |= liberty_cells(path)
    for path in sorted((kit / "lef").glob("*.lef")):
        cells |= lef_cells(path)
    return cells


def banned_cells(cells):
    return sorted(cell for cell in cells if any(pattern.match(cell) for _, pattern in BANNED))


def family_of(cell):
    match = CELL_NAME.match(cell)
    return (match.group("family"), match.group("drive"), match.group("flavour")) if match else (cell, "", "")


def print_banned(banned):
    print(f"banned cells: {len(banned)}")
    for label, pattern in BANNED:
        group = [cell for cell in banned if pattern.match(cell)]
        print(f"  {label}: {len(group)}")
        by_family = defaultdict(lambda: defaultdict(list))
        for cell in group:
            family, drive, flavour = family_of(cell)
            by_family[family][drive].append(flavour)
        for family in sorted(by_family):
            sizes = ", ".join(f"{drive} ({' '.join(flavours)})" for drive, flavours in sorted(by_family[family].items()))
            print(f"    {family:8} {sizes}")


# BASE DON'T-USE LIST
def base_dont_use(config):
    match = re.search(r"^set\s+dont_use_cells\s+\{([^}]*)\}", config.read_text(), re.M)
    if not match:
        raise CheckFailed(f"no dont_use_cells in {config}")
    return match.group(1).split()


# LAYER RC
def scale_layer_rc(text):
    lines = []
    for line in text.splitlines(keepends=True):
        match = LAYER_RC.match(line.rstrip("\n"))
        if match and int(match.group(2)) in SCALED_METALS:
            value = float(match.group(3)) * SCALE
            line = f"{match.group(1)}{value:.5E}{match.group(4)}\n"
        lines.append(line)
    return "".join(lines)


def layer_rc_caps(text):
    return {f"M{match.group(2)}": float(match.group(3))
            for match in map(LAYER_RC.match, text.splitlines()) if match}


# EXTRACTION RULES
def rule_rows(text):
    """Yield (line, metal, table, tokens) for every line, where table is the kind of the table the line is in."""
    metal, table = None, None
    for line in text.splitlines(keepends=True):
        tokens = line.split()
        if tokens[:1] == ["Metal"]:
            metal = int(tokens[1])
            table = " ".join(token for token in tokens[2:] if not token.isdigit())
        elif tokens[:1] == ["END"] and tokens[1:2] == ["DensityModel"]:
            metal, table = None, None
        yield line, metal, table, tokens


def is_cap_row(metal, table, tokens):
    return table in CAP_TABLES and len(tokens) == 4 and tokens[0][0].isdigit()


def scale_rules(text):
    lines = []
    for line, metal, table, tokens in rule_rows(text):
        if metal in SCALED_METALS and is_cap_row(metal, table, tokens):
            coupling, fringe = (float(token) * SCALE for token in tokens[1:3])
            line = f"{tokens[0]} {coupling:g} {fringe:g} {tokens[3]}\n"
        lines.append(line)
    return "".join(lines)


def rules_summary(text):
    """Per metal: total of all coupling and fringe entries, and the isolated wire over the substrate."""
    total = defaultdict(float)
    isolated = {}
    header = None
    for line, metal, table, tokens in rule_rows(text):
        if tokens[:1] == ["Metal"]:
            header = tokens
        if metal is not None and is_cap_row(metal, table, tokens):
            total[metal] += float(tokens[1]) + float(tokens[2])
            if header[2:] == ["OVER", "0"]:
                isolated[metal] = float(tokens[1]) + float(tokens[2])  # widest spacing is the last row
    return total, isolated


def print_caps(kit_rc, new_rc, kit_rules, new_rules):
    old_layer, new_layer = layer_rc_caps(kit_rc), layer_rc_caps(new_rc)
    old_total, old_isolated = rules_summary(kit_rules)
    new_total, new_isolated = rules_summary(new_rules)
    # The isolated wire is coupling plus fringe at the widest spacing over the substrate, in the rules' own unit.
    print("capacitance by layer: setRC.tcl, an isolated wire in the rules, and new over old of all rule entries")
    print(f"  {'layer':5} {'setRC old':>12} {'setRC new':>12} {'isolated old':>13} {'isolated new':>13} {'rules ratio':>12}")
    for metal in sorted(set(old_total) | {int(name[1:]) for name in old_layer}):
        name = f"M{metal}"
        ratio = new_total[metal] / old_total[metal] if old_total.get(metal) else float("nan")
        print(f"  {name:5} {fmt(old_layer.get(name)):>12} {fmt(new_layer.get(name)):>12} "
              f"{fmt(old_isolated.get(metal)):>13} {fmt(new_isolated.get(metal)):>13} {ratio:>12.6f}")


def fmt(value):
    return "-" if value is None else f"{value:.5g}"


# CHECKS
def close(new, expected):
    return math.isclose(new, expected, rel_tol=2e-5, abs_tol=1e-15)


def check_layer_rc(kit_text, new_text):
    faults = []
    kit_lines, new_lines = kit_text.splitlines(), new_text.splitlines()
    if len(kit_lines) != len(new_lines):
        return [f"setRC.tcl has {len(new_lines)} lines, the kit's {len(kit_lines)}"]
    scaled = set()
    for number, (old, new) in enumerate(zip(kit_lines, new_lines), 1):
        old_match, new_match = LAYER_RC.match(old), LAYER_RC.match(new)
        if old_match and int(old_match.group(2)) in SCALED_METALS:
            if not new_match or new_match.group(2) != old_match.group(2) \
                    or new_match.group(1) != old_match.group(1) or new_match.group(4) != old_match.group(4):
                faults.append(f"setRC.tcl line {number}: changed apart from its capacitance")
                continue
            old_value, new_value = float(old_match.group(3)), float(new_match.group(3))
            if not close(new_value, old_value * SCALE):
                faults.append(f"setRC.tcl line {number}: M{old_match.group(2)} capacitance {new_value:g}, "
                              f"expected {old_value * SCALE:g}")
            scaled.add(int(old_match.group(2)))
        elif old != new:
            faults.append(f"setRC.tcl line {number}: changed, and holds no capacitance of M1 to M7")
    for metal in SCALED_METALS:
        if metal not in scaled:
            faults.append(f"setRC.tcl: the kit sets no capacitance of M{metal}")
    return faults


def check_rules(kit_text, new_text):
    faults = []
    kit_rows, new_rows = list(rule_rows(kit_text)), list(rule_rows(new_text))
    if len(kit_rows) != len(new_rows):
        return [f"rcx_patterns.rules has {len(new_rows)} lines, the kit's {len(kit_rows)}"]
    scaled = defaultdict(int)
    for number, (old, new) in enumerate(zip(kit_rows, new_rows), 1):
        _, metal, table, old_tokens = old
        new_tokens = new[3]
        if metal in SCALED_METALS and is_cap_row(metal, table, old_tokens):
            if len(new_tokens) != 4 or not same_numbers(old_tokens[0::3], new_tokens[0::3]):
                faults.append(f"rules line {number}: distance or resistance changed")
                continue
            for column, label in ((1, "coupling"), (2, "fringe")):
                old_value, new_value = float(old_tokens[column]), float(new_tokens[column])
                if not close(new_value, old_value * SCALE):
                    faults.append(f"rules line {number} (Metal {metal} {table}): {label} {new_value:g}, "
                                  f"expected {old_value * SCALE:g}")
                elif old_value:
                    scaled[metal] += 1
        elif old_tokens != new_tokens:
            faults.append(f"rules line {number}: changed, and holds no capacitance of M1 to M7")
    for metal in SCALED_METALS:
        if not scaled[metal]:
            faults.append(f"rules: no capacitance of Metal {metal} was found")
    return faults


def same_numbers(old, new):
    try:
        return all(float(a) == float(b) for a, b in zip(old, new))
    except ValueError:
        return False


def check_output(kit, out, config):
    faults = []
    for name in WRITTEN:
        if not (out / name).is_file() or (out / name).is_symlink():
            faults.append(f"{out / name} is missing or not written")
    if faults:
        return faults

    faults += check_layer_rc((kit / "setRC.tcl").read_text(), (out / "setRC.tcl").read_text())
    faults += check_rules((kit / "rcx_patterns.rules").read_text(), (out / "rcx_patterns.rules").read_text())

    expected = banned_cells(kit_cells(kit))
    listed = (out / "banned_cells.txt").read_text().split()
    for cell in sorted(set(expected) - set(listed)):
        faults.append(f"banned_cells.txt lacks {cell}")
    for cell in sorted(set(listed) - set(expected)):
        faults.append(f"banned_cells.txt lists {cell}, which is not a banned kit cell")

    dont_use = (out / "dont_use.txt").read_text().split()
    if dont_use != base_dont_use(config) + expected:
        faults.append("dont_use.txt is not the base's don't-use patterns followed by the banned cells")

    for entry in sorted(kit.iterdir()):
        target = out / entry.name
        if entry.name in WRITTEN:
            continue
        if not target.is_symlink() or target.resolve() != entry.resolve():
            faults.append(f"{target} does not link to the kit's {entry.name}")
    return faults


# WRITING
def write_platform(kit, out, config):
    if out.resolve() == kit.resolve() or kit.resolve() in out.resolve().parents:
        raise CheckFailed(f"{out} lies inside the kit")
    staging = out.with_name(out.name + ".new")
    if staging.exists():
        shutil.rmtree(staging)
    staging.mkdir(parents=True)

    for entry in sorted(kit.iterdir()):
        if entry.name not in WRITTEN:
            os.symlink(entry.resolve(), staging / entry.name)

    kit_rc = (kit / "setRC.tcl").read_text()
    kit_rules = (kit / "rcx_patterns.rules").read_text()
    new_rc, new_rules = scale_layer_rc(kit_rc), scale_rules(kit_rules)
    (staging / "setRC.tcl").write_text(new_rc)
    (staging / "rcx_patterns.rules").write_text(new_rules)

    banned = banned_cells(kit_cells(kit))
    (staging / "banned_cells.txt").write_text("".join(cell + "\n" for cell in banned))
    (staging / "dont_use.txt").write_text("\n".join(base_dont_use(config) + banned) + "\n")

    # Swap in the new folder only once it is whole, so that a failed run leaves no half-written platform.
    if out.exists():
        shutil.rmtree(out)
    staging.rename(out)

    print_banned(banned)
    print_caps(kit_rc, new_rc, kit_rules, new_rules)


def main():
    parser = argparse.ArgumentParser(description="Write the updated ASAP7 platform of the kit update and check it.")
    parser.add_argument("out", type=Path, help="platform folder to write, or to check with --check")
    parser.add_argument("--kit", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--config", type=Path, default=PROJECT / "flow" / "config.tcl")
    parser.add_argument("--check", action="store_true", help="only check a platform folder written before")
    args = parser.parse_args()

    try:
        if not args.check:
            write_platform(args.kit, args.out, args.config)
        faults = check_output(args.kit, args.out, args.config)
    except (OSError, ValueError, CheckFailed) as error:
        print(f"kit update: FAIL: {error}")
        return 1
    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  and {len(faults) - 20} more")
    if faults:
        print(f"kit update: FAIL: {len(faults)} faults in {args.out}")
        return 1
    print(f"kit update: PASS: {args.out} scales M1 to M7 capacitance by {SCALE:.2f} and bans the listed cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
