#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS")
STATEMENT = re.compile(r"\s+(?=NEW\s|\+\s*(?:ROUTED|FIXED|COVER|SHIELD|RECT|POLYGON|VIA)\s)")
SHOWN = 5


class Unreadable(Exception):
    pass


def macro_masters(lef_dir):
    masters = set()
    for path in sorted(Path(lef_dir).glob("*.lef")):
        name = None
        with open(path, errors="replace") as reader:
            for line in reader:
                tokens = line.split()
                if tokens[:1] == ["MACRO"]:
                    name = tokens[1]
                elif tokens[:2] == ["CLASS", "BLOCK"] and name:
                    masters.add(name)
                elif tokens[:1] == ["END"] and tokens[1:2] == [name]:
                    name = None
    if not masters:
        raise Unreadable(f"no block macro in the LEF files of {lef_dir}")
    return masters


# DEF READING
# Each section item runs from its '-' line to the ';' that ends it. Reading stops at the signal nets, which
# hold no frozen shape and make up most of the file.
def def_items(path):
    section, item = None, []
    with open(path) as reader:
        for line in reader:
            if section is None:
                tokens = line.split()
                if tokens[:1] == ["DIEAREA"]:
                    yield "DIEAREA", " ".join(tokens)
                elif tokens[:1] and tokens[0] in SECTIONS and len(tokens) >= 2:
                    section = tokens[0]
                elif tokens[:1] == ["NETS"]:
                    return
                continue
            if line.startswith("END " + section):
                if item:
                    raise Unreadable(f"{path}: item in {section} not ended by ';'")
                yield section + " END", None
                section = None
                continue
            stripped = line.strip()
            if not stripped:
                continue
            if not item and not stripped.startswith("-"):
                raise Unreadable(f"{path}: unread line in {section}: {stripped[:80]}")
            item.append(stripped)
            if stripped.endswith(";"):
                yield section, " ".join(item)
                item = []
    raise Unreadable(f"{path}: ended before the signal nets")


def frozen_view(path, macros):
    view = {"DIEAREA": None, "VIAS": {}, "macros": {}, "PINS": {}, "supply": {}}
    ended = set()
    for section, text in def_items(path):
        if text is None:
            ended.add(section.split()[0])
        elif section == "DIEAREA":
            view["DIEAREA"] = text
        elif section == "COMPONENTS":
            tokens = text.split()
            if tokens[2] in macros:
                placement = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
                view["macros"][tokens[1]] = (tokens[2],) + (placement.groups() if placement else ("unplaced",))
        elif section == "SPECIALNETS":
            name = text.split()[1]
            if re.search(r"\+\s*USE\s+(POWER|GROUND)\b", text):
                view["supply"][name] = Counter(" ".join(part.split()) for part in STATEMENT.split(text.rstrip(" ;")))
        else:
            view[section][text.split()[1]] = text
    missing = [section for section in SECTIONS if section not in ended]
    if view["DIEAREA"] is None or missing:
        raise Unreadable(f"{path}: no {' or '.join(missing or ['DIEAREA'])} section")
    if not view["supply"]:
        raise Unreadable(f"{path}: no supply net in SPECIALNETS")
    if not view["macros"]:
        raise Unreadable(f"{path}: no macro in COMPONENTS")
    return view


# COMPARISON
def compare_named(label, base, eco, faults):
    for name in sorted(set(base) | set(eco)):
        if name not in eco:
            faults.append(f"{label} {name}: missing in the ECO")
        elif name not in base:
            faults.append(f"{label} {name}: not in the base")
        elif base[name] != eco[name]:
            old, new = first_difference(base[name], eco[name])
            faults.append(f"{label} {name}: base {old}, ECO {new}")


def first_difference(old, new):
    if isinstance(old, tuple):
        return " ".join(old), " ".join(new)
    old_parts, new_parts = old.split(" + "), new.split(" + ")
    for old_part, new_part in zip(old_parts, new_parts):
        if old_part != new_part:
            return old_part, new_part
    return f"{len(old_parts)} statements", f"{len(new_parts)} statements"


def compare(base, eco):
    faults = []
    if base["DIEAREA"] != eco["DIEAREA"]:
        faults.append(f"die area: base {base['DIEAREA']}, ECO {eco['DIEAREA']}")
    compare_named("macro", base["macros"], eco["macros"], faults)
    compare_named("pin", base["PINS"], eco["PINS"], faults)

    used_vias = set()
    for net in sorted(set(base["supply"]) | set(eco["supply"])):
        if net not in base["supply"] or net not in eco["supply"]:
            faults.append(f"supply net {net}: only in the {'ECO' if net in eco['supply'] else 'base'}")
            continue
        lost = base["supply"][net] - eco["supply"][net]
        added = eco["supply"][net] - base["supply"][net]
        for label, shapes in (("missing in the ECO", lost), ("added in the ECO", added)):
            listed = sorted(shapes.elements())
            for shape in listed[:SHOWN]:
                faults.append(f"supply net {net}: {label}: {shape}")
            if len(listed) > SHOWN:
                faults.append(f"supply net {net}: and {len(listed) - SHOWN} more {label}")
        for shape in base["supply"][net]:
            used_vias.update(token for token in shape.split() if token in base["VIAS"])
    compare_named("via", {name: base["VIAS"][name] for name in used_vias},
                  {name: eco["VIAS"].get(name, "undefined") for name in used_vias}, faults)
    return faults


def main():
    parser = argparse.ArgumentParser(description="Compare the supply wires, macros and pins of an ECO DEF with its base.")
    parser.add_argument("--base", type=Path, required=True, help="DEF of the frozen base")
    parser.add_argument("--eco", type=Path, required=True, help="DEF after the ECO")
    parser.add_argument("--lef-dir", type=Path,
                        default=Path(os.environ.get("PLATFORM_DIR") or
                                     Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7") / "lef")
    args = parser.parse_args()

    try:
        macros = macro_masters(args.lef_dir)
        base, eco = frozen_view(args.base, macros), frozen_view(args.eco, macros)
    except (OSError, UnicodeDecodeError, IndexError, Unreadable) as error:
        print(f"frozen check: FAIL: {error}")
        return 1

    shapes = {net: sum(counter.values()) for net, counter in base["supply"].items()}
    print(f"base {args.base}: {len(base['macros'])} macros, {len(base['PINS'])} pins, "
          + ", ".join(f"{net} {count} shapes" for net, count in sorted(shapes.items())))
    faults = compare(base, eco)
    for fault in faults:
        print(f"    {fault}")
    if faults:
        print(f"frozen check: FAIL: {len(faults)} differences in {args.eco}")
        return 1
    print(f"frozen check: PASS: {args.eco} has the base's die, macros, pins and supply wires")
    return 0


if __name__ == "__main__":
    sys.exit(main())
