#!/usr/bin/env python3
"""Drop profile of one supply node from a sign-off IR run's current file.

The sign-off IR check writes, for each rail, the current through every
resistor of its grid model (NET.current.csv: two nodes, each a layer and a
location in um, and the current in A) and the instance voltages
(NET.voltage.csv). This script starts at the worst instance node and walks
towards the supply along the resistor that carries the most current at each
node, until it reaches the top layer. Along that path each resistor's drop is
its current times its resistance: a wire's from the layer's sheet resistance
and the strap's width and length in the routed DEF, a via array's from the
cut resistance over its number of cuts (ROWCOL of the DEF's via rule). The
sheet and cut resistances are those that the run itself used, read from its
NET.tcl. The sum of the drops along any path from the node to the supply is
the node's whole drop, so the script fails where the path's sum differs from
the drop in the voltage file by more than the tolerance, or where a resistor
of the path has no width or via in the DEF.

Output: one line per resistor class (the wire segment on a layer, or the cuts
between two layers) with its share of the drop, then the path total against
the node's drop.
"""
import argparse
import collections
import csv
import re
import sys


def parse_ohms(tcl_path):
    text = open(tcl_path).read()
    match = re.search(r'set ::so::ohms \[list ([^\]]*)\]', text)
    if not match:
        sys.exit(f"ir_profile: no layer resistances in {tcl_path}")
    items = re.findall(r'"([^"]*)"', match.group(1))
    return {items[i]: float(items[i + 1]) for i in range(0, len(items), 2)}


def parse_def(def_path, net):
    """Strap widths by layer and location, and via arrays by location."""
    dbu = None
    vias = {}
    straps = collections.defaultdict(list)   # layer -> (x0, y0, x1, y1, width) in um
    placed_vias = {}                         # (lower layer, x, y) -> cuts
    in_vias = in_special = in_net = False
    layer_of_via = {}
    with open(def_path) as handle:
        for line in handle:
            if dbu is None:
                match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
                if match:
                    dbu = int(match.group(1))
                continue
            if line.startswith('VIAS '):
                in_vias = True
                continue
            if in_vias:
                if line.startswith('END VIAS'):
                    in_vias = False
                    continue
                match = re.match(r'\s*- (\S+) .*\+ LAYERS (\S+) (\S+) (\S+) .*\+ ROWCOL (\d+) (\d+)', line)
                if match:
                    vias[match.group(1)] = int(match.group(5)) * int(match.group(6))
                    layer_of_via[match.group(1)] = match.group(2)
                continue
            if line.startswith('SPECIALNETS'):
                in_special = True
                continue
            if in_special:
                if line.startswith('END SPECIALNETS'):
                    break
                match = re.match(r'\s*- (\S+)', line)
                if match:
                    in_net = match.group(1) == net
                    continue
                if not in_net:
                    continue
                match = re.search(r'(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE \S+ \( (\d+) (\d+) \) \( (\S+) (\S+) \)(?: (\S+))?', line)
                if match:
                    layer, width = match.group(1), int(match.group(2))
                    x0, y0 = int(match.group(3)), int(match.group(4))
                    x1 = x0 if match.group(5) == '*' else int(match.group(5))
                    y1 = y0 if match.group(6) == '*' else int(match.group(6))
                    if width > 0:
                        straps[layer].append((min(x0, x1) / dbu, min(y0, y1) / dbu, max(x0, x1) / dbu,
                                              max(y0, y1) / dbu, width / dbu))
                    continue
                match = re.search(r'(?:ROUTED|NEW) (M\d+) 0 \+ SHAPE \S+ \( (\d+) (\d+) \) (\S+)', line)
                if match and match.group(4) in vias:
                    key = (layer_of_via[match.group(4)], round(int(match.group(2)) / dbu, 3),
                           round(int(match.group(3)) / dbu, 3))
                    placed_vias[key] = vias[match.group(4)]
    if dbu is None:
        sys.exit(f"ir_profile: no units in {def_path}")
    return straps, placed_vias


def strap_width(straps, layer, x0, y0, x1, y1, macro_widths):
    for sx0, sy0, sx1, sy1, width in straps.get(layer, []):
        half = width / 2
        if sx0 - half <= min(x0, x1) + 1e-6 and max(x0, x1) <= sx1 + half + 1e-6 and \
           sy0 - half <= min(y0, y1) + 1e-6 and max(y0, y1) <= sy1 + half + 1e-6:
            return width
    return macro_widths.get(layer)


