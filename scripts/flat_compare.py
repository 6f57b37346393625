#!/usr/bin/env python3
import argparse
import json
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")


def fail(message):
    sys.exit(f"flat_compare: {message}")


def read_flat(path, ports):
    slacks = {}
    done = set()
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"no flat timing report: {error}")
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) == 10:
            _, mode, corner, clock, delay, worst, total, failing, start, end = fields
            try:
                value = None if worst == "none" else float(worst)
                slacks[(mode, corner, clock, delay)] = (value, float(total), int(failing), start, end)
            except ValueError:
                fail(f"unparsed line: {line}")
        elif fields[0] == "ports" and len(fields) == 7:
            _, mode, corner, group, delay, worst, pin = fields
            if worst == "none":
                fail(f"port group {group} has no {delay} path in {mode} at {corner}")
            try:
                ports[(mode, corner, group, delay)] = (float(worst), pin)
            except ValueError:
                fail(f"unparsed line: {line}")
        elif fields[0] == "done" and len(fields) == 3:
            done.add((fields[1], fields[2]))
        else:
            fail(f"unparsed line: {line}")
    missing = [f"{mode} {corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in done]
    if missing:
        fail(f"no flat timing for {', '.join(missing)}")
    return slacks


def read_level(text):
    name, _, folder = text.partition("=")
    try:
        with open(f"{folder}/report.json") as handle:
            figures = json.load(handle)["figures"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"no sign-off figures for {name}: {error}")
    result = {}
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                key = f"{kind}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    fail(f"{name}: sign-off report has no {key}")
                result[(mode, corner, kind)] = 1000.0 * figures[key]
    return name, result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--level", action="append", required=True, help="NAME=sign-off output folder")
    args = parser.parse_args()

    ports = {}
    slacks = read_flat(args.flat, ports)
    levels = [read_level(text) for text in args.level]
    failures = []

    print(f"{'mode':<6} {'corner':<6} {'clock':<10} {'setup WNS':>10} {'TNS':>12} {'fail':>6} "
          f"{'hold WNS':>10} {'TNS':>12} {'fail':>6}")
    clocks = sorted({clock for (_, _, clock, _) in slacks})
    for mode in MODES:
        for corner in CORNERS:
            for clock in clocks:
                setup = slacks.get((mode, corner, clock, "max"))
                hold = slacks.get((mode, corner, clock, "min"))
                if setup is None or hold is None:
                    continue
                if setup[0] is None and hold[0] is None:
                    continue
                cells = []
                for worst, total, failing, start, end in (setup, hold):
                    cells.append(f"{'-' if worst is None else f'{worst:.1f}':>10} {total:12.1f} {failing:6d}")
                    if worst is not None and worst < 0:
                        failures.append(f"{mode} {corner} {clock}: {worst:.1f} ps, {start} to {end}")
                print(f"{mode:<6} {corner:<6} {clock:<10} {cells[0]} {cells[1]}")

    print()
    header = " ".join(f"{name + ' ' + kind:>18}" for name, _ in levels for kind in ("setup", "hold"))
    print(f"{'mode':<6} {'corner':<6} {'flat setup':>12} {'flat hold':>12} {header}")
    for mode in MODES:
        for corner in CORNERS:
            setups = [value[0] for key, value in slacks.items()
                      if key[:2] == (mode, corner) and key[3] == "max" and value[0] is not None]
            holds = [value[0] for key, value in slacks.items()
                     if key[:2] == (mode, corner) and key[3] == "min" and value[0] is not None]
            if not setups or not holds:
                fail(f"{mode} {corner}: no timed paths")
            own = " ".join(f"{figures[(mode, corner, kind)]:18.1f}" for _, figures in levels
                           for kind in ("setup", "hold"))
            print(f"{mode:<6} {corner:<6} {min(setups):12.1f} {min(holds):12.1f} {own}")
    print("slack in ps; each level's own figures are its sign-off run's")

    if ports:
        print()
        print(f"{'mode':<6} {'corner':<6} {'ports':<8} {'setup':>8}  {'worst setup port':<22} {'hold':>8}  worst hold port")
        for mode in MODES:
            for corner in CORNERS:
                for group in sorted({key[2] for key in ports}):
                    setup = ports.get((mode, corner, group, "max"))
                    hold = ports.get((mode, corner, group, "min"))
                    if setup is None or hold is None:
                        fail(f"port group {group} lacks a figure in {mode} at {corner}")
                    print(f"{mode:<6} {corner:<6} {group:<8} {setup[0]:8.1f}  {setup[1]:<22} {hold[0]:8.1f}  {hold[1]}")
                    for kind, (worst, pin) in (("setup", setup), ("hold", hold)):
                        if worst < 0:
                            failures.append(f"{mode} {corner} {group} {kind}: {worst:.1f} ps at {pin}")

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        fail(f"{len(failures)} clocks or port groups with negative slack in flat timing")
    print("flat timing: no negative slack in either mode at SS or FF")


if __name__ == "__main__":
    main()
