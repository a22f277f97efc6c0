import re
import sys

source_path, spoiled_path = sys.argv[1], sys.argv[2]
text = open(source_path).read()

instance = re.compile(r"^ *(\w+) +(\\\S+|\w+) +\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")

# cells by the net that each drives
cells = {}
for match in instance.finditer(text):
    pins = {name: net.strip() for name, net in pin.findall(match.group(3))}
    for output in ("Y", "QN", "Q"):
        if output in pins:
            cells[pins[output]] = (match, pins)

def source(net):
    while net in cells:
        match, pins = cells[net]
        inputs = [net for name, net in pins.items() if name != "Y"]
        if match.group(1).startswith("SDFH") or len(inputs) != 1:
            return match, pins
        net = inputs[0]
    return None, None

# outputs
ports = []
for width, name in re.findall(r"^ *output (?:\[(\d+):0\] )?(\w+);", text, re.M):
    ports += [f"{name}[{bit}]" for bit in range(int(width) + 1)] if width else [name]

# the first register that drives an output through buffers and inverters and takes its data from a
# two-input AND: the AND becomes an OR, so the output differs one clock later
for port in ports:
    register, pins = source(port)
    if register is None or not register.group(1).startswith("SDFH"):
        continue
    gate, _ = source(pins["D"])
    if gate is None or not gate.group(1).startswith("AND2x2_"):
        continue
    cell = gate.group(1)
    start = gate.start(1)
    open(spoiled_path, "w").write(text[:start] + cell.replace("AND2", "OR2", 1) + text[start + len(cell):])
    print(f"{gate.group(2)}: {cell} to {cell.replace('AND2', 'OR2', 1)}, at the data pin of {register.group(2)} ({port})")
    sys.exit(0)
sys.exit("no register at an output takes its data from an AND2x2")
