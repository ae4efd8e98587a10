"""Traces the scan chains of a flat gate-level netlist and lists each chain's clock, ports, length and end flops."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "checks"))

import liberty

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


# NETLIST

def tokens(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("//")[0]
        for token in TOKEN.findall(line):
            yield token, number


def statements(path):
    """Each statement as a list of (token, line), split at semicolons and at endmodule."""
    current = []
    for token, line in tokens(path):
        if token == "endmodule" and not current:
            yield [(token, line)]
        elif token == ";":
            yield current
            current = []
        else:
            current.append((token, line))
    if current:
        raise NetlistError(f"{path}: ends inside a statement at line {current[0][1]}")


def net_name(items, position):
    """A net reference (name or name[bit]) at position, with the position after it."""
    name = items[position][0].lstrip("\\")
    position += 1
    if position + 2 < len(items) and items[position][0] == "[" and items[position + 2][0] == "]":
        if not items[position + 1][0].isdigit():
            raise NetlistError(f"line {items[position][1]}: unsupported select")
        name += f"[{items[position + 1][0]}]"
        position += 3
    return name, position


class Netlist:
    def __init__(self, path, top):
        self.ports = {}          # bit name: direction
        self.instances = {}      # name: (cell, {pin: [nets]})
        self.alias = {}
        module = None
        for items in statements(path):
            if not items:
                continue
            keyword, line = items[0]
            if keyword == "module":
                module = items[1][0]
            elif keyword == "endmodule":
                if module == top:
                    return
                module = None
            elif module != top:
                continue
            elif keyword in ("input", "output", "inout", "wire"):
                self.declare(keyword, items)
            elif keyword == "assign":
                left, after = net_name(items, 1)
                if items[after][0] != "=":
                    raise NetlistError(f"line {line}: unreadable assign")
                right, _ = net_name(items, after + 1)
                self.alias[left] = right
            else:
                self.instance(items)
        raise NetlistError(f"{path}: no module {top}")

    def declare(self, keyword, items):
        if keyword == "wire":
            return
        width = None
        position = 1
        if items[1][0] == "[":
            if items[3][0] != ":" or items[5][0] != "]":
                raise NetlistError(f"line {items[0][1]}: unreadable range")
            width = (int(items[2][0]), int(items[4][0]))
            position = 6
        for name in [token.lstrip("\\") for token, _ in items[position:] if token != ","]:
            if width is None:
                self.ports[name] = keyword
            else:
                low, high = min(width), max(width)
                for bit in range(low, high + 1):
                    self.ports[f"{name}[{bit}]"] = keyword

    def instance(self, items):
        if len(items) < 3 or items[2][0] != "(" or items[-1][0] != ")":
            raise NetlistError(f"line {items[0][1]}: unparsed statement starting with {items[0][0]}")
        cell, name = items[0][0], items[1][0].lstrip("\\")
        pins = {}
        position = 3
        while position < len(items) - 1:
            token, line = items[position]
            if token == ",":
                position += 1
                continue
            if token != "." or items[position + 2][0] != "(":
                raise NetlistError(f"line {line}: unreadable connection of {name}")
            pin = items[position + 1][0]
            position += 3
            nets = []
            if items[position][0] == "{":
                position += 1
                while items[position][0] != "}":
                    if items[position][0] == ",":
                        position += 1
                        continue
                    net, position = net_name(items, position)
                    nets.append(net)
                position += 1
            elif items[position][0] != ")":
                net, position = net_name(items, position)
                nets.append(net)
            if items[position][0] != ")":
                raise NetlistError(f"line {items[position][1]}: unreadable connection {name}/{pin}")
            pins[pin] = nets
            position += 1
        self.instances[name] = (cell, pins)

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


# CONNECTIVITY

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.loads = {}
        self.driver = {}
        for port, direction in netlist.ports.items():
            net = netlist.resolve(port)
            if direction == "input":
                self.driver[net] = ("port", port)
            else:
                self.loads.setdefault(net, []).append(("port", port))
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                raise NetlistError(f"instance {name}: cell {cell_name} is in no Liberty file given")
            for pin, nets in pins.items():
                direction = cell.pins.get(pin)
                if direction is None:
                    raise NetlistError(f"instance {name}: {cell_name} has no pin {pin}")
                for net in nets:
                    net = netlist.resolve(net)
                    if direction == "output":
                        self.driver[net] = (name, pin)
                    elif direction == "input":
                        self.loads.setdefault(net, []).append((name, pin))

    def cell(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def output_nets(self, instance, pin):
        return [self.netlist.resolve(net) for net in self.netlist.instances[instance][1].get(pin, [])]

    def input_net(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin, [])
        return self.netlist.resolve(nets[0]) if len(nets) == 1 else None

    def follows(self, instance):
        """The input and output of a buffer, inverter or delay cell, else None."""
        cell = self.cell(instance)
        inputs, outputs = cell.inputs(), cell.outputs()
        if cell.is_sequential or len(inputs) != 1 or len(outputs) != 1:
            return None
        if re.sub(r"[()\s]", "", cell.functions.get(outputs[0], "")) not in (inputs[0], "!" + inputs[0]):
            return None
        return inputs[0], outputs[0]

    def successors(self, net, end_port, seen):
        """Scan inputs of flops and the end port reached from a net through buffers and inverters."""
        found = []
        for instance, pin in self.loads.get(net, []):
            if instance == "port":
                if pin == end_port:
                    found.append(("end", pin))
                continue
            cell = self.cell(instance)
            if cell.scan_in == pin:
                found.append(("flop", instance))
                continue
            through = self.follows(instance)
            if through and instance not in seen:
                seen.add(instance)
                for output in self.output_nets(instance, through[1]):
                    found.extend(self.successors(output, end_port, seen))
        return found

    def clock_of(self, instance, memo):
        """The top clock port that reaches a flop's clock pin through buffers, inverters and clock gates."""
        cell = self.cell(instance)
        if len(cell.clock_pins) != 1:
            raise NetlistError(f"flop {instance}: {len(cell.clock_pins)} clock pins")
        net = self.input_net(instance, next(iter(cell.clock_pins)))
        path = []
        while net not in memo:
            path.append(net)
            source = self.driver.get(net)
            if source is None:
                raise NetlistError(f"flop {instance}: clock net {net} has no driver")
            if source[0] == "port":
                memo[net] = source[1]
                break
            driver = self.cell(source[0])
            if driver.is_clock_gate and len(driver.clock_pins) == 1:
                net = self.input_net(source[0], next(iter(driver.clock_pins)))
            elif self.follows(source[0]):
                net = self.input_net(source[0], self.follows(source[0])[0])
            else:
                raise NetlistError(f"flop {instance}: clock passes {source[0]} ({driver.name}), "
                                   "which is no buffer or clock gate")
            if len(path) > 1000:
                raise NetlistError(f"flop {instance}: clock path loops")
        for step in path:
            memo[step] = memo[net]
        return memo[net]


