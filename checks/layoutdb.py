import os
import sys

import odb

import liberty

KIT = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref')
TECH_LEF = os.path.join(KIT, 'sg13g2_stdcell', 'lef', 'sg13g2_tech.lef')
CELL_LEF = os.path.join(KIT, 'sg13g2_stdcell', 'lef', 'sg13g2_stdcell.lef')
SRAM = 'RM_IHPSG13_1P_256x64_c2_bm_bist'
SRAM_LEF = os.path.join(KIT, 'sg13g2_sram', 'lef', SRAM + '.lef')
CELL_LIB = os.path.join(KIT, 'sg13g2_stdcell', 'lib', 'sg13g2_stdcell_typ_1p20V_25C.lib')
SRAM_LIB = os.path.join(KIT, 'sg13g2_sram', 'lib', SRAM + '_typ_1p20V_25C.lib')

PHYSICAL_ONLY = ('sg13g2_fill_', 'sg13g2_decap_')


class CheckError(Exception):
    pass


def fail(message):
    print('ERROR: %s' % message)
    print('FAIL')
    sys.exit(2)


def add_pending_arguments(parser):
    parser.add_argument('--pending', help="the project's pending list, whose rows may name this check's key")
    parser.add_argument('--key', help='key of the row that lists a known miss of this check')


def listed(arguments):
    """The reason under the check's key in the pending list, or None when the key is not listed."""
    if not arguments.key:
        return None
    if not arguments.pending:
        raise CheckError('--key %s needs --pending' % arguments.key)
    if not os.path.isfile(arguments.pending):
        raise CheckError('pending list not found: %s' % arguments.pending)
    with open(arguments.pending) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and words[0] == arguments.key:
                return words[1].strip() if len(words) > 1 else ''
    return None


def verdict(problems, reason, key):
    """PASS, FAIL, or OPEN for a miss that the pending list names. A listed key with nothing
    failing is itself a fault, since the row must then be removed."""
    if reason is not None and not problems:
        print('%s is listed as pending but nothing fails: remove the row' % key)
        return 'FAIL'
    if problems and reason is not None:
        print('OPEN  listed as %s: %s' % (key, reason))
        return 'OPEN'
    return 'FAIL' if problems else 'PASS'


def add_arguments(parser):
    parser.add_argument('--def', dest='def_file', help='layout as DEF')
    parser.add_argument('--odb', help='layout as an OpenROAD database')
    parser.add_argument('--tech-lef', default=TECH_LEF, help='technology LEF that the layout was made with')
    parser.add_argument('--kit-lef', default=TECH_LEF, help='the kit\'s technology LEF, for the track grid')
    parser.add_argument('--lef', action='append', default=None,
                        help='cell or macro LEF (default: kit cells and the SRAM)')
    parser.add_argument('--lib', action='append', default=None,
                        help='Liberty for cell functions (default: kit cells and the SRAM)')


def default_views(arguments, sram):
    """The kit's cell and SRAM views for a level whose make call gives none."""
    if arguments.lef is None:
        arguments.lef = [CELL_LEF, os.path.join(KIT, 'sg13g2_sram', 'lef', sram + '.lef')]
    if arguments.lib is None:
        arguments.lib = [CELL_LIB, os.path.join(KIT, 'sg13g2_sram', 'lib', sram + '_typ_1p20V_25C.lib')]


