import math
from dataclasses import dataclass, field

import numpy as np

# FRAME
SYMBOL_BITS = 10
BEAT_SYMBOLS = 40
INSTANCES = 4
INTERFACES = 4
STREAMS = INTERFACES * INSTANCES
INSTANCE_SYMBOLS = BEAT_SYMBOLS // INSTANCES
FRAME_BEATS = 6656
FIRST_PAYLOAD = 4
OH_BEAT = 3
PAYLOAD_BEATS = FRAME_BEATS - FIRST_PAYLOAD

AM = [
    [0x0B7, 0x0C2, 0x251, 0x318, 0x259, 0x1CF, 0x2D4, 0x01F, 0x14E, 0x031,
     0x277, 0x1E1, 0x16F, 0x3CA, 0x209, 0x1D5, 0x15A, 0x3E2, 0x095, 0x2C0],
    [0x1FB, 0x0FE, 0x1DE, 0x1D1, 0x10B, 0x036, 0x055, 0x203, 0x3FC, 0x08E,
     0x194, 0x06F, 0x115, 0x20E, 0x042, 0x2F0, 0x214, 0x19D, 0x295, 0x2C1],
    [0x13A, 0x3B5, 0x018, 0x393, 0x1E9, 0x391, 0x0C5, 0x0E2, 0x26B, 0x0ED,
     0x16A, 0x3BF, 0x236, 0x268, 0x3BC, 0x036, 0x1D4, 0x372, 0x11C, 0x2C2],
    [0x2D7, 0x32D, 0x140, 0x2DD, 0x0D3, 0x156, 0x2D6, 0x12F, 0x04D, 0x15F,
     0x1F3, 0x19B, 0x02E, 0x2E4, 0x027, 0x112, 0x3B7, 0x0C1, 0x166, 0x2C3],
]
AM_PATTERN = 0xB7793747185001877A51CB7B53F8C2B5D3A7ECB7
PATTERN_SYMBOLS = 16

# LOCK AND DESKEW
HUNT, VERIFY, LOCKED = 0, 1, 2
OFFSETS = 40
QUIET_BEATS = 128
WINDOW_BEATS = 127

# LATENCY
# Egress launch edge counted from the edge that samples C, the ingress beat
# completing a frame beat. Latency from P is one more with no gap between.
COMPLETE_TO_EGRESS = 8
# The partition's state register shows a decision STATE_LATENCY edges after
# the edge that samples its C, and a fall of the lock FALL_LATENCY edges after
# the edge that samples the low. Egress carries gaps from the first word
# boundary LEAVE_TO_GAP edges or more after the first edge that shows an
# interface out of LOCKED.
STATE_LATENCY = 3
FALL_LATENCY = 1
LEAVE_TO_GAP = 3
LATENCY = 9

POPCOUNT = np.array([bin(value).count("1") for value in range(1 << SYMBOL_BITS)], dtype=np.int16)


@dataclass
class LockConfig:
    am_threshold: int = 6
    miss_limit: int = 4
    verify_frames: int = 2
    corr_offsets: int = OFFSETS
    deskew_enable: bool = True


@dataclass
class Ingress:
    data: np.ndarray      # (cycles, 40) symbols
    valid: np.ndarray     # (cycles,) bool
    fec_lock: np.ndarray
    fec_err: np.ndarray


@dataclass
class InterfaceTrace:
    state: np.ndarray         # state after each cycle
    frame_beat: np.ndarray    # frame beat completed in the cycle, -1 for none
    position: np.ndarray      # stream symbol of that frame beat's first symbol
    error: np.ndarray         # fec_err of that frame beat
    passed: np.ndarray        # beat leaves the partition valid
    sof: np.ndarray
    symbols: np.ndarray       # valid-beat symbol stream
    offsets: list = field(default_factory=list)
    lock_cycles: list = field(default_factory=list)
    relocks: int = 0
    oh_words: list = field(default_factory=list)
    oh_errors: int = 0
    member_events: list = field(default_factory=list)


