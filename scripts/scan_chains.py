#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys
from collections import defaultdict

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+$")
BUFFER = re.compile(r"^(BUF|HB)\w*$")
INVERTER = re.compile(r"^(INV|CKINV)\w*$")
CLOCK_GATE = re.compile(r"^ICG\w*$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)\w*$")

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


class NetlistError(Exception):
    pass


def base_cell(name):
    return FLAVOR.sub("", name)


# CELL PIN DIRECTIONS
def read_directions(paths):
    directions = {}
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*"
                             r"([A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)")
    for path in paths:
        with open(path) as source:
            text = re.sub(r"//[^\n]*", "", source.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            module, body = match.groups()
            pins = {}
            for kind, names in declaration.findall(body):
                for name in re.split(r"\s*,\s*", names.strip()):
                    pins[name] = kind
            directions[base_cell(module)] = pins
    return directions


# NETLIST
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, based, number, other = match.groups()
        if escaped is not None:
            yield ("id", "\\" + escaped)
        elif name is not None:
            yield ("id", name)
        elif based is not None:
            yield ("const", based)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", other)


def statements(text):
    statement = []
    for token in tokens(text):
        statement.append(token)
        if token == ("sym", ";") or (len(statement) == 1 and token == ("id", "endmodule")):
            yield statement
            statement = []
    if statement:
        raise NetlistError(f"netlist ends inside a statement: {' '.join(t[1] for t in statement[:12])}")


def net_reference(items, position):
    """Returns (key, next position) of a net or constant at position."""
    kind, value = items[position]
    if kind == "const":
        return ("const:" + value, position + 1)
    if kind != "id":
        raise NetlistError(f"expected a net, found '{value}'")
    position += 1
    if position < len(items) and items[position] == ("sym", "["):
        if items[position + 1][0] != "num" or items[position + 2] != ("sym", "]"):
            raise NetlistError(f"unsupported select on {value}")
        value = f"{value}[{items[position + 1][1]}]"
        position += 3
    return (value, position)


class Netlist:
    def __init__(self, path, directions):
        self.ports = {}           # port bit -> input or output
        self.cells = {}           # instance -> cell name
        self.pins = {}            # instance -> {pin: net}
        self.alias = {}
        self.modules = []
        with open(path) as source:
            text = source.read()
        for items in statements(text):
            head = items[0][1]
            try:
                if head == "module":
                    self.modules.append(items[1][1])
                elif head in ("input", "output", "inout"):
                    self.declare_ports(head, items[1:-1])
                elif head in ("wire", "endmodule", "supply0", "supply1"):
                    pass
                elif head == "assign":
                    left, position = net_reference(items, 1)
                    if items[position] != ("sym", "="):
                        raise NetlistError("assign without =")
                    right, position = net_reference(items, position + 1)
                    if items[position] != ("sym", ";"):
                        raise NetlistError("assign of an expression")
                    self.alias[left] = right
                else:
                    self.add_instance(items)
            except (NetlistError, IndexError) as error:
                raise NetlistError(f"{error} in: {' '.join(t[1] for t in items[:16])}") from None
        if len(self.modules) != 1:
            raise NetlistError(f"expected one flat module, found {len(self.modules)}: {self.modules[:5]}")
        self.resolve(directions)

    def declare_ports(self, direction, items):
        width = None
        position = 0
        if items and items[0] == ("sym", "["):
            high, low = int(items[1][1]), int(items[3][1])
            width = range(min(high, low), max(high, low) + 1)
            position = 5
        for kind, name in items[position:]:
            if kind != "id":
                continue
            if width is None:
                self.ports[name] = direction
            else:
                for bit in width:
                    self.ports[f"{name}[{bit}]"] = direction

    def add_instance(self, items):
        cell, instance = items[0][1], items[1][1]
        if items[2] != ("sym", "("):
            raise NetlistError("instance without a pin list")
        pins = {}
        position = 3
        while items[position] != ("sym", ")"):
            if items[position] == ("sym", ","):
                position += 1
                continue
            if items[position] != ("sym", ".") or items[position + 2] != ("sym", "("):
                raise NetlistError("connection by position")
            pin = items[position + 1][1]
            position += 3
            if items[position] == ("sym", ")"):
                position += 1
                continue
            if items[position] == ("sym", "{"):
                bits = []
                position += 1
                while items[position] != ("sym", "}"):
                    if items[position] == ("sym", ","):
                        position += 1
                        continue
                    net, position = net_reference(items, position)
                    bits.append(net)
                if items[position + 1] != ("sym", ")"):
                    raise NetlistError(f"expression on pin {pin}")
                for offset, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = net
                position += 2
                continue
            net, position = net_reference(items, position)
            if items[position] != ("sym", ")"):
                raise NetlistError(f"expression on pin {pin}")
            pins[pin] = net
            position += 1
        self.cells[instance] = cell
        self.pins[instance] = pins

    def canonical(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def resolve(self, directions):
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        missing = set()
        for instance, pins in self.pins.items():
            cell = base_cell(self.cells[instance])
            if cell not in directions and pins:
                missing.add(self.cells[instance])
                continue
            for pin, net in pins.items():
                direction = directions[cell].get(pin.split("[")[0])
                if direction is None:
                    raise NetlistError(f"{instance}: {self.cells[instance]} has no pin {pin}")
                net = self.canonical(net)
                if direction == "output":
                    self.drivers[net].append((instance, pin))
                else:
                    self.loads[net].append((instance, pin))
        if missing:
            raise NetlistError(f"no model gives the pins of {sorted(missing)}")
        for port, direction in self.ports.items():
            net = self.canonical(port)
            if direction == "input":
                self.drivers[net].append(("", port))
            else:
                self.loads[net].append(("", port))

    def kind(self, instance):
        return base_cell(self.cells[instance])

    def net(self, instance, pin):
        net = self.pins[instance].get(pin)
        return None if net is None else self.canonical(net)


def display(name):
    return name[1:] if name.startswith("\\") else name


# BACKWARD TRACE
def source_of(netlist, net, through_gates):
    """Follows a net back through buffers, inverters and, where asked, clock gates to a port."""
    parity = 0
    for _ in range(256):
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return (None, parity, f"net {display(net)} has {len(drivers)} drivers")
        instance, pin = drivers[0]
        if instance == "":
            return (pin, parity, "")
        kind = netlist.kind(instance)
        if BUFFER.match(kind):
            net = netlist.net(instance, "A")
        elif INVERTER.match(kind):
            net = netlist.net(instance, "A")
            parity ^= 1
        elif through_gates and CLOCK_GATE.match(kind):
            net = netlist.net(instance, "CLK")
        else:
            return (None, parity, f"reaches {display(instance)} ({netlist.cells[instance]})")
        if net is None:
            return (None, parity, f"{display(instance)} has an open input")
    return (None, parity, "no port within 256 stages")


# FORWARD TRACE
def next_links(netlist, net):
    """Every scan input or scan_out port that a net reaches through buffers and inverters alone."""
    found = []
    stack = [(net, 0, [])]
    visited = set()
    while stack:
        net, parity, path = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if instance == "":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, parity, path))
                continue
            kind = netlist.kind(instance)
            if SCAN_FLOP.match(kind) and pin == "SI":
                found.append(("flop", instance, parity, path))
            elif BUFFER.match(kind) and pin == "A":
                stack.append((netlist.net(instance, "Y"), parity, path + [instance]))
            elif INVERTER.match(kind) and pin == "A":
                stack.append((netlist.net(instance, "Y"), parity ^ 1, path + [instance]))
    return found


