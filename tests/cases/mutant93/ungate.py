import json
import sys

# Turn every flop behind an ICG into an enable flop on the free clock. With SE held at 0 the
# latch passes ENA as it is just before the rising edge, which is what the enable flop samples.
source, target = sys.argv[1], sys.argv[2]
design = json.load(open(source))
(name, module), = design["modules"].items() if len(design["modules"]) == 1 else \
    [(n, m) for n, m in design["modules"].items() if n.startswith("scope_")]
cells = module["cells"]

gates = {}
for cell_name, cell in list(cells.items()):
    if cell["type"] == "ICGx1_ASAP7_75t_L":
        connections = cell["connections"]
        assert connections["SE"] == ["0"], (cell_name, connections["SE"])
        (gated,) = connections["GCLK"]
        gates[gated] = (connections["CLK"][0], connections["ENA"][0])
        del cells[cell_name]

free_clocks = {clock for clock, _ in gates.values()}
assert not free_clocks & set(gates), "gate behind a gate"

moved = 0
for cell_name, cell in cells.items():
    connections = cell["connections"]
    for port, bits in list(connections.items()):
        used = set(bits) & set(gates)
        if not used:
            continue
        assert cell["type"] == "$dff" and port == "CLK", (cell_name, cell["type"], port)
        assert int(cell["parameters"]["CLK_POLARITY"], 2) == 1
        clock, enable = gates[bits[0]]
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        connections["CLK"] = [clock]
        connections["EN"] = [enable]
        moved += 1

print(f"{name}: {len(gates)} gates removed, {moved} flops moved to enables")
design["modules"] = {name: module}
json.dump(design, open(target, "w"))