def nearest_via(placed_vias, lower, x, y, reach=2.0):
    """Cuts of the via array of LOWER nearest to (x, y), within REACH um:
    the grid model puts a via's node on the strap's centre line, which need
    not be the via's origin in the DEF."""
    best = None
    for (layer, vx, vy), cuts in placed_vias.items():
        if layer != lower:
            continue
        distance = abs(vx - x) + abs(vy - y)
        if distance <= reach and (best is None or distance < best[0]):
            best = (distance, cuts)
    return None if best is None else best[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--ir-dir', required=True, help="the sign-off run's ir folder")
    parser.add_argument('--net', default='VDD')
    parser.add_argument('--def', dest='def_path', required=True, help='the routed DEF that the run read')
    parser.add_argument('--macro-width', action='append', default=[],
                        help='LAYER=UM: strap width of a macro pin layer that the DEF does not draw')
    parser.add_argument('--cut-layer', action='append', default=[],
                        help='LOWER=CUT: the cut layer between LOWER and the layer above (M6=V6)')
    parser.add_argument('--volts', type=float, required=True)
    parser.add_argument('--tolerance', type=float, default=0.05, help='fraction of the drop')
    parser.add_argument('--reach', type=float, default=0.2,
                        help='um: how far from the worst instance a merged grid node may lie')
    args = parser.parse_args()

    ohms = parse_ohms(f"{args.ir_dir}/{args.net}.tcl")
    straps, placed_vias = parse_def(args.def_path, args.net)
    macro_widths = {item.split('=')[0]: float(item.split('=')[1]) for item in args.macro_width}
    cut_layers = {item.split('=')[0]: item.split('=')[1] for item in args.cut_layer}

    worst = None
    with open(f"{args.ir_dir}/{args.net}.voltage.csv") as handle:
        for row in csv.DictReader(handle):
            volts = float(row['Voltage'])
            drop = args.volts - volts if args.net != 'VSS' else volts
            if worst is None or drop > worst[0]:
                worst = (drop, row['Instance'], float(row['X location']), float(row['Y location']))
    if worst is None:
        sys.exit("ir_profile: empty voltage file")
    node_drop, instance, wx, wy = worst

    edges = collections.defaultdict(list)
    with open(f"{args.ir_dir}/{args.net}.current.csv") as handle:
        reader = csv.reader(handle)
        next(reader)
        for row in reader:
            if len(row) != 7:
                sys.exit(f"ir_profile: unparsed line {row}")
            a = (row[0], round(float(row[1]), 3), round(float(row[2]), 3))
            b = (row[3], round(float(row[4]), 3), round(float(row[5]), 3))
            current = abs(float(row[6]))
            edges[a].append((current, b))
            edges[b].append((current, a))

    starts = [node for node in edges if abs(node[1] - wx) < 1e-3 and abs(node[2] - wy) < 1e-3]
    if not starts:
        # The model merges an instance's node with a via node close by.
        near = [node for node in edges if abs(node[1] - wx) + abs(node[2] - wy) <= args.reach]
        if near:
            closest = min(abs(node[1] - wx) + abs(node[2] - wy) for node in near)
            starts = [node for node in near if abs(node[1] - wx) + abs(node[2] - wy) == closest]
            print(f"note: no grid node at ({wx:.3f}, {wy:.3f}); starting {closest:.3f} um away")
    if not starts:
        sys.exit(f"ir_profile: no grid node at {instance} ({wx}, {wy})")
    node = max(starts, key=lambda n: sum(c for c, _ in edges[n]))
    top = max(int(key[1:]) for key in ohms if re.fullmatch(r'M\d+', key))
    shares = collections.OrderedDict()
    visited = {node}
    path = []
    while int(node[0][1:]) < top:
        candidates = [(c, other) for c, other in edges[node] if other not in visited]
        if not candidates:
            sys.exit(f"ir_profile: the path ends at {node} below M{top}")
        current, other = max(candidates)
        if other[0] == node[0]:
            layer = node[0]
            length = abs(other[1] - node[1]) + abs(other[2] - node[2])
            width = strap_width(straps, layer, node[1], node[2], other[1], other[2], macro_widths)
            if width is None:
                sys.exit(f"ir_profile: no strap width on {layer} at {node[1:]}")
            resistance = ohms[layer] * length / width
            key = f"{layer} wire"
        else:
            lower = min(node[0], other[0], key=lambda name: int(name[1:]))
            upper = max(node[0], other[0], key=lambda name: int(name[1:]))
            cuts = nearest_via(placed_vias, lower, node[1], node[2])
            cut = cut_layers.get(lower)
            if cuts is None or cut is None:
                sys.exit(f"ir_profile: no via array {lower}-{upper} at {node[1:]}")
            resistance = ohms[cut] / cuts
            key = f"{lower}-{upper} cuts"
        drop = current * resistance
        shares[key] = shares.get(key, 0.0) + drop
        path.append((node, other, current, resistance, drop))
        visited.add(other)
        node = other

    total = sum(shares.values())
    print(f"node {instance} ({wx:.3f}, {wy:.3f}) {args.net}: drop {node_drop * 1e3:.2f} mV"
          f" ({100 * node_drop / args.volts:.4f} %)")
    for step in path:
        (a, b, current, resistance, drop) = step
        print(f"  step {a[0]} ({a[1]:.3f}, {a[2]:.3f}) -> {b[0]} ({b[1]:.3f}, {b[2]:.3f})"
              f"  {current * 1e3:7.3f} mA  {resistance:8.4f} ohm  {drop * 1e3:6.3f} mV")
    for key, drop in shares.items():
        print(f"share {key:12s} {drop * 1e3:6.2f} mV  {100 * drop / node_drop:5.1f} %")
    print(f"path total {total * 1e3:.2f} mV against {node_drop * 1e3:.2f} mV")
    if abs(total - node_drop) > args.tolerance * node_drop:
        print("ir profile: the path's drops do not add up to the node's drop")
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
