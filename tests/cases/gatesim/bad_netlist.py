#!/usr/bin/env python3
import argparse
import json
import re
import sys


def find_instance(text, name):
    """Span of the instance statement named name, written plain or escaped."""
    pattern = re.compile(r"^ \S+ (?:" + re.escape(name) + r"|\\" + re.escape(name) + r" ) *\(.*?\);",
                         re.MULTILINE | re.DOTALL)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"bad_netlist: {len(matches)} instances named {name}")
    return matches[0].span()


def pin_net(statement, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", statement)
    if match is None:
        sys.exit(f"bad_netlist: no pin {pin} in {statement[:80]}")
    return match.group(1).strip()


def reconnect(text, name, pin, net):
    start, end = find_instance(text, name)
    statement = text[start:end]
    changed = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", statement, count=1)
    return text[:start] + changed + text[end:], statement


def add_cells(text, wires, cells):
    header_end = text.index(");\n") + 3
    declarations = "".join(f" wire {wire};\n" for wire in wires)
    text = text[:header_end] + declarations + text[header_end:]
    position = text.rindex("endmodule")
    return text[:position] + "".join(cells) + text[position:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["cut-link", "skip-flop", "invert-link", "drop-reset"])
    parser.add_argument("netlist")
    parser.add_argument("chains", help="JSON written by scripts/scan_chains.py for the good netlist")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--register", default="u_packet.egress_valid")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    with open(args.chains) as source:
        chains = json.load(source)["chains"]
    flops = chains[args.chain]["flops"]
    middle = len(flops) // 2

    # A scan input tied low in the middle of a chain
    if args.fault == "cut-link":
        target = flops[middle]
        text, _ = reconnect(text, target, "SI", "1'b0")
    # A flop bypassed, so the chain is one stage short
    elif args.fault == "skip-flop":
        target = flops[middle + 1]
        start, end = find_instance(text, flops[middle])
        text, _ = reconnect(text, target, "SI", pin_net(text[start:end], "SI"))
    # An extra inverter in one link
    elif args.fault == "invert-link":
        target = flops[middle]
        text, statement = reconnect(text, target, "SI", "bad_link_inverted")
        text = add_cells(text, ["bad_link_inverted"],
                         [f" INVx1_ASAP7_75t_R bad_link_inverter (.A({pin_net(statement, 'SI')}),\n"
                          "    .Y(bad_link_inverted));\n"])
    # A control register that holds its value, which has then no reset
    else:
        names = [flop for chain in chains for flop in chain["flops"] if flop.startswith(args.register + "$")]
        if len(names) != 1:
            sys.exit(f"bad_netlist: {len(names)} scan flops named {args.register}")
        target = names[0]
        start, end = find_instance(text, target)
        hold_from = pin_net(text[start:end], "QN")
        text, _ = reconnect(text, target, "D", "bad_held_value")
        text = add_cells(text, ["bad_held_value"],
                         [f" INVx1_ASAP7_75t_R bad_hold_inverter (.A({hold_from}),\n"
                          "    .Y(bad_held_value));\n"])

    with open(args.out, "w") as out:
        out.write(text)
    print(f"bad_netlist: {args.fault} at {target}")


if __name__ == "__main__":
    main()
