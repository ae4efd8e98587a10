"""Lists the block's signal pins by group, edge and position, from the routed DEF."""
import argparse
import re
import sys

# Groups in the order the chip team reads them, each a test on the pin's name.
GROUPS = [
    ("fft", lambda name: name.startswith("fft_")),
    ("cube", lambda name: name.startswith("cube_")),
    ("trims", lambda name: name.startswith("trim_")),
    ("axi", lambda name: name.startswith("axi_") and name not in ("axi_aclk", "axi_aresetn")),
    ("clocks and resets", lambda name: name in ("clk", "axi_aclk", "rst_n", "axi_aresetn")),
    ("scan", lambda name: name.startswith(("scan_in[", "scan_out[")) or name in ("scan_en", "test_mode")),
]
EDGES = ["bottom", "left", "notch vertical", "notch horizontal", "top", "right"]


def numbers(text):
    return [int(value) for value in re.findall(r"-?\d+", text)]


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M | re.S)
    pins = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not pins:
        sys.exit(f"{path}: no UNITS, DIEAREA or PINS section")
    # The die is the L: six corners, one of them inside the bounding box at the notch.
    values = numbers(die[1])
    corners = list(zip(values[0::2], values[1::2]))
    if len(corners) != 6 or min(corners) != (0, 0):
        sys.exit(f"{path}: DIEAREA is not an L from the origin: {corners}")
    width = max(x for x, _ in corners)
    height = max(y for _, y in corners)
    notches = [[x, y] for x, y in corners if 0 < x < width and 0 < y < height]
    if len(notches) != 1 or (width, height) in corners:
        sys.exit(f"{path}: DIEAREA is not an L with its upper-right corner cut: {corners}")

    entries = [entry for entry in pins[2].split(" ;\n") if entry.strip()]
    if len(entries) != int(pins[1]):
        sys.exit(f"{path}: PINS says {pins[1]}, {len(entries)} entries read")
    rows = []
    for entry in entries:
        name = re.match(r"\s*- (\S+) ", entry)
        if not name:
            sys.exit(f"{path}: unreadable pin entry: {entry.strip()[:80]}")
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if len(shapes) != 1 or not place:
            sys.exit(f"pin {name[1]}: {len(shapes)} shapes and {'a' if place else 'no'} location, one of each expected")
        if place[3] != "N":
            sys.exit(f"pin {name[1]}: orientation {place[3]}, only N is read")
        layer, x0, y0, x1, y1 = shapes[0][0], *map(int, shapes[0][1:])
        x, y = int(place[1]), int(place[2])
        rows.append({"name": name[1], "layer": layer, "box": (x + x0, y + y0, x + x1, y + y1)})
    return int(units[1]), width, height, tuple(notches[0]), rows


def edge_of(box, width, height, notch):
    """The edge a pin shape touches, and its centre along that edge."""
    x0, y0, x1, y1 = box
    notch_x, notch_y = notch
    if y0 == 0:
        return "bottom", (x0 + x1) / 2, x1 - x0
    if x0 == 0:
        return "left", (y0 + y1) / 2, y1 - y0
    if x1 == notch_x and y0 >= notch_y:
        return "notch vertical", (y0 + y1) / 2, y1 - y0
    if y1 == notch_y and x0 >= notch_x:
        return "notch horizontal", (x0 + x1) / 2, x1 - x0
    if y1 == height:
        return "top", (x0 + x1) / 2, x1 - x0
    if x1 == width:
        return "right", (y0 + y1) / 2, y1 - y0
    return None, 0, 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    units, width, height, notch, rows = read_def(args.def_file)
    for row in rows:
        row["group"] = next((index for index, (_, test) in enumerate(GROUPS) if test(row["name"])), None)
        if row["group"] is None:
            sys.exit(f"pin {row['name']} belongs to no group of the pin order")
        row["edge"], row["along"], row["width"] = edge_of(row["box"], width, height, notch)
        if row["edge"] is None:
            sys.exit(f"pin {row['name']} at {[value / units for value in row['box']]} touches no edge of the outline")

    rows.sort(key=lambda row: (row["group"], EDGES.index(row["edge"]), row["along"]))
    with open(args.output, "w") as output:
        output.write("group\tpin\tedge\tlayer\tx_um\ty_um\twidth_um\n")
        for row in rows:
            x0, y0, x1, y1 = row["box"]
            output.write(f"{GROUPS[row['group']][0]}\t{row['name']}\t{row['edge']}\t{row['layer']}\t"
                         f"{(x0 + x1) / 2 / units:.3f}\t{(y0 + y1) / 2 / units:.3f}\t{row['width'] / units:.3f}\n")

    counts = {}
    for row in rows:
        key = (GROUPS[row["group"]][0], row["edge"])
        counts[key] = counts.get(key, 0) + 1
    print(f"{len(rows)} pins written to {args.output}, notch corner at "
          f"({notch[0] / units:.2f}, {notch[1] / units:.2f}) um")
    for (group, edge), count in counts.items():
        print(f"  {group}: {count} on the {edge} edge")


if __name__ == "__main__":
    main()
