import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
import fxrx_model as fm

FRAME = fm.FRAME_BEATS


def make_case(offsets=(0, 17, 39, 5), skews=(0, 40, 80, 110), members=(2, 0, 3, 1), frames=7, **extra):
    interfaces = [{"skew": s, "offset": r, "member": n} for s, r, n in zip(skews, offsets, members)]
    case = {"seed": 17, "frames": frames, "lead_cycles": 16, "base_beats": 160, "interfaces": interfaces}
    case.update(extra)
    return case


def frame_beat_cycle(case, ingress, p, frame, beat):
    # cycle that samples the ingress beat holding the frame beat's first symbol
    valid_cycles = np.flatnonzero(ingress[p].valid)
    return valid_cycles[case["base_beats"] + case["interfaces"][p]["skew"] + frame * FRAME + beat]


@pytest.fixture(scope="module")
def counting_run():
    case = make_case(payload="count")
    ingress, _ = fm.build_ingress(case)
    return case, ingress, fm.run(ingress)


# MARKER
def test_pattern_matches_marker_table():
    first_beat = fm.interleaved_beat(0)
    assert fm.pack_symbols(first_beat[:16]) == fm.AM_PATTERN
    assert fm.AM[2][19] == 0x2C2


def test_nearest_shifted_copy_differs_in_67_bits():
    marker = np.array(fm.interleaved_beat(0) + fm.interleaved_beat(1), dtype=np.uint16)
    distance = fm.distances(marker)
    assert distance[0] == 0
    assert distance[1:].min() == 67


# LOCK MACHINE
def test_lock_after_verify_frames(counting_run):
    case, ingress, result = counting_run
    for p, trace in enumerate(result.interfaces):
        assert trace.offsets[0][1] == case["interfaces"][p]["offset"]
        marker = frame_beat_cycle(case, ingress, p, 2, 1)
        assert trace.lock_cycles == [marker]
        assert trace.relocks == 0


def test_hunt_at_ten_offsets_takes_four_frames():
    case = make_case(offsets=(39, 0, 9, 10), frames=7)
    ingress, _ = fm.build_ingress(case)
    config = fm.LockConfig(corr_offsets=10)
    trace = fm.run_interface(ingress[0], config)
    assert trace.offsets[0] == (frame_beat_cycle(case, ingress, 0, 3, 1), 39)
    assert trace.lock_cycles == [frame_beat_cycle(case, ingress, 0, 5, 1)]
    trace = fm.run_interface(ingress[3], config)
    assert trace.offsets[0] == (frame_beat_cycle(case, ingress, 3, 1, 1), 10)


def test_missed_markers_relock():
    case = make_case(frames=10)
    ingress, _ = fm.build_ingress(case)
    for frame in range(3, 7):
        cycle = frame_beat_cycle(case, ingress, 0, frame, 0)
        ingress[0].data[cycle] ^= 0x3FF
        ingress[0].data[cycle + 1] ^= 0x3FF
    trace = fm.run_interface(ingress[0], fm.LockConfig())
    assert trace.relocks == 1
    assert trace.state[frame_beat_cycle(case, ingress, 0, 5, 4)] == fm.LOCKED
    assert trace.state[frame_beat_cycle(case, ingress, 0, 6, 4)] == fm.HUNT
    assert trace.lock_cycles[1] == frame_beat_cycle(case, ingress, 0, 9, 1)



def errored_case(misses, flags, frames=12, offsets=(0, 17, 39, 5)):
    # misses and flags are (frame, beat) pairs of interface 0; beat 0 flags P and beat 1 flags C
    errors = [{"interface": 0, "frame": f, "beat": b} for f, b in flags]
    case = make_case(offsets=offsets, frames=frames, errors=errors,
                     marker_misses=[{"interface": 0, "frame": f} for f in misses])
    ingress, _ = fm.build_ingress(case)
    return case, ingress, fm.run_interface(ingress[0], fm.LockConfig())


