#!/usr/bin/env python3
import argparse
import collections
import re
import sys

MAX_SKEW_PS = 100.0
MAX_INSERTION_PS = {"clk_core": 595.0, "clk_div2": 714.0, "clk_div4": 714.0}
ASYNC_PINS = {"RESETN", "SETN"}

# Crossings of the top between clk_core and the divided clocks, by the groups
# of their launching and capturing registers. The first match names a pair.
CROSSINGS = [
    ("clock generator", r"u_clkgen|u_sync_div\d", r"u_clkgen|u_sync_div\d"),
    ("scan chain links", r"(u_intf\d/)?scan_(entry|lockup)", r".*"),
    ("scan chain links", r".*", r"(u_intf\d/)?scan_(entry|lockup)"),
    ("ingress to gearbox", r"u_intf\d/u_(deint|gearbox)", r"u_intf\d/u_gearbox"),
    ("gearbox word to SRAM", r"u_intf\d/u_gearbox", r"u_skew"),
    ("deskew and egress", r"u_intf\d/u_gearbox|u_deskew|u_skew|u_xbar|u_egress", r"u_deskew|u_xbar|u_egress"),
    ("overhead path", r"u_intf\d/(u_ohx|div4_reset_n)|u_oam|clear_oam|u_regs", r"u_intf\d/u_ohx|u_oam|u_regs"),
]
CROSSING_NAMES = ["ingress to gearbox", "gearbox word to SRAM", "overhead path", "deskew and egress",
                  "clock generator", "scan chain links"]


def fail(message):
    sys.exit(f"clock_report: {message}")


def number(text, line):
    try:
        return float(text)
    except ValueError:
        fail(f"not a number in: {line}")


def slack(text, line):
    return None if text == "-" else number(text, line)


def read_corner(path):
    corner = {"pins": {}, "pairs": [], "searched": [], "checks": {}, "async": [], "async_searched": []}
    ended = False
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"no arrival report: {error}")
    for line in lines:
        fields = line.split("\t")
        kind = fields[0]
        if kind == "pin" and len(fields) == 6:
            corner["pins"][fields[1]] = (fields[2], fields[3], number(fields[4], line), number(fields[5], line))
        elif kind == "pair" and len(fields) in (7, 8):
            endpoint = fields[7] if len(fields) == 8 else ""
            corner["pairs"].append((fields[1], fields[2], fields[3], fields[4],
                                    number(fields[5], line), number(fields[6], line), endpoint))
        elif kind == "searched" and len(fields) == 4:
            corner["searched"].append((fields[1], fields[2], int(fields[3])))
        elif kind == "searched" and len(fields) == 5:
            corner["async_searched"].append((fields[1], fields[2], fields[3], int(fields[4])))
        elif kind == "check" and len(fields) == 4:
            corner["checks"][fields[1]] = (slack(fields[2], line), slack(fields[3], line))
        elif kind in ("async", "reset") and len(fields) == 6:
            corner["async"].append((kind, fields[1], fields[2], fields[3], fields[4], slack(fields[5], line)))
        elif kind == "unclocked" and len(fields) == 3:
            fail(f"{path}: clock pin {fields[1]} has clocks '{fields[2]}', one expected")
        elif kind == "end" and len(fields) == 2:
            ended = True
        else:
            fail(f"{path}: unparsed line: {line}")
    if not ended:
        fail(f"{path}: the report is cut short")
    if not corner["pins"]:
        fail(f"{path}: no register or SRAM clock pins")
    return corner


# A pin's group is its block instance, if any, and its unit or register name
def group(pin):
    parts = pin.rsplit("/", 1)[0].split("/")
    leaf = parts[-1]
    if "." in leaf and leaf.startswith("u_"):
        unit = leaf.split(".", 1)[0]
    else:
        unit = re.match(r"[A-Za-z][A-Za-z0-9]*(_[A-Za-z][A-Za-z0-9]*)*", leaf).group(0)
    return "/".join(parts[:-1] + [unit])


def register(pin):
    return pin.rsplit("/", 1)[0]


def crossing_of(start_group, end_group):
    for name, start_pattern, end_pattern in CROSSINGS:
        if re.fullmatch(start_pattern, start_group) and re.fullmatch(end_pattern, end_group):
            return name
    return None


def span(values):
    return f"{min(values):7.1f}..{max(values):7.1f}" if values else f"{'none':>16}"


