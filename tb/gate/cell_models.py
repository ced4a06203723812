#!/usr/bin/env python3
import argparse
import os
import re
import sys

FLAVORS = ("R", "L", "SL")
EMPTY_CELLS = ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")

# Register and latch outputs switch 10 ps after the clock edge. The netlist runs without timing, and with
# every gate at zero delay a flop on a deeper branch of the clock tree could capture the value that its
# neighbour launched on the same edge. Clock gates keep zero delay, so every clock pin still sees the edge
# in the same time step.
SEQUENTIAL_OUTPUT = re.compile(r"^(\s*)buf \((QN?, int_fwire_IQN?)\);", re.MULTILINE)
SEQUENTIAL_DELAY = "0.01"


def platform_dir():
    return os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", default=os.path.join(platform_dir(), "verilog", "stdcell"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sources = sorted(name for name in os.listdir(args.models) if re.match(r"asap7sc7p5t_\w+_RVT_\w+\.v$", name))
    kinds = sorted(re.match(r"asap7sc7p5t_([A-Z]+)_RVT", name).group(1) for name in sources)
    if kinds != ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]:
        sys.exit(f"cell_models: expected the AO, INVBUF, OA, SEQ and SIMPLE RVT models in {args.models}, found {kinds}")

    text = []
    for name in sources:
        with open(os.path.join(args.models, name)) as source:
            body = source.read()
        if "_SEQ_" in name:
            body, count = SEQUENTIAL_OUTPUT.subn(rf"\1buf #({SEQUENTIAL_DELAY}) (\2);", body)
            if count == 0:
                sys.exit(f"cell_models: no register output found in {name}")
        text.append((name, body))

    # UDPs are guarded by `ifdef in the models, so repeating a file under another flavor defines them once.
    modules = 0
    with open(args.out, "w") as out:
        for flavor in FLAVORS:
            for name, body in text:
                out.write(f"// {name}, flavor {flavor}\n")
                renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", body)
                modules += len(re.findall(r"^module ", renamed, re.MULTILINE))
                out.write(renamed)
                out.write("\n")
            out.write("`timescale 1ns/10ps\n")
            for cell in EMPTY_CELLS:
                out.write(f"module {cell}_ASAP7_75t_{flavor};\nendmodule\n")
                modules += 1
    print(f"cell_models: {modules} modules in {args.out}")


if __name__ == "__main__":
    main()
