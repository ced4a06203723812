#!/usr/bin/env python3
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[3]
CHECK = PROJECT / "scripts" / "check_floorplan.tcl"
RESERVED_STEP = 3  # every third M7 track, as the floorplan reserves them
VERDICT = re.compile(r"^(PASS|FAIL) (\w+):", re.M)


def rewrite(source, target, edit):
    section = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("END "):
                writer.writelines(edit(section, None))
                section = None
            elif re.match(r"(COMPONENTS|NETS) \d+ ;", line):
                section = line.split()[0]
            writer.writelines(edit(section, line))


def counted(line, added):
    keyword, count, end = line.split()
    return f"{keyword} {int(count) + added} {end}\n"


# SCAN LINKS
# One SI pin is taken off its net, and either left open or fed through a new inverter.
def scan_link(with_inverter):
    state = {"flop": None}

    def edit(section, line):
        if line is None:
            if with_inverter and section == "COMPONENTS":
                return ["    - check_inverter INVx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;\n"]
            if with_inverter and section == "NETS" and state["flop"]:
                return [f"    - check_link ( check_inverter Y ) ( {state['flop']} SI ) + USE SIGNAL ;\n"]
            return []
        if with_inverter and re.match(r"(COMPONENTS|NETS) \d+ ;", line):
            return [counted(line, 1)]
        match = re.search(r"\( (\S+) SI \)", line) if section == "NETS" and not state["flop"] else None
        if match:
            state["flop"] = match.group(1)
            replacement = "( check_inverter A )" if with_inverter else ""
            return [line[:match.start()] + replacement + line[match.end():]]
        return [line]

    return edit


# Two SI pins trade nets. Pins of two clocks make each chain run on in the other's domain, and two pins of
# one chain cut a loop of flops out of it.
def swap_scan_inputs(layout, groups):
    found = {}
    section = None
    with open(layout) as reader:
        for line in reader:
            if re.match(r"NETS \d+ ;", line):
                section = "NETS"
            if not section:
                continue
            for flop in re.findall(r"\( (\S+) SI \)", line):
                group = next((prefix for prefix in groups if flop.startswith(prefix)), None)
                if group and len(found.setdefault(group, [])) < 2 // len(groups):
                    found[group].append(flop)
            if sum(map(len, found.values())) == 2:
                break
    first, second = [flop for group in groups for flop in found.get(group, [])]
    swap = {first: second, second: first}

    def swapped(match):
        return f"( {swap.get(match.group(1), match.group(1))} SI )"

    def edit(section, line):
        if line is None or section != "NETS":
            return [] if line is None else [line]
        return [re.sub(r"\( (\S+) SI \)", swapped, line)]

    return edit


# RESERVED TRACK
# The first M7 wire of a signal net is moved onto the nearest reserved track.
def reserved_wire():
    state = {"tracks": None, "moved": False}

    def edit(section, line):
        if line is None:
            return []
        match = re.match(r"TRACKS X (\d+) DO (\d+) STEP (\d+) LAYER M7 ;", line)
        if match:
            first, count, step = map(int, match.groups())
            state["tracks"] = [first + index * step for index in range(0, count, RESERVED_STEP)]
        match = re.match(r"(\s+NEW M7 \( )(\d+)( \d+ \) \( \* \d+ \).*)", line, re.S)
        if section == "NETS" and match and not state["moved"]:
            x = int(match.group(2))
            track = min(state["tracks"], key=lambda track_x: abs(track_x - x))
            state["moved"] = True
            return [match.group(1) + str(track) + match.group(3)]
        return [line]

    return edit


# SLVT SWAP
# Every third LVT or RVT logic cell becomes its SLVT twin.
def slvt_swap():
    state = {"seen": 0}

    def edit(section, line):
        if line is None or section != "COMPONENTS":
            return [] if line is None else [line]
        match = re.match(r"(\s+- \S+ )(\S+)_ASAP7_75t_(L|R)( .*)", line, re.S)
        if match and not re.match(r"(FILLER|TAPCELL|DECAP)", match.group(2)):
            state["seen"] += 1
            if state["seen"] % 3 == 0:
                return [f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(4)}"]
        return [line]

    return edit


