#!/usr/bin/env python3
"""Judge the hold of a capture cycle under scan_mode from capture_hold.tcl's
reports, one a corner: every endpoint under 0 ps is a miss. Prints the misses
grouped by launching and capturing unit and by the cell behind the endpoint.
Fails on a miss, and on a report that is missing, incomplete or unparsed."""
import argparse
import collections
import re
import sys


def unit(pin):
    """The partition copy and unit, or the top's unit, of a pin name."""
    parts = [p for p in re.split(r"[./]", pin) if p]
    if not parts:
        return pin
    if re.fullmatch(r"u_intf\d+", parts[0]) and len(parts) > 1:
        return parts[0] + "/" + re.sub(r"\[.*", "", parts[1])
    return re.sub(r"\[.*", "", parts[0])


def kind(cell):
    if cell == "port":
        return "port"
    if cell.startswith("fakeram"):
        return "SRAM pin"
    if cell.startswith(("DLL", "DHL")):
        return "latch"
    if cell.startswith(("DFF", "SDF", "ASYNC")):
        return "register"
    return "other (" + cell + ")"


def read(path):
    paths, worst, done = [], {}, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "path" and len(fields) == 6:
                paths.append((float(fields[2]), fields[3], fields[4], fields[5]))
            elif fields[0] == "worst" and len(fields) == 6:
                worst[fields[2]] = (float(fields[3]), fields[4], fields[5])
            elif fields[0] == "done" and len(fields) == 3:
                done = int(fields[2])
            else:
                sys.exit(f"capture hold: {path}:{number}: unparsed line: {line.strip()}")
    if done is None or done != len(paths):
        sys.exit(f"capture hold: {path} has no closing line or a wrong path count")
    if set(worst) != {"min", "max"}:
        sys.exit(f"capture hold: {path} lacks the worst hold or setup line")
    return paths, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=2, action="append", metavar=("NAME", "REPORT"), required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()
    lines, misses_total = [], 0
    for corner, report in args.corner:
        paths, worst = read(report)
        misses = [p for p in paths if p[0] < 0.0]
        if worst["min"][0] < 0.0 and not misses:
            sys.exit(f"capture hold: {report} gives a worst hold of {worst['min'][0]:.2f} ps but lists no miss")
        misses_total += len(misses)
        lines.append(f"{corner}: worst hold {worst['min'][0]:.2f} ps ({worst['min'][1]} -> {worst['min'][2]}), "
                     f"worst setup {worst['max'][0]:.2f} ps; {len(misses)} hold misses")
        groups = collections.defaultdict(list)
        for slack, start, end, cell in misses:
            groups[(unit(start), unit(end), kind(cell))].append(slack)
        if groups:
            lines.append(f"  {'launching unit':28} {'capturing unit':28} {'endpoint':12} {'misses':>6} {'worst ps':>9}")
        for (start, end, what), slacks in sorted(groups.items(), key=lambda item: min(item[1])):
            lines.append(f"  {start:28} {end:28} {what:12} {len(slacks):6d} {min(slacks):9.2f}")
    verdict = ("capture hold: no miss at any corner" if misses_total == 0
               else f"capture hold: {misses_total} endpoint misses over the corners")
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    with open(args.summary, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if misses_total else 0


if __name__ == "__main__":
    sys.exit(main())
