import json
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
import fxrx_model as fm

BUILD = ROOT / "build" / "model"
HARNESS = ROOT / "tests" / "harness" / "fxrx_harness.sv"
CASES = sorted((ROOT / "tests" / "cases").glob("*.json"))
THREADS = 2
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = [FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell" / f"asap7sc7p5t_{name}.v"
               for name in ("SEQ_RVT_TT_220101", "INVBUF_RVT_TT_201020", "AO_RVT_TT_201020")]


def rtl_sources(intf_source):
    sources = sorted((ROOT / "rtl").glob("*.sv"))
    packages = [path for path in sources if path.name.endswith("_pkg.sv")]
    macros = sorted((ROOT / "rtl" / "macros").glob("*.sv"))
    others = [intf_source if path.name == "fxrx_intf.sv" else path for path in sources if path not in packages]
    return packages + others + macros


CORR_DEFAULT = re.compile(r"(parameter\s+int\s+CORR_OFFSETS\s*=\s*)(\d+)")


def corr_offsets():
    found = CORR_DEFAULT.search((ROOT / "rtl" / "fxrx_intf.sv").read_text())
    assert found, "CORR_OFFSETS default not found in fxrx_intf"
    return int(found.group(2))


# The design's CORR_OFFSETS, the fewest offsets a cycle that the RTL allows,
# whose four groups the design's setting never hunts through, and 14, whose
# last group is short (12 offsets).
CORR_SETTINGS = sorted({corr_offsets(), 10, 14})


def build_simulator(corr):
    """The harness on the RTL, with fxrx_intf's CORR_OFFSETS default set to corr."""
    assert shutil.which("verilator"), "verilator is not installed"
    for name in ("fxrx.sv", "fxrx_intf.sv", "macros/fakeram7_64x256.sv"):
        assert (ROOT / "rtl" / name).is_file(), f"rtl/{name} is missing"
    for path in CELL_MODELS:
        assert path.is_file(), f"kit cell model {path} is missing"
    build = BUILD / f"corr{corr}"
    build.mkdir(parents=True, exist_ok=True)
    intf_source = ROOT / "rtl" / "fxrx_intf.sv"
    if corr != corr_offsets():
        text, count = CORR_DEFAULT.subn(rf"\g<1>{corr}", intf_source.read_text())
        assert count == 1, "CORR_OFFSETS default not found in fxrx_intf"
        intf_source = build / "fxrx_intf.sv"
        intf_source.write_text(text)
    command = [
        "verilator", "--binary", "--timing", "-j", str(THREADS), "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
        "-Wno-SPECIFYIGN", "-Wno-ZERODLY",
        "--top-module", "fxrx_harness", "-I" + str(ROOT / "rtl"),
        "--Mdir", str(build / "obj"), "-o", "fxrx_harness",
        "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
        *map(str, rtl_sources(intf_source)), *map(str, CELL_MODELS), str(HARNESS),
    ]
    run = subprocess.run(command, cwd=build, capture_output=True, text=True, timeout=900)
    (build / "verilator.log").write_text(run.stdout + run.stderr)
    assert run.returncode == 0, f"verilator failed, see {build / 'verilator.log'}"
    return build / "obj" / "fxrx_harness"


@pytest.fixture(scope="module")
def simulators():
    built = {}

    def get(corr):
        if corr not in built:
            built[corr] = build_simulator(corr)
        return built[corr]
    return get


# FILES
def write_stimulus(path, ingress):
    cycles = len(ingress[0].valid)
    weights = np.arange(fm.SYMBOL_BITS)
    rows = []
    for port in ingress:
        bits = ((port.data[:, :, None] >> weights) & 1).reshape(cycles, 400).astype(np.uint8)
        flags = np.zeros((cycles, 8), dtype=np.uint8)
        flags[:, 0] = port.valid
        flags[:, 1] = port.fec_lock
        flags[:, 2] = port.fec_err
        packed = np.packbits(np.concatenate([bits, flags], axis=1), axis=1, bitorder="little")
        rows.append(packed[:, ::-1])
    interleaved = np.stack(rows, axis=1).reshape(cycles * fm.INTERFACES, -1)
    path.write_text("\n".join(row.tobytes().hex() for row in interleaved) + "\n")


