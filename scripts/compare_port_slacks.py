#!/usr/bin/env python3
# Port slacks of a hand-off session against sign-off's sta.tsv
#
# usage: compare_port_slacks.py LABEL SIGNOFF_TSV HANDOFF_TSV

import math
import re
import sys

# Both tables give slacks in ns to six places, so 0.001 ps is one step in
# the last place. The small extra only absorbs the binary error of the
# subtraction.
TOLERANCE_NS = 1e-6 + 1e-12

CHECKS = {"max": "setup", "min": "hold"}


class TableError(Exception):
    pass


def read_table(path):
    """Slack rows where the endpoint or the path's start is a port, keyed by
    side, check, endpoint and start, each with its list of slacks (ns)"""
    try:
        with open(path) as stream:
            lines = stream.read().split("\n")
    except OSError as error:
        raise TableError(f"can't read {path} ({error.strerror})")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[-1] != "end":
        raise TableError(f"{path} does not end with its end line, so it is cut short")

    rows = {}
    sides = set()
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if not re.fullmatch(r"[a-z_]+", fields[0]):
            raise TableError(f"{path} line {number} can't be read: {line[:80]!r}")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise TableError(f"{path} line {number} is not a slack row of 7 fields: {line[:80]!r}")
        _, side, role, port, text, end, start = fields
        try:
            slack = float(text)
        except ValueError:
            slack = math.nan
        if side not in CHECKS or port not in ("0", "1") or not role or not end or not start or not math.isfinite(slack):
            raise TableError(f"{path} line {number} can't be read: {line[:80]!r}")
        sides.add(side)

        # A start without a hierarchy separator is a port
        if port == "1" or "/" not in start:
            rows.setdefault((side, role, end, start), []).append(slack)

    for side, check in CHECKS.items():
        if side not in sides:
            raise TableError(f"{path} has no {check} rows")
        if not any(key[0] == side for key in rows):
            raise TableError(f"{path} has no {check} row at a port")
    return rows


def describe(key):
    side, role, end, start = key
    return f"{role} at {end} from {start}"


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: compare_port_slacks.py LABEL SIGNOFF_TSV HANDOFF_TSV")
    label, signoff_path, handoff_path = sys.argv[1:]
    try:
        signoff = read_table(signoff_path)
        handoff = read_table(handoff_path)
    except TableError as error:
        print(f"{label}: FAIL  {error}")
        return 1

    # Rows are paired key by key, in order of slack where one endpoint has
    # several rows with the same start
    unmatched_signoff = []
    unmatched_handoff = []
    over = []
    largest = (0.0, None)
    worst = {}
    count = 0
    for key in sorted(signoff.keys() | handoff.keys()):
        ours = sorted(handoff.get(key, []))
        theirs = sorted(signoff.get(key, []))
        unmatched_signoff += [key] * max(0, len(theirs) - len(ours))
        unmatched_handoff += [key] * max(0, len(ours) - len(theirs))
        for signoff_slack, handoff_slack in zip(theirs, ours):
            count += 1
            difference = abs(handoff_slack - signoff_slack)
            if difference > largest[0]:
                largest = (difference, key)
            if difference > TOLERANCE_NS:
                over.append(key)
            side = key[0]
            worst[side] = min(worst.get(side, math.inf), signoff_slack)

    problems = []
    if over:
        problems.append(f"{len(over)} of {count} port slacks differ by more than 0.001 ps, "
                        f"most by {largest[0] * 1e3:.3f} ps ({describe(largest[1])})")
    if unmatched_signoff:
        problems.append(f"{plural(len(unmatched_signoff), 'sign-off row')} without a hand-off row "
                        f"(first {describe(unmatched_signoff[0])})")
    if unmatched_handoff:
        problems.append(f"{plural(len(unmatched_handoff), 'hand-off row')} without a sign-off row "
                        f"(first {describe(unmatched_handoff[0])})")
    if count == 0:
        problems.append("no port row in common")
    if problems:
        print(f"{label}: FAIL  " + ", ".join(problems))
        return 1

    print(f"{label}: PASS  {count} port slacks, largest difference {largest[0] * 1e3:.3f} ps, "
          f"worst setup {worst['max'] * 1e3:.3f} ps, worst hold {worst['min'] * 1e3:.3f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
