#!/usr/bin/env python3
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[3]
UPDATE = PROJECT / "eco" / "kit_update.py"
PROBE = PROJECT / "tests" / "cases" / "kit_update" / "extraction.sh"
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


def run_update(work, name, arguments, expect_pass, text=""):
    log = work / f"{name}.log"
    try:
        result = subprocess.run([sys.executable, str(UPDATE), *arguments], cwd=PROJECT, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=300)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired:
        output, code = "time-out\n", None
    log.write_text(output)
    verdict = "PASS" if expect_pass else "FAIL"
    passed = (code == (0 if expect_pass else 1) and f"kit update: {verdict}" in output
              and (not text or re.search(text, output) is not None))
    print(f"{'PASS' if passed else 'FAIL'} {name}: exit {code}, expected {'a pass' if expect_pass else 'a failure'}")
    faults = [line.strip() for line in output.splitlines() if line.startswith("  ") and not expect_pass]
    for line in faults[:3] + [line for line in output.splitlines() if line.startswith("kit update:")]:
        print(f"    {line}")
    return passed


# The extractor itself must see the scaled capacitance on a short wire of each layer.
def run_probe(work, name, platform, expect_pass):
    try:
        result = subprocess.run([str(PROBE), str(platform), str(work / f"{name}_probe")], cwd=PROJECT,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired:
        output, code = "time-out\n", None
    verdict = "PASS" if expect_pass else "FAIL"
    passed = code == (0 if expect_pass else 1) and f"extraction probe: {verdict}" in output
    print(f"{'PASS' if passed else 'FAIL'} {name}_probe: exit {code}, expected {'a pass' if expect_pass else 'a failure'}")
    for line in output.splitlines():
        print(f"    {line.strip()}")
    return passed


def damaged_copy(good, work, name):
    copy = work / name
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(good, copy, symlinks=True)
    return copy


# DAMAGE
# The tables of one metal go back to the kit's values.
def unscaled_rules_metal(platform, metal):
    kit_lines = (KIT / "rcx_patterns.rules").read_text().splitlines(keepends=True)
    new_lines = (platform / "rcx_patterns.rules").read_text().splitlines(keepends=True)
    current = None
    for index, line in enumerate(kit_lines):
        tokens = line.split()
        if tokens[:1] == ["Metal"]:
            current = int(tokens[1])
        if current == metal:
            new_lines[index] = line
    (platform / "rcx_patterns.rules").write_text("".join(new_lines))


def unscaled_layer_rc(platform, layer):
    kit_line = next(line for line in (KIT / "setRC.tcl").read_text().splitlines()
                    if re.match(rf"set_layer_rc -layer {layer} ", line))
    text = (platform / "setRC.tcl").read_text()
    text = re.sub(rf"^set_layer_rc -layer {layer} .*$", kit_line, text, flags=re.M)
    (platform / "setRC.tcl").write_text(text)


def scaled_resistance(platform, metal):
    lines = (platform / "rcx_patterns.rules").read_text().splitlines(keepends=True)
    current = None
    for index, line in enumerate(lines):
        tokens = line.split()
        if tokens[:1] == ["Metal"]:
            current = (int(tokens[1]), tokens[2])
        elif current == (metal, "OVER") and len(tokens) == 4 and tokens[0][0].isdigit():
            lines[index] = f"{tokens[0]} {tokens[1]} {tokens[2]} {float(tokens[3]) * 1.1:g}\n"
    (platform / "rcx_patterns.rules").write_text("".join(lines))


def dropped_banned_cell(platform, cell):
    names = (platform / "banned_cells.txt").read_text().split()
    (platform / "banned_cells.txt").write_text("".join(name + "\n" for name in names if name != cell))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: bad_platforms.py WORK_DIR")
    work = Path(sys.argv[1]).resolve()
    work.mkdir(parents=True, exist_ok=True)
    good = work / "good"

    results = [run_update(work, "good", [str(good)], True), run_probe(work, "good", good, True)]

    cases = [
        ("rules_m4_unscaled", lambda platform: unscaled_rules_metal(platform, 4), r"Metal 4 .*expected"),
        ("rules_m7_unscaled", lambda platform: unscaled_rules_metal(platform, 7), r"Metal 7 .*expected"),
        ("rules_m2_resistance", lambda platform: scaled_resistance(platform, 2), r"distance or resistance"),
        ("layer_rc_m5_unscaled", lambda platform: unscaled_layer_rc(platform, "M5"), r"M5 capacitance"),
        ("banned_list_short", lambda platform: dropped_banned_cell(platform, "AO333x2_ASAP7_75t_R"),
         r"lacks AO333x2_ASAP7_75t_R"),
    ]
    for name, damage, text in cases:
        platform = damaged_copy(good, work, name)
        damage(platform)
        results.append(run_update(work, name, [str(platform), "--check"], False, text))
        if name == "rules_m4_unscaled":
            results.append(run_probe(work, name, platform, False))
        shutil.rmtree(platform)

    print(f"kit update cases: {sum(results)} of {len(results)} as expected")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
