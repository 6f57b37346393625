#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = []
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            continue
        layers = re.findall(r"LAYER (\w+)", entry)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not place:
            sys.exit(f"pin {name} is not placed")
        pins.append((name, layers[0], int(place.group(1)) / units, int(place.group(2)) / units))
    return [v / units for v in die], pins


def read_lef(path, macro):
    text = open(path).read()
    body = re.search(rf"^MACRO {macro}\b(.*?)^END {macro}\b", text, re.S | re.M).group(1)
    size = [float(v) for v in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups()]
    pins = []
    for name, pin in re.findall(r"^  PIN (\S+)(.*?)^  END \1", body, re.S | re.M):
        if re.search(r"USE (POWER|GROUND)", pin):
            continue
        layer = re.search(r"LAYER (\w+)", pin).group(1)
        box = [float(v) for v in re.search(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", pin).groups()]
        pins.append((name, layer, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    return [0.0, 0.0] + size, pins


def edge(x, y, die):
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


def group(name):
    name = name.replace("\\", "")
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef")
    parser.add_argument("--macro")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.def_file:
        die, pins = read_def(args.def_file)
    else:
        die, pins = read_lef(args.lef, args.macro)

    groups = defaultdict(list)
    for name, layer, x, y in pins:
        side = edge(x, y, die)
        along = y if side in ("west", "east") else x
        groups[(side, group(name), layer)].append(along)

    order = {"north": 0, "west": 1, "east": 2, "south": 3}
    with open(args.out, "w") as out:
        out.write(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(pins)} signal pins\n")
        for (side, name, layer), places in sorted(groups.items(), key=lambda item: (order[item[0][0]], min(item[1]))):
            out.write(f"{side:6s} {name:24s} {layer:4s} {len(places):5d}  {min(places):9.3f} to {max(places):9.3f} um\n")
    print(open(args.out).read(), end="")


if __name__ == "__main__":
    main()
