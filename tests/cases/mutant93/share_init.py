import sys

# Give the gate copy of every flop the initial value of its gold copy, so that both copies start
# from one arbitrary state. The file comes from write_aiger -zinit, where each flop's first value
# is read from an input that the map names with "init".
source, map_name, target = sys.argv[1:4]

with open(source, "rb") as stream:
    data = stream.read()


def read_line(position):
    end = data.index(b"\n", position)
    return data[position:end].decode(), end + 1


header, position = read_line(0)
fields = header.split()
assert fields[0] == "aig"
maximum, inputs, latches, outputs, ands = map(int, fields[1:6])
extra = list(map(int, fields[6:]))
bad = extra[0] if extra else 0
assert all(count == 0 for count in extra[1:])

latch_lines = []
for _ in range(latches):
    line, position = read_line(position)
    latch_lines.append(list(map(int, line.split())))
output_lines = []
for _ in range(outputs + bad):
    line, position = read_line(position)
    output_lines.append(int(line))


def read_number(position):
    value = 0
    shift = 0
    while True:
        byte = data[position]
        position += 1
        value |= (byte & 0x7F) << shift
        if not byte & 0x80:
            return value, position
        shift += 7


gates = []
for k in range(ands):
    lhs = 2 * (inputs + latches + k + 1)
    delta0, position = read_number(position)
    delta1, position = read_number(position)
    rhs0 = lhs - delta0
    gates.append([lhs, rhs0, rhs0 - delta1])
rest = data[position:]

# init inputs by flop name and bit
init_input = {}
for line in open(map_name):
    parts = line.split()
    if parts[0] == "init":
        init_input[(parts[3], int(parts[2]))] = int(parts[1])

replace = {}
for (name, bit), index in init_input.items():
    if name.startswith("gate."):
        partner = ("gold." + name[len("gate."):], bit)
        if partner in init_input:
            replace[2 * (index + 1)] = 2 * (init_input[partner] + 1)
print(f"{len(replace)} of {sum(1 for n, _ in init_input if n.startswith('gate.'))} gate init bits tied to gold")


def mapped(literal):
    return replace.get(literal & ~1, literal & ~1) | (literal & 1)


def write_number(value):
    out = bytearray()
    while value >= 0x80:
        out.append((value & 0x7F) | 0x80)
        value >>= 7
    out.append(value)
    return bytes(out)


body = bytearray((header + "\n").encode())
for line in latch_lines:
    line[0] = mapped(line[0])
    body += (" ".join(map(str, line)) + "\n").encode()
for literal in output_lines:
    body += f"{mapped(literal)}\n".encode()
for lhs, rhs0, rhs1 in gates:
    rhs0, rhs1 = mapped(rhs0), mapped(rhs1)
    if rhs0 < rhs1:
        rhs0, rhs1 = rhs1, rhs0
    assert lhs > rhs0
    body += write_number(lhs - rhs0) + write_number(rhs0 - rhs1)
body += rest
open(target, "wb").write(body)
