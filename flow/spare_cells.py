"""Lists the spare cells of a layout with position, clock and chain place, and checks that none is in use."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "checks"))

import liberty
import scan_chains
from scan_chains import NetlistError

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = [os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
           os.path.join(KIT, "sg13g2_sram", "lib", "RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib")]
SPARE = re.compile(r"spare_(\d+)_([a-z]+)(\d+)$")
TIES = {"tielo": "sg13g2_tielo", "tiehi": "sg13g2_tiehi"}
TIE_LOADS = 8
CLOCKS = ("clk", "axi_aclk")
SCAN_ENABLE = "scan_en"


# LAYOUT

def placements(path):
    """Name: (master, x um, y um, orientation) of every spare and spare tie cell in a DEF."""
    units = None
    found = {}
    text = []
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            text.append(line)
            if not line.rstrip().endswith(";"):
                continue
            component = " ".join(text).split()
            text = []
            if component[0] != "-" or len(component) < 3:
                raise NetlistError(f"{path}: unreadable component ending at line {number}")
            name, master = component[1].replace("\\", ""), component[2]
            if not SPARE.fullmatch(name):
                continue
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(component))
            if not placed:
                raise NetlistError(f"{path}: {name} is not placed")
            found[name] = (master, int(placed.group(1)), int(placed.group(2)), placed.group(3))
        else:
            raise NetlistError(f"{path}: no complete COMPONENTS section")
    if units is None:
        raise NetlistError(f"{path}: no UNITS DISTANCE MICRONS line ahead of the components")
    return {name: (master, x / units, y / units, orient) for name, (master, x, y, orient) in found.items()}


def placed_list(path):
    """Name: (master, clock) from the place stage's spares.txt."""
    found = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and SPARE.fullmatch(words[0]):
                if len(words) != 5:
                    raise NetlistError(f"{path}: unreadable line: {line.strip()}")
                found[words[0]] = (words[1], words[4])
    if not found:
        raise NetlistError(f"{path} lists no spare cell")
    return found


# CONNECTIONS

def source(design, net):
    """The port or instance that drives a net through buffers and inverters, with the inversions counted."""
    inversions = 0
    for _ in range(1000):
        driver = design.driver.get(net)
        if driver is None:
            return None, inversions
        if driver[0] == "port":
            return ("port", driver[1]), inversions
        through = design.follows(driver[0])
        if through is None:
            return driver, inversions
        function = design.cell(driver[0]).functions.get(through[1], "").replace(" ", "")
        inversions += function.startswith("!")
        net = design.input_net(driver[0], through[0])
    raise NetlistError(f"net {net}: driver path loops")


