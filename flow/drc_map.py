"""Pumori-SDE summary of the detailed router's violation report

Reads a report written by detailed_route -output_drc and prints the count of
violations by layer and type, and by square bin of the core, worst bins first,
so that a routing pass can be read for its crowded places.

Usage: drc_map.py REPORT [BIN_UM]

A line that does not parse stops the script with an error, as does a missing
report.
"""

import collections
import re
import sys

BBOX = re.compile(r"^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)\s*$")
TYPE = re.compile(r"^violation type: (.+?)\s*$")
SOURCES = re.compile(r"^\s*srcs:")
CONGESTION = re.compile(r"^\s*congestion information:")


def fail(message):
    print(f"drc_map: FAIL {message}")
    sys.exit(1)


def read_report(path):
    """Return a list of (type, layer, x, y) with the centre of each violation."""
    violations = []
    kind = None
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with stream:
        for number, line in enumerate(stream, 1):
            if not line.strip():
                continue
            match = TYPE.match(line)
            if match:
                kind = match.group(1)
                continue
            match = BBOX.match(line)
            if match:
                if kind is None:
                    fail(f"line {number}: a box before any violation type")
                x1, y1, x2, y2 = (float(value) for value in match.group(1, 2, 3, 4))
                violations.append((kind, match.group(5), (x1 + x2) / 2, (y1 + y2) / 2))
                kind = None
                continue
            if SOURCES.match(line) or CONGESTION.match(line):
                continue
            fail(f"line {number} does not parse: {line.rstrip()}")
    if kind is not None:
        fail("the report ends inside a violation")
    return violations


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: drc_map.py REPORT [BIN_UM]")
    bin_um = float(sys.argv[2]) if len(sys.argv) == 3 else 20.0
    violations = read_report(sys.argv[1])
    print(f"drc_map: {len(violations)} violations in {sys.argv[1]}")

    by_layer = collections.Counter(layer for _, layer, _, _ in violations)
    by_type = collections.Counter((layer, kind) for kind, layer, _, _ in violations)
    print("drc_map: by layer")
    for layer, count in sorted(by_layer.items(), key=lambda item: -item[1]):
        print(f"  {layer:6s} {count:7d}")
    print("drc_map: by layer and type, the 15 largest")
    for (layer, kind), count in by_type.most_common(15):
        print(f"  {layer:6s} {kind:32s} {count:7d}")

    bins = collections.Counter((int(x // bin_um), int(y // bin_um)) for _, _, x, y in violations)
    if bins:
        columns = max(column for column, _ in bins) + 1
        rows = max(row for _, row in bins) + 1
        print(f"drc_map: violations in {bin_um:g} um bins, north row first, x to the east")
        for row in reversed(range(rows)):
            cells = " ".join(f"{bins.get((column, row), 0):5d}" for column in range(columns))
            print(f"  y {row * bin_um:5.0f} {cells}")
        print("drc_map: the 10 worst bins")
        for (column, row), count in bins.most_common(10):
            print(f"  x {column * bin_um:5.0f}-{(column + 1) * bin_um:<5.0f} "
                  f"y {row * bin_um:5.0f}-{(row + 1) * bin_um:<5.0f} {count:6d}")


if __name__ == "__main__":
    main()