def slack_cell(value):
    return f"{value:8.1f}" if value is not None else f"{'-':>8}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ss", required=True)
    parser.add_argument("--ff", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk_core", "clk_div2", "clk_div4"])
    parser.add_argument("--limit", type=float, default=100.0, help="arrival difference limit, ps")
    parser.add_argument("--by-crossing", action="store_true", help="group the top's pairs by crossing")
    parser.add_argument("--generator", help="name prefix of the clock generator's registers")
    parser.add_argument("--dividers", help="regular expression of the dividers' register names")
    parser.add_argument("--root", help="regular expression of the generator's other registers on the raw "
                                       "clock, which stay outside the skew group with the dividers")
    parser.add_argument("--layout", help="the layout the arrivals were read from")
    args = parser.parse_args()

    corners = {"SS": read_corner(args.ss), "FF": read_corner(args.ff)}
    lines = []
    failures = []
    if args.layout:
        lines.append(f"layout: {args.layout}")
        lines.append("")

    def in_generator(pin):
        return bool(args.generator) and pin.startswith(args.generator)

    def is_divider(name):
        return bool(args.dividers) and re.match(args.dividers, name) is not None

    def is_root(name):
        return bool(args.root) and re.match(args.root, name) is not None

    # Without --root every register of the generator stays outside the skew
    # groups; with it, only the dividers and the registers it names.
    def outside_skew(name):
        if not in_generator(name):
            return False
        if args.root is None:
            return True
        return is_divider(name) or is_root(name)

    # SKEW AND INSERTION
    if args.generator and args.root is None:
        lines.append(f"The clock generator's registers ({args.generator}*) stand outside the skew groups: its")
        lines.append("dividers are the sources of the divided clocks, and its other registers are listed")
        lines.append("with their timed checks below.")
    elif args.generator:
        lines.append("The clock generator's dividers are the sources of the divided clocks and stand outside")
        lines.append("the skew groups, with the registers beside them on the raw clock. The generator's other")
        lines.append("registers are in the skew groups. All are listed with their timed checks below.")
    lines.append(f"{'clock':<10} {'corner':<6} {'sinks':>6} {'min ps':>8} {'max ps':>8} {'skew ps':>8}  verdict")
    extremes = []
    for clock in args.clocks:
        for corner, data in corners.items():
            sinks = sorted((late, name) for name, (pin_clock, _, late, _) in data["pins"].items()
                           if pin_clock == clock and not outside_skew(name))
            arrivals = [late for late, _ in sinks]
            if not arrivals:
                failures.append(f"{clock} reaches no register or SRAM at {corner}")
                continue
            low = min(arrivals)
            high = max(arrivals)
            verdicts = []
            if high - low > MAX_SKEW_PS:
                verdicts.append(f"skew over {MAX_SKEW_PS:.0f}")
            if corner == "SS" and high > MAX_INSERTION_PS[clock]:
                verdicts.append(f"insertion over {MAX_INSERTION_PS[clock]:.0f}")
            failures.extend(f"{clock} at {corner}: {verdict}" for verdict in verdicts)
            lines.append(f"{clock:<10} {corner:<6} {len(arrivals):6d} {low:8.1f} {high:8.1f} {high - low:8.1f}  "
                         f"{'; '.join(verdicts) or 'ok'}")
            extremes.append(f"  {clock} {corner}: earliest {register(sinks[0][1])}, latest {register(sinks[-1][1])}")
    lines.extend(extremes)
    lines.append("")

    # CROSSINGS
    # A pair whose capture ends on a clear or preset is an asynchronous clear,
    # timed by recovery and removal, and not a data exchange.
    pair_sets = {}
    table = collections.OrderedDict()
    clears = collections.OrderedDict()
    for corner, data in corners.items():
        directions = {(launch, capture) for launch, capture, _ in data["searched"]}
        for launch in args.clocks:
            for capture in args.clocks:
                if launch != capture and (launch, capture) not in directions:
                    failures.append(f"crossings from {launch} to {capture} were not searched at {corner}")
        pair_sets[corner] = {(start, end) for _, _, start, end, _, _, _ in data["pairs"]}
        for launch, capture, start, end, start_arrival, end_arrival, endpoint in data["pairs"]:
            difference = end_arrival - start_arrival
            if endpoint.rsplit("/", 1)[-1] in ASYNC_PINS:
                entry = clears.setdefault((register(start), endpoint, launch, capture), {})
                entry[corner] = difference
                continue
            key = (launch, capture, group(start), group(end))
            table.setdefault(key, {}).setdefault(corner, []).append(difference)
    if pair_sets["SS"] != pair_sets["FF"]:
        failures.append("the corners found different register pairs")
    if not table:
        failures.append("no register pairs between related clocks")

    header = (f"{'launch':<9} {'capture':<9} {'from':<24} {'to':<24} {'pairs':>6} "
              f"{'SS min..max ps':>16} {'FF min..max ps':>16}  verdict")
    rows = collections.OrderedDict()
    for (launch, capture, start_group, end_group), entry in sorted(table.items()):
        cells = []
        worst = 0.0
        for corner in ("SS", "FF"):
            differences = entry.get(corner, [])
            if not differences:
                failures.append(f"{launch} to {capture}, {start_group} to {end_group}: no pairs at {corner}")
            else:
                worst = max(worst, max(abs(value) for value in differences))
            cells.append(span(differences))
        verdict = "ok" if worst <= args.limit else f"difference {worst:.1f} over {args.limit:.0f}"
        if verdict != "ok":
            failures.append(f"{launch} to {capture}, {start_group} to {end_group}: {verdict}")
        row = (f"{launch:<9} {capture:<9} {start_group:<24} {end_group:<24} {len(entry.get('SS', [])):6d} "
               f"{cells[0]} {cells[1]}  {verdict}")
        name = crossing_of(start_group, end_group) if args.by_crossing else ""
        if name is None:
            failures.append(f"{launch} to {capture}, {start_group} to {end_group}: belongs to no crossing")
            name = "unassigned"
        rows.setdefault(name, []).append((row, entry, worst))

    # The generator exchanges no data with the divided clocks: the pairs it
    # has are the clears of their reset synchronizers, listed further on.
    order = CROSSING_NAMES + ["unassigned"] if args.by_crossing else [""]
    for name in order:
        if name not in rows:
            if name == "clock generator" and clears:
                lines.append(f"{name}: no data exchange; {len(clears)} asynchronous clears, listed below")
                lines.append("")
            elif args.by_crossing and name != "unassigned":
                failures.append(f"crossing '{name}': no register pairs")
            continue
        if name:
            members = rows[name]
            totals = {corner: [value for _, entry, _ in members for value in entry.get(corner, [])]
                      for corner in ("SS", "FF")}
            worst = max(worst for _, _, worst in members)
            lines.append(f"{name}: {len(totals['SS'])} pairs, SS {span(totals['SS']).strip()} ps, "
                         f"FF {span(totals['FF']).strip()} ps, worst {worst:.1f} ps of {args.limit:.0f}")
        lines.append(header)
        lines.extend(row for row, _, _ in rows[name])
        lines.append("")
    lines.append("arrival difference = capture clock pin minus launch clock pin, late rise arrivals")
    lines.append("")

    # ASYNCHRONOUS CLEARS
    if clears:
        lines.append("Asynchronous clears between related clocks, timed by recovery and removal, not data exchanges:")
        lines.append(f"  {'from':<40} {'to':<44} {'SS diff':>8} {'FF diff':>8} "
                     f"{'SS rec':>8} {'SS rem':>8} {'FF rec':>8} {'FF rem':>8}")
        for (start, endpoint, launch, capture), entry in clears.items():
            cells = [f"{entry[corner]:8.1f}" if corner in entry else f"{'-':>8}" for corner in ("SS", "FF")]
            for corner in ("SS", "FF"):
                recovery, removal = corners[corner]["checks"].get(endpoint, (None, None))
                if recovery is None or removal is None:
                    failures.append(f"clear {start} to {endpoint}: not timed at {corner}")
                elif min(recovery, removal) < 0:
                    failures.append(f"clear {start} to {endpoint}: negative slack at {corner}")
                cells += [slack_cell(recovery), slack_cell(removal)]
            lines.append(f"  {start:<40} {endpoint:<44} {' '.join(cells)}")
        lines.append("  diff = arrival difference, rec and rem = recovery and removal slack, ps")
        lines.append("")

    # CLOCK GENERATOR
    if args.generator:
        names = sorted({register(name) for name in corners["SS"]["pins"] if in_generator(name)})
        if not names:
            failures.append(f"no registers of the clock generator ({args.generator}*)")
        lines.append("Clock generator registers on clk_core:")
        lines.append(f"  {'register':<44} {'SS arr':>7} {'FF arr':>7}  {'pin':<7} {'check':<17} "
                     f"{'SS late':>8} {'SS early':>8} {'FF late':>8} {'FF early':>8}")
        for name in names:
            arrivals = [corners[corner]["pins"].get(f"{name}/CLK", (None, None, None, None))[2]
                        for corner in ("SS", "FF")]
            head = f"  {name:<44} " + " ".join(f"{value:7.1f}" if value is not None else f"{'-':>7}"
                                               for value in arrivals)
            if is_divider(name):
                lines.append(f"{head}  source of a divided clock, outside the skew group")
                continue
            if is_root(name):
                lines.append(f"{head}  on the raw clock beside the dividers, outside the skew group")
                head = " " * len(head)
            timed = False
            for pin in sorted(pin for pin in corners["SS"]["checks"] if register(pin) == name):
                port = pin.rsplit("/", 1)[-1]
                check = "recovery/removal" if port in ASYNC_PINS else "setup/hold"
                slacks = {corner: corners[corner]["checks"].get(pin, (None, None)) for corner in ("SS", "FF")}
                if all(value is None for pair in slacks.values() for value in pair):
                    continue
                timed = True
                for corner, pair in slacks.items():
                    if any(value is not None and value < 0 for value in pair):
                        failures.append(f"{pin}: negative {check} slack at {corner}")
                cells = " ".join(f"{slack_cell(late)} {slack_cell(early)}" for late, early in slacks.values())
                lines.append(f"{head}  {port:<7} {check:<17} {cells}")
                head = " " * len(head)
            if not timed:
                failures.append(f"{name}: no timed check")
                lines.append(f"{head}  no timed check")
        lines.append("  arr = clock arrival, ps; slack given as late (setup, recovery) and early (hold, removal)")
        lines.append("")

    # ASYNCHRONOUS CROSSINGS
    # A path into a synchronizer's first stage is synchronized; any other
    # crossing path is data that a handshake holds.
    async_rows = collections.OrderedDict()
    for corner, data in corners.items():
        for kind, source, target, start, end, value in data["async"]:
            into = re.sub(r"\[\d+\]", "[*]", register(end).split("$", 1)[0])
            port = end.rsplit("/", 1)[-1]
            if kind == "reset":
                crossing = f"{source} (reset port)"
                scheme = ("asynchronous assertion, synchronized release" if port in ASYNC_PINS and "u_sync" in into
                          else "into logic other than a reset synchronizer")
            else:
                crossing = f"{source} to {target}"
                if port == "SI":
                    scheme = "scan input, deselected by scan_en"
                elif "_sync" in into:
                    scheme = "two-flop synchronizer"
                else:
                    scheme = "data held by the handshake"
            entry = async_rows.setdefault((crossing, into, scheme), {"SS": [], "FF": []})
            entry[corner].append(value)
        for kind, source, target, count in data["async_searched"]:
            if count == 0 and kind == "reset":
                failures.append(f"no paths from reset port {source} at {corner}")
    if async_rows:
        lines.append("Asynchronous crossings, against the bounds of the constraints:")
        lines.append(f"  {'crossing':<24} {'into':<40} {'paths':>5} {'SS slack':>9} {'FF slack':>9}  scheme")
        for (crossing, into, scheme), entry in async_rows.items():
            cells = []
            for corner in ("SS", "FF"):
                values = [value for value in entry[corner] if value is not None]
                worst = min(values) if values else None
                if worst is not None and worst < 0:
                    failures.append(f"{crossing} into {into}: slack {worst:.1f} at {corner}")
                cells.append(f"{worst:9.1f}" if worst is not None else f"{'-':>9}")
            if scheme.startswith("into logic"):
                failures.append(f"{crossing} reaches {into}, which is not a reset synchronizer")
            lines.append(f"  {crossing:<24} {into:<40} {len(entry['SS']):5d} {cells[0]} {cells[1]}  {scheme}")
        lines.append("")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        fail(f"{len(failures)} failures")
    print("clock report: skew, insertion and crossings within their limits")


if __name__ == "__main__":
    main()
