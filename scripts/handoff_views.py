#!/usr/bin/env python3
import argparse
import collections
import re
import sys


def fail(message):
    sys.exit(f"handoff_views: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# LIBERTY GROUPS
def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    fail("unbalanced braces in the Liberty file")


def pin_groups(text):
    """(name, start, end) of every pin group."""
    for match in re.finditer(r'^\s*pin\("?([^")]+)"?\)\s*\{', text, re.M):
        yield match.group(1), match.start(), group_end(text, match.start())


def timing_groups(text):
    for match in re.finditer(r"^\s*timing\(\)\s*\{", text, re.M):
        yield match.start(), group_end(text, match.start())


def attribute(group, name):
    match = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]+)\"?\s*;", group, re.M)
    return match.group(1) if match else None


def tables(group, names):
    """Every values() list of the named tables, as floats."""
    found = {}
    for match in re.finditer(r"(\w+)\(\w+\)\s*\{\s*values\(([^;]*)\);", group, re.S):
        if match.group(1) in names:
            numbers = re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", match.group(2))
            found[match.group(1)] = [float(number) for number in numbers]
    return found


def shift_tables(group, names, offset):
    def shift(match):
        if match.group(1) not in names:
            return match.group(0)
        values = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                        lambda number: f"{float(number.group(0)) + offset:.2f}", match.group(3))
        return f"{match.group(1)}({match.group(2)}) {{\n values({values});"
    return re.sub(r"(\w+)\((\w+)\)\s*\{\s*values\(([^;]*)\);", shift, group, flags=re.S)


# FORWARDED CLOCK
# The model relates the port registers behind a forwarded clock to the
# master's port. Their arcs are moved to the output clock pin, less the
# forwarded clock's own delay from the master's port, and that pin gets the
# delay as an arc from the master. Early arcs (the groups with an sdf_cond)
# take the early delay, late ones the late delay.
def forward(args):
    figures = None
    for line in read(args.forwarded).splitlines():
        fields = line.split()
        if fields and fields[0] == args.port:
            figures = [float(field) for field in fields[2:]]
    if figures is None or len(figures) != 7:
        fail(f"{args.forwarded}: no figures for {args.port}")
    fall_edge, early_rise, late_rise, early_fall, late_fall, rise_slew, fall_slew = figures
    early_fall -= fall_edge
    late_fall -= fall_edge

    text = read(args.lib)
    pattern = re.compile(args.ports)
    pieces = []
    last = 0
    moved = collections.Counter()
    for name, start, end in pin_groups(text):
        if not pattern.fullmatch(name):
            continue
        pin = text[start:end]
        edited = []
        cursor = 0
        for timing_start, timing_end in timing_groups(pin):
            group = pin[timing_start:timing_end]
            if attribute(group, "related_pin") != args.master:
                continue
            kind = attribute(group, "timing_type")
            is_early = attribute(group, "sdf_cond") is not None
            if kind == "setup_rising":
                group = shift_tables(group, {"rise_constraint", "fall_constraint"}, early_rise)
            elif kind == "hold_rising":
                group = shift_tables(group, {"rise_constraint", "fall_constraint"}, -late_rise)
            elif kind == "rising_edge":
                group = shift_tables(group, {"cell_rise", "cell_fall"}, -(early_rise if is_early else late_rise))
            else:
                fail(f"{name}: arc {kind} from {args.master} has no rule for a forwarded clock")
            group = group.replace(f'related_pin : "{args.master}"', f'related_pin : "{args.port}"', 1)
            edited.append(pin[cursor:timing_start])
            edited.append(group)
            cursor = timing_end
            moved[kind] += 1
        edited.append(pin[cursor:])
        pieces.append(text[last:start])
        pieces.append("".join(edited))
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)
    if not moved:
        fail(f"{args.lib}: no arcs from {args.master} on pins matching {args.ports}")

    # The clock pin's arc from the master
    clock_pin = next(((start, end) for name, start, end in pin_groups(text) if name == args.port), None)
    if clock_pin is None:
        fail(f"{args.lib}: no pin {args.port}")
    start, end = clock_pin
    pin = text[start:end]
    if re.search(r"^\s*timing\(\)", pin, re.M):
        fail(f"{args.lib}: {args.port} already has arcs")

    # Timers drop timing groups that start at an output pin, so the clock pin
    # is declared inout in the model. The layout and netlist keep it an output.
    pin = re.sub(r"direction : output;", "direction : inout;", pin, count=1)
    indent = "      "
    arcs = []
    for rise, fall, condition in ((early_rise, early_fall, True), (late_rise, late_fall, False)):
        arcs.append(
            f"{indent}timing() {{\n"
            f"{indent}  related_pin : \"{args.master}\";\n"
            f"{indent}  timing_type : rising_edge;\n"
            + (f"{indent}  sdf_cond : \"1'b1\";\n" if condition else "")
            + f"{indent}  cell_rise(scalar) {{\n{indent}    values(\"{rise:.2f}\");\n{indent}  }}\n"
            f"{indent}  rise_transition(scalar) {{\n{indent}    values(\"{rise_slew:.2f}\");\n{indent}  }}\n"
            f"{indent}  cell_fall(scalar) {{\n{indent}    values(\"{fall:.2f}\");\n{indent}  }}\n"
            f"{indent}  fall_transition(scalar) {{\n{indent}    values(\"{fall_slew:.2f}\");\n{indent}  }}\n"
            f"{indent}}}\n")
    closing = pin.rstrip().rfind("}")
    pin = pin[:closing] + "".join(arcs) + "    " + pin[closing:]
    text = text[:start] + pin + text[end:]
    with open(args.lib, "w") as handle:
        handle.write(text)
    print(f"{args.lib}: {sum(moved.values())} arcs moved to {args.port} "
          f"({', '.join(f'{kind} {count}' for kind, count in sorted(moved.items()))}); "
          f"{args.master} to {args.port} {early_rise:.1f}/{late_rise:.1f} ps rise, "
          f"{early_fall:.1f}/{late_fall:.1f} ps fall")


