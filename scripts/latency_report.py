#!/usr/bin/env python3
"""Latency over relocks, from the bench's relock runs on a netlist.

The bench's relock test brings the group up three times, each time with new
random interface skews and member offsets, and prints one INFO line for each
relock with the latency that it measured at the egress. This script reads the
logs of those runs on a netlist and judges the latency: at most the limit in
every relock, and the same after every relock of a run. A log without three
relock lines, without BENCH PASS, or with a line that it cannot read fails.
"""
import argparse
import glob
import re
import sys

RELOCK = re.compile(r"^INFO ([0-9.]+) ns: relock (\d+), reference offset (\d+), latency (\d+) cycles$")
MENTION = re.compile(r"relock \d+.*latency")
RELOCKS = 3


def judge(path, limit):
    relocks = {}
    passed = False
    problems = []
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = RELOCK.match(line)
            if match:
                relocks[int(match.group(2))] = (float(match.group(1)), int(match.group(3)), int(match.group(4)))
            elif line.startswith("INFO") and MENTION.search(line):
                problems.append(f"unread line: {line}")
            elif line.strip() == "BENCH PASS":
                passed = True
    if sorted(relocks) != list(range(RELOCKS)):
        problems.append(f"{len(relocks)} relock lines, {RELOCKS} expected")
    if not passed:
        problems.append("no BENCH PASS")
    latencies = [relocks[index][2] for index in sorted(relocks)]
    if latencies and max(latencies) > limit:
        problems.append(f"latency {max(latencies)} cycles over the limit of {limit}")
    if latencies and len(set(latencies)) != 1:
        problems.append(f"latency changes over the relocks: {latencies}")
    return relocks, latencies, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--logs", nargs="+", required=True, help="log files or patterns")
    parser.add_argument("--limit", type=int, default=12, help="cycles")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    paths = sorted({path for pattern in args.logs for path in glob.glob(pattern)})
    if not paths:
        sys.exit(f"latency_report: no log matches {' '.join(args.logs)}")
    lines = [f"{'run':44s} {'offsets':>10s} {'latency':>12s}  verdict"]
    failed = 0
    worst = 0
    for path in paths:
        relocks, latencies, problems = judge(path, args.limit)
        offsets = "/".join(str(relocks[index][1]) for index in sorted(relocks))
        cycles = "/".join(str(value) for value in latencies)
        worst = max([worst] + latencies)
        verdict = "pass" if not problems else "FAIL: " + "; ".join(problems)
        failed += bool(problems)
        name = path.rsplit("/", 2)[-2] + "/" + path.rsplit("/", 1)[-1]
        lines.append(f"{name:44s} {offsets:>10s} {cycles:>12s}  {verdict}")
    lines.append(f"logs {len(paths)}, failed {failed}; worst latency {worst} cycles (limit {args.limit})")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    if failed:
        sys.exit(f"latency_report: {failed} of {len(paths)} logs fail")


if __name__ == "__main__":
    main()