def test_errored_misses_hold_the_count():
    case, ingress, trace = errored_case(range(3, 10), [(f, f % 2) for f in range(6, 9)], offsets=(17, 0, 39, 5))
    assert trace.state[frame_beat_cycle(case, ingress, 0, 8, 4)] == fm.LOCKED
    assert trace.state[frame_beat_cycle(case, ingress, 0, 9, 4)] == fm.HUNT
    assert trace.relocks == 1


def test_flag_on_c_alone():
    flags = [(f, 1) for f in range(3, 7)]
    case, ingress, trace = errored_case(range(3, 7), flags, offsets=(10, 0, 39, 5))
    assert trace.relocks == 0
    assert trace.state[frame_beat_cycle(case, ingress, 0, 7, 4)] == fm.LOCKED
    # at offset 0 the frame beat takes P's flag alone, so these misses are clean
    case, ingress, trace = errored_case(range(3, 7), flags, offsets=(0, 17, 39, 5))
    assert trace.relocks == 1
    assert trace.state[frame_beat_cycle(case, ingress, 0, 5, 4)] == fm.LOCKED
    assert trace.state[frame_beat_cycle(case, ingress, 0, 6, 4)] == fm.HUNT


def test_errored_miss_in_verify():
    case, ingress, trace = errored_case([1], [(1, 0)], frames=6)
    assert trace.relocks == 0
    assert trace.state[frame_beat_cycle(case, ingress, 0, 1, 4)] == fm.VERIFY
    assert trace.lock_cycles == [frame_beat_cycle(case, ingress, 0, 3, 1)]


def test_errored_hit_clears_the_count():
    case, ingress, trace = errored_case([3, 4, 5, 7, 8, 9, 10], [(6, 0)])
    assert trace.state[frame_beat_cycle(case, ingress, 0, 9, 4)] == fm.LOCKED
    assert trace.state[frame_beat_cycle(case, ingress, 0, 10, 4)] == fm.HUNT
    assert trace.relocks == 1


# HUNT AFTER VERIFY
def marker_copy_case(frames=4):
    # interface 0 at offset 0, every beat valid, its symbols as one row per valid beat
    case = make_case(frames=frames)
    ingress, _ = fm.build_ingress(case)
    valid_cycles = np.flatnonzero(ingress[0].valid)
    symbols = ingress[0].data[valid_cycles].reshape(-1).copy()
    return case, ingress, valid_cycles, symbols


def place_marker(ingress, valid_cycles, symbols, source, target):
    # the marker pattern of symbol source copied to symbol target
    symbols[target:target + fm.PATTERN_SYMBOLS] = symbols[source:source + fm.PATTERN_SYMBOLS]
    ingress[0].data[valid_cycles] = symbols.reshape(-1, fm.BEAT_SYMBOLS)


@pytest.mark.parametrize("step", [1, 2, 3, 4])
def test_hunt_after_a_miss_skips_three_beats(step):
    case, ingress, valid_cycles, symbols = marker_copy_case()
    marker = (case["base_beats"] + case["interfaces"][0]["skew"] + FRAME) * fm.BEAT_SYMBOLS
    pattern = symbols[marker:marker + fm.PATTERN_SYMBOLS].copy()
    symbols[marker:marker + fm.PATTERN_SYMBOLS] ^= (1 << fm.SYMBOL_BITS) - 1
    symbols[marker + step * fm.BEAT_SYMBOLS + 7:marker + step * fm.BEAT_SYMBOLS + 7 + fm.PATTERN_SYMBOLS] = pattern
    ingress[0].data[valid_cycles] = symbols.reshape(-1, fm.BEAT_SYMBOLS)
    trace = fm.run_interface(ingress[0], fm.LockConfig())
    if step > 3:
        assert trace.offsets[1] == (frame_beat_cycle(case, ingress, 0, 1, step + 1), 7)
    else:
        assert trace.offsets[1] == (frame_beat_cycle(case, ingress, 0, 2, 1), 0)