def trace(design, scan_in, scan_out):
    flops = []
    visited = set()
    net = design.netlist.resolve(scan_in)
    while True:
        steps = design.successors(net, scan_out, set())
        if len(steps) != 1:
            names = ", ".join(str(step[1]) for step in steps[:4]) or "none"
            raise NetlistError(f"chain from {scan_in}: {len(steps)} successors after {len(flops)} flops ({names})")
        kind, name = steps[0]
        if kind == "end":
            return flops
        if name in visited:
            raise NetlistError(f"chain from {scan_in} loops at {name}")
        visited.add(name)
        flops.append(name)
        cell = design.cell(name)
        outputs = [pin for pin in cell.scan_outputs] or cell.outputs()
        nets = [net for pin in outputs for net in design.output_nets(name, pin)]
        if len(nets) != 1:
            raise NetlistError(f"flop {name}: {len(nets)} scan output nets")
        net = nets[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="cell and macro Liberty, once a file")
    parser.add_argument("--top", default="glazing_ddm")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    for path in [args.netlist] + args.liberty:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise NetlistError(f"not found or empty: {path}")
    cells = liberty.read_cells(args.liberty)
    netlist = Netlist(args.netlist, args.top)
    design = Design(netlist, cells)

    chains = sorted(int(port[8:-1]) for port in netlist.ports if re.fullmatch(r"scan_in\[\d+\]", port))
    outputs = sorted(int(port[9:-1]) for port in netlist.ports if re.fullmatch(r"scan_out\[\d+\]", port))
    if not chains or chains != outputs or chains != list(range(len(chains))):
        raise NetlistError(f"scan_in bits {chains} and scan_out bits {outputs} do not pair up from 0")

    rows = []
    memo = {}
    for chain in chains:
        scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        flops = trace(design, scan_in, scan_out)
        if not flops:
            raise NetlistError(f"chain {chain} holds no flop")
        clocks = sorted({design.clock_of(flop, memo) for flop in flops})
        if len(clocks) != 1:
            raise NetlistError(f"chain {chain} mixes the clocks {', '.join(clocks)}")
        rows.append((chain, clocks[0], scan_in, scan_out, len(flops), flops[0], flops[-1]))

    for row in rows:
        print(f"chain {row[0]}: {row[4]} flops on {row[1]}, {row[2]} to {row[3]}")
    scan_flops = sum(1 for cell, _ in netlist.instances.values() if cells[cell].scan_in)
    chained = sum(row[4] for row in rows)
    if chained != scan_flops:
        raise NetlistError(f"{scan_flops - chained} of {scan_flops} scan flops are on no chain")

    with open(args.output, "w") as output:
        output.write("chain\tclock\tscan_in\tscan_out\tlength\tfirst_flop\tlast_flop\n")
        for row in rows:
            output.write("\t".join(str(value) for value in row) + "\n")
    print(f"{chained} scan flops in {len(rows)} chains, written to {args.output}")


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, ValueError, OSError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(1)