def check_cell(design, name, kind, memo):
    """What is wrong with one spare: inputs off their ties, outputs in use, a flop off its clock."""
    problems = []
    cell = design.cell(name)
    clock = None
    for pin in cell.inputs():
        net = design.input_net(name, pin)
        if kind == "flop" and pin in cell.clock_pins:
            clock = design.clock_of(name, memo)
            continue
        if kind == "flop" and pin == cell.scan_in:
            continue
        if kind == "flop" and pin == "SCE":
            driver, inversions = source(design, net) if net else (None, 0)
            if driver != ("port", SCAN_ENABLE) or inversions % 2:
                problems.append(f"{name}/SCE does not follow {SCAN_ENABLE}")
            continue
        tie = TIES["tiehi" if pin == "RESET_B" else "tielo"]
        driver = design.driver.get(net) if net else None
        if driver is None or driver[0] == "port" or not SPARE.fullmatch(driver[0]) \
                or design.netlist.instances[driver[0]][0] != tie:
            problems.append(f"{name}/{pin} is not on a spare {tie}")
    if kind != "flop":
        for pin in cell.outputs():
            for net in design.output_nets(name, pin):
                if design.loads.get(net):
                    problems.append(f"{name}/{pin} drives {len(design.loads[net])} pins ({net})")
    if kind == "flop" and clock not in CLOCKS:
        problems.append(f"{name} is clocked by {clock}")
    return problems, clock


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", help="cell and macro Liberty, once a file (default: the kit's)")
    parser.add_argument("--placed", help="the place stage's spares.txt, which every spare must still match")
    parser.add_argument("--top", default="glazing_ddm")
    parser.add_argument("--output", required=True)
    parser.add_argument("--used", action="append", default=[],
                        help="a spare that a metal-only change put to use; its inputs and outputs are not checked")
    args = parser.parse_args()

    paths = [args.def_file, args.netlist] + (args.liberty or LIBERTY) + ([args.placed] if args.placed else [])
    for path in paths:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise NetlistError(f"not found or empty: {path}")
    layout = placements(args.def_file)
    cells = liberty.read_cells(args.liberty or LIBERTY)
    netlist = scan_chains.Netlist(args.netlist, args.top)
    design = scan_chains.Design(netlist, cells)

    spares = {name: netlist.instances[name][0] for name in netlist.instances if SPARE.fullmatch(name)}
    if not spares:
        raise NetlistError(f"{args.netlist} holds no spare cell")
    problems = []
    for name in sorted(set(spares) - set(layout)):
        problems.append(f"{name} is in the netlist but not in the DEF")
    for name in sorted(set(layout) - set(spares)):
        problems.append(f"{name} is in the DEF but not in the netlist")
    for name in sorted(set(layout) & set(spares)):
        if layout[name][0] != spares[name]:
            problems.append(f"{name} is {spares[name]} in the netlist and {layout[name][0]} in the DEF")
    placed = placed_list(args.placed) if args.placed else {}
    for name, (master, _) in sorted(placed.items()):
        if name not in spares:
            problems.append(f"{name} was removed")
        elif spares[name] != master:
            problems.append(f"{name} is {spares[name]}, placed as {master}")

    # Chains
    chain_place = {}
    chains = sorted(int(port[8:-1]) for port in netlist.ports if re.fullmatch(r"scan_in\[\d+\]", port))
    for chain in chains:
        for position, flop in enumerate(scan_chains.trace(design, f"scan_in[{chain}]", f"scan_out[{chain}]")):
            chain_place[flop] = (chain, position)

    rows = []
    counts = {}
    memo = {}
    for name in sorted(spares, key=lambda item: (int(SPARE.fullmatch(item).group(1)), item)):
        cluster, kind, _ = SPARE.fullmatch(name).groups()
        clock, chain, position = "-", "-", "-"
        if kind in TIES:
            if spares[name] != TIES[kind]:
                problems.append(f"{name} is {spares[name]}")
            loads = sum(len(design.loads.get(net, [])) for pin in design.cell(name).outputs()
                        for net in design.output_nets(name, pin))
            if loads > TIE_LOADS:
                problems.append(f"{name} drives {loads} pins, over {TIE_LOADS}")
        else:
            found, clock = check_cell(design, name, kind, memo)
            if name not in args.used:
                problems.extend(found)
            if kind == "flop":
                if name not in chain_place:
                    problems.append(f"{name} is on no scan chain")
                else:
                    chain, position = chain_place[name]
                if name in placed and placed[name][1] != clock:
                    problems.append(f"{name} is on {clock}, placed on {placed[name][1]}")
            clock = clock or "-"
            key = f"{kind} {clock}" if kind == "flop" else kind
            counts[key] = counts.get(key, 0) + 1
        master, x, y, orient = layout.get(name, (spares[name], 0.0, 0.0, "-"))
        state = "used" if name in args.used else "spare"
        rows.append((name, kind, spares[name], cluster, f"{x:.2f}", f"{y:.2f}", orient, clock, chain, position, state))

    for kind in sorted(counts):
        print(f"{kind}: {counts[kind]}")
    clusters = len({row[3] for row in rows})
    print(f"{sum(counts.values())} spare cells and {sum(row[1] in TIES for row in rows)} tie cells in {clusters} clusters")
    if problems:
        for problem in problems[:20]:
            print(f"ERROR: {problem}")
        if len(problems) > 20:
            print(f"ERROR: ... {len(problems) - 20} more")
        print("FAIL")
        return 1
    with open(args.output, "w") as output:
        output.write("name\tkind\tmaster\tcluster\tx_um\ty_um\torient\tclock\tchain\tposition\tstate\n")
        for row in rows:
            output.write("\t".join(str(value) for value in row) + "\n")
    unknown = sorted(set(args.used) - set(spares))
    if unknown:
        print(f"ERROR: --used names no spare: {' '.join(unknown)}")
        print("FAIL")
        return 1
    print(f"every spare as placed and unused but the {len(args.used)} put to use, written to {args.output}")
    print("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, ValueError, OSError, KeyError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        print("FAIL")
        sys.exit(1)
