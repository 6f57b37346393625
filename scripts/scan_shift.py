#!/usr/bin/env python3
import argparse
import json
import re
import sys

import netlist

SCAN_FLOP = re.compile(r"^SDF[HL]$")
LATCH = re.compile(r"^D[HL]L$")
BUFFER = re.compile(r"^(BUF|HB[0-9])$")
INVERTER = re.compile(r"^(INV|CKINVDC)$")
PLAIN_FLOP = re.compile(r"^DFF")


def fail(message):
    sys.exit(f"scan_shift: {message}")


# CHAIN TRACE
class Tracer:
    def __init__(self, modules, in_port, out_port):
        self.modules = modules
        self.in_port = in_port
        self.out_port = out_port
        self.connectivity = {}
        self.segments = {}
        self.visited = {}

    def nets(self, module_name):
        if module_name not in self.connectivity:
            self.connectivity[module_name] = netlist.Connectivity(self.modules[module_name], self.modules)
        return self.connectivity[module_name]

    def chain_outputs(self, module_name):
        key = ("outputs", module_name)
        if key not in self.segments:
            nets = self.nets(module_name)
            outputs = {}
            for port_bit in self.modules[module_name].port_bits("output"):
                if re.match(self.out_port, port_bit):
                    outputs.setdefault(nets.find(port_bit), []).append(port_bit)
            self.segments[key] = outputs
        return self.segments[key]

    # Chain elements reached from a net through buffers and inverters. A flop's
    # output also feeds logic, so only scan inputs, lockup latches, the chain
    # inputs of a block and the chain output ports count.
    def successors(self, module_name, bit, parity=0, depth=0):
        nets = self.nets(module_name)
        found = []
        if depth > 24:
            return found
        for port_bit in self.chain_outputs(module_name).get(bit, []):
            found.append(("port", port_bit, parity))
        for instance, pin, index in nets.loads.get(bit, []):
            base = netlist.kit_cell(instance.cell)
            if instance.cell in self.modules:
                if re.match(self.in_port, f"{pin}[{index}]"):
                    found.append(("block", (instance, pin, index), parity))
            elif base is None:
                continue
            elif SCAN_FLOP.match(base) and pin == "SI":
                found.append(("flop", instance, parity))
            elif LATCH.match(base) and pin == "D":
                found.append(("latch", instance, parity))
            elif pin == "A" and (BUFFER.match(base) or INVERTER.match(base)):
                output = nets.pin_bit(instance, "Y")
                if output is not None:
                    step = 1 if INVERTER.match(base) else 0
                    found.extend(self.successors(module_name, output, parity ^ step, depth + 1))
        return found

    # One chain of a module from an input port bit to the output port it
    # reaches: flops, lockup latches, inversion parity and the flop names.
    def segment(self, module_name, start_port):
        key = (module_name, start_port)
        if key in self.segments:
            return self.segments[key]
        nets = self.nets(module_name)
        visited = self.visited.setdefault(module_name, set())
        bit = nets.find(start_port)
        flops = []
        latches = 0
        parity = 0
        unguarded = []
        previous_root = None
        latch_since = False
        while True:
            found = self.successors(module_name, bit)
            if not found:
                fail(f"{module_name}: the chain from {start_port} ends at net {bit} after {len(flops)} flops")
            if len(found) > 1:
                names = ", ".join(describe(item) for item in found[:4])
                fail(f"{module_name}: the chain from {start_port} forks at net {bit}: {names}")
            kind, item, step = found[0]
            parity ^= step
            if kind == "port":
                result = {"end": item, "flops": flops, "latches": latches, "parity": parity,
                          "unguarded": unguarded}
                self.segments[key] = result
                return result
            if kind == "flop":
                if item.name in visited:
                    fail(f"{module_name}: flop {item.name} sits on two chains or a loop")
                visited.add(item.name)
                root = self.clock_root(module_name, nets.pin_bit(item, "CLK"))
                if previous_root is not None and root != previous_root and not latch_since:
                    unguarded.append(f"{flops[-1]} ({previous_root}) to {item.name} ({root})")
                previous_root = root
                latch_since = False
                flops.append(item.name)
                parity ^= 1
                bit = nets.pin_bit(item, "QN")
            elif kind == "latch":
                latches += 1
                latch_since = True
                bit = nets.pin_bit(item, "Q")
            else:
                instance, pin, index = item
                inner_module = self.modules[instance.cell]
                inner_bits = inner_module.bits(pin)
                inner = self.segment(instance.cell, inner_bits[len(inner_bits) - 1 - index])
                # A block's clock trees are its own, so a latch must lead into it
                if previous_root is not None and not latch_since:
                    unguarded.append(f"{flops[-1]} ({previous_root}) into block {instance.name}")
                unguarded.extend(f"{instance.name}/{text}" for text in inner["unguarded"])
                previous_root = f"block {instance.name}"
                latch_since = False
                flops.extend(f"{instance.name}/{name}" for name in inner["flops"])
                latches += inner["latches"]
                parity ^= inner["parity"]
                out_name, out_index = re.match(r"(\w+)\[(\d+)\]", inner["end"]).groups()
                bit = nets.pin_bit(instance, out_name, int(out_index) - inner_module.ranges[out_name][1])
            if bit is None:
                fail(f"{module_name}: the chain from {start_port} stops at an unconnected output")


    # The port or the last cell other than a buffer, inverter or clock gate
    # that drives a flop's clock pin
    def clock_root(self, module_name, bit):
        nets = self.nets(module_name)
        for _ in range(64):
            if bit is None:
                return "unconnected"
            if bit in self.input_ports(module_name):
                return bit
            drivers = nets.drivers.get(bit, [])
            if len(drivers) != 1:
                return bit
            instance, pin, _ = drivers[0]
            base = netlist.kit_cell(instance.cell) or ""
            if BUFFER.match(base) or INVERTER.match(base):
                bit = nets.pin_bit(instance, "A")
            elif base == "ICG":
                bit = nets.pin_bit(instance, "CLK")
            else:
                return instance.name
        return bit

    def input_ports(self, module_name):
        key = ("inputs", module_name)
        if key not in self.segments:
            nets = self.nets(module_name)
            self.segments[key] = {nets.find(bit) for bit in self.modules[module_name].port_bits("input")}
        return self.segments[key]