@pytest.mark.parametrize("step", [-1, 0, 1, 2])
def test_hunt_after_a_fall_skips_one_beat(step):
    case, ingress, valid_cycles, symbols = marker_copy_case()
    fall = frame_beat_cycle(case, ingress, 0, 1, 3000)
    ingress[0].fec_lock[fall] = False
    marker = (case["base_beats"] + case["interfaces"][0]["skew"]) * fm.BEAT_SYMBOLS
    c_beat = int(np.searchsorted(valid_cycles, fall + step))
    place_marker(ingress, valid_cycles, symbols, marker, (c_beat - 1) * fm.BEAT_SYMBOLS + 7)
    trace = fm.run_interface(ingress[0], fm.LockConfig())
    if step > 1:
        assert trace.offsets[1] == (fall + step, 7)
    else:
        assert trace.offsets[1] == (frame_beat_cycle(case, ingress, 0, 2, 1), 0)


# WINDOW RULE
def deskew_events(starts, lock_cycles, frames=3, origin=1000):
    cycles = origin + frames * FRAME
    sof = np.zeros((cycles, 4), dtype=bool)
    locked = np.zeros((cycles, 4), dtype=bool)
    for p in range(4):
        locked[lock_cycles[p]:, p] = True
        for frame in range(frames):
            t = origin + starts[p] + frame * FRAME
            if lock_cycles[p] <= t < cycles:
                sof[t, p] = True
    return sof, locked


def test_window_rule_review_case_r1():
    sof, locked = deskew_events((0, 40, 80, 110), (500, 1036, 500, 500))
    members = (2, 0, 3, 1)
    attempts, _, _ = fm.run_deskew(sof, locked, lambda p, c: members[p], fm.LockConfig())
    first = attempts[0]
    assert first.opened == 1000 + FRAME
    assert first.success and not first.skew_error
    assert first.reference == 3
    assert first.delay == [110, 70, 30, 0]
    assert first.crossbar == [1, 3, 0, 2]


def test_window_rule_beyond_buffer():
    sof, locked = deskew_events((0, 40, 80, 200), (0, 0, 0, 0))
    members = (0, 1, 2, 3)
    attempts, alignments, _ = fm.run_deskew(sof, locked, lambda p, c: members[p], fm.LockConfig())
    assert len(attempts) >= 2
    assert all(a.skew_error and not a.success for a in attempts)
    assert alignments == []


def test_member_numbers_not_a_permutation():
    sof, locked = deskew_events((0, 10, 20, 30), (0, 0, 0, 0))
    members = (0, 0, 2, 3)
    attempts, alignments, _ = fm.run_deskew(sof, locked, lambda p, c: members[p], fm.LockConfig())
    assert attempts and all(a.member_error and not a.skew_error for a in attempts)
    assert alignments == []


def test_lone_frame_start_before_the_confirmation():
    sof, locked = deskew_events((0, 40, 80, 110), (0, 0, 0, 0), frames=5)
    # interface 0's second frame start one beat early, so it is read alone
    sof[1000 + FRAME, 0] = False
    sof[999 + FRAME, 0] = True
    members = (0, 1, 2, 3)
    attempts, alignments, realigns = fm.run_deskew(sof, locked, lambda p, c: members[p], fm.LockConfig())
    assert attempts[0].skew_error and not attempts[0].success
    assert attempts[1].success
    assert len(alignments) == 1 and alignments[0].read_start > 1000 + 2 * FRAME
    assert realigns == 0


