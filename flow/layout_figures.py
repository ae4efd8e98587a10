#!/usr/bin/env python3
"""Wire, scan links, hold, tie and clock cells of a routed DEF, for the runs record."""
import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    sys.exit("layout_figures: " + message)


def read_sizes(paths):
    sizes, blocks, macro = {}, set(), None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["CLASS"] and macro and words[1] == "BLOCK":
                blocks.add(macro)
    return sizes, blocks


def segment_length(points):
    length, last = 0, None
    for x, y in points:
        if last is not None:
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            length += abs(x - last[0]) + abs(y - last[1])
        else:
            x, y = int(x), int(y)
        last = (x, y)
    return length


def read_def(path):
    units, components, places, nets, lengths = None, {}, {}, {}, defaultdict(int)
    section, net, text = None, None, []
    ended = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[:2] == ["UNITS", "DISTANCE"]:
            units = int(words[3])
        if section is None:
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words == ["END", "DESIGN"]:
                ended = True
            continue
        if words == ["END", section]:
            section = None
            continue
        if section == "COMPONENTS":
            if words[0] == "-":
                name = words[1].replace("\\", "")
                components[name] = words[2]
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if placed:
                places[name] = (int(placed.group(1)), int(placed.group(2)))
            continue
        if words[0] == "-":
            net, text = words[1].replace("\\", ""), []
        if net is None:
            fail("unreadable line in NETS: %r" % line.strip()[:80])
        text.append(line)
        if line.rstrip().endswith(";"):
            statement = " ".join(text)
            head = statement.split(" + ")[0]
            nets[net] = [(instance.replace("\\", ""), pin) for instance, pin in CONNECTION.findall(head)]
            for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", statement)[1:]:
                lengths[net] += segment_length(POINT.findall(part.split("+")[0]))
            net = None
    if not ended or units is None:
        fail("%s is cut short or has no UNITS" % path)
    return units, components, places, nets, lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()
    sizes, blocks = read_sizes(arguments.lef)
    units, components, places, nets, lengths = read_def(arguments.def_file)
    unknown = sorted({cell for cell in components.values() if cell not in sizes})
    if unknown:
        fail("no LEF gives " + ", ".join(unknown[:3]))

    # DRIVERS
    driver = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance != "PIN" and pin in ("Q", "X", "Y", "L_HI", "L_LO"):
                driver[net] = instance
    unrouted = [net for net, pins in nets.items() if len(pins) > 1 and lengths[net] == 0]
    if len(unrouted) > 10:
        fail("%d nets of more than one pin have no wire: the DEF is not routed" % len(unrouted))

    def centre(name):
        if name not in places:
            fail("%s is not placed" % name)
        width, height = sizes[components[name]]
        return places[name][0] / units + width / 2, places[name][1] / units + height / 2

    # SCAN LINKS
    # A link runs from a flop's Q to the next flop's SCD, through the hold cells on the way. Its
    # length is the Manhattan distance between the centres of the cells along it, since the
    # routed net of a Q also reaches the flop's functional loads.
    scan_wire, links, scan_holds = 0.0, 0, set()
    input_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            input_net[(instance, pin)] = net
    for net, pins in nets.items():
        for instance, pin in pins:
            if pin != "SCD":
                continue
            links += 1
            current, sink = net, instance
            while True:
                source = driver.get(current)
                if source is None:
                    break
                (x0, y0), (x1, y1) = centre(source), centre(sink)
                scan_wire += abs(x1 - x0) + abs(y1 - y0)
                if not source.startswith("hold") or len(nets[current]) > 2:
                    break
                sink = source
                scan_holds.add(source)
                current = input_net.get((source, "A"))
                if current is None:
                    fail("hold cell %s has no input net" % source)
    if links == 0:
        fail("no scan link found")

    # CELLS
    holds = sum(1 for name in components if name.startswith("hold"))
    clock_buffers = sum(1 for name in components if name.startswith("clkbuf"))
    ties = [name for name, cell in components.items() if cell.startswith("sg13g2_tie")]
    loads = defaultdict(int)
    for net, pins in nets.items():
        source = driver.get(net)
        if source in components and components[source].startswith("sg13g2_tie"):
            loads[source] = len(pins) - 1
    area = sum(sizes[cell][0] * sizes[cell][1] for cell in components.values()
               if cell not in blocks and not re.match(r"sg13g2_(fill|decap)_", cell))
    print("FIGURE wire_mm %.1f" % (sum(lengths.values()) / units / 1000))
    print("FIGURE scan_wire_mm %.1f" % (scan_wire / 1000))
    print("FIGURE scan_links %d" % links)
    print("FIGURE hold_cells %d" % holds)
    print("FIGURE hold_cells_on_scan_links %d" % len(scan_holds))
    print("FIGURE tie_cells %d" % len(ties))
    print("FIGURE single_pin_tie_cells %d" % sum(1 for name in ties if loads[name] == 1))
    print("FIGURE clock_buffers %d" % clock_buffers)
    print("FIGURE cell_area_um2 %.0f" % area)


if __name__ == "__main__":
    main()