# SCAN ENABLE
# While shifting, every scan flop must select its scan input, so its SE pin has
# to follow the scan_en port of its module through buffers and even
# inversions, and every block's scan_en pin likewise. This is what makes the
# shift mode's dropped hold checks into scan flops' data pins safe.
def enable_root(tracer, module_name, bit):
    nets = tracer.nets(module_name)
    parity = 0
    for _ in range(64):
        if bit is None:
            return "unconnected", parity
        if bit in tracer.input_ports(module_name):
            return bit, parity
        drivers = nets.drivers.get(bit, [])
        if len(drivers) != 1:
            return f"net {bit} with {len(drivers)} drivers", parity
        instance, pin, _ = drivers[0]
        base = netlist.kit_cell(instance.cell) or ""
        if BUFFER.match(base) or INVERTER.match(base):
            parity ^= 1 if INVERTER.match(base) else 0
            bit = nets.pin_bit(instance, "A")
        else:
            return f"cell {instance.name} ({instance.cell})", parity
    return f"a path of over 64 cells to {bit}", parity


def check_enables(tracer, module_name, checked=None):
    checked = checked if checked is not None else {}
    if module_name in checked:
        return checked[module_name]
    nets = tracer.nets(module_name)
    expected = nets.find("scan_en")
    count = 0
    bad = []
    for instance in tracer.modules[module_name].instances:
        if instance.cell in tracer.modules:
            pin = "scan_en"
            count += check_enables(tracer, instance.cell, checked)
        elif SCAN_FLOP.match(netlist.kit_cell(instance.cell) or ""):
            pin = "SE"
            count += 1
        else:
            continue
        root, parity = enable_root(tracer, module_name, nets.pin_bit(instance, pin))
        if root != expected or parity:
            bad.append(f"{instance.name}/{pin} follows {root}{' inverted' if parity else ''}")
    if bad:
        for text in bad[:5]:
            print(f"{module_name}: {text}")
        fail(f"{module_name}: {len(bad)} scan enable pins do not follow the scan_en port")
    checked[module_name] = count
    return count


def describe(item):
    kind, thing, _ = item
    if kind == "port":
        return f"port {thing}"
    if kind == "block":
        return f"block {thing[0].name} pin {thing[1]}[{thing[2]}]"
    return f"{kind} {thing.name}"


def count_flops(modules, module_name, counts=None, multiplier=1):
    counts = counts if counts is not None else {"scan": 0, "plain": 0}
    for instance in modules[module_name].instances:
        if instance.cell in modules:
            count_flops(modules, instance.cell, counts, multiplier)
            continue
        base = netlist.kit_cell(instance.cell) or ""
        if SCAN_FLOP.match(base):
            counts["scan"] += multiplier
        elif PLAIN_FLOP.match(base):
            counts["plain"] += multiplier
    return counts


