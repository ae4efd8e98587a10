#!/usr/bin/env python3
"""Cells that each layout step added, from the ledger files that the flow writes.

Usage: cell_ledger.py REPORTS_DIR

Reads REPORTS_DIR/cells/*.txt in the order the steps ran (stage number, then step number) and
prints, for each step, the worst setup and hold slack after it and the cells it added or removed by
name prefix, with their area in um2. A file that can't be parsed, or no file at all, is an error.
"""
import pathlib
import re
import sys


def read(path):
    step, slacks, cells = None, {}, {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if fields[:1] == ["step"] and len(fields) == 3:
            step = f"{fields[1]} {fields[2]}"
        elif fields[:1] in (["setup_wns"], ["hold_wns"]) and len(fields) == 2:
            slacks[fields[0]] = float(fields[1])
        elif fields[:1] == ["cells"] and len(fields) == 4:
            cells[fields[1]] = (int(fields[2]), float(fields[3]))
        else:
            raise SystemExit(f"{path}:{number}: unparsed line: {line!r}")
    if step is None or len(slacks) != 2 or not cells:
        raise SystemExit(f"{path}: incomplete ledger file")
    return step, slacks, cells


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    files = list(pathlib.Path(sys.argv[1], "cells").glob("*.txt"))
    if not files:
        raise SystemExit(f"no ledger files under {sys.argv[1]}/cells")

    def order(path):
        match = re.match(r"(\d+)_[a-z]+_(\d+)_", path.name)
        if not match:
            raise SystemExit(f"{path}: unexpected ledger file name")
        return int(match.group(1)), int(match.group(2))

    previous = {}
    print(f"{'step':34s} {'setup':>7s} {'hold':>7s}  cells added (area um2)")
    for path in sorted(files, key=order):
        step, slacks, cells = read(path)
        changes = []
        for kind in sorted(set(cells) | set(previous)):
            count, area = cells.get(kind, (0, 0.0))
            before, before_area = previous.get(kind, (0, 0.0))
            if count != before or abs(area - before_area) > 0.05:
                changes.append(f"{kind} {count - before:+d} ({area - before_area:+.0f})")
        total = sum(count for count, _ in cells.values())
        area = sum(area for _, area in cells.values())
        print(f"{step:34s} {slacks['setup_wns']:7.3f} {slacks['hold_wns']:7.3f}  "
              f"{', '.join(changes) if previous else f'{total} cells, {area:.0f} um2'}")
        previous = cells
    total = sum(count for count, _ in previous.values())
    area = sum(area for _, area in previous.values())
    print(f"{'last step':34s} {'':7s} {'':7s}  {total} cells, {area:.0f} um2: "
          + ", ".join(f"{kind} {count}" for kind, (count, _) in sorted(previous.items())))


if __name__ == "__main__":
    main()
