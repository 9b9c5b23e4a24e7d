#!/usr/bin/env python3
"""Homer-ACQ DEF copy for streaming"""

# A routed path in the database is a chain of segments, each extended by half the wire
# width at an inner corner, while a DEF path has extensions at its two ends only. Where the
# router ends a path of three points or more with a segment shorter than half the width and
# an explicit extension, the database's shape still reaches half a width past the inner
# corner, but the DEF path stops at its end, and KLayout joins the short segment away. This
# copy raises such an end's extension to cover what the database covers, so that the GDS
# holds every shape of the database.

import re
import sys

HALF_WIDTH = {"M1": 9, "M2": 9, "M3": 9, "M4": 12, "M5": 12, "M6": 16, "M7": 16, "M8": 20, "M9": 20}
TOKEN = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)|[A-Za-z_][\w\[\]\\.]*|;")
VIA = re.compile(r"^VIA(\d)(\d)", re.IGNORECASE)


def fix_net(text):
    """Return the net's text with short path ends widened, and the number widened."""
    layer = None
    x = y = None
    run = []
    edits = {}

    def close_run():
        if len(run) < 3 or layer not in HALF_WIDTH:
            return
        half = HALF_WIDTH[layer]
        for end, neighbour in ((run[-1], run[-2]), (run[0], run[1])):
            start, stop, px, py, ext = end
            if ext is None or neighbour[4] is not None:
                continue
            distance = abs(px - neighbour[2]) + abs(py - neighbour[3])
            if distance < half and ext < half - distance:
                edits[(start, stop)] = (px, py, half - distance)

    for match in TOKEN.finditer(text):
        word = match.group(0)
        if match.group(1) is not None:
            if match.group(1) != "*":
                x = int(match.group(1))
            if match.group(2) != "*":
                y = int(match.group(2))
            ext = int(match.group(3)) if match.group(3) is not None else None
            point = (match.start(), match.end(), x, y, ext)
            if len(run) == 1 and run[0][0] < 0 and run[0][2:4] == (x, y):
                run[0] = point
            else:
                run.append(point)
        elif word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            close_run()
            run = []
            layer = "next"
        elif layer == "next":
            layer = word
        elif VIA.match(word):
            close_run()
            low, high = (f"M{digit}" for digit in VIA.match(word).groups())
            layer = high if layer == low else low
            run = [(-1, -1, x, y, None)]
        elif word in ("RECT", "VIRTUAL"):
            close_run()
            run = [(-1, -1, x, y, None)] if word == "RECT" else []
        elif word == ";":
            close_run()
            run = []
    if not edits:
        return text, 0
    pieces = []
    last = 0
    for (start, stop), (px, py, ext) in sorted(edits.items()):
        pieces.append(text[last:start])
        pieces.append(f"( {px} {py} {ext} )")
        last = stop
    pieces.append(text[last:])
    return "".join(pieces), len(edits)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: stream_def.py IN.def OUT.def")
    source = open(sys.argv[1]).read()
    begin = source.find("\nNETS ")
    end = source.find("\nEND NETS", begin)
    if begin < 0 or end < 0:
        sys.exit("stream_def: no NETS section in " + sys.argv[1])
    nets = source[begin:end]
    statements = re.split(r"(?m)^(?=\s*- )", nets)
    widened = 0
    for index, statement in enumerate(statements):
        if "NONDEFAULTRULE" in statement:
            continue
        statements[index], count = fix_net(statement)
        widened += count
    with open(sys.argv[2], "w") as output:
        output.write(source[:begin] + "".join(statements) + source[end:])
    print(f"stream_def: widened {widened} path ends in {sys.argv[2]}")


if __name__ == "__main__":
    main()
