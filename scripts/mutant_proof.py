#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import tomllib


def mutated_copy(source, function, call, old, new, lane):
    lines = source.split("\n")
    opening = re.compile(rf"\bfunction\s+automatic\b.*\b{function}\(")
    starts = [i for i, line in enumerate(lines) if opening.search(line)]
    if len(starts) != 1:
        sys.exit(f"mutant proof: {len(starts)} definitions of {function}")
    start = starts[0]
    end = next((i for i in range(start, len(lines)) if "endfunction" in lines[i]), None)
    if end is None:
        sys.exit(f"mutant proof: no end of {function}")
    copy = [line.replace(f"{function}(", f"{function}_mutant(") for line in lines[start:end + 1]]
    hits = [i for i, line in enumerate(copy) if old in line]
    if len(hits) != 1 or copy[hits[0]].count(old) != 1:
        sys.exit(f"mutant proof: the text to change is found {len(hits)} times in {function}")
    copy[hits[0]] = copy[hits[0]].replace(old, new)
    result = lines[:end + 1] + [""] + copy + lines[end + 1:]
    calls = [i for i, line in enumerate(result) if call in line]
    if len(calls) != 1:
        sys.exit(f"mutant proof: the call '{call}' is found {len(calls)} times")
    line = result[calls[0]]
    match = re.search(rf"{function}\(([^;]*)\);", line)
    if not match:
        sys.exit(f"mutant proof: no call of {function} in '{line.strip()}'")
    arguments = match.group(1)
    if lane is None:
        replacement = f"{function}_mutant({arguments});"
    else:
        replacement = f"(i == {lane}) ? {function}_mutant({arguments}) : {function}({arguments});"
    result[calls[0]] = line[:match.start()] + replacement + line[match.end():]
    return "\n".join(result)


# The clock-gate cell of the kit, as a box of its pins only.
GATE_CELL = "ICGx1_ASAP7_75t_L"
GATE_BOX = f"(* blackbox *)\nmodule {GATE_CELL}(output GCLK, input CLK, input ENA, input SE);\nendmodule\n"


def ungate(source, target, top):
    # A gated flop becomes an enable flop on the gate's clock. The gate's latch passes ENA | SE as it is
    # just before the rising edge, which is what the enable flop samples there.
    with open(source) as handle:
        design = json.load(handle)
    module = design["modules"][top]
    cells = module["cells"]
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] == GATE_CELL:
            pins = cell["connections"]
            gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["ENA"][0], pins["SE"][0], name)
            del cells[name]
    if set(clock for clock, _, _, _ in gates.values()) & set(gates):
        sys.exit("mutant proof: a clock gate behind a clock gate")
    next_bit = max([b for n in module["netnames"].values() for b in n["bits"] if isinstance(b, int)] + [1]) + 1
    enables = {}
    moved = 0
    for name, cell in list(cells.items()):
        for port, bits in list(cell["connections"].items()):
            if not set(bits) & set(gates):
                continue
            if cell["type"] != "$dff" or port != "CLK" or int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
                sys.exit(f"mutant proof: {name} ({cell['type']}, pin {port}) takes a gated clock")
            clock, enable, test, gate = gates[bits[0]]
            if bits[0] not in enables:
                enables[bits[0]] = next_bit
                cells[f"{gate}_enable_or"] = {
                    "hide_name": 0, "type": "$or", "attributes": {},
                    "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1",
                                   "Y_WIDTH": "1"},
                    "port_directions": {"A": "input", "B": "input", "Y": "output"},
                    "connections": {"A": [enable], "B": [test], "Y": [next_bit]},
                }
                module["netnames"][f"{gate}_enable"] = {"hide_name": 0, "bits": [next_bit], "attributes": {}}
                next_bit += 1
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = "1"
            cell["port_directions"]["EN"] = "input"
            cell["connections"]["CLK"] = [clock]
            cell["connections"]["EN"] = [enables[bits[0]]]
            moved += 1
    design["modules"] = {top: module}
    with open(target, "w") as handle:
        json.dump(design, handle)
    return len(gates), moved


