import argparse
import glob
import os
import re
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb

import layoutdb
import targets
from layoutdb import CheckError

HALO = 10.0
KEEP_OUT = 0.90           # along the notch's inner edges, half of NW.b1
OVERHANG_X = 0.30         # NWell and pSD past a cell's sides
OVERHANG_Y = 0.39         # NWell past a cell's top
CHAINS = 8
CHAIN_CLOCKS = {index: 'clk' for index in range(7)}
CHAIN_CLOCKS[7] = 'axi_aclk'
ROUTING_LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1']
TOP_LAYER = 'TopMetal1'

SIDES = [
    (re.compile(r'^fft_'), 'notch'),
    (re.compile(r'^cube_'), 'left'),
    (re.compile(r'^(axi_|trim_|scan_|test_mode$|clk$|rst_n$)'), 'bottom'),
]


class Report:
    def __init__(self):
        self.problems = []

    def item(self, name, problems, summary, state=None):
        self.problems.extend(problems)
        print('%-12s %s  %s' % (name, state or ('ok' if not problems else 'FAIL'), summary))
        for problem in problems[:10]:
            print('    %s' % problem)
        if len(problems) > 10:
            print('    ... %d more' % (len(problems) - 10))


def box_of(item):
    return item.xMin(), item.yMin(), item.xMax(), item.yMax()


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# OUTLINE AND NOTCH

def planned_notch(block, cut):
    """The specification's notch, the die's upper-right W/3 x H/2."""
    # W/3 or H/2 need not be a whole number of database units, so an edge drawn less than one
    # unit from the exact one stands for it. Any other edge is held to the exact one, rounded down.
    die = block.getDieArea()
    exact_x = die.xMin() + Fraction(2 * die.dx(), 3)
    exact_y = die.yMin() + Fraction(die.dy(), 2)
    x = cut[0] if abs(cut[0] - exact_x) < 1 else int(exact_x)
    y = cut[1] if abs(cut[1] - exact_y) < 1 else int(exact_y)
    return (x, y, die.xMax(), die.yMax())


def distinct(first, second):
    """Two lengths in um, with as many decimals as it takes to tell them apart."""
    for decimals in (2, 3, 4):
        texts = ('%.*f' % (decimals, first), '%.*f' % (decimals, second))
        if texts[0] != texts[1]:
            break
    return texts


def check_outline(block, cut, found, height_step):
    die = block.getDieArea()
    to_um = lambda value: layoutdb.microns(block, value)
    width, height = to_um(die.dx()), to_um(die.dy())
    notch_width, notch_height = to_um(cut[2] - cut[0]), to_um(cut[3] - cut[1])
    problems = []
    if found != 'die outline':
        problems.append('the die is a rectangle and the L only a placement blockage')
    if die.dx() != 2 * die.dy():
        problems.append('die %.2f x %.2f um is not exactly 2:1' % (width, height))
    step = layoutdb.dbu(block, height_step)
    if die.dy() % step:
        problems.append('die height %.2f um is not a multiple of %.2f um' % (height, height_step))
    planned = planned_notch(block, cut)
    if cut[0] != planned[0]:
        problems.append('notch width %s um is not the planned %s um' % distinct(notch_width, width / 3))
    if cut[1] != planned[1]:
        problems.append('notch height %s um is not the planned %s um' % distinct(notch_height, height / 2))
    if cut[2] != die.xMax() or cut[3] != die.yMax():
        problems.append('notch does not reach the upper-right corner of the die')
    return problems, 'die %.2f x %.2f um, notch %.2f x %.2f um (%s)' % (width, height, notch_width, notch_height, found)


