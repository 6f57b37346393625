#!/usr/bin/env python3
import argparse
import gzip
import pathlib
import random
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
OUTPUT_PINS = ("Y", "QN", "Q", "CON", "SN", "H", "L")
LANES = 1 << 14
MASK = (1 << LANES) - 1


class EcoError(Exception):
    pass


# CELL FUNCTIONS
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b([A-Z][A-Z0-9]*)\b", r'v["\1"]', text)
                    functions.setdefault(cell, {})[pin] = compile(text, f"{cell}.{pin}", "eval")
    return functions


def register_name(instance_name):
    return instance_name.lstrip("\\").split("$")[0]


# FAN-IN OF THE LOCK MACHINE
def lock_cone(module, connectivity, prefix):
    registers = [i for i in module.instances
                 if register_name(i.name).startswith(prefix) and SEQUENTIAL.match(i.cell)]
    if not registers:
        raise EcoError(f"no register named {prefix}* in {module.name}")
    drivers = {}
    sources = {}
    stack = [connectivity.pin_bit(register, "D") for register in registers]
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        driver = connectivity.drivers.get(net)
        if not driver:
            sources[net] = ("port", net, None)
            continue
        instance, pin, _ = driver[0]
        if SEQUENTIAL.match(instance.cell) or instance.cell.startswith("TIE"):
            sources[net] = (register_name(instance.name), pin, instance.cell)
            continue
        drivers[net] = (instance, pin)
        for input_pin, bits in instance.pins.items():
            if input_pin not in OUTPUT_PINS:
                stack.append(connectivity.find(bits[0]))
    return registers, drivers, sources


def lanes(values):
    word = 0
    for index, value in enumerate(values):
        if value:
            word |= 1 << index
    return word