# FILL TURNED INTO CELLS
# Every fourth plain filler becomes a tap of the same size, which the utilization counts.
def fill_to_taps():
    state = {"seen": 0}

    def edit(section, line):
        if line is None:
            return []
        if section == "COMPONENTS" and " FILLER_ASAP7_75t_R " in line:
            state["seen"] += 1
            if state["seen"] % 4 == 0:
                return [line.replace(" FILLER_ASAP7_75t_R ", " TAPCELL_ASAP7_75t_R ")]
        return [line]

    return edit


def run_check(work, name, layout, netlist, expected, text=""):
    log = work / f"{name}.log"
    environment = dict(os.environ, CHECK_DEF=str(layout), CHECK_STAGE="routed", NETLIST=str(netlist),
                       PENDING_FILE=str(work / "no_pending"))
    command = shlex.split(os.environ["PNR_RUN"]) + [str(CHECK)]
    try:
        result = subprocess.run(command, env=environment, cwd=PROJECT, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=900)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        partial = error.stdout or ""
        output = (partial if isinstance(partial, str) else partial.decode(errors="replace")) + "\ntime-out\n"
        code = None
    log.write_text(output)
    verdicts = dict((verdict, state) for state, verdict in VERDICT.findall(output))
    failed = {verdict for verdict, state in verdicts.items() if state == "FAIL"}
    lines = [line for line in output.splitlines() if line.startswith("FAIL ")]
    passed = (len(verdicts) > 10 and failed == set(expected) and code == (1 if expected else 0) and
              (not text or any(re.search(text, line) for line in lines)))
    print(f"{'PASS' if passed else 'FAIL'} {name}: exit {code}, {len(verdicts)} verdicts, "
          f"failed {sorted(failed) or 'none'}, expected {sorted(expected) or 'none'}")
    for line in lines:
        print(f"    {line}")
    return passed


def main():
    if len(sys.argv) != 3 or "PNR_RUN" not in os.environ or "NETLIST" not in os.environ:
        sys.exit("usage: PNR_RUN=... NETLIST=... bad_inputs.py ROUTED_DEF WORK_DIR")
    layout = Path(sys.argv[1]).resolve()
    netlist = Path(os.environ["NETLIST"]).resolve()
    work = Path(sys.argv[2]).resolve()
    work.mkdir(parents=True, exist_ok=True)

    cases = [
        ("scan_inverter", scan_link(True), ["scan_polarity"]),
        ("scan_open", scan_link(False), ["scan_chains"]),
        ("scan_clock_mix", swap_scan_inputs(layout, ["u_ahb_regs.", "g_lane"]), ["scan_chains"],
         "on hclk, not core_clk"),
        ("scan_loop", swap_scan_inputs(layout, ["u_ahb_regs."]), ["scan_chains"], r" [1-9]\d* scan flops outside"),
        ("reserved_wire", reserved_wire(), ["signal_off_reserved"]),
        ("slvt_swap", slvt_swap(), ["slvt_share"]),
        ("fill_to_taps", fill_to_taps(), ["final_utilization"]),
    ]
    # The checks run without the pending list, so the clean layout fails exactly the open items that
    # tb/pending lists for this check, and every damaged copy fails those too.
    (work / "no_pending").write_text("")
    listed = set()
    for line in (PROJECT / "signoff" / "pending").read_text().splitlines():
        key = line.split()[0] if line.strip() and not line.startswith("#") else ""
        if key and ":" not in key:
            listed.add(key.replace("-", "_"))
    known = set(re.findall(r"^\s*verdict (\w+) ", CHECK.read_text(), re.M))
    open_items = sorted(listed & known)
    results = [run_check(work, "clean", layout, netlist, open_items)]
    for name, edit, expected, *text in cases:
        bad = work / f"{name}.def"
        rewrite(layout, bad, edit)
        results.append(run_check(work, name, bad, netlist, sorted(set(expected) | set(open_items)), *text))
        bad.unlink()

    # Larger memories in the netlist leave the outline sized for the old one.
    bad_netlist = work / "larger_memories.v"
    bad_netlist.write_text(netlist.read_text().replace("fakeregfile_64x64 ", "fakeram_256x128 "))
    results.append(run_check(work, "larger_memories", layout, bad_netlist,
                             sorted({"start_utilization"} | set(open_items))))
    bad_netlist.unlink()

    print(f"{results.count(True)} of {len(results)} cases as expected")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
