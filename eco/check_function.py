#!/usr/bin/env python3
import argparse
import glob
import gzip
import itertools
import random
import re
import sys


# LIBERTY FUNCTIONS
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as source:
            for line in source:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": set(), "outputs": {}, "sequential": False})
                    pin = None
                    continue
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line) and cell is not None:
                    cell["sequential"] = True
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match and cell is not None:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin is not None and match.group(1) == "input":
                    cell["inputs"].add(pin)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin is not None:
                    cell["outputs"][pin] = compile_function(match.group(1))
    return cells


# Liberty's operators, loosest first: + or |, ^, * or & or juxtaposition, then ! before and ' after.
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[()!'+|^*&]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " or ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " != ".join(terms) + ")"

    def parse_and():
        terms = [parse_not()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else "(" + " and ".join(terms) + ")"

    def parse_not():
        if peek() == "!":
            take()
            return "(not " + parse_not() + ")"
        value = parse_atom()
        while peek() == "'":
            take()
            value = "(not " + value + ")"
        return value

    def parse_atom():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            return value
        if token in ("0", "1"):
            return "True" if token == "1" else "False"
        return f"pins[{token!r}]"

    body = parse_or()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text}")
    return eval("lambda pins: bool(" + body + ")")


# NETLIST
def read_netlist(path, cells):
    with open(path) as source:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", source.read(), flags=re.S)
    instances = {}
    observed = set()
    outputs = set()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 2)
        if words[0] == "output":
            for name in re.findall(r"\\\S+|[\w$]+(?:\[\d+\])?", statement[len("output"):]):
                outputs.add(name)
            continue
        if words[0] == "assign":
            observed.update(re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?", statement.split("=", 1)[1]))
            continue
        if words[0] not in cells or len(words) < 3:
            continue
        match = re.match(r"\((.*)\)\s*$", words[2], flags=re.S)
        if not match:
            raise ValueError(f"cannot read instance in {path}: {statement[:120]}")
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(1))}
        instances[words[1]] = (words[0], pins)
    return instances, observed | outputs


def drivers(instances, cells):
    driven = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in cells[cell]["inputs"]:
                driven[net] = name
    return driven


# CONE EVALUATION
# A cone ends at the nets of unchanged cells and ports, which take every value, and at tie cells, which
# keep theirs.
def evaluate(net, values, instances, driven, changed, cells, cache):
    if net in values:
        return values[net]
    if net in cache:
        return cache[net]
    if net in ("1'b0", "1'b1"):
        return net == "1'b1"
    name = driven[net]
    cell, pins = instances[name]
    output_pin = next(pin for pin, pin_net in pins.items() if pin_net == net and pin not in cells[cell]["inputs"])
    function = cells[cell]["outputs"].get(output_pin)
    if function is None:
        raise ValueError(f"{name} ({cell}) has no function on {output_pin}")
    inputs = {pin: evaluate(pin_net, values, instances, driven, changed, cells, cache)
              for pin, pin_net in pins.items() if pin in cells[cell]["inputs"]}
    cache[net] = function(inputs)
    return cache[net]


def cone_inputs(net, driven, changed, instances, cells, found, seen):
    if net in seen:
        return
    seen.add(net)
    if net in ("1'b0", "1'b1"):
        return
    name = driven.get(net)
    if name is not None and name not in changed and not cells[instances[name][0]]["inputs"]:
        return
    if name is None or name not in changed:
        found.add(net)
        return
    cell, pins = instances[name]
    for pin, pin_net in pins.items():
        if pin in cells[cell]["inputs"]:
            cone_inputs(pin_net, driven, changed, instances, cells, found, seen)