# SIMULATION
# Gate and net names of a routed netlist follow no RTL name, so the nets are
# found by their function: every net in the fan-in of the lock machine is
# simulated on random register states and compared with marker_beat and
# slot_hit as the RTL defines them.
# Half of the lanes hold frame beat 0, so that marker_beat is often true, and
# the offset stays inside the 40 that the correlator covers.
def simulate(drivers, sources, functions, offsets, seed):
    generator = random.Random(seed)
    frame_zero = generator.getrandbits(LANES)
    offset_values = [generator.randrange(offsets) for _ in range(LANES)]
    state_values = [generator.randrange(3) for _ in range(LANES)]
    register_q = {}
    for net, (name, pin, cell) in sources.items():
        if name == "port" or name in register_q:
            continue
        match = re.match(r"(.*)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        if base == "u_lock.frame_beat":
            register_q[name] = generator.getrandbits(LANES) & ~frame_zero & MASK
        elif base == "u_lock.offset":
            register_q[name] = lanes([(value >> index) & 1 for value in offset_values])
        elif base == "u_lock.state":
            register_q[name] = lanes([(value >> index) & 1 for value in state_values])
        else:
            register_q[name] = generator.getrandbits(LANES)

    values = {}
    for net, (name, pin, cell) in sources.items():
        if name == "port":
            values[net] = generator.getrandbits(LANES)
        elif cell.startswith("TIEHI"):
            values[net] = MASK
        elif cell.startswith("TIELO"):
            values[net] = 0
        else:
            q = register_q[name]
            values[net] = (~q & MASK) if pin == "QN" else q

    def evaluate(net, connectivity):
        pending = [net]
        while pending:
            current = pending[-1]
            if current in values:
                pending.pop()
                continue
            instance, pin = drivers[current]
            inputs = {p: connectivity.find(bits[0]) for p, bits in instance.pins.items() if p not in OUTPUT_PINS}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                pending.extend(missing)
                continue
            function = functions.get(instance.cell, {}).get(pin)
            if function is None:
                raise EcoError(f"no function for {instance.cell} pin {pin}")
            values[current] = eval(function, {}, {"v": {p: values[n] for p, n in inputs.items()}}) & MASK
            pending.pop()

    return values, register_q, offset_values, evaluate


# Next states of the lock machine's registers, with the marker net replaced at
# each listed load pin by the given values.
def next_states(registers, drivers, sources, functions, connectivity, start, marker, replaced, gated=None):
    gated = gated or {}
    values = {net: value for net, value in start.items() if net in sources}
    results = []
    for register in registers:
        pending = [connectivity.pin_bit(register, "D")]
        while pending:
            current = pending[-1]
            if current in values:
                pending.pop()
                continue
            instance, pin = drivers[current]
            inputs = {p: connectivity.find(bits[0]) for p, bits in instance.pins.items() if p not in OUTPUT_PINS}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                pending.extend(missing)
                continue
            arguments = {p: values[n] for p, n in inputs.items()}
            for p, n in inputs.items():
                if n == marker and (instance.name, p) in replaced:
                    arguments[p] = replaced[(instance.name, p)]
            values[current] = eval(functions[instance.cell][pin], {}, {"v": arguments}) & MASK
            if current in gated:
                values[current] &= gated[current]
            pending.pop()
        results.append(values[connectivity.pin_bit(register, "D")])
    return results


def nearest_to_loads(matches, drivers, connectivity):
    # Of the nets that carry the function, the one whose loads drive none of
    # the others: the last buffer of the chain.
    result = []
    for net in matches:
        loads = connectivity.loads.get(net, [])
        feeds_match = False
        for instance, pin, _ in loads:
            for output in OUTPUT_PINS:
                if output in instance.pins and connectivity.find(instance.pins[output][0]) in matches:
                    feeds_match = True
        if not feeds_match:
            result.append(net)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", default="fxrx_intf")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="u_lock.")
    parser.add_argument("--flag-register", default="u_rotate.beat_error")
    parser.add_argument("--offsets", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        modules = netlist.read([args.netlist])
        if args.module not in modules:
            raise EcoError(f"module {args.module} is not in {args.netlist}")
        module = modules[args.module]
        connectivity = netlist.Connectivity(module, modules)
        registers, drivers, sources = lock_cone(module, connectivity, args.prefix)
        functions = read_functions(args.liberty)
        values, register_q, offset_values, evaluate = simulate(drivers, sources, functions, args.offsets, args.seed)
        for net in drivers:
            evaluate(net, connectivity)

        # REFERENCE FUNCTIONS
        for name in ["u_rotate.beat_valid"] + [f"u_lock.frame_beat[{i}]" for i in range(13)]:
            if name not in register_q:
                raise EcoError(f"register {name} is not in the lock machine's fan-in")
        frame_zero = MASK
        for index in range(13):
            frame_zero &= ~register_q[f"u_lock.frame_beat[{index}]"]
        marker_beat = register_q["u_rotate.beat_valid"] & frame_zero & MASK
        hits = [register_q.get(f"u_corr.hit[{i}]") for i in range(args.offsets)]
        if None in hits:
            raise EcoError("the correlator's hit registers are not all in the lock machine's fan-in")
        slot_hit = lanes([(hits[offset] >> lane) & 1 for lane, offset in enumerate(offset_values)])

        chosen = {}
        lines = []
        for label, reference in (("marker_beat", marker_beat), ("slot_hit", slot_hit)):
            matches = {net for net in drivers if values[net] == reference}
            inverted = {net for net in drivers if values[net] == (~reference & MASK)}
            last = nearest_to_loads(matches, drivers, connectivity)
            lines.append(f"{label}: {len(matches)} nets carry it ({', '.join(sorted(matches))}), "
                         f"{len(inverted)} its complement")
            if len(last) != 1:
                raise EcoError(f"{label}: expected one net nearest the loads, found {len(last)}: {sorted(last)}")
            chosen[label] = last[0]
            loads = connectivity.loads.get(last[0], [])
            lines.append(f"{label}: rewired at {last[0]}, driven by {drivers[last[0]][0].cell}, "
                         f"{len(loads)} loads: " + " ".join(f"{i.name}/{p}" for i, p, _ in loads))

        # CLEAN FLAG
        flag = [i for i in module.instances if register_name(i.name) == args.flag_register]
        if len(flag) != 1 or "QN" not in flag[0].pins:
            raise EcoError(f"{args.flag_register}: expected one flop with an inverted output")
        chosen["clean"] = connectivity.find(flag[0].pins["QN"][0])
        lines.append(f"clean flag: {chosen['clean']}, output QN of {flag[0].name} ({flag[0].cell})")

        # MARKER LOADS STAY IN THE LOCK MACHINE
        cone_instances = {instance.name for instance, _ in drivers.values()}
        register_names = {r.name for r in registers}
        marker_loads = [(i.name, p) for i, p, _ in connectivity.loads.get(chosen["marker_beat"], [])]
        outside = [name for name, _ in marker_loads if name not in cone_instances and name not in register_names]
        if outside:
            raise EcoError("marker_beat net has loads outside the lock machine: " + " ".join(outside))

        # GATE AT EACH LOAD
        # The reference puts marker_judged = marker_beat & (slot_hit | clean)
        # on every load, as the RTL does. A load whose registers do not tell
        # the difference keeps marker_beat, or takes marker_beat & clean, which
        # leaves slot_hit, the late input, off the deep next-state logic.
        clean = random.Random(args.seed + 1).getrandbits(LANES)
        marker = values[chosen["marker_beat"]]
        options = (("keep", marker), ("clean", marker & clean),
                   ("judged", marker & (values[chosen["slot_hit"]] | clean)))
        judged = {load: options[2][1] for load in marker_loads}
        reference = next_states(registers, drivers, sources, functions, connectivity, values,
                                chosen["marker_beat"], judged)
        release = next_states(registers, drivers, sources, functions, connectivity, values,
                              chosen["marker_beat"], {})
        changed = sum(a != b for a, b in zip(reference, release))
        if changed == 0:
            raise EcoError("the errored-marker change alters no register of the lock machine")
        lines.append(f"reference: {changed} of {len(registers)} registers change their next state")
        choice = {}
        for load in marker_loads:
            for label, value in options:
                trial = dict(judged)
                trial[load] = value
                if next_states(registers, drivers, sources, functions, connectivity, values,
                               chosen["marker_beat"], trial) == reference:
                    choice[load] = (label, value)
                    break
        # A load that needs marker_judged can keep marker_beat where a cell
        # behind it already reads slot_hit: its output then takes the OA21
        # instead, (slot_hit | clean) & output, so that slot_hit passes one
        # gate where it passed one before.
        slot_net = chosen["slot_hit"]
        judge_mask = values[slot_net] | clean
        gated = {}
        for load, (label, value) in list(choice.items()):
            if label != "judged":
                continue
            instance = next(i for i in module.instances if i.name == load[0])
            outputs = [connectivity.find(instance.pins[p][0]) for p in OUTPUT_PINS if p in instance.pins]
            for output in outputs:
                for follower, _, _ in connectivity.loads.get(output, []):
                    reads_slot = any(connectivity.find(bits[0]) == slot_net for p, bits in follower.pins.items()
                                     if p not in OUTPUT_PINS)
                    follower_out = [connectivity.find(follower.pins[p][0]) for p in OUTPUT_PINS if p in follower.pins]
                    if not reads_slot or len(follower_out) != 1 or follower_out[0] not in drivers:
                        continue
                    trial = {key: v for key, (taken, v) in choice.items()}
                    trial[load] = marker
                    if next_states(registers, drivers, sources, functions, connectivity, values,
                                   chosen["marker_beat"], trial, {**gated, follower_out[0]: judge_mask}) == reference:
                        choice[load] = ("keep", marker)
                        gated[follower_out[0]] = judge_mask
                        lines.append(f"load {load[0]}/{load[1]} keeps marker_beat; the OA21 gates "
                                     f"{follower_out[0]}, output of {follower.name}, which reads slot_hit")
                        break
                if choice[load][0] == "keep":
                    break
        combined = {load: value for load, (label, value) in choice.items()}
        if next_states(registers, drivers, sources, functions, connectivity, values,
                       chosen["marker_beat"], combined, gated) != reference:
            raise EcoError("the chosen gates together differ from the reference")
        for label, _ in options:
            pins = [f"{name}/{pin}" for (name, pin), (taken, _) in choice.items() if taken == label]
            lines.append(f"loads on {label}: {len(pins)} {' '.join(pins)}")
        if len(gated) > 1:
            raise EcoError("more than one output would take the OA21")
        gated_loads = []
        for net in gated:
            gated_loads = [(i.name, p) for i, p, _ in connectivity.loads.get(net, [])]
            lines.append(f"gated output {net}: {len(gated_loads)} loads " +
                         " ".join(f"{n}/{p}" for n, p in gated_loads))
    except (EcoError, OSError) as error:
        sys.exit(f"eco_nets: {error}")

    lines.insert(0, f"lock machine: {len(registers)} registers, {len(drivers)} nets in their fan-in, "
                    f"{len(sources)} sources, {LANES} random states (seed {args.seed})")
    pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
    tcl = [f"set eco_marker_net {{{chosen['marker_beat']}}}",
           f"set eco_slot_hit_net {{{chosen['slot_hit']}}}",
           f"set eco_clean_net {{{chosen['clean']}}}"]
    def pin_list(pins):
        return " ".join(f"{{{name.lstrip(chr(92))} {pin}}}" for name, pin in sorted(pins))

    tcl.append(f"set eco_clean_loads {{{pin_list(k for k, (t, _) in choice.items() if t == 'clean')}}}")
    tcl.append(f"set eco_judged_loads {{{pin_list(k for k, (t, _) in choice.items() if t == 'judged')}}}")
    tcl.append(f"set eco_gated_net {{{next(iter(gated), '')}}}")
    tcl.append(f"set eco_gated_loads {{{pin_list(gated_loads)}}}")
    pathlib.Path(args.tcl).write_text("\n".join(tcl) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