# EGRESS
def test_latency_is_nine_at_every_offset():
    for offset in (0, 17, 39):
        case = make_case(offsets=(3, 11, 25, offset), frames=7)
        ingress, _ = fm.build_ingress(case)
        result = fm.run(ingress)
        alignment = result.alignments[0]
        assert alignment.delay[3] == 0
        reference_streams = [4 * j + k for j in range(4) if alignment.crossbar[j] == 3 for k in range(4)]
        for cycle in np.flatnonzero(result.sof[:, 0]):
            frame = next(f for f in range(case["frames"])
                         if frame_beat_cycle(case, ingress, 3, f, 4) + fm.LATENCY == cycle)
            assert frame >= 2
            assert result.sof[cycle, reference_streams].all()
            for j in range(4):
                p = alignment.crossbar[j]
                start = frame_beat_cycle(case, ingress, p, frame, 4)
                assert cycle - start == fm.LATENCY + alignment.delay[p]


def test_payload_order_and_crossbar(counting_run):
    case, ingress, result = counting_run
    alignment = result.alignments[0]
    assert alignment.crossbar == [1, 3, 0, 2]
    assert alignment.delay == [110, 70, 30, 0]

    # expected egress from the frame geometry alone
    cycles = np.arange(alignment.egress_start, len(result.valid))
    m = np.arange(10)
    for j in range(4):
        p = alignment.crossbar[j]
        valid_cycles = np.flatnonzero(ingress[p].valid)
        sampled = cycles - fm.LATENCY - alignment.delay[p]
        count = np.searchsorted(valid_cycles, sampled) - case["base_beats"] - case["interfaces"][p]["skew"]
        frame, beat = np.divmod(count, FRAME)
        payload = beat >= fm.FIRST_PAYLOAD
        for k in range(4):
            s = 4 * j + k
            assert (result.valid[cycles, s] == payload).all()
            assert (result.sof[cycles, s] == (beat == fm.FIRST_PAYLOAD)).all()
            symbols = fm.counting_symbol(p, frame[:, None], k, beat[:, None], m[None, :])
            assert (result.data[cycles[payload], s] == symbols[payload]).all()
    assert result.valid[cycles].sum() >= 16 * fm.PAYLOAD_BEATS


def test_throughput_every_beat_valid():
    case = make_case(offsets=(12, 0, 30, 7), skews=(5, 60, 0, 33), members=(0, 1, 2, 3), frames=7)
    ingress, _ = fm.build_ingress(case)
    result = fm.run(ingress)
    assert ingress[0].valid[16:].all()
    start = np.flatnonzero(result.sof[:, 0])[0]
    window = slice(start, start + FRAME)
    assert window.stop <= len(result.valid)
    bits_per_cycle = result.valid[window].sum() * 100 / FRAME
    assert round(bits_per_cycle, 2) == 1599.04


def test_unaligned_egress_is_zero(counting_run):
    _, _, result = counting_run
    start = result.alignments[0].egress_start
    assert not result.valid[:start].any()
    assert not result.sof[:start].any()
    assert not result.data[:start].any()
    assert result.valid[start].all()


def test_overhead_words_and_errors():
    # at offset 0 the beat after the OH beat is not part of it (interface 1)
    errors = [{"interface": 0, "frame": 3, "beat": 3}, {"interface": 2, "frame": 4, "beat": 3, "shift": 1},
              {"interface": 1, "frame": 4, "beat": 3, "shift": 1}]
    offsets = (9, 0, 5, 21)
    case = make_case(offsets=offsets, frames=6, errors=errors)
    ingress, expected = fm.build_ingress(case)
    result = fm.run(ingress)
    for p, trace in enumerate(result.interfaces):
        dropped = {e["frame"] for e in errors if e["interface"] == p and (offsets[p] != 0 or not e.get("shift"))}
        words = [(k, w) for f, k, w in expected[p] if f >= 2 and f not in dropped]
        assert [(k, w) for _, k, w, _ in trace.oh_words] == words
        assert trace.oh_errors == len(dropped)
        assert fm.member_at(trace, len(ingress[p].valid) - 1) == case["interfaces"][p]["member"]


