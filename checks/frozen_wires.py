"""Compares a changed layout's DEF with its start: only the listed nets may differ, and nothing outside NETS."""
import argparse
import re
import sys

COORDINATE = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


class DefError(Exception):
    pass


SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
            "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
            "SCANCHAINS", "GROUPS", "BEGINEXT"}


def read_def(path):
    """Text of each part outside NETS (the statements at the top as HEADER), and each net's statement by name."""
    sections, nets, units = {}, {}, None
    section, record, ended = "HEADER", [], False
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"DEF not found: {path}") from error
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section == "NETS":
                if words[:2] == ["END", "NETS"]:
                    if record:
                        raise DefError(f"{path}: net statement open at line {number}")
                    section = "HEADER"
                    continue
                record.append(line.strip())
                if line.rstrip().endswith(";"):
                    statement = " ".join(record)
                    record = []
                    if not statement.startswith("- "):
                        raise DefError(f"{path}: unreadable net statement ending at line {number}")
                    name = statement.split()[1].replace("\\", "")
                    if name in nets:
                        raise DefError(f"{path}: net {name} appears twice")
                    nets[name] = statement
                continue
            if section == "HEADER" and words[0] in SECTIONS:
                section = words[0]
                if section == "NETS":
                    continue
            elif words[:2] == ["END", section]:
                sections.setdefault(section, []).append(line)
                section = "HEADER"
                continue
            elif words == ["END", "DESIGN"]:
                ended = True
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            sections.setdefault(section, []).append(line)
    if not ended or section != "HEADER":
        raise DefError(f"{path}: no END DESIGN, the file is cut short")
    if units is None or not nets:
        raise DefError(f"{path}: no units or no NETS section")
    return sections, nets, units


def routing(statement):
    """Connections, and wire length (database units) and via count by layer."""
    head, _, rest = statement.partition(" + ")
    connections = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    lengths, vias = {}, {}
    for part in re.split(r"\b(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\b", rest)[1:]:
        words = part.replace(";", " ").split()
        if not words:
            continue
        layer = words[0]
        points = [(x, y) for x, y in COORDINATE.findall(part)]
        last = None
        for x, y in points:
            if last is not None:
                x = last[0] if x == "*" else x
                y = last[1] if y == "*" else y
                lengths[layer] = lengths.get(layer, 0) + abs(int(x) - int(last[0])) + abs(int(y) - int(last[1]))
            last = (x, y)
        tail = re.sub(r"\([^)]*\)", " ", part).split()[1:]
        for word in tail:
            if word in ("RECT", "MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL", "+", ";", "SHAPE", "USE") or \
                    re.fullmatch(r"-?\d+", word) or word.isupper():
                continue
            vias[word.split("_")[0]] = vias.get(word.split("_")[0], 0) + 1
    return connections, lengths, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the layout before the change")
    parser.add_argument("--changed", required=True, help="DEF of the layout after it")
    parser.add_argument("--nets", required=True, help="file with the nets that may change, one a line")
    parser.add_argument("--report", help="table of the changed nets")
    args = parser.parse_args()

    try:
        with open(args.nets) as handle:
            allowed = {line.strip().replace("\\", "") for line in handle if line.strip()}
    except OSError as error:
        raise DefError(f"net list not found: {args.nets}") from error
    if not allowed:
        raise DefError(f"{args.nets} names no net")
    start_sections, start_nets, units = read_def(args.start)
    changed_sections, changed_nets, _ = read_def(args.changed)

    problems = []
    for name in sorted(set(start_sections) | set(changed_sections)):
        if start_sections.get(name) != changed_sections.get(name):
            problems.append(f"section {name} differs")
    others = sorted(name for name in set(start_nets) | set(changed_nets)
                    if name not in allowed and start_nets.get(name) != changed_nets.get(name))
    for name in others[:20]:
        what = "added" if name not in start_nets else "removed" if name not in changed_nets else "rerouted or reconnected"
        problems.append(f"net {name} {what}, and it is not in {args.nets}")
    if len(others) > 20:
        problems.append(f"... {len(others) - 20} more nets")
    missing = sorted(name for name in allowed if name not in start_nets and name not in changed_nets)
    for name in missing:
        problems.append(f"listed net {name} is in neither DEF")

    rows = []
    layers = set()
    for name in sorted(allowed - set(missing)):
        before = routing(start_nets.get(name, "- x ;"))
        after = routing(changed_nets.get(name, "- x ;"))
        for used in (before, after):
            layers.update(used[1])
            layers.update(used[2])
        rows.append((name, len(before[0]), len(after[0]), before, after))

    def layer_text(lengths, vias):
        parts = [f"{layer} {length / units:.1f}" for layer, length in sorted(lengths.items())]
        parts += [f"{via} x{count}" for via, count in sorted(vias.items())]
        return ", ".join(parts) or "none"

    lines = [f"{'net':<20} {'pins':>9}  wire before (um, vias) -> after"]
    for name, pins_before, pins_after, before, after in rows:
        lines.append(f"{name:<20} {pins_before:>4}->{pins_after:<4} {layer_text(*before[1:])} -> {layer_text(*after[1:])}")
    lines.append(f"nets compared {len(set(start_nets) | set(changed_nets))}, listed {len(allowed)}, "
                 f"other nets changed {len(others)}")
    lines.append(f"layers of the listed nets: {' '.join(sorted(layers))}")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines + problems) + "\n")
    if problems:
        for problem in problems:
            print(f"ERROR: {problem}")
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (DefError, ValueError) as error:
        print(f"ERROR: {error}")
        print("FAIL")
        sys.exit(1)