def read_egress(path):
    lines = path.read_text().split()
    valid_words = lines[0::3]
    sof_words = lines[1::3]
    data_words = lines[2::3]
    edges = len(valid_words)
    valid = np.array([[int(w, 16) >> s & 1 for s in range(16)] for w in valid_words], dtype=bool)
    sof = np.array([[int(w, 16) >> s & 1 for s in range(16)] for w in sof_words], dtype=bool)
    raw = np.frombuffer(bytes.fromhex("".join(data_words)), dtype=np.uint8).reshape(edges, 200)[:, ::-1]
    bits = np.unpackbits(raw, axis=1, bitorder="little").reshape(edges, 16, 10, 10)
    data = (bits.astype(np.uint16) << np.arange(10, dtype=np.uint16)).sum(axis=3).astype(np.uint16)
    # row n holds what edge n - 1 launched
    return valid[1:], sof[1:], data[1:]


def read_oam(path):
    words = {}
    for line in path.read_text().splitlines():
        instance, data = line.split()
        words.setdefault(int(instance, 16), []).append(int(data, 16))
    return words


def read_status(path):
    rows = [line.split() for line in path.read_text().splitlines()]
    states = np.array([[int(row[0], 16) >> (2 * p) & 3 for p in range(fm.INTERFACES)] for row in rows],
                      dtype=np.int8)
    relocks = [int(word, 16) for word in rows[-1][1:1 + fm.INTERFACES]]
    aligned = np.array([int(row[1 + fm.INTERFACES], 16) for row in rows], dtype=bool)
    realigns, failed = (int(word, 16) for word in rows[-1][2 + fm.INTERFACES:4 + fm.INTERFACES])
    # row n holds what edge n - 1 left, as in the egress dump
    return states[1:], relocks, aligned[1:], realigns, failed


# CHECKS
STATE_LATENCY = fm.STATE_LATENCY
# The harness releases reset so that beat A of each word is the ingress beat
# sampled at an odd edge.
WORD_PHASE = 1


def compare_lock(name, ingress, result, states, relocks):
    notes = []
    for p, trace in enumerate(result.interfaces):
        rtl = states[:, p]
        changes = np.flatnonzero(rtl[1:] != rtl[:-1]) + 1
        entries = {state: [int(c) for c in changes if rtl[c] == state and rtl[c - 1] != state]
                   for state in (fm.VERIFY, fm.LOCKED)}
        model = {fm.VERIFY: [c + STATE_LATENCY for c, _ in trace.offsets],
                 fm.LOCKED: [c + STATE_LATENCY for c in trace.lock_cycles]}
        for state, label in ((fm.VERIFY, "hits taken"), (fm.LOCKED, "locks")):
            assert entries[state] == model[state], (
                f"{name}: interface {p} {label} at rtl rows {entries[state]}, model {model[state]}")
        assert relocks[p] == trace.relocks, f"{name}: interface {p} relocks rtl {relocks[p]} model {trace.relocks}"

        # every row, HUNT entries included
        expected = fm.shown_states(trace, ingress[p].fec_lock, len(rtl))
        wrong = np.flatnonzero(rtl != expected)
        assert len(wrong) == 0, (
            f"{name}: interface {p} state differs at {len(wrong)} rows, first at row {wrong[0]}: "
            f"rtl {rtl[wrong[0]]}, model {expected[wrong[0]]}")
        hunts = int(np.count_nonzero((rtl[1:] == fm.HUNT) & (rtl[:-1] != fm.HUNT)))
        notes.append(f"interface {p}: {len(entries[fm.VERIFY])} hits taken, {len(entries[fm.LOCKED])} locks, "
                     f"{hunts} returns to HUNT and {relocks[p]} relocks as the model, "
                     f"state equal at all {len(rtl)} rows")
    return notes


def compare_group(name, result, aligned, realigns, failed):
    rises = int(np.count_nonzero(aligned[1:] & ~aligned[:-1]))
    model_failed = sum(not attempt.success for attempt in result.attempts)
    assert rises == len(result.alignments), (
        f"{name}: the group aligns {rises} times, model {len(result.alignments)}")
    assert realigns == result.realigns, f"{name}: realign count {realigns}, model {result.realigns}"
    assert failed == model_failed, f"{name}: failed attempts {failed}, model {model_failed}"
    return [f"group: {rises} alignments, {realigns} realigns and {failed} failed attempts as the model"]