@dataclass
class Attempt:
    opened: int
    decided: int
    starts: dict
    members: list
    success: bool
    skew_error: bool = False
    member_error: bool = False
    reference: int = -1
    delay: list = field(default_factory=list)
    crossbar: list = field(default_factory=list)


@dataclass
class Alignment:
    read_start: int           # write-side cycle of the reference frame start read together
    egress_start: int
    egress_end: int
    delay: list
    crossbar: list


@dataclass
class Result:
    interfaces: list
    attempts: list
    alignments: list
    realigns: int
    valid: np.ndarray         # (cycles, 16)
    sof: np.ndarray
    data: np.ndarray          # (cycles, 16, 10) symbols


# PATTERN
def interleaved_beat(beat):
    symbols = [0] * BEAT_SYMBOLS
    for i in range(BEAT_SYMBOLS):
        symbols[i] = AM[i % INSTANCES][beat * INSTANCE_SYMBOLS + i // INSTANCES]
    return symbols


def pack_symbols(symbols):
    value = 0
    for i, symbol in enumerate(symbols):
        value |= symbol << (SYMBOL_BITS * i)
    return value


def unpack_symbols(value, count):
    return [(value >> (SYMBOL_BITS * i)) & 0x3FF for i in range(count)]


def pattern_symbols():
    return np.array(unpack_symbols(AM_PATTERN, PATTERN_SYMBOLS), dtype=np.uint16)


def oh_beat(oam_word, member, counter):
    value = (oam_word & (2**64 - 1)) | ((member & 3) << 64) | ((counter & 0xFFFF) << 66)
    return unpack_symbols(value, INSTANCE_SYMBOLS)


def oh_fields(symbols):
    value = pack_symbols(int(s) for s in symbols)
    return value & (2**64 - 1), (value >> 64) & 3, (value >> 66) & 0xFFFF


# CORRELATOR
def distances(symbols):
    pattern = pattern_symbols()
    count = len(symbols) - PATTERN_SYMBOLS + 1
    if count <= 0:
        return np.zeros(0, dtype=np.int16)
    total = np.zeros(count, dtype=np.int16)
    for i in range(PATTERN_SYMBOLS):
        total += POPCOUNT[symbols[i:i + count] ^ pattern[i]]
    return total


def offset_groups(corr_offsets):
    count = math.ceil(OFFSETS / corr_offsets)
    return [list(range(g * corr_offsets, min((g + 1) * corr_offsets, OFFSETS))) for g in range(count)]


# PARTITION
def run_interface(ingress, config):
    cycles = len(ingress.valid)
    valid_index = np.flatnonzero(ingress.valid)
    symbols = ingress.data[valid_index].reshape(-1).astype(np.uint16)
    errors = ingress.fec_err[valid_index]
    distance = distances(symbols)
    groups = offset_groups(config.corr_offsets)
    verify_frames = max(config.verify_frames, 1)
    miss_limit = max(config.miss_limit, 1)

    # hits[n - 1, r] tests offset r when C is valid beat n
    beats = len(valid_index)
    padded = np.full(beats * BEAT_SYMBOLS, PATTERN_SYMBOLS * SYMBOL_BITS, dtype=np.int16)
    padded[:len(distance)] = distance
    hits = padded.reshape(beats, BEAT_SYMBOLS) <= config.am_threshold
    first_hit = []
    for offsets in groups:
        columns = hits[:, offsets]
        first_hit.append(np.where(columns.any(axis=1), offsets[0] + columns.argmax(axis=1), -1))

    trace = InterfaceTrace(
        state=np.zeros(cycles, dtype=np.int8),
        frame_beat=np.full(cycles, -1, dtype=np.int32),
        position=np.zeros(cycles, dtype=np.int64),
        error=np.zeros(cycles, dtype=bool),
        passed=np.zeros(cycles, dtype=bool),
        sof=np.zeros(cycles, dtype=bool),
        symbols=symbols,
    )

    state = HUNT
    group = 0
    hunt_beats = 0
    offset = 0
    frame_beat = -1
    verified = 0
    misses = 0
    beat = -1
    # last cycle of the hold at the start of a hunt that follows VERIFY or LOCKED
    hold_until = -1
    # A count leaves the correlator two edges after its C was sampled. The
    # model decides at C, so it looks ahead at the lock flag of those edges;
    # after the last cycle the lock stays high.
    lock = np.append(ingress.fec_lock, [True, True])
    # a one-edge fall sampled between a hunt hit's C and the edge that takes it
    fall_before_hit = -1

    for cycle in range(cycles):
        if ingress.valid[cycle]:
            beat += 1

        # decoder not locked
        if not lock[cycle] and cycle != fall_before_hit:
            if state == LOCKED:
                trace.relocks += 1
            if state != HUNT:
                trace.member_events.append((cycle, None))
                hold_until = cycle + 1
            state = HUNT
            group = 0
            hunt_beats = 0
            frame_beat = -1
            trace.state[cycle] = state
            continue

        if not ingress.valid[cycle] or beat == 0:
            trace.state[cycle] = state
            continue

        # hunt
        if state == HUNT:
            # a hit is taken only if the lock is high at C and two edges later
            found = first_hit[group][beat - 1] if cycle > hold_until and lock[cycle + 2] else -1
            if found >= 0:
                # a fall in between comes while the machine still hunts
                if not lock[cycle + 1]:
                    fall_before_hit = cycle + 1
                offset = int(found)
                frame_beat = 0
                verified = 0
                state = VERIFY
                trace.offsets.append((cycle, offset))
            else:
                hunt_beats += 1
                if hunt_beats == FRAME_BEATS:
                    group = (group + 1) % len(groups)
                    hunt_beats = 0

        # expected marker
        else:
            frame_beat = (frame_beat + 1) % FRAME_BEATS
            # a marker still in the correlator when a fall is sampled is not judged
            if frame_beat == 0 and lock[cycle + 1] and lock[cycle + 2]:
                marker = hits[beat - 1, offset]
                # A miss in a frame beat with fec_err leaves the state and the counts as they are.
                errored_miss = not marker and (errors[beat - 1] or (offset != 0 and errors[beat]))
                if state == VERIFY and not errored_miss:
                    if marker:
                        verified += 1
                        if verified >= verify_frames:
                            state = LOCKED
                            misses = 0
                            trace.lock_cycles.append(cycle)
                    else:
                        state = HUNT
                elif state == LOCKED and not errored_miss:
                    if marker:
                        misses = 0
                    else:
                        misses += 1
                        if misses >= miss_limit:
                            state = HUNT
                            trace.relocks += 1
                            trace.member_events.append((cycle, None))
                if state == HUNT:
                    group = 0
                    hunt_beats = 0
                    frame_beat = -1
                    hold_until = cycle + 3

        trace.state[cycle] = state
        if state == HUNT:
            continue
        trace.frame_beat[cycle] = frame_beat
        trace.position[cycle] = BEAT_SYMBOLS * (beat - 1) + offset
        # at offset 0 the frame beat is P alone
        trace.error[cycle] = errors[beat - 1] or (offset != 0 and errors[beat])
        if state != LOCKED:
            continue
        trace.passed[cycle] = frame_beat >= FIRST_PAYLOAD
        trace.sof[cycle] = frame_beat == FIRST_PAYLOAD

        # overhead capture
        if frame_beat == OH_BEAT:
            if trace.error[cycle]:
                trace.oh_errors += 1
                continue
            start = trace.position[cycle]
            for k in range(INSTANCES):
                beat_symbols = symbols[start + k:start + BEAT_SYMBOLS:INSTANCES]
                oam_word, number, counter = oh_fields(beat_symbols)
                trace.oh_words.append((cycle, k, oam_word, counter))
                if k == 0:
                    trace.member_events.append((cycle, number))

    return trace


def shown_states(trace, fec_lock, edges):
    """The state that the partition's register holds after each edge."""
    cycles = len(trace.state)
    shown = np.full(edges, HUNT, dtype=np.int8)
    count = min(edges - STATE_LATENCY, cycles)
    shown[STATE_LATENCY:STATE_LATENCY + count] = trace.state[:count]
    shown[STATE_LATENCY + cycles:] = trace.state[-1]
    # a fall that the machine acts on; one between a hunt hit and its take is not
    for cycle in np.flatnonzero(~np.asarray(fec_lock, dtype=bool)):
        if trace.state[cycle] == HUNT:
            shown[cycle + FALL_LATENCY:cycle + STATE_LATENCY] = HUNT
    return shown


def member_at(trace, cycle):
    member = None
    for changed, number in trace.member_events:
        if changed > cycle:
            break
        member = number
    return member


# DESKEW
def decide(opened, decided, starts, members):
    attempt = Attempt(opened, decided, dict(starts), list(members), False)
    if len(starts) != INTERFACES:
        attempt.skew_error = True
    if None in members or sorted(members) != list(range(INTERFACES)):
        attempt.member_error = True
    if attempt.skew_error or attempt.member_error:
        return attempt
    latest = max(starts.values())
    attempt.reference = min(p for p in range(INTERFACES) if starts[p] == latest)
    attempt.delay = [latest - starts[p] for p in range(INTERFACES)]
    attempt.crossbar = [members.index(j) for j in range(INTERFACES)]
    attempt.success = True
    return attempt


# sof and locked are (cycles, 4) on the write-side beat time
def run_deskew(sof, locked, member_of, config, word_phase=0, shown_locked=None):
    cycles = len(sof)
    if shown_locked is None:
        shown_locked = np.zeros_like(locked)
        shown_locked[STATE_LATENCY:] = locked[:cycles - STATE_LATENCY]
    shown_all = np.append(shown_locked.all(axis=1), False)
    attempts = []
    alignments = []
    realigns = 0
    mode = "idle"
    last_start = -QUIET_BEATS - 1
    opened = 0
    starts = {}
    delay = [0] * INTERFACES
    crossbar = list(range(INTERFACES))
    decided = 0
    current = None

    def word_end(cycle):
        # egress resumes or stops at the first word after the one holding this beat
        beat_a = (cycle + word_phase) % 2 == 0
        return cycle + COMPLETE_TO_EGRESS + (2 if beat_a else 1)

    def close(cycle, end=None):
        nonlocal current
        if current is not None:
            current.egress_end = word_end(cycle) if end is None else end
            alignments.append(current)
            current = None

    def leave_end(cycle):
        # a relock ends egress at a word boundary once the partitions' state
        # registers show it
        end = cycle + int(np.argmin(shown_all[cycle:])) + LEAVE_TO_GAP
        return end if (end + word_phase) % 2 == 0 else end + 1

    for cycle in range(cycles):
        starting = [p for p in range(INTERFACES) if sof[cycle, p]]

        if not (locked[cycle].all() and config.deskew_enable):
            if mode == "aligned":
                close(cycle, leave_end(cycle))
            mode = "idle"
            if starting:
                last_start = cycle
            continue
        if mode == "idle":
            mode = "search"
            delay = [0] * INTERFACES

        # write side
        if mode == "search" and starting and cycle - last_start > QUIET_BEATS:
            mode = "window"
            opened = cycle
            starts = {}
        if mode == "window":
            for p in starting:
                starts.setdefault(p, cycle)
            if cycle == opened + WINDOW_BEATS - 1:
                members = [member_of(p, cycle) for p in range(INTERFACES)]
                attempt = decide(opened, cycle, starts, members)
                attempts.append(attempt)
                if attempt.success:
                    mode = "wait"
                    delay = attempt.delay
                    crossbar = attempt.crossbar
                    decided = cycle
                else:
                    mode = "search"
        if starting:
            last_start = cycle

        # read side
        if mode in ("wait", "aligned"):
            read = [p for p in range(INTERFACES)
                    if cycle - delay[p] > decided and sof[cycle - delay[p], p]]
            if mode == "wait" and read:
                if len(read) == INTERFACES:
                    mode = "aligned"
                    start = word_end(cycle)
                    current = Alignment(cycle, start, cycles + COMPLETE_TO_EGRESS + 1,
                                        list(delay), list(crossbar))
                else:
                    # a lone frame start before the confirmation fails the attempt
                    attempts[-1].success = False
                    attempts[-1].skew_error = True
                    mode = "search"
                    delay = [0] * INTERFACES
            elif mode == "aligned" and read and len(read) != INTERFACES:
                close(cycle)
                realigns += 1
                mode = "search"
                delay = [0] * INTERFACES

    if current is not None:
        alignments.append(current)
    return attempts, alignments, realigns


# EGRESS
def egress_streams(traces, delay, crossbar, cycles):
    valid = np.zeros((cycles, STREAMS), dtype=bool)
    sof = np.zeros((cycles, STREAMS), dtype=bool)
    data = np.zeros((cycles, STREAMS, INSTANCE_SYMBOLS), dtype=np.uint16)
    m = np.arange(INSTANCE_SYMBOLS) * INSTANCES
    for j in range(INTERFACES):
        p = crossbar[j]
        trace = traces[p]
        shift = COMPLETE_TO_EGRESS + delay[p]
        if shift >= cycles:
            continue
        source = slice(0, cycles - shift)
        target = slice(shift, cycles)
        passed = trace.passed[source]
        positions = trace.position[source]
        for k in range(INSTANCES):
            s = INSTANCES * j + k
            valid[target, s] = passed
            sof[target, s] = trace.sof[source]
            index = np.where(passed, positions, 0)[:, None] + k + m[None, :]
            index = np.minimum(index, len(trace.symbols) - 1)
            data[target, s] = np.where(passed[:, None], trace.symbols[index], 0)
    return valid, sof, data


def run(ingress_list, config=None, word_phase=0):
    config = config or LockConfig()
    cycles = len(ingress_list[0].valid)
    traces = [run_interface(ingress, config) for ingress in ingress_list]
    sof = np.stack([t.sof for t in traces], axis=1)
    locked = np.stack([t.state == LOCKED for t in traces], axis=1)
    shown_locked = np.stack([shown_states(t, ingress.fec_lock, cycles) == LOCKED
                             for t, ingress in zip(traces, ingress_list)], axis=1)
    attempts, alignments, realigns = run_deskew(
        sof, locked, lambda p, cycle: member_at(traces[p], cycle), config, word_phase, shown_locked)

    valid = np.zeros((cycles, STREAMS), dtype=bool)
    start_of_frame = np.zeros((cycles, STREAMS), dtype=bool)
    data = np.zeros((cycles, STREAMS, INSTANCE_SYMBOLS), dtype=np.uint16)
    for alignment in alignments:
        v, s, d = egress_streams(traces, alignment.delay, alignment.crossbar, cycles)
        window = slice(alignment.egress_start, min(alignment.egress_end, cycles))
        valid[window] = v[window]
        start_of_frame[window] = s[window]
        data[window] = d[window]
    return Result(traces, attempts, alignments, realigns, valid, start_of_frame, data)


# STIMULUS
def counting_symbol(p, frame, k, beat, m):
    return (beat + 7 * k + 31 * m + 257 * p + 101 * frame) % (1 << SYMBOL_BITS)


def counting_payload(p, frame):
    k, beat, m = np.meshgrid(np.arange(INSTANCES), np.arange(FRAME_BEATS), np.arange(INSTANCE_SYMBOLS),
                             indexing="ij")
    return counting_symbol(p, frame, k, beat, m).astype(np.uint16)


def build_ingress(case, extra_frames=0):
    rng = np.random.default_rng(case["seed"])
    lead = case.get("lead_cycles", 64)
    base = case.get("base_beats", 200)
    frames = case["frames"] + extra_frames
    gaps = {int(b): int(n) for b, n in case.get("gaps", [])}
    valid_beats = base + frames * FRAME_BEATS
    cycles = lead + valid_beats + sum(gaps.values())

    valid = np.zeros(cycles, dtype=bool)
    cycle = lead
    for b in range(valid_beats):
        cycle += gaps.get(b, 0)
        valid[cycle] = True
        cycle += 1
    valid_cycles = np.flatnonzero(valid)

    result = []
    expected = []
    for p, setup in enumerate(case["interfaces"]):
        skew = setup["skew"]
        offset = setup["offset"]
        prefix = BEAT_SYMBOLS * (base + skew) + offset
        stream = [rng.integers(0, 1 << SYMBOL_BITS, prefix, dtype=np.uint16)]
        oam_words = []
        for f in range(frames):
            if case.get("payload") == "count":
                instance = counting_payload(p, f)
            else:
                instance = rng.integers(0, 1 << SYMBOL_BITS, (INSTANCES, FRAME_BEATS, INSTANCE_SYMBOLS),
                                        dtype=np.uint16)
            instance[:, 2, :] = 0
            for k in range(INSTANCES):
                instance[k, 0, :] = AM[k][:INSTANCE_SYMBOLS]
                instance[k, 1, :] = AM[k][INSTANCE_SYMBOLS:]
                word = int(rng.integers(0, 2**63)) * 2 + int(rng.integers(0, 2))
                oam_words.append((f, k, word))
                instance[k, OH_BEAT, :] = oh_beat(word, setup["member"], f)
            stream.append(instance.transpose(1, 2, 0).reshape(-1))
        symbols = np.concatenate(stream)[:valid_beats * BEAT_SYMBOLS]
        # a copy of the marker pattern whose C is the valid beat "after" beats
        # after the C of a frame's marker, at rotation offset "offset"
        for copy in case.get("marker_copies", []):
            if copy["interface"] == p:
                c_beat = base + skew + copy["frame"] * FRAME_BEATS + 1 + copy["after"]
                start = (c_beat - 1) * BEAT_SYMBOLS + copy["offset"]
                symbols[start:start + PATTERN_SYMBOLS] = pattern_symbols()
        for miss in case.get("marker_misses", []):
            if miss["interface"] == p:
                start = prefix + miss["frame"] * FRAME_BEATS * BEAT_SYMBOLS
                symbols[start:start + PATTERN_SYMBOLS] ^= (1 << SYMBOL_BITS) - 1

        data = rng.integers(0, 1 << SYMBOL_BITS, (cycles, BEAT_SYMBOLS), dtype=np.uint16)
        data[valid_cycles] = symbols.reshape(valid_beats, BEAT_SYMBOLS)
        fec_lock = np.zeros(cycles, dtype=bool)
        fec_lock[setup.get("lock_cycle", lead):] = True
        # a fall of the lock, counted in cycles from the C of a frame's marker
        for fall in case.get("lock_falls", []):
            if fall["interface"] == p:
                c = valid_cycles[base + skew + fall["frame"] * FRAME_BEATS + 1] + fall["after"]
                fec_lock[c:c + fall.get("edges", 1)] = False
        fec_err = np.zeros(cycles, dtype=bool)
        for error in case.get("errors", []):
            if error["interface"] == p:
                b = base + skew + error["frame"] * FRAME_BEATS + error["beat"] + error.get("shift", 0)
                fec_err[valid_cycles[b]] = True
        result.append(Ingress(data, valid, fec_lock, fec_err))
        expected.append(oam_words)
    return result, expected
