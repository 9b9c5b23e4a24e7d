#!/usr/bin/env python3
"""Summarize the hold misses listed by clock_hold_classes.tcl."""
import collections
import sys

rows = [line.split() for line in open(sys.argv[1])]
if not rows:
    sys.exit("clock_hold_classes: no endpoint listed")
print(f"{len(rows)} endpoints below zero, TNS {sum(float(row[0]) for row in rows):.1f} ps")
for kind in sorted({row[1] for row in rows}):
    subset = [row for row in rows if row[1] == kind]
    cross = sum(1 for row in subset if row[2] != row[3])
    ports = sum(1 for row in subset if row[2] == "port")
    worst = min(float(row[0]) for row in subset)
    print(f"{kind:5s} {len(subset):5d} worst {worst:7.1f} ps, between two groups {cross}, from ports {ports}")
pairs = collections.Counter((row[1], row[2], row[3]) for row in rows)
for (kind, launch, capture), count in pairs.most_common(10):
    print(f"  {kind} {launch} -> {capture}: {count}")