# SUMMARY
# A port's group is its name with bus indices and interface numbers folded
def port_group(name):
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"^(ing|egr)\d+_", r"\1*_", name)


def summarize_lib(path, lines):
    text = read(path)
    rows = collections.OrderedDict()
    insertion = []
    counts = collections.Counter()
    for name, start, end in pin_groups(text):
        pin = text[start:end]
        direction = attribute(pin, "direction")
        for timing_start, timing_end in timing_groups(pin):
            group = pin[timing_start:timing_end]
            kind = attribute(group, "timing_type")
            related = attribute(group, "related_pin") or "-"
            counts[(kind, related)] += 1
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                values = tables(group, {"cell_rise"}).get("cell_rise", [])
                if values:
                    insertion.append((name, kind.split("_")[0], values[0]))
                continue
            if kind not in ("setup_rising", "hold_rising", "rising_edge"):
                continue
            key = (port_group(name), direction, related)
            row = rows.setdefault(key, {"pins": set()})
            row["pins"].add(name)
            if kind == "rising_edge":
                values = tables(group, {"cell_rise", "cell_fall"})
                first = [series[0] for series in values.values() if series]
                if not first:
                    continue
                label = "out_min" if attribute(group, "sdf_cond") is not None else "out_max"
                pick = min if label == "out_min" else max
                row[label] = pick([row.get(label, pick(first)), pick(first)])
            else:
                values = tables(group, {"rise_constraint", "fall_constraint"})
                worst = max(max(series) for series in values.values() if series)
                label = "setup" if kind == "setup_rising" else "hold"
                row[label] = max(row.get(label, worst), worst)

    lines.append(f"{path}")
    lines.append(f"  {'ports':<22} {'dir':<6} {'pins':>5} {'clock':<9} {'setup ps':>9} {'hold ps':>9} "
                 f"{'out min ps':>10} {'out max ps':>10}")
    for (group_name, direction, related), row in rows.items():
        cells = [f"{row[label]:9.1f}" if label in row else f"{'-':>9}" for label in ("setup", "hold")]
        cells += [f"{row[label]:10.1f}" if label in row else f"{'-':>10}" for label in ("out_min", "out_max")]
        lines.append(f"  {group_name:<22} {direction:<6} {len(row['pins']):5d} {related:<9} {' '.join(cells)}")
    lines.append("  clock pin insertion (zero input slew):")
    for name, side, value in insertion:
        lines.append(f"    {name:<10} {side} {value:8.1f} ps")
    lines.append("  arcs by type and related pin: " + ", ".join(
        f"{kind} {related} {count}" for (kind, related), count in sorted(counts.items())))
    lines.append("")
    return rows, insertion


