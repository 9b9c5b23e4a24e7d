#!/usr/bin/env python3
"""Compare the hold slack of each endpoint before and after routing, by endpoint kind."""
import sys


def read(path):
    slacks = {}
    for line in open(path):
        kind, pin, slack = line.split()
        if abs(float(slack)) < 1e3:
            slacks[pin] = (kind, float(slack))
    return slacks


placed, routed = read(sys.argv[1]), read(sys.argv[2])
near_limit = 30.0
kinds = {}
for pin, (kind, slack) in placed.items():
    if pin in routed:
        kinds.setdefault(kind, []).append((routed[pin][1] - slack, slack, routed[pin][1]))
if not kinds:
    sys.exit("hold_change: no endpoint in both lists")
for kind, rows in sorted(kinds.items()):
    changes = sorted(row[0] for row in rows)
    near = sorted(row[0] for row in rows if row[1] < near_limit)
    line = (f"{kind:5s} {len(rows):5d} mean {sum(changes) / len(changes):+6.1f} "
            f"1st percentile {changes[len(changes) // 100]:+6.1f} worst {changes[0]:+6.1f}")
    if near:
        line += f", near failing {len(near)}: 1st percentile {near[len(near) // 100]:+6.1f} worst {near[0]:+6.1f}"
    line += f", negative after routing {sum(1 for row in rows if row[2] < 0)}"
    print(line)