def main():
    parser = argparse.ArgumentParser(description="Prove that the cells changed between two netlists keep the "
                                     "function seen by every unchanged cell, register and port.")
    parser.add_argument("reference")
    parser.add_argument("revised")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files or glob patterns")
    parser.add_argument("--banned", help="banned cell names: the revised netlist must have none")
    parser.add_argument("--samples", type=int, default=65536, help="vectors for cones with over 16 inputs")
    arguments = parser.parse_args()

    paths = sorted({path for pattern in arguments.liberty for path in glob.glob(pattern)})
    if not paths:
        sys.exit("FAIL: no Liberty file found")
    cells = read_liberty(paths)
    reference, reference_observed = read_netlist(arguments.reference, cells)
    revised, revised_observed = read_netlist(arguments.revised, cells)
    if not reference or not revised:
        sys.exit("FAIL: a netlist has no instance of a known cell")

    failures = 0
    if arguments.banned:
        with open(arguments.banned) as source:
            banned = set(source.read().split())
        before = sum(1 for cell, _ in reference.values() if cell in banned)
        after = [name for name, (cell, _) in revised.items() if cell in banned]
        print(f"banned instances: {before} in {arguments.reference}, {len(after)} in {arguments.revised}")
        for name in after[:20]:
            print(f"FAIL: banned instance {name} ({revised[name][0]}) left")
        failures += len(after)

    # Cells with the same name, master and connections on both sides are left out. A register that keeps
    # its name and master is a cut point even where its connections changed: its inputs are compared pin by
    # pin, and its outputs are free inputs of the cones. Ports are compared by name.
    kept = {name for name in reference if name in revised and reference[name][0] == revised[name][0]}
    registers = {name for name in kept if cells[reference[name][0]]["sequential"]}
    unchanged = {name for name in kept if reference[name] == revised[name]}
    reference_changed = set(reference) - unchanged - registers
    revised_changed = set(revised) - unchanged - registers
    for side, instances, changed in (("reference", reference, reference_changed), ("revised", revised, revised_changed)):
        for name in changed:
            cell = instances[name][0]
            if not cells[cell]["outputs"] or cells[cell]["sequential"]:
                print(f"FAIL: changed {side} instance {name} ({cell}) has no combinational Liberty function")
                failures += 1
    reference_driven = drivers(reference, cells)
    revised_driven = drivers(revised, cells)

    def touched(reference_net, revised_net):
        return reference_net != revised_net or reference_driven.get(reference_net) in reference_changed \
            or revised_driven.get(revised_net) in revised_changed

    points = {}
    for net in set(reference_observed) | set(revised_observed):
        if touched(net, net):
            points[net] = (net, net)
    for name in kept - reference_changed:
        cell, reference_pins = reference[name]
        revised_pins = revised[name][1]
        for pin in cells[cell]["inputs"]:
            if pin in reference_pins or pin in revised_pins:
                pair = (reference_pins.get(pin, "1'b0"), revised_pins.get(pin, "1'b0"))
                if touched(*pair):
                    points[f"{name}/{pin}"] = pair
    print(f"{len(reference_changed)} reference and {len(revised_changed)} revised instances changed, "
          f"{len(points)} pins and ports to compare")

    random_source = random.Random(1)
    sampled = 0
    for point, (reference_net, revised_net) in sorted(points.items()):
        inputs = set()
        cone_inputs(reference_net, reference_driven, reference_changed, reference, cells, inputs, set())
        cone_inputs(revised_net, revised_driven, revised_changed, revised, cells, inputs, set())
        inputs = sorted(inputs)
        if len(inputs) <= 16:
            vectors = itertools.product((False, True), repeat=len(inputs))
        else:
            sampled += 1
            vectors = ([random_source.random() < 0.5 for _ in inputs] for _ in range(arguments.samples))
        for vector in vectors:
            values = dict(zip(inputs, vector))
            expected = evaluate(reference_net, values, reference, reference_driven, reference_changed, cells, {})
            actual = evaluate(revised_net, values, revised, revised_driven, revised_changed, cells, {})
            if expected != actual:
                failing = ", ".join(f"{name}={int(value)}" for name, value in values.items())
                print(f"FAIL: {point} is {int(actual)} where it was {int(expected)}, at {failing}")
                failures += 1
                break
    if sampled:
        print(f"note: {sampled} nets with over 16 cone inputs were compared on {arguments.samples} random vectors")
    if failures:
        print(f"function check: FAIL ({failures} faults)")
        sys.exit(1)
    print(f"function check: PASS ({len(points)} points)")


if __name__ == "__main__":
    main()