def trace_chain(netlist, index, problems):
    port = f"scan_in[{index}]"
    net = netlist.canonical(port)
    flops = []
    links = []
    parity = 0
    on_chain = set()
    while True:
        found = next_links(netlist, net)
        where = f"after {display(flops[-1])}" if flops else f"at {port}"
        if len(found) != 1:
            names = ", ".join(display(item[1]) for item in found[:4])
            problems.append(f"chain {index}: {len(found)} successors {where} ({names or 'open link'})")
            return None
        kind, target, link_parity, path = found[0]
        links.append({"buffers": sum(1 for cell in path if BUFFER.match(netlist.kind(cell))),
                      "inverters": sum(1 for cell in path if INVERTER.match(netlist.kind(cell))),
                      "cells": [display(cell) for cell in path]})
        parity ^= link_parity
        if kind == "port":
            if target != f"scan_out[{index}]":
                problems.append(f"chain {index}: {port} reaches {target}")
                return None
            if not flops:
                problems.append(f"chain {index}: {port} reaches {target} through no flop")
                return None
            break
        if target in on_chain:
            problems.append(f"chain {index}: loops back to {display(target)}")
            return None
        on_chain.add(target)
        flops.append(target)
        parity ^= 1
        net = netlist.net(target, "QN")
        if net is None:
            problems.append(f"chain {index}: {display(target)} has an open QN")
            return None
    return {"index": index, "flops": flops, "links": links, "inverting": parity}


def parse_clock_chains(text):
    expected = {}
    for item in text.split(","):
        clock, chains = item.split("=")
        for part in chains.split("+"):
            first, _, last = part.partition("-")
            for chain in range(int(first), int(last or first) + 1):
                expected[chain] = clock
    return expected