# FALL OF THE LOCK NEAR A COUNT
# The count of a C leaves the correlator two edges after C was sampled.
def fall_run(frame, after, edges=1):
    case = make_case(frames=8, lock_falls=[{"interface": 0, "frame": frame, "after": after, "edges": edges}])
    ingress, _ = fm.build_ingress(case)
    return case, ingress, fm.run_interface(ingress[0], fm.LockConfig())


@pytest.mark.parametrize("after,edges", [(1, 1), (1, 2), (2, 1)])
def test_fall_after_the_verifying_marker(after, edges):
    # the marker of frame 2 would end VERIFY; it is not judged, and no relock is counted
    case, ingress, trace = fall_run(2, after, edges)
    assert trace.relocks == 0
    assert trace.offsets[1] == (frame_beat_cycle(case, ingress, 0, 3, 1), 0)
    assert trace.lock_cycles == [frame_beat_cycle(case, ingress, 0, 5, 1)]


def test_fall_three_edges_after_the_verifying_marker():
    # the marker is judged before the fall, which then counts as a relock
    case, ingress, trace = fall_run(2, 3)
    assert trace.lock_cycles[0] == frame_beat_cycle(case, ingress, 0, 2, 1)
    assert trace.relocks == 1


def test_one_edge_fall_after_a_hunt_hit():
    # the hit is taken two edges after its C, when the lock is high again
    case, ingress, trace = fall_run(0, 1)
    assert trace.offsets == [(frame_beat_cycle(case, ingress, 0, 0, 1), 0)]
    assert trace.lock_cycles == [frame_beat_cycle(case, ingress, 0, 2, 1)]
    assert trace.relocks == 0


def test_fall_two_edges_after_a_hunt_hit():
    # the lock is low when the count leaves the correlator, so the hit is not taken
    case, ingress, trace = fall_run(0, 2)
    assert trace.offsets == [(frame_beat_cycle(case, ingress, 0, 1, 1), 0)]
    assert trace.lock_cycles == [frame_beat_cycle(case, ingress, 0, 3, 1)]


# STATE AS THE RTL SHOWS IT, AND EGRESS AT A RELOCK
def test_shown_state_of_a_fall_and_a_miss():
    case = make_case(frames=12, lock_falls=[{"interface": 0, "frame": 4, "after": 500, "edges": 1}],
                     marker_misses=[{"interface": 1, "frame": f} for f in (4, 5, 6, 7)])
    ingress, _ = fm.build_ingress(case)
    result = fm.run(ingress)
    edges = len(ingress[0].valid) + 10

    # a fall shows at the next edge
    fall = frame_beat_cycle(case, ingress, 0, 4, 1) + 500
    shown = fm.shown_states(result.interfaces[0], ingress[0].fec_lock, edges)
    assert shown[fall] == fm.LOCKED
    assert (shown[fall + 1:fall + 4] == fm.HUNT).all()

    # the fourth missed marker shows three edges after its C
    miss = frame_beat_cycle(case, ingress, 1, 7, 1)
    shown = fm.shown_states(result.interfaces[1], ingress[1].fec_lock, edges)
    assert shown[miss + 2] == fm.LOCKED
    assert shown[miss + 3] == fm.HUNT


@pytest.mark.parametrize("phase", [0, 1])
@pytest.mark.parametrize("after", [500, 501])
def test_relock_ends_egress_at_a_word_boundary(phase, after):
    case = make_case(frames=8, lock_falls=[{"interface": 2, "frame": 5, "after": after, "edges": 1}])
    ingress, _ = fm.build_ingress(case)
    result = fm.run(ingress, word_phase=phase)
    fall = frame_beat_cycle(case, ingress, 2, 5, 1) + after
    end = fall + fm.FALL_LATENCY + fm.LEAVE_TO_GAP
    end += (end + phase) % 2
    assert result.alignments[0].egress_end == end
    assert result.valid[end - 1].any() or result.valid[end - 2].any()
    assert not result.valid[end:end + 100].any()
