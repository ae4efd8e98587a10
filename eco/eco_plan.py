"""Maps the registers that a new netlist changes onto the spare cells of a routed netlist, as pin moves."""
import argparse
import functools
import hashlib
import os
import random
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, os.path.join(ROOT, "flow"))
sys.path.insert(0, os.path.join(ROOT, "checks"))

import liberty
import scan_chains
from scan_chains import NetlistError

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = [os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
           os.path.join(KIT, "sg13g2_sram", "lib", "RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib")]
SPARE = re.compile(r"spare_(\d+)_([a-z]+)(\d+)$")
HELD = {"scan_en": 0}
IGNORED_OUTPUTS = re.compile(r"scan_out(\[\d+\])?$")
TIE_LOADS = 8

# PATTERNS
# Random words in five families: each input is 1 with probability 1/2, 1/16, 1/4, 3/4 and 15/16.
# Wide decodes, such as an address that is all zeros, are seen only in the skewed families.
FAMILY_BITS = 6144
FAMILIES = ((1, 0), (4, 0), (2, 0), (2, 1), (4, 1))
WIDTH = FAMILY_BITS * len(FAMILIES)
MASK = (1 << WIDTH) - 1


def pattern(key):
    draw = random.Random(hashlib.sha256(key.encode()).digest())
    value = 0
    for index, (count, ones) in enumerate(FAMILIES):
        words = [draw.getrandbits(FAMILY_BITS) for _ in range(count)]
        word = words[0]
        for other in words[1:]:
            word = word | other if ones else word & other
        value |= word << (index * FAMILY_BITS)
    return value


@functools.lru_cache(maxsize=None)
def compile_function(text):
    expression = re.sub(r"\b1\b", "(-1)", text.replace("!", "~").replace("*", "&").replace("+", "|"))
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)), key=len, reverse=True)
    for name in names:
        expression = re.sub(rf"\b{name}\b", f"p['{name}']", expression)
    return eval(f"lambda p: ({expression}) & MASK", {"MASK": MASK})


# LOGIC

