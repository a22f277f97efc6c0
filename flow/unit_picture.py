import os
import re
import shutil
import subprocess
import sys
import tempfile
import time

import numpy as np

started = time.time()


def fail(message):
    sys.exit(f"unit_picture: {message}")


if len(sys.argv) != 4:
    fail("usage: unit_picture.py FINAL.def FINAL.v OUT.png")
def_file, verilog_file, png_file = sys.argv[1:]

if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set, so the kit's LEF files cannot be found")
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lef_files = [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("R", "L", "SL")]
lef_files.append(os.path.join(lef_dir, "fakeram_32x46.lef"))
for path in [def_file, verilog_file] + lef_files:
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        fail(f"cannot read {path}")
if not shutil.which("convert"):
    fail("ImageMagick's convert is not on the PATH")

# legend font
fonts = re.findall(r"^\s*Font:\s*(\S+)", subprocess.run(["convert", "-list", "font"], capture_output=True,
                                                       text=True).stdout, re.M)
if not fonts:
    fail("ImageMagick lists no font (convert -list font), so the legend cannot be written")
font = next((f for f in ("DejaVu-Sans", "Helvetica", "Nimbus-Sans-Regular", "Liberation-Sans") if f in fonts), fonts[0])

# units and their colours
UNITS = [
    ("MATRIX", "weight matrix", (31, 119, 180)),
    ("SUBSCHED", "sub-scheduler", (255, 127, 14)),
    ("LANES", "ingest lanes", (44, 160, 44)),
    ("COMMIT", "commit", (214, 39, 40)),
    ("COLLAR", "SRAM collars", (148, 103, 189)),
    ("SRAM", "SRAM macros", (120, 72, 50)),
    ("BIST", "BIST", (227, 119, 194)),
    ("AXI", "register port: AXI", (23, 190, 207)),
    ("CSR", "register port: CSR", (10, 110, 125)),
    ("CONTROL", "other scheduler control", (188, 189, 34)),
    ("NONE", "no unit (clock tree, ties, ...)", (200, 200, 200)),
]
UNIT_INDEX = {key: index for index, (key, _, _) in enumerate(UNITS)}
NONE = UNIT_INDEX["NONE"]
REQUIRED = [key for key, _, _ in UNITS if key != "NONE"]

# cloned clock gates join the scopes with "_" (clone_12_u_sched_u_matrix_g_row_3__u_gate_u_icg)
SCHEDULER_PARTS = [("u_matrix", "MATRIX"), ("g_run", "SUBSCHED"), ("g_lane", "LANES"), ("u_commit", "COMMIT")]
CLONE = re.compile(r"clone_\d+_(.*)$")


def unit_of_path(parts):
    if len(parts) < 2:
        return None
    top, second = parts[0], parts[1]
    if top == "u_sched":
        for prefix, key in SCHEDULER_PARTS:
            if second == prefix:
                return UNIT_INDEX[key]
        return UNIT_INDEX["CONTROL"]
    if top == "g_port" and second == "u_collar":
        return UNIT_INDEX["COLLAR"]
    return {"u_bist": UNIT_INDEX["BIST"], "u_axi": UNIT_INDEX["AXI"], "u_csr": UNIT_INDEX["CSR"]}.get(top, NONE)


def unit_of_name(name):
    match = CLONE.match(name)
    if match:
        flat = match.group(1)
        for prefix, key in SCHEDULER_PARTS:
            if flat.startswith(f"u_sched_{prefix}_"):
                return UNIT_INDEX[key]
        if flat.startswith("u_sched_"):
            return UNIT_INDEX["CONTROL"]
        if flat.startswith("g_port_") and "_u_collar_" in flat:
            return UNIT_INDEX["COLLAR"]
        for top, key in (("u_bist_", "BIST"), ("u_axi_", "AXI"), ("u_csr_", "CSR")):
            if flat.startswith(top):
                return UNIT_INDEX[key]
        return NONE
    if "." in name:
        # g_row[3] and g_lane[7] are scopes of their own, so the index is dropped before comparing
        return unit_of_path([re.sub(r"\[\d+\]$", "", part) for part in name.split(".")])
    if "$_" in name:
        return NONE  # a top-level register such as core_reset$_DFF_P_
    return None