def check_lef(path, macro, lines, failures):
    text = read(path)
    if not re.search(rf"^MACRO {re.escape(macro)}\b", text, re.M):
        failures.append(f"{path}: no MACRO {macro}")
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.M | re.S)
    supplies = [name for name, body in pins if re.search(r"USE (POWER|GROUND)", body)]
    signals = [(name, body) for name, body in pins if name not in supplies]
    layers = collections.Counter()
    for name, body in signals:
        found = re.findall(r"LAYER (\S+)", body)
        if not found:
            failures.append(f"{path}: pin {name} has no shape")
        layers.update(set(found))
    obstruction = re.search(r"^  OBS\n(.*?)^  END", text, re.M | re.S)
    obstruction_layers = sorted(set(re.findall(r"LAYER (\S+)", obstruction.group(1)))) if obstruction else []
    for supply in ("VDD", "VSS"):
        if supply not in supplies:
            failures.append(f"{path}: no supply pin {supply}")
    if not obstruction_layers:
        failures.append(f"{path}: no obstructions")
    size = re.search(r"SIZE (\S+) BY (\S+)", text)
    lines.append(f"{path}")
    lines.append(f"  size {size.group(1)} x {size.group(2)} um; {len(signals)} signal pins on "
                 + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    lines.append(f"  supply pins {' '.join(supplies)} on "
                 + " ".join(sorted({layer for name, body in pins if name in supplies
                                    for layer in re.findall(r'LAYER (\S+)', body)})))
    lines.append(f"  obstructions on {' '.join(obstruction_layers)}")
    lines.append("")


def check_gds(path, top, cells, stubs, lines, failures):
    try:
        import klayout.db
    except ImportError:
        failures.append("the klayout module is missing, so the GDS is not checked")
        return
    layout = klayout.db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        failures.append(f"{path}: top cells {tops}, expected {top}")
        return
    placed = collections.Counter(instance.cell.name for instance in layout.cell(top).each_inst())
    lines.append(f"{path}")
    lines.append(f"  top cell {top}, {sum(placed.values())} placements")
    for expected in cells:
        name, count = expected.split("=")
        cell = layout.cell(name)
        if placed[name] != int(count):
            failures.append(f"{path}: {placed[name]} placements of {name}, expected {count}")
        if cell is None or cell.is_empty():
            failures.append(f"{path}: cell {name} is empty")
            continue
        lines.append(f"  {name}: {placed[name]} placements, {len(list(cell.each_inst()))} instances and "
                     f"{sum(cell.shapes(layer).size() for layer in layout.layer_indexes())} shapes of its own")
    # Macros whose kit views have no layout are placed as empty cells
    for expected in stubs:
        name, count = expected.split("=")
        if placed[name] != int(count):
            failures.append(f"{path}: {placed[name]} placements of {name}, expected {count}")
        cell = layout.cell(name)
        state = "empty" if cell is None or cell.is_empty() else "with shapes"
        lines.append(f"  {name}: {placed[name]} placements, {state}")
    lines.append("")


def summary(args):
    lines = []
    failures = []
    if args.gds:
        check_gds(args.gds, args.design, args.cells, args.stubs, lines, failures)
    if args.lef:
        check_lef(args.lef, args.design, lines, failures)
    for path in args.libs:
        rows, insertion = summarize_lib(path, lines)
        if not rows:
            failures.append(f"{path}: no port arcs")
        if not insertion:
            failures.append(f"{path}: no clock insertion")
        for clock in args.require_related:
            if not any(related == clock for (_, _, related) in rows):
                failures.append(f"{path}: no arcs related to {clock}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        fail(f"{len(failures)} failures")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    move = commands.add_parser("forward")
    move.add_argument("--lib", required=True)
    move.add_argument("--port", required=True)
    move.add_argument("--master", required=True)
    move.add_argument("--ports", required=True, help="regular expression of the pins to move")
    move.add_argument("--forwarded", required=True)
    report = commands.add_parser("summary")
    report.add_argument("--design", required=True)
    report.add_argument("--gds")
    report.add_argument("--cells", nargs="*", default=[], help="NAME=COUNT placed in the top cell")
    report.add_argument("--stubs", nargs="*", default=[], help="NAME=COUNT placed, whose cell may be empty")
    report.add_argument("--lef")
    report.add_argument("--libs", nargs="*", default=[])
    report.add_argument("--require-related", nargs="*", default=[])
    report.add_argument("--report", required=True)
    args = parser.parse_args()
    forward(args) if args.command == "forward" else summary(args)


if __name__ == "__main__":
    main()