def egress_stretches(valid, quiet=64):
    """First and last edge of each stretch of egress beats with no long gap."""
    edges = np.flatnonzero(valid.any(axis=1))
    if not len(edges):
        return []
    breaks = np.flatnonzero(np.diff(edges) > quiet)
    firsts = np.concatenate([[edges[0]], edges[breaks + 1]])
    lasts = np.concatenate([edges[breaks], [edges[-1]]])
    return list(zip(firsts.tolist(), lasts.tolist()))


def compare_egress(name, ingress, result, valid, sof, data):
    cycles = len(ingress[0].valid)
    valid, sof, data = valid[:cycles], sof[:cycles], data[:cycles]
    notes = []

    assert result.alignments, f"{name}: the model never aligns"
    stretches = egress_stretches(valid)
    assert stretches, f"{name}: the RTL egress never carries a beat"
    assert len(stretches) == len(result.alignments), (
        f"{name}: rtl egress in {len(stretches)} stretches {stretches}, model aligns {len(result.alignments)} times")
    firsts = [first for first, _ in stretches] + [cycles]
    unaligned_from = 0

    for number, alignment in enumerate(result.alignments):
        first = firsts[number]
        notes.append(f"alignment {number}: model reference {alignment.delay.index(0)}, delay {alignment.delay}, "
                     f"crossbar {alignment.crossbar}, egress edges {alignment.egress_start} to "
                     f"{alignment.egress_end - 1}; rtl {stretches[number][0]} to {stretches[number][1]}")
        model_valid, model_sof, model_data = fm.egress_streams(
            result.interfaces, alignment.delay, alignment.crossbar, cycles)
        model_valid[alignment.egress_end:] = False
        model_sof[alignment.egress_end:] = False

        # unaligned egress
        gap = slice(unaligned_from, first)
        assert not sof[gap].any(), f"{name}: egr_sof while unaligned before edge {first}"
        assert not data[gap].any(), f"{name}: egr_data not zero while unaligned before edge {first}"
        assert valid[first].all(), f"{name}: streams start in different edges: {valid[first].astype(int)}"
        unaligned_from = min(alignment.egress_end, cycles)

        # alignment point
        model_starts = np.flatnonzero(model_sof[:, 0])
        lead = [first - e for e in model_starts if 1 <= first - e <= 2]
        assert lead, f"{name}: egress beat at edge {first} does not follow a frame start read"
        group = int(np.searchsorted(model_starts, first - lead[0]))
        model_group = int(np.searchsorted(model_starts, alignment.egress_start - 2))
        notes.append(f"rtl aligns at frame start {group}, model at {model_group}, "
                     f"first beat is frame beat {4 + lead[0]}")
        assert abs(group - model_group) <= 1, f"{name}: aligned {group - model_group} frames from the model"
        assert first == alignment.egress_start, (
            f"{name}: egress starts at edge {first}, model {alignment.egress_start}")

        # aligned egress, up to the next stretch
        window = slice(first, firsts[number + 1])
        mismatches = []
        for field, rtl, model in (("valid", valid, model_valid), ("sof", sof, model_sof)):
            for edge, stream in np.argwhere(rtl[window] != model[window])[:8]:
                mismatches.append(f"edge {first + edge} stream {stream} {field} rtl "
                                  f"{int(rtl[first + edge, stream])} model {int(model[first + edge, stream])}")
        both = valid[window] & model_valid[window]
        wrong = np.argwhere(both & (data[window] != model_data[window]).any(axis=2))
        for edge, stream in wrong[:8]:
            mismatches.append(f"edge {first + edge} stream {stream} data rtl "
                              f"{data[first + edge, stream].tolist()} model "
                              f"{model_data[first + edge, stream].tolist()}")
        assert not mismatches, f"{name}: egress differs from the model\n" + "\n".join(mismatches)
        compared = int(valid[window].sum())
        assert compared >= 16 * fm.PAYLOAD_BEATS, f"{name}: only {compared} beats compared"
        notes.append(f"{compared} egress beats equal, {int(sof[window].sum()) // 16} frame starts")

        # instances of one interface in step, frame starts of all sixteen
        # together, up to the last edge, which can carry a lone frame start
        steady = slice(first, min(alignment.egress_end - 1, firsts[number + 1]))
        by_interface = valid[window].reshape(-1, fm.INTERFACES, fm.INSTANCES)
        assert (by_interface == by_interface[:, :, :1]).all(), f"{name}: instances of an interface differ in valid"
        assert (sof[steady] == sof[steady][:, :1]).all(), f"{name}: frame starts differ across streams"

        # latency of the reference interface
        reference = alignment.delay.index(0)
        trace = result.interfaces[reference]
        valid_cycles = np.flatnonzero(ingress[reference].valid)
        stream = 4 * alignment.crossbar.index(reference)
        for edge in first + np.flatnonzero(sof[window, stream]):
            complete = edge - fm.COMPLETE_TO_EGRESS
            assert trace.sof[complete]
            sampled = valid_cycles[np.searchsorted(valid_cycles, complete) - 1]
            notes.append(f"reference latency {edge - sampled} at edge {edge}")
            assert edge - sampled == fm.LATENCY
    return notes