def require_file(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError('%s not found: %s' % (what, path))
    if os.path.getsize(path) == 0:
        raise CheckError('%s is empty: %s' % (what, path))


def load(arguments):
    db = odb.dbDatabase.create()
    if arguments.odb:
        require_file(arguments.odb, 'database')
        db = odb.read_db(db, arguments.odb)
        if db is None or db.getChip() is None:
            raise CheckError('cannot read database %s' % arguments.odb)
    elif arguments.def_file:
        require_file(arguments.tech_lef, 'technology LEF')
        odb.read_lef(db, arguments.tech_lef)
        for path in arguments.lef or [CELL_LEF, SRAM_LEF]:
            require_file(path, 'LEF')
            odb.read_lef(db, path)
        require_file(arguments.def_file, 'DEF')
        chip = odb.read_def(db.getTech(), arguments.def_file)
        if chip is None:
            raise CheckError('cannot read DEF %s' % arguments.def_file)
    else:
        raise CheckError('give --def or --odb')
    block = db.getChip().getBlock()
    if block is None:
        raise CheckError('the layout holds no block')
    return db, block


def load_cells(arguments):
    paths = arguments.lib or [CELL_LIB, SRAM_LIB]
    for path in paths:
        require_file(path, 'Liberty')
    return liberty.read_cells(paths)


def is_physical_only(master):
    name = master.getName()
    if name.startswith(PHYSICAL_ONLY):
        return True
    kind = master.getType()
    return kind in ('CORE_SPACER', 'CORE_WELLTAP', 'ENDCAP', 'ENDCAP_PRE', 'ENDCAP_POST',
                    'ENDCAP_TOPLEFT', 'ENDCAP_TOPRIGHT', 'ENDCAP_BOTTOMLEFT', 'ENDCAP_BOTTOMRIGHT')


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def dbu(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


# TRACK GRID

def tech_track(tech_lef, layer_name):
    """Pitch and offset of a layer as the technology LEF states them, in microns."""
    require_file(tech_lef, 'technology LEF')
    pitch = offset = None
    inside = False
    with open(tech_lef) as handle:
        for line in handle:
            words = line.replace(';', ' ').split()
            if not words:
                continue
            if words[0] == 'LAYER' and len(words) >= 2 and not inside:
                inside = words[1] == layer_name
                continue
            if inside and words[0] == 'END' and len(words) >= 2 and words[1] == layer_name:
                break
            if inside and words[0] == 'PITCH':
                pitch = float(words[1])
            if inside and words[0] == 'OFFSET':
                offset = float(words[1])
    if pitch is None:
        raise CheckError('%s has no PITCH for %s' % (tech_lef, layer_name))
    return pitch, offset if offset is not None else pitch / 2


def horizontal_tracks(block, layer_name):
    """Y coordinates (dbu) of the layer's horizontal tracks in the database."""
    layer = block.getTech().findLayer(layer_name)
    if layer is None:
        raise CheckError('no layer %s in the technology' % layer_name)
    grid = block.findTrackGrid(layer)
    if grid is None:
        raise CheckError('the database has no track grid for %s' % layer_name)
    patterns = []
    for index in range(grid.getNumGridPatternsY()):
        patterns.append(tuple(grid.getGridPatternY(index)))
    if not patterns:
        raise CheckError('the %s track grid has no horizontal tracks' % layer_name)
    return patterns, sorted(set(grid.getGridY()))


def compare_track_grid(block, layer_name, tech_lef):
    """Problems between the database's horizontal grid of a layer and the LEF's pitch and offset."""
    pitch, offset = tech_track(tech_lef, layer_name)
    patterns, _ = horizontal_tracks(block, layer_name)
    die = block.getDieArea()
    problems = []
    for origin, count, step in patterns:
        if step != dbu(block, pitch):
            problems.append('%s pitch %.3f um, technology LEF %.3f um'
                            % (layer_name, microns(block, step), pitch))
        phase = (origin - die.yMin() - dbu(block, offset)) % dbu(block, pitch)
        if phase != 0:
            problems.append('%s tracks start at %.3f um above the die edge, %.3f um off the LEF offset %.3f'
                            % (layer_name, microns(block, origin - die.yMin()),
                               microns(block, phase), offset))
    return problems, patterns, pitch, offset


# CLOCK NETWORK

def iterm_cell(cells, iterm):
    return cells.get(iterm.getInst().getMaster().getName())


def clock_network(block, cells, root_port):
    """Nets reached from a clock port through buffers, inverters, gates and clock gates.

    Returns (nets, sinks, stops): nets maps net name to (net, depth); sinks lists register and
    macro clock ITerms; stops lists ITerms where the clock meets a data pin."""
    bterm = block.findBTerm(root_port)
    if bterm is None:
        raise CheckError('no port %s' % root_port)
    start = bterm.getNet()
    if start is None:
        raise CheckError('port %s has no net' % root_port)
    nets = {}
    sinks = []
    stops = []
    frontier = [(start, 0)]
    while frontier:
        net, depth = frontier.pop()
        if net.getName() in nets:
            continue
        nets[net.getName()] = (net, depth)
        for iterm in net.getITerms():
            if not iterm.isInputSignal() and iterm.getIoType() != 'INPUT':
                continue
            cell = iterm_cell(cells, iterm)
            if cell is None:
                raise CheckError('no Liberty cell for %s' % iterm.getInst().getMaster().getName())
            pin = iterm.getMTerm().getName()
            if cell.is_sequential and not cell.is_clock_gate:
                if pin in cell.clock_pins:
                    sinks.append(iterm)
                else:
                    stops.append(iterm)
                continue
            if iterm.getInst().getMaster().isBlock():
                if pin in cell.clock_pins:
                    sinks.append(iterm)
                else:
                    stops.append(iterm)
                continue
            if cell.is_clock_gate and pin not in cell.clock_pins:
                stops.append(iterm)
                continue
            for output in iterm.getInst().getITerms():
                if output.getIoType() != 'OUTPUT' or output.getNet() is None:
                    continue
                frontier.append((output.getNet(), depth + 1))
    return nets, sinks, stops


def clock_domains(block, cells, ports):
    """Map each register instance name to the clock ports that reach its clock pin."""
    domains = {}
    for port in ports:
        _, sinks, _ = clock_network(block, cells, port)
        for iterm in sinks:
            domains.setdefault(iterm.getInst().getName(), set()).add(port)
    return domains


def signal_pin_count(master):
    return sum(1 for mterm in master.getMTerms() if mterm.getSigType() in ('SIGNAL', 'CLOCK', 'ANALOG', 'RESET', 'SCAN', 'TIEOFF'))


# L OUTLINE

def notch(block, explicit=None):
    """The cut-out corner of the L as (x0, y0, x1, y1) in dbu, and where it was found."""
    die = block.getDieArea()
    if explicit:
        values = [dbu(block, float(item)) for item in explicit.split(',')]
        if len(values) != 4:
            raise CheckError('--notch wants x0,y0,x1,y1 in microns')
        return tuple(values), 'given'
    polygon = block.getDieAreaPolygon()
    points = [(point.getX(), point.getY()) for point in polygon.getPoints()] if polygon else []
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    if len(points) > 4:
        xs = sorted(set(x for x, _ in points))
        ys = sorted(set(y for _, y in points))
        if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
            raise CheckError('die outline is not an L: %s' % points)
        corner = (xs[2], ys[2])
        if corner in points:
            raise CheckError('die outline is an L without its upper-right corner cut: %s' % points)
        return (xs[1], ys[1], xs[2], ys[2]), 'die outline'
    best = None
    for blockage in block.getBlockages():
        if blockage.isSoft():
            continue
        box = blockage.getBBox()
        if box.xMax() >= die.xMax() and box.yMax() >= die.yMax():
            area = box.getDX() * box.getDY()
            if best is None or area > best[0]:
                best = (area, (box.xMin(), box.yMin(), die.xMax(), die.yMax()))
    if best is None:
        raise CheckError('no L outline and no hard placement blockage in the upper-right corner')
    return best[1], 'placement blockage'


def l_core_area(block, cut):
    core = block.getCoreArea()
    x0 = max(core.xMin(), cut[0])
    y0 = max(core.yMin(), cut[1])
    x1 = min(core.xMax(), cut[2])
    y1 = min(core.yMax(), cut[3])
    overlap = max(0, x1 - x0) * max(0, y1 - y0)
    return core.dx() * core.dy() - overlap


def utilization(block, cut):
    cell_area = 0
    macro_area = 0
    counted = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_physical_only(master):
            continue
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
        else:
            cell_area += area
        counted += 1
    core = l_core_area(block, cut)
    if core <= 0:
        raise CheckError('L core area is zero')
    scale = block.getDbUnitsPerMicron() ** 2
    return {
        'cells': counted,
        'cell_area_um2': cell_area / scale,
        'macro_area_um2': macro_area / scale,
        'core_area_um2': core / scale,
        'utilization_pct': 100.0 * (cell_area + macro_area) / core,
    }