class Logic:
    """A netlist as a mutable graph of pins and nets, evaluated on random patterns."""

    def __init__(self, path, cells, top):
        netlist = scan_chains.Netlist(path, top)
        self.cells = cells
        self.master = {}
        self.pin_net = {}
        self.inst_pins = {}
        self.driver = {}
        self.loads = {}
        self.ports = netlist.ports
        self.aliases = {}
        self.functions = {}
        for port, direction in netlist.ports.items():
            net = netlist.resolve(port)
            if direction == "input":
                self.driver[net] = ("port", port)
            else:
                self.loads.setdefault(net, set()).add(("port", port))
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                raise NetlistError(f"instance {name}: cell {cell_name} is in no Liberty file given")
            self.master[name] = cell_name
            for pin, nets in pins.items():
                if pin not in cell.pins:
                    raise NetlistError(f"instance {name}: {cell_name} has no pin {pin}")
                if len(nets) == 1:
                    self.attach(name, pin, netlist.resolve(nets[0]))
                    continue
                for index, net in enumerate(nets):
                    self.attach(name, f"{pin}[{len(nets) - 1 - index}]", netlist.resolve(net))
        self.memo = {}

    def direction(self, inst, pin):
        pins = self.cells[self.master[inst]].pins
        return pins[pin] if pin in pins else pins[pin.split("[")[0]]

    def attach(self, inst, pin, net):
        if (inst, pin) not in self.pin_net:
            self.inst_pins.setdefault(inst, []).append(pin)
        self.pin_net[(inst, pin)] = net
        if self.direction(inst, pin) == "output":
            self.driver[net] = (inst, pin)
        else:
            self.loads.setdefault(net, set()).add((inst, pin))

    def move(self, inst, pin, net):
        old = self.pin_net.get((inst, pin))
        if old is not None:
            if self.driver.get(old) == (inst, pin):
                del self.driver[old]
            else:
                self.loads[old].discard((inst, pin))
        self.attach(inst, pin, net)
        return old

    def cell(self, inst):
        return self.cells[self.master[inst]]

    def kind(self, inst):
        cell = self.cell(inst)
        if cell.is_flop:
            return "flop"
        if cell.is_latch or cell.is_clock_gate or not cell.functions:
            return "box"
        return "gate"

    def registers(self):
        return [name for name in self.master if self.kind(name) == "flop"]

    def function(self, inst, pin):
        key = (self.master[inst], pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.cell(inst).functions[pin])
        return self.functions[key]

    def free(self, key):
        return pattern(self.aliases.get(key, key))

    def value(self, net, memo=None):
        memo = self.memo if memo is None else memo
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                memo[current] = 0
            elif source[0] == "port":
                memo[current] = HELD[source[1]] * MASK if source[1] in HELD else self.free(source[1])
            elif self.kind(source[0]) == "flop":
                state = self.free(source[0])
                memo[current] = state if source[1] == "Q" else ~state & MASK
            elif self.kind(source[0]) == "box":
                memo[current] = self.free(f"{source[0]}/{source[1]}")
            else:
                inst = source[0]
                inputs = {pin: self.pin_net.get((inst, pin)) for pin in self.cell(inst).inputs()}
                waiting = [n for n in inputs.values() if n is not None and n not in memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                values = {pin: (memo[n] if n is not None else 0) for pin, n in inputs.items()}
                memo[current] = self.function(inst, source[1])(values)
            stack.pop()
        return memo[net]

    def pin_value(self, inst, pin, memo=None):
        net = self.pin_net.get((inst, pin))
        return 0 if net is None else self.value(net, memo)

    def next_state(self, inst, memo=None):
        """The flop's next state with scan_en held low, and its clear."""
        cell = self.cell(inst)
        values = {pin: self.pin_value(inst, pin, memo) for pin in cell.inputs() if pin not in cell.clock_pins}
        state = compile_function(cell.next_state)(values)
        clear = values.get("RESET_B", MASK)
        return state, clear

    def cone(self, net):
        """Gates in the fan-in of a net up to registers, ports and boxes, nearest first."""
        order, seen, frontier = [], set(), [net]
        while frontier:
            following = []
            for current in frontier:
                source = self.driver.get(current)
                if source is None or source[0] == "port" or self.kind(source[0]) != "gate" or source[0] in seen:
                    continue
                seen.add(source[0])
                order.append(source[0])
                for pin in self.cell(source[0]).inputs():
                    upstream = self.pin_net.get((source[0], pin))
                    if upstream is not None:
                        following.append(upstream)
            frontier = following
        return order

    def fanout(self, nets):
        """Nets reached from the given ones through gates, and the end points (flop, box and port pins) reached."""
        reached, ends, frontier = set(nets), set(), list(nets)
        while frontier:
            current = frontier.pop()
            for inst, pin in self.loads.get(current, ()):
                if inst == "port" or self.kind(inst) != "gate":
                    ends.add((inst, pin))
                    continue
                for output in self.cell(inst).outputs():
                    net = self.pin_net.get((inst, output))
                    if net is not None and net not in reached:
                        reached.add(net)
                        frontier.append(net)
        return reached, ends


def read_positions(path):
    """Instance: (x um, y um) of every component of a DEF."""
    units, positions, inside = None, {}, False
    place = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    with open(path) as handle:
        for line in handle:
            if not inside:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            found = place.match(line)
            if found:
                positions[found.group(1).replace("\\", "")] = (int(found.group(3)), int(found.group(4)))
        else:
            raise NetlistError(f"{path}: no complete COMPONENTS section")
    if units is None or not positions:
        raise NetlistError(f"{path}: no units or no placed component")
    return {name: (x / units, y / units) for name, (x, y) in positions.items()}


def read_spares(path):
    """Spare name: clock, from the place stage's list."""
    found = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and SPARE.fullmatch(words[0]):
                if len(words) != 5:
                    raise NetlistError(f"{path}: unreadable line: {line.strip()}")
                found[words[0]] = words[4]
    if not found:
        raise NetlistError(f"{path} lists no spare cell")
    return found


# PLANNER

class Planner:
    def __init__(self, routed, target, positions, spare_clocks):
        self.routed = routed
        self.target = target
        self.positions = positions
        self.spare_clocks = spare_clocks
        self.used = set()
        self.moves = []
        self.notes = []
        self.new_nets = 0

    # Compare points: the next state and clear of every register, macro inputs and output ports.
    def points(self, logic, registers, memo=None):
        found = {}
        for name in registers:
            state, clear = logic.next_state(name, memo)
            found[(logic.aliases.get(name, name), "next")] = state
            found[(logic.aliases.get(name, name), "clear")] = clear
        for inst in logic.master:
            cell = logic.cell(inst)
            if logic.kind(inst) == "box" and not cell.is_clock_gate and cell.outputs():
                for pin in logic.inst_pins.get(inst, ()):
                    if logic.direction(inst, pin) == "input" and pin not in cell.clock_pins:
                        found[(inst, pin)] = logic.pin_value(inst, pin, memo)
        for port, direction in logic.ports.items():
            if direction == "output" and not IGNORED_OUTPUTS.match(port):
                net = next(n for n, loads in logic.loads.items() if ("port", port) in loads)
                found[("port", port)] = logic.value(net, memo)
        return found

    def differences(self):
        self.routed.memo = {}
        self.target.memo = {}
        ours = self.points(self.routed, self.matched())
        theirs = self.points(self.target, self.target.registers())
        keys = set(theirs) | set(ours)
        return sorted(key for key in keys if ours.get(key) != theirs.get(key))

    def matched(self):
        """Routed flops that stand for a target register: the same name, or a spare put to use."""
        names = set(self.target.registers())
        return [name for name in self.routed.registers()
                if name in names or self.routed.aliases.get(name) in names]

    def distance(self, first, second):
        (x1, y1), (x2, y2) = self.positions[first], self.positions[second]
        return abs(x1 - x2) + abs(y1 - y2)

    def nearest_spare(self, kind, near, clock=None):
        choices = [name for name in self.routed.master
                   if SPARE.fullmatch(name) and SPARE.fullmatch(name).group(2) == kind and name not in self.used
                   and (clock is None or self.spare_clocks.get(name) == clock)]
        if not choices:
            raise NetlistError(f"no free spare {kind}{' on ' + clock if clock else ''} left")
        best = min(choices, key=lambda name: (self.distance(name, near), name))
        self.used.add(best)
        return best

    def tie_net(self, value, near):
        """The net of the nearest spare tie cell of a value with room for one more load."""
        kind = "tiehi" if value else "tielo"
        choices = []
        for name in self.routed.master:
            found = SPARE.fullmatch(name)
            if found and found.group(2) == kind:
                net = self.routed.pin_net.get((name, "L_HI" if value else "L_LO"))
                if net is not None and len(self.routed.loads.get(net, ())) < TIE_LOADS:
                    choices.append((self.distance(name, near), name, net))
        if not choices:
            raise NetlistError(f"no spare {kind} has room for another load")
        return min(choices)[2]

    def connect(self, inst, pin, net, why):
        old = self.routed.move(inst, pin, net)
        self.moves.append((inst, pin, net, old or "-", why))

    def new_net(self):
        self.new_nets += 1
        return f"eco_net_{self.new_nets}"

    def clock(self, logic, inst):
        net = logic.pin_net[(inst, next(iter(logic.cell(inst).clock_pins)))]
        for _ in range(1000):
            source = logic.driver.get(net)
            if source is None:
                raise NetlistError(f"{inst}: clock net {net} has no driver")
            if source[0] == "port":
                return source[1]
            cell = logic.cell(source[0])
            if cell.is_clock_gate:
                raise NetlistError(f"{inst}: clocked through the gate {source[0]}, which no spare flop has")
            inputs = cell.inputs()
            if len(inputs) != 1:
                raise NetlistError(f"{inst}: clock passes {source[0]} ({cell.name})")
            net = logic.pin_net[(source[0], inputs[0])]
        raise NetlistError(f"{inst}: clock path loops")

    # NEW REGISTERS
    def add_registers(self):
        ours = set(self.routed.registers())
        new = sorted(set(self.target.registers()) - ours)
        for name in new:
            clock = self.clock(self.target, name)
            state, clear = self.target.next_state(name)
            readers = self.readers(name, ours)
            anchor = readers[0] if readers else None
            candidates = [net for net in self.routed.driver if self.routed.value(net) == state]
            if not candidates:
                raise NetlistError(f"new register {name}: no net of the routed netlist carries its next state")
            near = anchor or self.routed.driver[candidates[0]][0]
            flop = self.nearest_spare("flop", near, clock)
            data = self.prefer(candidates, anchor, "D", flop)
            self.connect(flop, "D", data, f"next state of {name}")
            if clear != MASK:
                resets = [net for net in self.routed.driver if self.routed.value(net) == clear]
                if not resets:
                    raise NetlistError(f"new register {name}: no net of the routed netlist carries its clear")
                self.connect(flop, "RESET_B", self.prefer(resets, anchor, "RESET_B", flop), f"clear of {name}")
            self.routed.aliases[flop] = name
            self.routed.memo = {}
            self.notes.append(("register", name, flop, clock, anchor or "-"))

    def readers(self, name, ours):
        """Registers of the target that read a register through gates alone."""
        outputs = [self.target.pin_net[(name, pin)] for pin in self.target.cell(name).outputs()
                   if (name, pin) in self.target.pin_net]
        _, ends = self.target.fanout(outputs)
        return sorted({inst for inst, _ in ends if inst in ours})

    def prefer(self, candidates, anchor, pin, near):
        """The anchor's own pin net if it qualifies, else the candidate whose driver lies nearest."""
        if anchor is not None and self.routed.pin_net.get((anchor, pin)) in candidates:
            return self.routed.pin_net[(anchor, pin)]

        def where(net):
            source = self.routed.driver[net][0]
            return self.distance(source, near) if source in self.positions else float("inf")
        return min(candidates, key=lambda net: (where(net), net))

    # CHANGED REGISTERS
    def mend(self, name):
        want, clear = self.target.next_state(name)
        have, have_clear = self.routed.next_state(name)
        if clear != have_clear:
            raise NetlistError(f"{name}: the clear changes, which no pin move here mends")
        cone = self.routed.cone(self.routed.pin_net[(name, "D")])
        if self.tie_off(name, cone, want):
            return
        if self.merge(name, cone, want):
            return
        raise NetlistError(f"{name}: no tie-off or two-input term found that gives the new next state")

    def probe(self, name, loads, value, memo):
        """The register's next state with the given loads fed a constant."""
        saved = {load: self.routed.pin_net[load] for load in loads}
        probe = "<probe>"
        for inst, pin in loads:
            self.routed.move(inst, pin, probe)
        memo[probe] = value
        reached, _ = self.routed.fanout([probe])
        for net in reached - {probe}:
            memo.pop(net, None)
        state, _ = self.routed.next_state(name, memo)
        for (inst, pin), net in saved.items():
            self.routed.move(inst, pin, net)
        for net in reached:
            memo.pop(net, None)
        return state

    def holds(self, changed_nets):
        """Whether every end point reached from the nets agrees with the target; the memo keeps the new values."""
        reached, ends = self.routed.fanout(changed_nets)
        memo = self.routed.memo
        for net in reached:
            memo.pop(net, None)
        for inst, pin in ends:
            if inst == "port":
                ours, theirs = self.routed.value(self.port_net[pin]), self.target_points.get(("port", pin))
            elif self.routed.kind(inst) == "flop":
                target = self.routed.aliases.get(inst, inst)
                if target not in self.target_names:
                    continue
                state, clear = self.routed.next_state(inst)
                if clear != self.target_points[(target, "clear")]:
                    return False
                ours, theirs = state, self.target_points[(target, "next")]
            else:
                ours, theirs = self.routed.pin_value(inst, pin), self.target_points.get((inst, pin))
            if ours != theirs:
                return False
        return True

    def forget(self, nets):
        reached, _ = self.routed.fanout(nets)
        for net in reached:
            self.routed.memo.pop(net, None)

    def tie_off(self, name, cone, want):
        for gate in cone:
            output = self.routed.pin_net[(gate, self.routed.cell(gate).outputs()[0])]
            for pin in self.routed.cell(gate).inputs():
                old = self.routed.pin_net.get((gate, pin))
                for value in (1, 0):
                    if self.probe(name, [(gate, pin)], value * MASK, self.routed.memo) != want:
                        continue
                    constant = f"<tie{value}>"
                    self.routed.memo[constant] = value * MASK
                    self.routed.move(gate, pin, constant)
                    good = self.holds([output])
                    self.routed.move(gate, pin, old)
                    self.forget([output])
                    if not good:
                        continue
                    tie = self.tie_net(value, gate)
                    self.connect(gate, pin, tie, f"{name}: input tied {'high' if value else 'low'}")
                    self.notes.append(("tie", name, gate, pin, tie))
                    return True
        return False

    def merge(self, name, cone, want):
        """A mux that ORs or ANDs an existing net into a net of the cone, for the loads on the way to the register.

        With the loads held at 0 and at 1 the register's next state is D0 and D1. X | y then gives D1 where X
        is 1 and where y is 1, so y is fixed wherever D0 and D1 differ, and free elsewhere; X & y likewise.
        """
        data = self.routed.pin_net[(name, "D")]
        nets = [data] + [self.routed.pin_net[(gate, self.routed.cell(gate).outputs()[0])] for gate in cone]
        pool = set(nets) | self.pool
        for flop in self.routed.aliases:
            pool.update(self.routed.pin_net[(flop, pin)] for pin in ("Q", "Q_N") if (flop, pin) in self.routed.pin_net)
        values = {}
        for net in sorted(pool):
            value = self.routed.value(net)
            source = self.routed.driver.get(net)
            if value in (0, MASK) or source is None or source[0] == "port":
                continue
            values[net] = value
        memo = self.routed.memo
        for net in nets:
            path = self.path_loads(net, name)
            if not path:
                continue
            x = self.routed.value(net)
            low = self.probe(name, path, 0, memo)
            high = self.probe(name, path, MASK, memo)
            sensitive = low ^ high
            for operation in ("or", "and"):
                fixed = x if operation == "or" else ~x & MASK
                # Where X decides alone the state is already D1 (or) or D0 (and) and must be wanted.
                settled = high if operation == "or" else low
                if (want ^ settled) & fixed:
                    continue
                free_x = ~fixed & MASK
                unchanged = low if operation == "or" else high
                if (want ^ unchanged) & free_x & ~sensitive & MASK:
                    continue
                care = free_x & sensitive
                needed = ~(want ^ high) & MASK if operation == "or" else ~(want ^ high) & MASK
                terms = []
                for term, value in values.items():
                    if term == net:
                        continue
                    for polarity in (1, 0):
                        y = value if polarity else ~value & MASK
                        if (y ^ needed) & care == 0:
                            terms.append((self.term_distance(term, path[0][0]), term, polarity))
                for _, term, polarity in sorted(terms):
                    if self.place_mux(name, net, path, term, polarity, operation):
                        return True
        return False

    def term_distance(self, term, near):
        source = self.routed.driver[term][0]
        return self.distance(source, near) if source in self.positions and near in self.positions else 0.0

    def place_mux(self, name, net, path, term, polarity, operation):
        mux = self.nearest_spare("mux", path[0][0])
        wiring = self.mux_wiring(term, polarity, operation, net)
        constants = {"HI": MASK, "LO": 0}
        saved = {pin: self.routed.pin_net.get((mux, pin)) for pin in ("A0", "A1", "S", "X")}
        probe = "<mux>"
        for pin, source in wiring.items():
            if source in constants:
                self.routed.memo[f"<{source}>"] = constants[source]
                source = f"<{source}>"
            self.routed.move(mux, pin, source)
        self.routed.move(mux, "X", probe)
        for inst, pin in path:
            self.routed.move(inst, pin, probe)
        good = self.holds([probe])
        reached, _ = self.routed.fanout([probe])
        for inst, pin in path:
            self.routed.move(inst, pin, net)
        for pin, source in saved.items():
            if source is None:
                self.routed.pin_net.pop((mux, pin), None)
            else:
                self.routed.move(mux, pin, source)
        self.routed.driver.pop(probe, None)
        self.routed.loads.pop(probe, None)
        for reached_net in reached:
            self.routed.memo.pop(reached_net, None)
        if not good:
            self.used.discard(mux)
            return False
        new = self.new_net()
        why = f"{name}: {net} {operation} {'' if polarity else 'not '}{term}"
        for pin, source in wiring.items():
            if source in constants:
                source = self.tie_net(source == "HI", mux)
            self.connect(mux, pin, source, why)
        self.connect(mux, "X", new, why)
        for inst, pin in path:
            self.connect(inst, pin, new, why)
        self.notes.append(("mux", name, mux, net, term, operation, polarity, path))
        return True

    @staticmethod
    def mux_wiring(term, polarity, operation, net):
        # X = S ? A1 : A0
        if operation == "or":
            return {"S": term, "A1": term, "A0": net} if polarity else {"S": term, "A1": net, "A0": "HI"}
        return {"S": term, "A1": net, "A0": term} if polarity else {"S": term, "A1": "LO", "A0": net}

    def path_loads(self, net, name):
        """The loads of a net from which the register's D pin is reached."""
        if net == self.routed.pin_net[(name, "D")]:
            return [(name, "D")]
        found = []
        for inst, pin in sorted(self.routed.loads.get(net, ())):
            if inst == "port" or self.routed.kind(inst) != "gate":
                continue
            outputs = [self.routed.pin_net[(inst, p)] for p in self.routed.cell(inst).outputs()]
            _, ends = self.routed.fanout(outputs)
            if (name, "D") in ends:
                found.append((inst, pin))
        return found

    def run(self):
        self.target_names = set(self.target.registers())
        self.port_net = {port: net for net, loads in self.routed.loads.items() for kind, port in loads if kind == "port"}
        self.add_registers()
        self.target_points = self.points(self.target, self.target.registers())
        differences = self.differences()
        self.changed = sorted({name for name, what in differences if what == "next"})
        others = [key for key in differences if key[1] != "next"]
        if others:
            raise NetlistError("changes that no register's next state explains: "
                               + ", ".join("/".join(key) for key in others[:10]))
        if not self.changed and not self.notes:
            raise NetlistError("the two netlists agree at every register, macro pin and port: nothing to plan")
        self.first_changes = list(self.changed)
        # Terms come from the changed registers' cones as they were before any move.
        self.pool = set()
        for name in self.changed:
            self.pool.update(self.routed.pin_net[(gate, self.routed.cell(gate).outputs()[0])]
                             for gate in self.routed.cone(self.routed.pin_net[(name, "D")]))
        for name in self.changed:
            self.mend(name)
        left = self.differences()
        if left:
            raise NetlistError("still different after the plan: " + ", ".join("/".join(key) for key in left[:10]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the routed netlist of the start database")
    parser.add_argument("--def", dest="def_file", required=True, help="its DEF, for the positions")
    parser.add_argument("--spares", required=True, help="the place stage's spares.txt")
    parser.add_argument("--target", required=True, help="the netlist synthesized from the new RTL")
    parser.add_argument("--liberty", action="append")
    parser.add_argument("--top", default="glazing_ddm")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--changed", required=True, help="registers whose next state the plan changes, spares included")
    args = parser.parse_args()

    for path in [args.netlist, args.def_file, args.spares, args.target] + (args.liberty or LIBERTY):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise NetlistError(f"not found or empty: {path}")
    cells = liberty.read_cells(args.liberty or LIBERTY)
    for cell_group in cells.values():
        cell_group.next_state = None
    read_next_states(cells, args.liberty or LIBERTY)
    routed = Logic(args.netlist, cells, args.top)
    target = Logic(args.target, cells, args.top)
    planner = Planner(routed, target, read_positions(args.def_file), read_spares(args.spares))
    planner.run()
    write_plan(planner, args.plan, args.report)
    with open(args.changed, "w") as handle:
        for name in sorted(planner.first_changes + [note[2] for note in planner.notes if note[0] == "register"]):
            handle.write(name + "\n")


def read_next_states(cells, paths):
    for path in paths:
        with open(path, errors="replace") as handle:
            root = liberty.parse(handle.read())
        for group in root.children("library")[0].children("cell"):
            for kind in ("ff", "latch"):
                for state in group.children(kind):
                    cells[group.args[0]].next_state = state.attrs.get("next_state") or state.attrs.get("data_in")


def write_plan(planner, plan_path, report_path):
    with open(plan_path, "w") as plan:
        for inst, pin, net, old, why in planner.moves:
            plan.write(f"{inst}\t{pin}\t{net}\t{old}\t{why}\n")
    lines = [f"changed registers: {' '.join(planner.first_changes)}"]
    for note in planner.notes:
        if note[0] == "register":
            _, name, flop, clock, anchor = note
            lines.append(f"new register {name}: {flop} on {clock}, {planner.distance(flop, anchor):.1f} um from {anchor}")
        elif note[0] == "tie":
            _, name, gate, pin, tie = note
            lines.append(f"{name}: {gate}/{pin} ({planner.routed.master[gate]}) tied to {tie}")
        else:
            _, name, mux, net, term, operation, polarity, path = note
            lines.append(f"{name}: {mux} gives {net} {operation} {'' if polarity else 'not '}{term}, "
                         f"{planner.distance(mux, path[0][0]):.1f} um from {path[0][0]}")
    lines.append(f"{len(planner.moves)} pin moves, {planner.new_nets} new nets, spares used: {' '.join(sorted(planner.used))}")
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, ValueError, OSError, KeyError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(1)