def prove(spec, lane, out):
    os.makedirs(out, exist_ok=True)
    with open(spec["unit"]) as source:
        original = source.read()
    mutant = os.path.join(out, "mutant.sv")
    if "function" in spec:
        text = mutated_copy(original, spec["function"], spec["call"], spec["old"], spec["new"], lane)
    else:
        # A plain change of the unit's text, found the given number of times.
        count = spec.get("count", 1)
        if original.count(spec["old"]) != count:
            sys.exit(f"mutant proof: '{spec['old']}' is found {original.count(spec['old'])} times, not {count}")
        text = original.replace(spec["old"], spec["new"])
    with open(mutant, "w") as target:
        target.write(text)
    box = os.path.join(out, "gate_box.v")
    with open(box, "w") as target:
        target.write(GATE_BOX)
    top = spec["top"]

    # READ
    # Both copies are read alike, with assertions left out as the mutant check runs them, and flattened.
    for side, unit in (("gold", spec["unit"]), ("gate", mutant)):
        files = " ".join(spec["before"] + [unit])
        script = os.path.join(out, f"read_{side}.ys")
        with open(script, "w") as target:
            target.write("\n".join([
                f"read_verilog -sv -lib {box}",
                f"read_slang --ignore-assertions --top {top} {files}",
                "proc", "flatten", "delete t:$print t:$scopeinfo", "opt_clean",
                f"write_json {os.path.join(out, side + '.json')}",
            ]) + "\n")
        log = os.path.join(out, f"read_{side}.log")
        run = subprocess.run(["yosys", "-q", "-l", log, script], stdout=subprocess.DEVNULL,
                             stderr=subprocess.DEVNULL)
        if run.returncode != 0:
            return False, f"{spec['name']}: the {side} copy was not read (exit {run.returncode}); see {log}"
        gates, moved = ungate(os.path.join(out, side + ".json"), os.path.join(out, side + "_ungated.json"), top)
        if gates == 0:
            return False, f"{spec['name']}: no clock gate found in the {side} copy"

    internal = os.path.join(out, "internal.txt")
    with open(internal, "w") as target:
        if "call" in spec:
            changed = re.search(r"^\s*(\w+)\[", spec["call"])
            if not changed:
                sys.exit(f"mutant proof: no signal in the call '{spec['call']}'")
            target.write(changed.group(1) + "\n")
    script = []
    for side in ("gold", "gate"):
        # Enable flops become plain flops behind a hold mux, which equiv_simple pairs like the rest.
        script += [f"read_json {os.path.join(out, side + '_ungated.json')}", f"rename {top} {side}"]
    script += ["dffunmap", "opt_clean"]
    script += [
        # The signal that the call drives is internal and differs, so it is not paired; every register
        # and output is paired, and all the logic that the signal reaches must be proven equal.
        f"equiv_make -blacklist {internal} gold gate equiv",
        "hierarchy -top equiv",
        "equiv_simple -seq 2",
        "equiv_induct",
        "equiv_status -assert",
    ]
    script_path = os.path.join(out, "proof.ys")
    with open(script_path, "w") as target:
        target.write("\n".join(script) + "\n")

    log = os.path.join(out, "proof.log")
    run = subprocess.run(["yosys", "-q", "-l", log, script_path],
                         stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    text = open(log).read() if os.path.exists(log) else ""
    proven = run.returncode == 0 and "Equivalence successfully proven!" in text
    unproven = re.search(r"Found (\d+) unproven \$equiv cells in 'equiv_status -assert'", text)
    where = f"lane {lane}" if lane is not None else "all lanes"
    name = f"{spec['name']} ({where}, {gates} clock gates, {moved} gated flops)"
    if spec["expect"] == "equal":
        if proven:
            return True, f"{name}: equal"
        reason = f"{unproven.group(1)} points unproven" if unproven else f"no verdict (exit {run.returncode})"
        return False, f"{name}: {reason}; see {log}"
    if unproven and not proven:
        return True, f"{name}: differs as expected ({unproven.group(1)} points unproven)"
    reason = "proven equal" if proven else f"no verdict (exit {run.returncode})"
    return False, f"{name}: {reason}, where a difference was expected; see {log}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("list", help="TOML file of [[proof]] entries")
    parser.add_argument("--expect", choices=["equal", "differ"], required=True,
                        help="run the entries that expect this")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    with open(args.list, "rb") as source:
        specs = [spec for spec in tomllib.load(source).get("proof", []) if spec["expect"] == args.expect]
    if not specs:
        sys.exit(f"mutant proof: no entry of {args.list} expects {args.expect}")
    runs = []
    for spec in specs:
        for lane in spec["lanes"]:
            lane = None if lane == "all" else int(lane)
            where = "all" if lane is None else f"lane{lane}"
            runs.append((spec, lane, os.path.join(args.out, f"{spec['name']}_{where}")))
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for passed, line in pool.map(lambda r: prove(*r), runs):
            print(("PASS  " if passed else "FAIL  ") + line)
            failed += not passed
    print(f"mutant proof: {len(runs) - failed} of {len(runs)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
