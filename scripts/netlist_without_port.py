#!/usr/bin/env python3
import argparse
import re
import sys


def drop_port(text, top, port):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{port} is not a port of {top}")
    names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]

    # ANSI headers are not written by either netlist writer, so only the separate declaration is handled.
    declaration = re.compile(r"\boutput\s+(wire\s+)?(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;")
    found = declaration.findall(text)
    if len(found) != 1:
        sys.exit(f"expected one output declaration of {port}, found {len(found)}")
    return declaration.sub(lambda match: "wire " + (match.group(2) or "") + port + ";", text)


def main():
    parser = argparse.ArgumentParser(description="Copy a gate netlist with some outputs of its top turned into wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    for port in args.port:
        text = drop_port(text, args.top, port)
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
