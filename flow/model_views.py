import csv
import re
import sys

# A top that instantiates the block as its timing model, and the block's constraints as that top reads them.
# The model gives the clock pins their tree's insertion in clock tree path arcs, and a top times it with
# propagated clocks and its own 5% derate. Each port budget counts from a register's clock arrival inside
# the block, so it is moved by that arrival: early for an input's hold and an output's setup, late otherwise.


def read_tsv(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def bus_ports(rows):
    ports = {}
    for row in rows:
        match = re.fullmatch(r"([A-Za-z_]\w*)(?:\[(\d+)\])?", row["port"])
        if not match:
            sys.exit(f"model views: port name {row['port']} does not parse")
        name, bit = match.group(1), match.group(2)
        width, direction = ports.get(name, (0, row["direction"]))
        if direction != row["direction"]:
            sys.exit(f"model views: bus {name} has bits of both directions")
        ports[name] = (max(width, int(bit) + 1) if bit is not None else 0, direction)
    return ports


def write_wrapper(ports, design, path):
    names = sorted(ports)
    with open(path, "w") as out:
        out.write(f"module {design}_view ({', '.join(names)});\n")
        for name in names:
            width, direction = ports[name]
            kind = "input" if direction == "in" else "output"
            out.write(f"  {kind} {f'[{width - 1}:0] ' if width else ''}{name};\n")
        connections = ", ".join(f".{name}({name})" for name in names)
        out.write(f"  {design} u_block ({connections});\n")
        out.write("endmodule\n")


def commands(path):
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = " ".join(line.split())
        if line and not line.startswith("#"):
            yield line


def top_constraints(sdc, arrivals, path):
    kept = 0
    with open(path, "w") as out:
        for line in commands(sdc):
            word = line.split()[0]
            if word in ("current_design", "set_driving_cell"):
                continue
            if word == "set_case_analysis" and "get_pins" in line:
                continue
            if word == "set_timing_derate" and "get_lib_cells" in line:
                continue
            if word in ("set_input_delay", "set_output_delay"):
                match = re.fullmatch(r"(set_\w+_delay) ([-0-9.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) -add_delay"
                                     r" -reference_pin \[get_pins \{[^}]+\}\] (\[get_ports \{[^}]+\}\])", line)
                if not match:
                    sys.exit(f"model views: port budget does not parse: {line}")
                command, value, clock, bound, port = match.groups()
                early, late = arrivals[clock]
                if command == "set_input_delay":
                    moved = float(value) + (late if bound == "max" else early)
                else:
                    moved = float(value) - (early if bound == "max" else late)
                line = f"{command} {moved:.3f} -clock [get_clocks {{{clock}}}] -{bound} -add_delay {port}"
            elif word not in ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_timing_derate",
                              "set_max_delay", "set_false_path", "set_case_analysis", "set_load"):
                sys.exit(f"model views: no rule for this constraint: {line}")
            out.write(line + "\n")
            kept += 1
    return kept


# a clock pin's slack in the block is that of its worst register path, which the model does not hold
clocks = ("clk", "reg_clk")


def compare(block_rows, model_rows, corner, path):
    model = {row["port"]: row for row in model_rows}
    missing = [row["port"] for row in block_rows if row["port"] not in model]
    extra = sorted(set(model) - {row["port"] for row in block_rows})
    if missing or extra:
        sys.exit(f"model views: {len(missing)} ports missing from the model ({' '.join(missing[:5])}), "
                 f"{len(extra)} not in the block ({' '.join(extra[:5])})")
    groups = {}
    rows = []
    internal = []
    for row in block_rows:
        name = row["port"]
        if name in clocks:
            internal.append(f"  {name}: setup {float(row['setup_ps']):.1f}, hold {float(row['hold_ps']):.1f}")
            continue
        group = re.sub(r"\[\d+\]$", "", name)
        for check, key in (("setup", "setup_ps"), ("hold", "hold_ps")):
            block, other = row[key], model[name][key]
            if (block == "INF") != (other == "INF"):
                sys.exit(f"model views: {name} {check} is timed in one view only (block {block}, model {other})")
            if block == "INF":
                continue
            difference = float(other) - float(block)
            rows.append((name, check, float(block), float(other), difference))
            entry = groups.setdefault((group, check), [0, 0.0, 0.0, float("inf"), float("inf")])
            entry[0] += 1
            entry[1] = min(entry[1], difference)
            entry[2] = max(entry[2], difference)
            entry[3] = min(entry[3], float(block))
            entry[4] = min(entry[4], float(other))
    with open(path, "w") as out:
        out.write(f"# {corner}: worst slack at each port group, block on its parasitics against the model, ps\n")
        out.write(f"{'ports':<16} {'check':<6} {'count':>5} {'block':>8} {'model':>8} {'least':>7} {'most':>7}\n")
        for (group, check), (count, least, most, block, other) in sorted(groups.items()):
            out.write(f"{group:<16} {check:<6} {count:>5} {block:>8.1f} {other:>8.1f} {least:>7.1f} {most:>7.1f}\n")
        out.write("worst register paths inside the block, not in the model:\n" + "\n".join(internal) + "\n")
        optimistic = sorted(rows, key=lambda row: -row[4])[:5]
        out.write("largest model slack over the block's:\n")
        for name, check, block, other, difference in optimistic:
            out.write(f"  {name} {check}: block {block:.1f}, model {other:.1f}, {difference:+.1f}\n")
    print(open(path).read(), end="")
    return rows


if __name__ == "__main__":
    action = sys.argv[1] if len(sys.argv) > 1 else ""
    if action == "prepare" and len(sys.argv) == 8:
        design, block_ports, sdc, clocks, wrapper, top_sdc = sys.argv[2:]
        write_wrapper(bus_ports(read_tsv(block_ports)), design, wrapper)
        arrivals = {row["clock"]: (float(row["early_ps"]), float(row["late_ps"])) for row in read_tsv(clocks)}
        print(f"model views: {top_constraints(sdc, arrivals, top_sdc)} constraints for the top of the model")
    elif action == "compare" and len(sys.argv) == 6:
        corner, block_ports, model_ports, report = sys.argv[2:]
        rows = compare(read_tsv(block_ports), read_tsv(model_ports), corner, report)
        print(f"model views: {len(rows)} port checks compared")
    else:
        sys.exit("usage: model_views.py prepare DESIGN BLOCK_PORTS SDC CLOCKS WRAPPER TOP_SDC\n"
                 "       model_views.py compare CORNER BLOCK_PORTS MODEL_PORTS REPORT")