# LEF classes, sizes and pins
macros = {}
for path in lef_files:
    macro = pin = None
    skipping = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if skipping:
                skipping = not (words[0] == "END" and words[1:2] == ["PROPERTYDEFINITIONS"])
            elif words[0] == "PROPERTYDEFINITIONS":
                skipping = True
            elif words[0] == "MACRO":
                macro = {"class": "", "size": None, "pins": {}}
                macros[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "PIN":
                pin = macro["pins"].setdefault(re.sub(r"\[\d+\]$", "", words[1]), {"dir": "", "use": ""})
            elif words[0] == "END" and len(words) > 1 and pin is not None:
                pin = None
            elif words[0] == "DIRECTION" and pin is not None:
                pin["dir"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
if not macros:
    fail("no MACRO in the kit's LEF files")

# DEF placement
die = None
units_per_micron = 1000.0
chunk = []
with open(def_file, errors="replace") as def_in:
    in_components = False
    for line in def_in:
        if in_components:
            if line.startswith("END COMPONENTS"):
                break
            chunk.append(line)
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("UNITS DISTANCE MICRONS"):
            units_per_micron = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            if len(numbers) != 4:
                fail(f"{def_file}: a DIEAREA other than one rectangle: {line.strip()}")
            die = numbers
if die is None:
    fail(f"{def_file}: no DIEAREA")
die = [value / units_per_micron for value in die]

placement = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
cells = []
unplaced = 0
for statement in "".join(chunk).split(";"):
    words = statement.split(None, 3)
    if len(words) < 3 or words[0] != "-":
        continue
    match = placement.search(statement)
    if not match:
        unplaced += 1
        continue
    master = words[2]
    if master not in macros or macros[master]["size"] is None:
        fail(f"{def_file}: cell {master} of {words[1]} has no SIZE in the kit's LEF files")
    width, height = macros[master]["size"]
    if match.group(3) in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(match.group(1)) / units_per_micron, int(match.group(2)) / units_per_micron
    cells.append((words[1].replace("\\", ""), master, x, y, width, height))
del chunk
if not cells:
    fail(f"{def_file}: no placed component")
physical = {name for name, macro in macros.items() if macro["class"].startswith(("CORE SPACER", "CORE WELLTAP"))}
ties = {name for name, macro in macros.items() if macro["class"].startswith(("CORE TIEHIGH", "CORE TIELOW"))}
blocks = {name for name, macro in macros.items() if macro["class"].startswith("BLOCK")}
logic = [cell for cell in cells if cell[1] not in physical]
if not logic:
    fail(f"{def_file}: only fillers and taps are placed")


# a unit must have cells under its own name, or a renamed hierarchy would pass unseen
def check_units(path, instances):
    found = np.zeros(len(UNITS), int)
    for name, master in instances:
        unit = UNIT_INDEX["SRAM"] if master in blocks else unit_of_name(name)
        if unit is not None:
            found[unit] += 1
    empty = [UNITS[UNIT_INDEX[key]][1] for key in REQUIRED if found[UNIT_INDEX[key]] == 0]
    if empty:
        fail(f"{path}: no cell of {', '.join(empty)}: was the hierarchy renamed?")


check_units(def_file, [(cell[0], cell[1]) for cell in logic])

# netlist
with open(verilog_file, errors="replace") as verilog:
    text = verilog.read()
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")

names, masters = [], []
index_of = {}
net_index = {}
driver = []
sinks = []
inputs = []
outputs = []
clock_nets = set()


def net_id(name):
    name = name.strip().lstrip("\\")
    index = net_index.get(name)
    if index is None:
        index = net_index[name] = len(driver)
        driver.append(-1)
        sinks.append([])
    return index


for match in instance_pattern.finditer(text):
    master, name, body = match.groups()
    if master not in macros:
        continue
    macro = macros[master]
    instance = len(names)
    names.append(name.lstrip("\\"))
    masters.append(master)
    index_of[names[-1]] = instance
    read_nets, driven_nets = [], []
    clocked = master in blocks or any(pin["use"] == "CLOCK" for pin in macro["pins"].values())
    for pin_name, connection in pin_pattern.findall(body):
        pin = macro["pins"].get(pin_name)
        if pin is None:
            fail(f"{verilog_file}: {master} has no pin {pin_name} in the kit's LEF files ({names[-1]})")
        nets = [net_id(net) for net in connection.strip("{}").split(",") if net.strip() and "'" not in net]
        if pin["dir"] == "OUTPUT":
            for net in nets:
                driver[net] = instance
            driven_nets += nets
        elif pin["dir"] == "INPUT":
            if clocked and (pin["use"] == "CLOCK" or (master in blocks and pin_name.lower() == "clk")):
                clock_nets.update(nets)
            # scan enable and scan data are test connections, not the function
            elif clocked and pin_name in ("SE", "SI"):
                continue
            else:
                read_nets += nets
                for net in nets:
                    sinks[net].append(instance)
    inputs.append(read_nets)
    outputs.append(driven_nets)
del text
count = len(names)
if count == 0:
    fail(f"{verilog_file}: no instance of a cell of the kit")
check_units(verilog_file, zip(names, masters))

sequential = np.array([m in blocks or any(p["use"] == "CLOCK" for p in macros[m]["pins"].values()) for m in masters])
is_tie = np.array([m in ties for m in masters])
missing = [cell[0] for cell in logic if cell[0] not in index_of]
if len(missing) > len(logic) // 100:
    fail(f"{len(missing)} of {len(logic)} placed cells of the DEF are not in the netlist, such as {missing[0]}: "
         "the DEF and the netlist are not of the same layout")

# named cells and registers
anchor = np.full(count, -1)
for instance, name in enumerate(names):
    unit = unit_of_name(name)
    if unit is None and sequential[instance]:
        unit = NONE
    if unit is not None:
        anchor[instance] = unit

# clock tree
clock = np.zeros(count, bool)
stack = [driver[net] for net in clock_nets]
while stack:
    instance = stack.pop()
    if instance < 0 or clock[instance] or sequential[instance]:
        continue
    clock[instance] = True
    stack += [driver[net] for net in inputs[instance]]

free = (anchor < 0) & ~clock & ~is_tie
unit_count = len(UNITS)


def spread(start, step):
    label = np.full(count, -1)
    frontier = [instance for instance in range(count) if anchor[instance] >= 0]
    for instance in frontier:
        label[instance] = start[instance]
    while frontier:
        votes = {}
        for instance in frontier:
            unit = label[instance]
            for other in step(instance):
                if other >= 0 and free[other] and label[other] < 0:
                    votes.setdefault(other, np.zeros(unit_count, int))[unit] += 1
        # a tie goes to the unit listed first in UNITS
        for other, tally in votes.items():
            label[other] = int(np.argmax(tally))
        frontier = list(votes)
    return label


# the SRAM macros sit inside their collars, so logic that reaches an SRAM's pins is counted as collar logic
start = anchor.copy()
for instance in range(count):
    if masters[instance] in blocks:
        start[instance] = UNIT_INDEX["COLLAR"] if unit_of_name(names[instance]) == UNIT_INDEX["COLLAR"] else NONE
# forward to the first registers, else back
forward = spread(start, lambda instance: [driver[net] for net in inputs[instance]])
backward = spread(start, lambda instance: [other for net in outputs[instance] for other in sinks[net]])

final = np.full(count, NONE)
final[anchor >= 0] = anchor[anchor >= 0]
attributed = free & (forward >= 0)
final[attributed] = forward[attributed]
fallback = free & (forward < 0) & (backward >= 0)
final[fallback] = backward[fallback]
for instance in range(count):
    if masters[instance] in blocks:
        final[instance] = UNIT_INDEX["SRAM"]

# report
standard = np.array([masters[i] not in blocks and masters[i] not in physical for i in range(count)])
total = int(standard.sum())
per_unit = np.bincount(final[standard], minlength=unit_count)
print(f"unit_picture: {len(cells)} placed components, {len(logic)} without fillers and taps, "
      f"{total} logic cells in the netlist, {sum(m in blocks for m in masters)} SRAM macros")
print(f"unit_picture: logic cells by name {int((standard & (anchor >= 0)).sum())}, through their outputs "
      f"{int(attributed.sum())}, through their inputs {int(fallback.sum())}, clock tree {int(clock.sum())}, "
      f"ties {int(is_tie.sum())}, unattributed {int((free & (forward < 0) & (backward < 0)).sum())}")
for index, (key, label, _) in enumerate(UNITS):
    if key != "SRAM":
        print(f"  {label:32s} {per_unit[index]:7d} {100.0 * per_unit[index] / total:5.1f}%")
if missing:
    print(f"unit_picture: {len(missing)} placed cells not in the netlist are drawn in {UNITS[NONE][1]}")

# picture, drawn at SCALE pixels a micron and scaled down to WIDTH
WIDTH = 800
MARGIN = 8
SCALE = 8.0
die_width, die_height = die[2] - die[0], die[3] - die[1]
columns, rows = int(round(die_width * SCALE)), int(round(die_height * SCALE))
image = np.full((rows, columns, 3), 255, np.uint8)
shrink = (WIDTH - 2 * MARGIN) / columns
line = max(1, int(round(1.6 / shrink)))


def box(x, y, width, height):
    x0 = int((x - die[0]) * SCALE)
    x1 = max(x0 + 1, int((x + width - die[0]) * SCALE))
    y0 = int((die[3] - y - height) * SCALE)
    y1 = max(y0 + 1, int((die[3] - y) * SCALE))
    return slice(max(y0, 0), min(y1, rows)), slice(max(x0, 0), min(x1, columns))


colours = np.array([colour for _, _, colour in UNITS], np.uint8)
sram_boxes = []
layers = {unit: [] for unit in range(unit_count)}
for name, master, x, y, width, height in logic:
    if master in blocks:
        sram_boxes.append((x, y, width, height))
        continue
    instance = index_of.get(name)
    layers[NONE if instance is None else int(final[instance])].append((x, y, width, height))
# no unit first, so that the units lie on top where rounding makes neighbours overlap
for unit in [NONE] + [u for u in range(unit_count) if u != NONE]:
    for rectangle in layers[unit]:
        image[box(*rectangle)] = colours[unit]
sram = colours[UNIT_INDEX["SRAM"]]
for x, y, width, height in sram_boxes:
    rows_slice, columns_slice = box(x, y, width, height)
    image[rows_slice, columns_slice] = (255 - (255 - sram.astype(int)) * 0.25).astype(np.uint8)
    image[rows_slice.start:rows_slice.start + line, columns_slice] = sram
    image[rows_slice.stop - line:rows_slice.stop, columns_slice] = sram
    image[rows_slice, columns_slice.start:columns_slice.start + line] = sram
    image[rows_slice, columns_slice.stop - line:columns_slice.stop] = sram
# die outline
image[:line], image[-line:], image[:, :line], image[:, -line:] = 0, 0, 0, 0

# legend
die_rows = int(round(rows * shrink))
legend_top = die_rows + 2 * MARGIN
per_row, row_height, column_width = 4, 18, (WIDTH - 2 * MARGIN) // 4
legend_rows = -(-unit_count // per_row)
height_total = legend_top + legend_rows * row_height + MARGIN
draw = []
for index, (key, label, colour) in enumerate(UNITS):
    left = MARGIN + (index % per_row) * column_width
    top = legend_top + (index // per_row) * row_height
    fill = "#%02x%02x%02x" % colour
    if key == "SRAM":
        pale = "#%02x%02x%02x" % tuple(int(255 - (255 - c) * 0.25) for c in colour)
        draw += ["-fill", pale, "-stroke", fill, "-strokewidth", "2",
                 "-draw", f"rectangle {left + 1},{top + 1} {left + 11},{top + 11}", "-stroke", "none"]
    else:
        draw += ["-fill", fill, "-draw", f"rectangle {left},{top} {left + 12},{top + 12}"]
    draw += ["-fill", "black", "-annotate", f"+{left + 17}+{top - 1}", label]

with tempfile.TemporaryDirectory() as scratch:
    ppm = os.path.join(scratch, "units.ppm")
    with open(ppm, "wb") as out:
        out.write(b"P6\n%d %d\n255\n" % (columns, rows))
        out.write(image.tobytes())
    command = ["convert", ppm, "-filter", "Box", "-resize", f"{WIDTH - 2 * MARGIN}x{die_rows}!",
               "-bordercolor", "white", "-border", str(MARGIN),
               "-background", "white", "-gravity", "north", "-extent", f"{WIDTH}x{height_total}",
               "-gravity", "northwest", "-font", font, "-pointsize", "12"] + draw + ["-colors", "128", "PNG8:" + png_file]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(png_file):
        fail(f"convert failed: {result.stderr.strip()[:400]}")
print(f"unit_picture: {png_file}, {WIDTH}x{height_total} pixels, font {font}, {time.time() - started:.1f} s")
