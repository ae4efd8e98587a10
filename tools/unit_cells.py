#!/usr/bin/env python3
"""Cells of each unit, from a gatesyn netlist that keeps the hierarchy.

Usage: unit_cells.py NETLIST TOP CORR_RX > TABLE
Units are the instances of the top; cells of the top itself form a row of their own. A top that
holds one instance (glazing_ddm_lr around its u_lane) is read through to that instance's units, and
its own cells form a row of their own.
"""
import collections
import re
import sys

MODULE = re.compile(r"^module (\S+?)\s*\(.*?^endmodule", re.M | re.S)
INSTANCE = re.compile(r"^  (\S+) (\\\S+ |\S+) \(", re.M)


def kind(cell):
    if cell.startswith("RM_IHPSG13"):
        return "macros"
    if cell.startswith("sg13g2_buf_"):
        return "buffers"
    if cell.startswith("sg13g2_tie"):
        return "ties"
    if cell.startswith(("sg13g2_dfrbp", "sg13g2_sdf")):
        return "registers"
    return "other"


def main(netlist, top, corr_rx):
    text = open(netlist).read()
    modules = {}
    for match in MODULE.finditer(text):
        modules[match.group(1)] = [(cell, name.strip()) for cell, name in INSTANCE.findall(match.group(0))
                                   if cell not in ("module", "input", "output", "inout", "wire", "assign")]

    totals = {}

    def count(module):
        if module not in totals:
            found = collections.Counter()
            for cell, _ in modules[module]:
                if cell in modules:
                    found.update(count(cell))
                else:
                    found[kind(cell)] += 1
            totals[module] = found
        return totals[module]

    # WRAPPER LEVELS
    module, prefix = top, ""
    wrapper = collections.Counter()
    while True:
        inner = [(cell, name) for cell, name in modules[module] if cell in modules]
        if len(inner) != 1:
            break
        wrapper.update(kind(cell) for cell, _ in modules[module] if cell not in modules)
        module, prefix = inner[0][0], f"{prefix}{inner[0][1]}."

    rows = []
    own = collections.Counter()
    for cell, name in modules[module]:
        if cell in modules:
            rows.append((prefix + name, cell.split("$")[0], count(cell)))
        else:
            own[kind(cell)] += 1
    rows.sort(key=lambda row: row[0])
    rows.append(("(top level)", module.split("$")[0], own))
    if prefix:
        rows.append((f"(around {prefix[:-1]})", top, wrapper))

    columns = ["logic", "registers", "buffers", "macros"]
    print(f"Cells by unit, CORR_RX = {corr_rx}, hierarchy kept")
    print("logic: all cells but buffers, tie cells and macros; registers are part of it;")
    print("buffers: buffers and tie cells, including those that carry constants into a unit")
    print()
    width = max([22] + [len(row[0]) for row in rows])
    print(f"{'instance':<{width}} {'module':<24}" + "".join(f" {c:>9}" for c in columns))
    grand = collections.Counter()
    for name, module, found in rows:
        logic = found["other"] + found["registers"]
        values = [logic, found["registers"], found["buffers"] + found["ties"], found["macros"]]
        grand.update(dict(zip(columns, values)))
        print(f"{name:<{width}} {module:<24}" + "".join(f" {v:>9}" for v in values))
    print(f"{'total':<{width}} {'':<24}" + "".join(f" {grand[c]:>9}" for c in columns))


if __name__ == "__main__":
    main(*sys.argv[1:4])