def check_notch(block, cut, found):
    problems = []
    margin = layoutdb.dbu(block, 1.0)
    if found != 'die outline':
        hard = [box_of(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
        if not any(box[0] <= cut[0] and box[1] <= cut[1] and box[2] >= cut[2] and box[3] >= cut[3] for box in hard):
            problems.append('no hard placement blockage covers the notch')
        for layer in ROUTING_LAYERS:
            covered = False
            for obstruction in block.getObstructions():
                box = obstruction.getBBox()
                if box.getTechLayer() is None or box.getTechLayer().getName() != layer:
                    continue
                if box.xMin() <= cut[0] + margin and box.yMin() <= cut[1] + margin and \
                        box.xMax() >= cut[2] and box.yMax() >= cut[3]:
                    covered = True
            if not covered:
                problems.append('no %s routing obstruction covers the notch' % layer)

    # Held to the planned notch, and to the keep-out inside its edges
    planned = planned_notch(block, cut)
    keep_out = layoutdb.dbu(block, KEEP_OUT)
    zone = (planned[0] - keep_out, planned[1] - keep_out, planned[2], planned[3])
    reach_x, reach_y = layoutdb.dbu(block, OVERHANG_X), layoutdb.dbu(block, OVERHANG_Y)

    def with_wells(box):
        return (box[0] - reach_x, box[1] - reach_y, box[2] + reach_x, box[3] + reach_y)

    for row in block.getRows():
        box = box_of(row.getBBox())
        if overlaps(box, planned):
            problems.append('row %s reaches into the notch' % row.getName())
        elif overlaps(with_wells(box), planned):
            problems.append('row %s: its cells\' wells reach past the notch edge' % row.getName())
        elif overlaps(with_wells(box), zone):
            problems.append('row %s: its cells\' wells reach into the %.2f um keep-out' % (row.getName(), KEEP_OUT))
    for inst in block.getInsts():
        if not inst.isPlaced() or inst.getMaster().isBlock():
            continue
        box = box_of(inst.getBBox())
        if overlaps(box, planned):
            problems.append('instance %s lies in the notch' % inst.getName())
        elif overlaps(with_wells(box), zone):
            problems.append('instance %s: its wells reach %s' % (
                inst.getName(), 'past the notch edge' if overlaps(with_wells(box), planned) else 'into the keep-out'))
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            boxes = [box_of(box) for box in bpin.getBoxes()]
            if any(overlaps(box, planned) for box in boxes):
                problems.append('pin %s lies in the notch' % bterm.getName())
                break
            if not bterm.getName().startswith('fft_') and any(overlaps(box, zone) for box in boxes):
                problems.append('pin %s lies in the keep-out' % bterm.getName())
                break
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if overlaps(box_of(sbox), zone):
                    problems.append('%s supply shape at (%.2f %.2f) reaches %s' % (
                        net.getName(), layoutdb.microns(block, sbox.xMin()), layoutdb.microns(block, sbox.yMin()),
                        'into the notch' if overlaps(box_of(sbox), planned) else 'into the keep-out'))
                    break
    summary = 'empty, with %.2f um kept free inside its edges' % KEEP_OUT if not problems else ''
    return problems, summary


# MACROS

def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def check_keepouts(block):
    halo = layoutdb.dbu(block, HALO)
    problems = []
    found = macros(block)
    for macro in found:
        box = box_of(macro.getBBox())
        zone = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        for row in block.getRows():
            if overlaps(box_of(row.getBBox()), zone):
                problems.append('row %s within %.0f um of %s' % (row.getName(), HALO, macro.getName()))
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            if overlaps(box_of(inst.getBBox()), zone):
                problems.append('cell %s within %.0f um of %s' % (inst.getName(), HALO, macro.getName()))
    return problems, '%d macros, %.0f um kept free of rows and cells' % (len(found), HALO)


def check_macros(block, cut, sram, count):
    problems = []
    srams = [inst for inst in macros(block) if inst.getMaster().getName() == sram]
    others = [inst for inst in macros(block) if inst.getMaster().getName() != sram]
    for inst in others:
        problems.append('unexpected macro %s (%s)' % (inst.getName(), inst.getMaster().getName()))
    if len(srams) != count:
        problems.append('%d SRAMs %s, planned %d' % (len(srams), sram, count))
        return problems, ''
    die = block.getDieArea()
    middle = (die.yMin() + die.yMax()) // 2
    for inst in srams:
        if not inst.isPlaced():
            problems.append('%s is not placed' % inst.getName())
    srams.sort(key=lambda inst: (inst.getBBox().yMin(), inst.getBBox().xMin()))
    lower, upper, buffers = srams[:3], srams[3:6], srams[6:]
    for inst in lower:
        if inst.getOrient() != 'MX':
            problems.append('%s in the lower chirp store row is %s, planned FS (MX)' % (inst.getName(), inst.getOrient()))
    for inst in upper + buffers:
        if inst.getOrient() != 'R0':
            problems.append('%s is %s, planned N (R0)' % (inst.getName(), inst.getOrient()))
    for inst in lower + upper:
        if inst.getBBox().yMax() > middle:
            problems.append('chirp store SRAM %s reaches above half the height' % inst.getName())
    for inst in buffers:
        box = inst.getBBox()
        if box.yMin() < middle or box.xMax() > cut[0]:
            problems.append('buffer SRAM %s is not in the upper-left region' % inst.getName())
    if len({inst.getBBox().yMin() for inst in lower}) != 1 or len({inst.getBBox().yMin() for inst in upper}) != 1:
        problems.append('the chirp store SRAMs do not form two rows of three')
    return problems, 'rows FS, N and buffers N as planned' if not problems else ''


# PINS

def side_of(name):
    for pattern, side in SIDES:
        if pattern.search(name):
            return side
    return None


def check_pins(block, cut):
    die = block.getDieArea()
    problems = []
    counts = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ('POWER', 'GROUND'):
            continue
        name = bterm.getName()
        side = side_of(name)
        if side is None:
            problems.append('%s has no planned side' % name)
            continue
        boxes = [box_of(bpin.getBBox()) for bpin in bterm.getBPins()]
        if not boxes or any(bpin.getPlacementStatus() in ('NONE', 'UNPLACED') for bpin in bterm.getBPins()):
            problems.append('%s is not placed' % name)
            continue
        for box in boxes:
            if side == 'left':
                good = box[0] <= die.xMin()
            elif side == 'bottom':
                good = box[1] <= die.yMin()
            else:
                vertical = box[2] == cut[0] and box[1] >= cut[1] and box[3] <= cut[3]
                horizontal = box[3] == cut[1] and box[0] >= cut[0] and box[2] <= cut[2]
                good = vertical or horizontal
            if not good:
                problems.append('%s at (%.2f %.2f) is not on the %s edge'
                                % (name, layoutdb.microns(block, box[0]), layoutdb.microns(block, box[1]),
                                   'notch' if side == 'notch' else side))
        counts[side] = counts.get(side, 0) + 1
    for side in ('notch', 'left', 'bottom'):
        if not counts.get(side):
            problems.append('no port on the %s edge' % side)
    summary = ', '.join('%s %d' % (side, counts.get(side, 0)) for side in ('notch', 'left', 'bottom'))
    return problems, summary


# SCAN CHAINS

def scan_loads(net, cells, seen):
    """Scan inputs and ports reached from a net through buffers, inverters and lockup latches."""
    reached = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == 'OUTPUT':
            reached.append(('port', bterm.getName()))
    for iterm in net.getITerms():
        if iterm.getIoType() != 'INPUT':
            continue
        inst = iterm.getInst()
        cell = cells.get(inst.getMaster().getName())
        if cell is None:
            raise CheckError('no Liberty cell for %s' % inst.getMaster().getName())
        pin = iterm.getMTerm().getName()
        if cell.scan_in == pin:
            reached.append(('flop', inst))
            continue
        through = None
        outputs = cell.outputs()
        if len(outputs) == 1 and len(cell.inputs()) == 1 and not cell.is_sequential:
            through = outputs[0]
        elif cell.is_latch and pin == 'D' and outputs:
            through = outputs[0]
        if through is None or inst.getName() in seen:
            continue
        seen.add(inst.getName())
        output = inst.findITerm(through)
        if output is not None and output.getNet() is not None:
            reached.extend(scan_loads(output.getNet(), cells, seen))
    return reached


def trace_chain(block, cells, index):
    start = block.findBTerm('scan_in[%d]' % index)
    end_name = 'scan_out[%d]' % index
    if start is None or start.getNet() is None:
        raise CheckError('scan_in[%d] is missing or unconnected' % index)
    flops = []
    net = start.getNet()
    visited = set()
    while True:
        reached = scan_loads(net, cells, set())
        flop_steps = [item for item in reached if item[0] == 'flop']
        ports = [item[1] for item in reached if item[0] == 'port']
        if len(flop_steps) > 1:
            raise CheckError('chain %d forks after %d flops into %s' % (
                index, len(flops), ', '.join(item[1].getName() for item in flop_steps[:4])))
        if flop_steps:
            inst = flop_steps[0][1]
            if inst.getName() in visited:
                raise CheckError('chain %d loops at %s' % (index, inst.getName()))
            visited.add(inst.getName())
            flops.append(inst)
            cell = cells[inst.getMaster().getName()]
            nets = [inst.findITerm(pin).getNet() for pin in cell.scan_outputs if inst.findITerm(pin).getNet()]
            if not nets:
                raise CheckError('chain %d stops at %s, whose scan output is unconnected' % (index, inst.getName()))
            net = nets[0]
            continue
        if end_name in ports:
            return flops
        raise CheckError('chain %d stops after %d flops on net %s' % (index, len(flops), net.getName()))


def check_scan(block, cells):
    problems = []
    domains = layoutdb.clock_domains(block, cells, ['clk', 'axi_aclk'])
    chained = set()
    lengths = []
    for index in range(CHAINS):
        try:
            flops = trace_chain(block, cells, index)
        except CheckError as error:
            problems.append(str(error))
            lengths.append(0)
            continue
        lengths.append(len(flops))
        if not flops:
            problems.append('chain %d holds no flop' % index)
        wrong = [inst.getName() for inst in flops if domains.get(inst.getName()) != {CHAIN_CLOCKS[index]}]
        if wrong:
            problems.append('chain %d holds %d flops not clocked by %s alone, e.g. %s (%s)'
                            % (index, len(wrong), CHAIN_CLOCKS[index], wrong[0],
                               ', '.join(sorted(domains.get(wrong[0], {'no clock'})))))
        chained.update(inst.getName() for inst in flops)
    scan_flops = [inst.getName() for inst in block.getInsts()
                  if cells.get(inst.getMaster().getName()) is not None and cells[inst.getMaster().getName()].scan_in]
    unchained = [name for name in scan_flops if name not in chained]
    if unchained:
        problems.append('%d scan flops on no chain, e.g. %s' % (len(unchained), unchained[0]))
    plain = [inst.getName() for inst in block.getInsts()
             if cells.get(inst.getMaster().getName()) is not None
             and cells[inst.getMaster().getName()].is_flop and not cells[inst.getMaster().getName()].scan_in]
    summary = 'lengths %s, %d scan flops, %d flops without scan' % (
        ' '.join(str(length) for length in lengths), len(scan_flops), len(plain))
    return problems, summary


# ROUTING LAYERS

def flow_settings(paths):
    settings = {}
    calls = []
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*set\s+(\w+)\s+(\S+)', line)
                if match:
                    settings[match.group(1)] = match.group(2)
                if re.match(r'\s*set_routing_layers\b', line):
                    calls.append((path, line.strip()))
    return settings, calls


def layer_range(text, settings):
    text = re.sub(r'\$\{?(\w+)\}?', lambda match: settings.get(match.group(1), match.group(0)), text)
    match = re.fullmatch(r'(\w+)-(\w+)', text)
    if not match:
        return None
    return match.group(1), match.group(2)


def check_layers(block, config, scripts):
    problems = []
    if not os.path.isfile(config):
        raise CheckError('flow settings not found: %s' % config)
    settings, calls = flow_settings(list(dict.fromkeys([config] + scripts)))
    signal = layer_range(settings.get('signal_layers', ''), settings)
    if signal is None:
        problems.append('%s sets no signal_layers range' % config)
    else:
        if signal[0] not in ('Metal1', 'Metal2'):
            problems.append('signal routing starts on %s' % signal[0])
        if signal[1] != TOP_LAYER:
            problems.append('signal routing ends on %s, planned %s' % (signal[1], TOP_LAYER))
    trunk = layer_range(settings.get('trunk_layers', ''), settings)
    if trunk is None or trunk != ('Metal4', 'Metal5'):
        problems.append('clock trunk layers %s, planned Metal4-Metal5' % (settings.get('trunk_layers'),))
    for path, line in calls:
        match = re.search(r'-signal\s+(\S+)', line)
        if match:
            used = layer_range(match.group(1), settings)
            if used is None or used[1] != TOP_LAYER or used[0] not in ('Metal1', 'Metal2'):
                problems.append('%s: %s' % (os.path.basename(path), line))
    tech = block.getTech()
    top = tech.findLayer(TOP_LAYER).getRoutingLevel()
    above = 0
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    above += 1
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                layer = sbox.getTechVia().getTopLayer() if sbox.isVia() and sbox.getTechVia() else sbox.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    above += 1
    if above:
        problems.append('%d pin or supply shapes above %s' % (above, TOP_LAYER))
    summary = 'signal %s, clock trunks %s, %d set_routing_layers calls' % (
        '-'.join(signal) if signal else '?', '-'.join(trunk) if trunk else '?', len(calls))
    return problems, summary


def main():
    parser = argparse.ArgumentParser(description='Placed design and flow settings against the floorplan and scan targets')
    layoutdb.add_arguments(parser)
    parser.add_argument('--floorplan-def', required=True, help='DEF at the floorplan, for utilization')
    parser.add_argument('--config', default='flow/config.tcl', help='flow settings')
    parser.add_argument('--scripts', default='flow/*.tcl', help='flow scripts searched for routing layers, patterns apart by spaces')
    parser.add_argument('--targets', required=True, help='the level\'s figures, checks/levels/LEVEL.toml')
    layoutdb.add_pending_arguments(parser)
    arguments = parser.parse_args()
    report = Report()
    try:
        level = targets.load(arguments.targets)
        low, high = level['floorplan.utilization_pct']
        layoutdb.default_views(arguments, level['sram'])
        reason = layoutdb.listed(arguments)
        floorplan_arguments = argparse.Namespace(**vars(arguments))
        floorplan_arguments.def_file = arguments.floorplan_def
        floorplan_arguments.odb = None
        _, floorplan_block = layoutdb.load(floorplan_arguments)
        floorplan_cut, _ = layoutdb.notch(floorplan_block)
        figures = layoutdb.utilization(floorplan_block, floorplan_cut)
        db, block = layoutdb.load(arguments)
        cells = layoutdb.load_cells(arguments)
        print('FLOORPLAN %s (%s), targets %s' % (block.getName(), arguments.def_file or arguments.odb, level['path']))
        utilization = figures['utilization_pct']
        utilization_problems = [] if low <= utilization <= high else \
            ['%.2f %% outside %.1f to %.1f %%' % (utilization, low, high)]
        # Only the utilization can be listed as pending; every other item must pass.
        utilization_verdict = layoutdb.verdict(utilization_problems, reason, arguments.key)
        if utilization_verdict == 'OPEN':
            utilization_problems = []
        elif utilization_verdict == 'FAIL' and not utilization_problems:
            utilization_problems = ['%s is listed as pending but the utilization passes' % arguments.key]
        report.item('utilization', utilization_problems,
                    '%.2f %% over the L at the floorplan (%.0f um2 of cells and macros, L core %.0f um2)'
                    % (utilization, figures['cell_area_um2'] + figures['macro_area_um2'], figures['core_area_um2']),
                    'OPEN' if utilization_verdict == 'OPEN' else None)
        cut, found = layoutdb.notch(block)
        report.item('outline', *check_outline(block, cut, found, level['floorplan.height_step_um']))
        report.item('notch', *check_notch(block, cut, found))
        report.item('keep-outs', *check_keepouts(block))
        report.item('macros', *check_macros(block, cut, level['sram'], level['floorplan.srams']))
        report.item('pins', *check_pins(block, cut))
        report.item('scan', *check_scan(block, cells))
        scripts = sorted({path for pattern in arguments.scripts.split() for path in glob.glob(pattern)})
        report.item('layers', *check_layers(block, arguments.config, scripts))
        grid_problems, _, pitch, offset = layoutdb.compare_track_grid(block, 'Metal5', arguments.kit_lef)
        report.item('tracks', grid_problems, 'Metal5 against the kit LEF (pitch %.2f, offset %.2f)' % (pitch, offset))
    except (CheckError, targets.TargetError) as error:
        layoutdb.fail(error)
    if report.problems:
        print('FAIL')
        return 1
    print('OPEN' if utilization_verdict == 'OPEN' else 'PASS')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except BaseException as error:
        print('ERROR: %s: %s' % (type(error).__name__, error))
        print('FAIL')
        sys.exit(2)