def trace(args):
    modules = netlist.read(args.netlist)
    if args.top not in modules:
        fail(f"module {args.top} is not in {', '.join(args.netlist)}")
    tracer = Tracer(modules, r"scan_in\[\d+\]$", r"scan_out\[\d+\]$")
    top = modules[args.top]
    inputs = [bit for bit in top.port_bits("input") if re.match(r"scan_in\[\d+\]$", bit)]
    if len(inputs) != args.chains:
        fail(f"{args.top} has {len(inputs)} scan inputs, {args.chains} expected")

    chains = []
    for index in range(args.chains):
        chain = tracer.segment(args.top, f"scan_in[{index}]")
        if chain["end"] != f"scan_out[{index}]":
            fail(f"scan_in[{index}] reaches {chain['end']}")
        if not chain["flops"]:
            fail(f"chain {index} holds no flop")
        if chain["unguarded"]:
            for text in chain["unguarded"][:5]:
                print(f"chain {index}: clock change without a lockup latch, {text}")
            fail(f"chain {index} changes clock tree {len(chain['unguarded'])} times without a lockup latch")
        chains.append({"index": index, "length": len(chain["flops"]), "parity": chain["parity"],
                       "latches": chain["latches"], "first": chain["flops"][0], "last": chain["flops"][-1]})

    enabled = check_enables(tracer, args.top)
    counts = count_flops(modules, args.top)
    if enabled != counts["scan"]:
        fail(f"{counts['scan']} scan flops in the netlist, {enabled} with their enable traced")
    on_chains = sum(chain["length"] for chain in chains)
    if on_chains != counts["scan"]:
        fail(f"{counts['scan']} scan flops in the netlist, {on_chains} on the chains")

    for chain in chains:
        print(f"chain {chain['index']}  flops {chain['length']:5d}  lockup latches {chain['latches']}  "
              f"inversions {'odd' if chain['parity'] else 'even'}")
    print(f"scan flops {counts['scan']}, all on chains, every SE pin following scan_en; "
          f"plain flops {counts['plain']}")
    with open(args.out, "w") as handle:
        json.dump({"top": args.top, "chains": chains, "scan_flops": counts["scan"],
                   "plain_flops": counts["plain"]}, handle, indent=1)
    with open(args.plusargs, "w") as handle:
        for chain in chains:
            handle.write(f"+length{chain['index']}={chain['length']}\n")
            handle.write(f"+parity{chain['index']}={chain['parity']}\n")


# JUDGE THE SIMULATION
RESULT = re.compile(r"^SCAN chain (\d+) length (\d+) parity (\d) compared (\d+) mismatches (\d+) unknown (\d+)$")


def judge(args):
    with open(args.chains_file) as handle:
        expected = {chain["index"]: chain for chain in json.load(handle)["chains"]}
    try:
        with open(args.log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"no simulation log: {error}")

    seen = {}
    verdict = None
    errors = []
    for line in lines:
        if re.search(r"\b(error|fatal)\b", line, re.I):
            errors.append(line)
        if not line.startswith("SCAN"):
            continue
        if line in ("SCAN PASS", "SCAN FAIL"):
            verdict = line
            continue
        if line.startswith("SCAN NOTE "):
            print(line[5:])
            continue
        match = RESULT.match(line)
        if not match:
            fail(f"unparsed line in the log: {line}")
        index, length, parity, compared, mismatches, unknown = map(int, match.groups())
        seen[index] = (length, parity, compared, mismatches, unknown)

    failed = False
    for index, chain in sorted(expected.items()):
        if index not in seen:
            fail(f"chain {index} has no result in the log")
        length, parity, compared, mismatches, unknown = seen[index]
        if (length, parity) != (chain["length"], chain["parity"]):
            fail(f"chain {index}: the bench shifted {length} flops, parity {parity}, the netlist has "
                 f"{chain['length']}, parity {chain['parity']}")
        good = compared > length and mismatches == 0 and unknown == 0
        failed |= not good
        print(f"chain {index}  flops {length:5d}  bits compared {compared:5d}  mismatches {mismatches}  "
              f"unknown {unknown}  {'ok' if good else 'FAIL'}")
    if set(seen) - set(expected):
        fail(f"the log has results of chains {sorted(set(seen) - set(expected))} that the netlist lacks")
    if verdict is None:
        fail("the log has no verdict line")
    if failed or verdict != "SCAN PASS":
        fail("shift failed")
    if errors:
        fail(f"simulator reported: {errors[0]}")
    print("scan shift: every chain shifts its pattern")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    trace_step = steps.add_parser("trace")
    trace_step.add_argument("--netlist", nargs="+", required=True)
    trace_step.add_argument("--top", required=True)
    trace_step.add_argument("--chains", type=int, required=True)
    trace_step.add_argument("--out", required=True)
    trace_step.add_argument("--plusargs", required=True)
    judge_step = steps.add_parser("judge")
    judge_step.add_argument("--chains-file", required=True)
    judge_step.add_argument("--log", required=True)
    args = parser.parse_args()
    try:
        if args.step == "trace":
            trace(args)
        else:
            judge(args)
    except (OSError, netlist.NetlistError) as error:
        fail(str(error))


if __name__ == "__main__":
    main()