def platform_dir():
    return os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+",
                        default=sorted(glob.glob(os.path.join(platform_dir(),
                                                              "verilog", "stdcell", "*_RVT_*.v"))))
    parser.add_argument("--macros", nargs="*", default=sorted(glob.glob("tb/macros/*.v")))
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--clock-chains", default="core_clk=0-14,hclk=15",
                        help="clock of each chain port, as the port constraints time them")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--params", required=True, help="SystemVerilog include for the shift testbench")
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    if not args.models:
        sys.exit("scan_chains: no cell models found (PLATFORM_DIR unset?)")
    directions = read_directions(args.models + args.macros)
    try:
        netlist = Netlist(args.netlist, directions)
    except NetlistError as error:
        sys.exit(f"scan_chains: FAIL: {error}")

    problems = []
    scan_flops = sorted(name for name in netlist.cells if SCAN_FLOP.match(netlist.kind(name)))
    other_registers = sorted(name for name in netlist.cells
                             if SEQUENTIAL.match(netlist.kind(name)) and not SCAN_FLOP.match(netlist.kind(name)))
    if not scan_flops:
        problems.append("no scan flops in the netlist")

    # CHAINS
    chains = []
    for index in range(args.chains):
        absent = [bit for bit in (f"scan_in[{index}]", f"scan_out[{index}]") if bit not in netlist.ports]
        problems.extend(f"no port {bit}" for bit in absent)
        chain = None if absent else trace_chain(netlist, index, problems)
        if chain is not None:
            chains.append(chain)

    # COVERAGE
    owner = {}
    for chain in chains:
        for flop in chain["flops"]:
            if flop in owner:
                problems.append(f"{display(flop)} is on chains {owner[flop]} and {chain['index']}")
            owner[flop] = chain["index"]
    if len(chains) == args.chains:
        left_out = [flop for flop in scan_flops if flop not in owner]
        if left_out:
            problems.append(f"{len(left_out)} scan flops on no chain: "
                            + ", ".join(display(name) for name in left_out[:8]))

    # CLOCK DOMAINS
    expected_clock = parse_clock_chains(args.clock_chains)
    for chain in chains:
        roots = defaultdict(int)
        for flop in chain["flops"]:
            root, parity, reason = source_of(netlist, netlist.net(flop, "CLK"), through_gates=True)
            if root is None:
                problems.append(f"chain {chain['index']}: clock of {display(flop)} {reason}")
                root = "unknown"
            elif parity:
                problems.append(f"chain {chain['index']}: {display(flop)} is clocked by an inverted {root}")
            roots[root] += 1
        chain["clocks"] = dict(roots)
        if len(roots) > 1:
            problems.append(f"chain {chain['index']} mixes clocks: {dict(roots)}")
        want = expected_clock.get(chain["index"])
        if want is not None and set(roots) != {want}:
            problems.append(f"chain {chain['index']} is on {sorted(roots)}, but its ports are timed on {want}")

    # SCAN ENABLE
    enable_faults = []
    for flop in scan_flops:
        root, parity, reason = source_of(netlist, netlist.net(flop, "SE"), through_gates=False)
        if root != args.scan_enable or parity:
            enable_faults.append(f"{display(flop)} {reason or ('inverted ' if parity else '') + root}")
    if enable_faults:
        problems.append(f"{len(enable_faults)} SE pins not driven by {args.scan_enable} through buffers: "
                        + "; ".join(enable_faults[:4]))

    # REPORT
    print(f"netlist: {args.netlist}")
    print(f"{'chain':>5} {'clock':<9} {'flops':>6} {'buffers':>8} {'inverters':>10} {'output':<14} first / last flop")
    for chain in chains:
        buffers = sum(link["buffers"] for link in chain["links"])
        inverters = sum(link["inverters"] for link in chain["links"])
        clock = "+".join(sorted(chain.get("clocks", {}))) or "-"
        print(f"{chain['index']:>5} {clock:<9} {len(chain['flops']):>6} {buffers:>8} {inverters:>10} "
              f"{'inverted' if chain['inverting'] else 'same polarity':<14} "
              f"{display(chain['flops'][0]) if chain['flops'] else '-'} / "
              f"{display(chain['flops'][-1]) if chain['flops'] else '-'}")
    on_chains = sum(len(chain["flops"]) for chain in chains)
    print(f"scan flops: {len(scan_flops)} in the netlist, {on_chains} on chains")
    domains = defaultdict(list)
    for chain in chains:
        for clock in chain.get("clocks", {}):
            domains[clock].append(chain["index"])
    for clock, indices in sorted(domains.items()):
        print(f"chains on {clock}: {' '.join(str(index) for index in indices)}")
    print(f"registers outside the chains: {len(other_registers)}")
    for name in other_registers:
        print(f"  {display(name)} ({netlist.cells[name]})")

    with open(args.json, "w") as out:
        json.dump({"netlist": os.path.abspath(args.netlist), "chains": [
            {**chain, "flops": [display(flop) for flop in chain["flops"]]} for chain in chains],
            "problems": problems}, out, indent=1)

    if problems or len(chains) != args.chains:
        for text in problems:
            print(f"FAIL: {text}")
        try:
            os.remove(args.params)
        except FileNotFoundError:
            pass
        sys.exit(1)

    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverting = "".join(str(chain["inverting"]) for chain in reversed(chains))
    with open(args.params, "w") as out:
        out.write(f"// {os.path.abspath(args.netlist)}\n")
        out.write(f"localparam int CHAINS = {args.chains};\n")
        out.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        out.write(f"localparam bit [CHAINS-1:0] CHAIN_INVERTS = {args.chains}'b{inverting};\n")
        out.write(f"localparam int LONGEST_CHAIN = {max(len(chain['flops']) for chain in chains)};\n")
        out.write(f"localparam int SCAN_FLOPS = {on_chains};\n")
    print("PASS: every scan flop is on exactly one chain, and no chain mixes clocks")


if __name__ == "__main__":
    main()