def compare_oam(name, result, words):
    notes = []
    for p, trace in enumerate(result.interfaces):
        for k in range(fm.INSTANCES):
            instance = 4 * p + k
            model = [word for _, kk, word, _ in trace.oh_words if kk == k]
            rtl = words.get(instance, [])
            # The RTL may miss the OH beat of the frame it locks on and may still hold the last word.
            fits = any(rtl == model[a:b] for a in (0, 1) for b in (len(model) - 1, len(model)))
            assert fits, (f"{name}: OAM words of instance {instance} differ\n"
                          f"rtl   {[hex(w) for w in rtl]}\nmodel {[hex(w) for w in model]}")
    notes.append(f"OAM words per instance match, {sum(len(v) for v in words.values())} words")
    return notes


@pytest.mark.parametrize("corr", CORR_SETTINGS, ids=[f"corr{corr}" for corr in CORR_SETTINGS])
@pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
def test_rtl_against_model(simulators, path, corr):
    case = json.loads(path.read_text())
    name = case["name"]
    simulator = simulators(corr)
    groups = math.ceil(fm.OFFSETS / corr)
    # With more groups a hunt takes up to groups - 1 more frames, so the events
    # that a case places after the lock move by as many frames. A case whose
    # offsets all lie in group 0 keeps its events in place ("group_shift").
    for key in case.get("group_shift", ["errors", "marker_misses"]):
        for event in case.get(key, []):
            event["frame"] += groups - 1
    ingress, _ = fm.build_ingress(case, extra_frames=groups - 1)
    config = fm.LockConfig(corr_offsets=corr)
    result = fm.run(ingress, config, word_phase=WORD_PHASE)
    cycles = len(ingress[0].valid)

    work = BUILD / f"corr{corr}" / name
    work.mkdir(parents=True, exist_ok=True)
    write_stimulus(work / "stimulus.hex", ingress)
    run = subprocess.run(
        [str(simulator), f"+stimulus={work / 'stimulus.hex'}", f"+cycles={cycles}",
         f"+egress={work / 'egress.hex'}", f"+oam={work / 'oam.txt'}", f"+status={work / 'status.txt'}"],
        cwd=work, capture_output=True, text=True, timeout=600)
    (work / "simulation.log").write_text(run.stdout + run.stderr)
    assert run.returncode == 0, f"{name}: simulation failed, see {work / 'simulation.log'}"

    states, relocks, aligned, realigns, failed = read_status(work / "status.txt")
    notes = compare_lock(name, ingress, result, states, relocks)
    notes += compare_group(name, result, aligned, realigns, failed)
    (work / "compare.txt").write_text("\n".join(notes) + "\n")
    valid, sof, data = read_egress(work / "egress.hex")
    notes += compare_egress(name, ingress, result, valid, sof, data)
    (work / "compare.txt").write_text("\n".join(notes) + "\n")
    notes += compare_oam(name, result, read_oam(work / "oam.txt"))
    (work / "compare.txt").write_text("\n".join(notes) + "\n")
    print("\n".join(notes))
