import argparse
import csv
import glob
import os
import sys
from collections import Counter

KIT_LEF = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref', 'sg13g2_stdcell', 'lef',
                       'sg13g2_tech.lef')
COLUMNS = ['Node0 Layer', 'Node0 X location', 'Node0 Y location', 'Node1 Layer', 'Node1 X location',
           'Node1 Y location', 'Current']
EXAMPLES = 5
BIN = 10000
TOLERANCE_NM = 5
SNAP_UM = 2.0


class CheckError(Exception):
    pass


BLOCKS = ('END', 'MACRO', 'PIN', 'PORT', 'OBS', 'LAYER', 'VIA', 'VIARULE', 'SITE', 'UNITS', 'NONDEFAULTRULE',
          'PROPERTYDEFINITIONS', 'BEGINEXT')


def statements(path, what):
    """LEF statements: up to each semicolon, or a whole line that opens or closes a block."""
    if not os.path.isfile(path):
        raise CheckError('%s not found: %s' % (what, path))
    words = []
    skipping = False
    with open(path) as handle:
        for line in handle:
            tokens = line.split('#')[0].split()
            if not tokens:
                continue
            if not words:
                tokens[0] = tokens[0].upper()
            if tokens[0] == 'PROPERTYDEFINITIONS' or skipping:
                skipping = tokens[:2] != ['END', 'PROPERTYDEFINITIONS']
                continue
            if not words and tokens[0] in BLOCKS and ';' not in tokens:
                yield tokens
                continue
            for token in tokens:
                if token == ';':
                    yield words
                    words = []
                else:
                    words.append(token)
    if words:
        yield words


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError('%s: %r is not a number' % (where, text))


# TECHNOLOGY LEF
def read_tech(path):
    """Layers in stack order with their type and current limit, and the fixed vias."""
    layers = {}
    order = []
    vias = {}
    layer = via = via_layer = skip = None
    for words in statements(path, 'technology LEF'):
        if not words:
            continue
        if skip is not None:
            skip = None if words[0] == 'END' and words[1:2] == [skip] else skip
            continue
        if layer is None and via is None and words[0] in ('VIARULE', 'NONDEFAULTRULE', 'SITE', 'UNITS', 'BEGINEXT'):
            skip = words[1] if len(words) > 1 and words[0] != 'UNITS' else words[0]
            continue
        if layer is None and via is None and words[0] == 'LAYER' and len(words) >= 2:
            layer = words[1]
            layers[layer] = {'type': None, 'limit': None, 'table': None}
            order.append(layer)
            words = words[2:]
            if not words:
                continue
        if layer is not None:
            if words[0] == 'END' and words[1:2] == [layer]:
                layer = None
            elif words[0] == 'TYPE':
                layers[layer]['type'] = words[1]
            elif words[0] == 'DCCURRENTDENSITY':
                read_density(layers[layer], layer, words)
            elif words[0] in ('WIDTH', 'CUTAREA', 'TABLEENTRIES') and layers[layer]['table'] is not None:
                read_density(layers[layer], layer, words)
            continue
        if via is None and words[0] == 'VIA' and len(words) >= 2:
            via = words[1]
            vias[via] = {'layers': [], 'cuts': [], 'rowcol': None}
            continue
        if via is not None:
            if words[0] == 'END' and words[1:2] == [via]:
                via, via_layer = None, None
                continue
            for index, word in enumerate(words):
                if word == 'LAYER':
                    via_layer = words[index + 1]
                    vias[via]['layers'].append(via_layer)
                elif word == 'RECT' and layers.get(via_layer, {}).get('type') == 'CUT':
                    box = [number(value, 'via %s' % via) for value in words[index + 1:index + 5]]
                    vias[via]['cuts'].append(box)
    return layers, order, vias


def read_density(record, layer, words):
    if words[0] == 'DCCURRENTDENSITY':
        if len(words) < 2 or words[1] != 'AVERAGE':
            raise CheckError('unread DCCURRENTDENSITY form for %s: %s' % (layer, ' '.join(words)))
        if len(words) == 3:
            record['limit'] = number(words[2], 'DCCURRENTDENSITY of %s' % layer)
            return
        record['table'] = {}
        words = words[2:]
        if not words:
            return
    key = words[0]
    if key == 'CUTAREA':
        raise CheckError('DCCURRENTDENSITY of %s is a CUTAREA table, which this check does not read' % layer)
    record['table'][key] = [number(value, 'DCCURRENTDENSITY of %s' % layer) for value in words[1:]]
    table = record['table']
    if 'WIDTH' in table and 'TABLEENTRIES' in table:
        if len(table['WIDTH']) != len(table['TABLEENTRIES']) or not table['WIDTH']:
            raise CheckError('DCCURRENTDENSITY table of %s has unequal rows' % layer)
        record['limit'] = list(zip(table['WIDTH'], table['TABLEENTRIES']))


def limit_at(limit, width):
    if not isinstance(limit, list):
        return limit
    if width <= limit[0][0]:
        return limit[0][1]
    for (width0, value0), (width1, value1) in zip(limit, limit[1:]):
        if width <= width1:
            return value0 + (value1 - value0) * (width - width0) / (width1 - width0)
    return limit[-1][1]


# CELL AND MACRO LEF
def read_masters(paths, power_pins):
    """Power pin rectangles of every macro (um, in the macro's own frame) and the core rail width."""
    masters = {}
    rails = Counter()
    for path in paths:
        macro = pin = layer = None
        for words in statements(path, 'cell LEF'):
            if not words:
                continue
            if macro is None:
                if words[0] == 'MACRO':
                    macro = words[1]
                    masters[macro] = {'size': (0.0, 0.0), 'origin': (0.0, 0.0), 'class': '', 'pins': {}}
                continue
            if words[0] == 'END' and words[1:2] == [macro] and pin is None:
                macro = None
            elif pin is None and words[0] == 'SIZE':
                masters[macro]['size'] = (number(words[1], macro), number(words[3], macro))
            elif pin is None and words[0] == 'ORIGIN':
                masters[macro]['origin'] = (number(words[1], macro), number(words[2], macro))
            elif pin is None and words[0] == 'CLASS':
                masters[macro]['class'] = words[1]
            elif pin is None and words[0] == 'PIN':
                pin = words[1] if words[1] in power_pins else ''
            elif pin is not None and words[0] == 'END' and len(words) == 2:
                pin = None
            elif pin and words[0] == 'LAYER':
                layer = words[1]
            elif pin and words[0] == 'RECT':
                values = [number(value, '%s %s' % (macro, pin)) for value in words[1:] if value != 'MASK']
                box = values[-4:]
                masters[macro]['pins'].setdefault(pin, []).append((layer, box))
            elif pin and words[0] == 'POLYGON':
                raise CheckError('%s pin %s has a polygon, which this check does not read' % (macro, pin))
        for name, master in masters.items():
            width = master['size'][0]
            if master['class'] != 'CORE' or width <= 0:
                continue
            for shapes in master['pins'].values():
                for layer, (x0, y0, x1, y1) in shapes:
                    if abs(x0) < 1e-6 and abs(x1 - width) < 1e-6 and \
                            (abs(y0 + y1) < 1e-6 or abs(y0 + y1 - 2 * master['size'][1]) < 1e-6):
                        rails[(layer, round(y1 - y0, 4))] += 1
    return masters, rails


def place(box, orient, width, height):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    moved = []
    for x, y in corners:
        moved.append({
            'N': (x, y), 'S': (width - x, height - y), 'FN': (width - x, y), 'FS': (x, height - y),
            'W': (height - y, x), 'E': (y, width - x), 'FW': (height - y, width - x), 'FE': (y, x),
        }[orient])
    (ax, ay), (bx, by) = moved
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def turn(x, y, orient):
    return {'N': (x, y), 'S': (-x, -y), 'FN': (-x, y), 'FS': (x, -y),
            'W': (-y, x), 'E': (y, -x), 'FW': (-y, -x), 'FE': (y, x)}[orient]


# DEF
class Layout:
    def __init__(self):
        self.scale = 1000.0
        self.vias = {}
        self.components = []
        self.pins = {}
        self.nets = {}


def def_statements(path, sections):
    """Statements of the wanted sections only, so the large NETS section is skipped quickly."""
    current = None
    words = []
    with open(path) as handle:
        for line in handle:
            head = line.split(None, 1)[0] if line.strip() else ''
            if current is None:
                if head == 'UNITS' or head in sections:
                    current = head
                    words = []
                else:
                    continue
            if head == 'END' and line.split()[1:2] == [current]:
                current = None
                if words:
                    yield 'broken', words
                continue
            for token in line.split():
                if token != ';':
                    words.append(token)
                    continue
                yield current, words
                words = []
                if current == 'UNITS':
                    current = None
                    break


def read_def(path, nets, tech_vias):
    if not os.path.isfile(path):
        raise CheckError('DEF not found: %s' % path)
    layout = Layout()
    seen = set()
    for section, words in def_statements(path, ('VIAS', 'COMPONENTS', 'PINS', 'SPECIALNETS')):
        seen.add(section)
        if section == 'broken':
            raise CheckError('%s: unterminated statement %s' % (path, ' '.join(words[:8])))
        if section == 'UNITS':
            layout.scale = number(words[-1], 'DEF units')
        elif section == 'VIAS' and words and words[0] == '-':
            layout.vias[words[1]] = def_via(words, path)
        elif section == 'COMPONENTS' and words and words[0] == '-':
            for index, word in enumerate(words):
                if word in ('PLACED', 'FIXED', 'COVER'):
                    layout.components.append((words[1], words[2], number(words[index + 2], words[1]),
                                              number(words[index + 3], words[1]), words[index + 5]))
        elif section == 'PINS' and words and words[0] == '-':
            read_pin(layout, words, nets)
        elif section == 'SPECIALNETS' and words and words[0] == '-' and words[1] in nets:
            layout.nets[words[1]] = read_special(words, layout, tech_vias, path)
    if 'SPECIALNETS' not in seen:
        raise CheckError('%s has no SPECIALNETS section' % path)
    return layout


def def_via(words, path):
    via = {'cuts': [], 'layers': []}
    index = 2
    while index < len(words):
        word = words[index]
        if word == 'CUTSIZE':
            via['cutsize'] = (int(words[index + 1]), int(words[index + 2]))
        elif word == 'LAYERS':
            via['layers'] = words[index + 1:index + 4]
        elif word == 'CUTSPACING':
            via['spacing'] = (int(words[index + 1]), int(words[index + 2]))
        elif word == 'ROWCOL':
            via['rowcol'] = (int(words[index + 1]), int(words[index + 2]))
        elif word == 'ORIGIN':
            via['origin'] = (int(words[index + 1]), int(words[index + 2]))
        elif word == 'PATTERN':
            raise CheckError('%s: via %s has a cut PATTERN, which this check does not read' % (path, words[1]))
        elif word == 'RECT':
            layer = words[index + 1]
            values = [int(value) for value in words[index + 2:index + 10] if value not in '()' and value != 'MASK']
            via['cuts'].append((layer, values[-4:]))
        elif word == 'POLYGON':
            raise CheckError('%s: via %s has a polygon, which this check does not read' % (path, words[1]))
        index += 1
    return via


def read_pin(layout, words, nets):
    if '+' not in words or 'NET' not in words:
        return
    net = words[words.index('NET') + 1]
    if net not in nets:
        return
    shapes = []
    boxes = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == 'PORT' and boxes:
            shapes.extend(boxes)
            boxes = []
        if word == 'LAYER':
            values = [value for value in words[index + 2:index + 14] if value not in '()']
            if values[0] in ('MASK', 'SPACING', 'DESIGNRULEWIDTH'):
                values = values[2:]
            box = [int(value) for value in values[:4]]
            boxes.append([words[index + 1], box, None])
        elif word == 'POLYGON':
            raise CheckError('pin %s of %s has a polygon, which this check does not read' % (words[1], net))
        elif word in ('PLACED', 'FIXED', 'COVER'):
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            for shape in boxes:
                shape[2] = (x, y, orient)
        index += 1
    shapes.extend(boxes)
    for layer, (x0, y0, x1, y1), placement in shapes:
        if placement is None:
            continue
        x, y, orient = placement
        ax, ay = turn(x0, y0, orient)
        bx, by = turn(x1, y1, orient)
        layout.pins.setdefault(net, []).append((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx),
                                                        y + max(ay, by))))


def read_special(words, layout, tech_vias, path):
    net = {'wires': [], 'vias': [], 'pins': set()}
    index = 2
    while index < len(words) and words[index] == '(':
        net['pins'].add((words[index + 1], words[index + 2]))
        index += 4
    layer = None
    width = 0
    shape = ''
    last = None
    while index < len(words):
        word = words[index]
        if word == '+' and index + 1 < len(words):
            key = words[index + 1]
            if key in ('ROUTED', 'FIXED', 'COVER', 'SHIELD'):
                index += 2
                if key == 'SHIELD':
                    index += 1
                layer, width, shape, last = words[index], int(words[index + 1]), '', None
                index += 2
                continue
            if key == 'SHAPE':
                shape = words[index + 2]
                index += 3
                continue
            if key == 'RECT':
                values = [int(value) for value in words[index + 3:index + 11] if value not in '()']
                net['wires'].append((words[index + 2], tuple(values[:4]), 'rect', 0))
                index += 3
                continue
            if key == 'POLYGON':
                raise CheckError('%s: special net polygon on %s, which this check does not read'
                                 % (path, words[index + 2]))
            if key == 'VIA':
                name = words[index + 2]
                index += 3
                if words[index] != '(':
                    index += 1
                while index < len(words) and words[index] == '(':
                    net['vias'].append((name, int(words[index + 1]), int(words[index + 2])))
                    index += 4
                continue
            index += 2
            continue
        if word == 'NEW':
            layer, width, shape, last = words[index + 1], int(words[index + 2]), '', None
            index += 3
            continue
        if word == '(' and layer is not None:
            x = last[0] if words[index + 1] == '*' and last else int(words[index + 1])
            y = last[1] if words[index + 2] == '*' and last else int(words[index + 2])
            close = words.index(')', index)
            if last is not None and width > 0:
                half = width // 2
                box = (min(last[0], x) - half, min(last[1], y) - half, max(last[0], x) + half, max(last[1], y) + half)
                kind = 'followpin' if shape == 'FOLLOWPIN' else 'wire'
                net['wires'].append((layer, box, kind, width))
            last = (x, y)
            index = close + 1
            continue
        if word == 'MASK':
            index += 2
            continue
        if layer is not None and last is not None and word not in ('+', ';'):
            if word not in layout.vias and word not in tech_vias:
                raise CheckError('%s: via %s is defined neither in the DEF nor in the technology LEF' % (path, word))
            if words[index + 1:index + 2] == ['DO']:
                columns, rows = int(words[index + 2]), int(words[index + 4])
                step_x, step_y = int(words[index + 6]), int(words[index + 7])
                for column in range(columns):
                    for row in range(rows):
                        net['vias'].append((word, last[0] + column * step_x, last[1] + row * step_y))
                index += 8
                continue
            net['vias'].append((word, last[0], last[1]))
            index += 1
            continue
        index += 1
    return net


# SHAPES OF A NET
class Shapes:
    """Rectangles of one supply net on each layer in a bin grid (DEF units)."""

    def __init__(self):
        self.bins = {}

    def add(self, layer, box, value=None):
        x0, y0, x1, y1 = box
        for bx in range(int(x0 // BIN), int(x1 // BIN) + 1):
            for by in range(int(y0 // BIN), int(y1 // BIN) + 1):
                self.bins.setdefault((layer, bx, by), []).append((box, value))

    def at(self, layer, x, y):
        return self.bins.get((layer, int(x // BIN), int(y // BIN)), ())


def via_cuts(name, layout, tech_vias, layers):
    """Cut layer, cut count and cut extent (DEF units, around the via origin) of a via."""
    if name in layout.vias:
        via = layout.vias[name]
        if 'rowcol' in via:
            rows, columns = via['rowcol']
            cut_x, cut_y = via['cutsize']
            space_x, space_y = via.get('spacing', (0, 0))
            size_x = columns * cut_x + (columns - 1) * space_x
            size_y = rows * cut_y + (rows - 1) * space_y
            origin_x, origin_y = via.get('origin', (0, 0))
            box = (origin_x - size_x / 2, origin_y - size_y / 2, origin_x + size_x / 2, origin_y + size_y / 2)
            return via['layers'][1], rows * columns, box
        cuts = [box for layer, box in via['cuts'] if layers.get(layer, {}).get('type') == 'CUT']
        cut_layer = [layer for layer, box in via['cuts'] if layers.get(layer, {}).get('type') == 'CUT']
    elif name in tech_vias:
        cuts = [[value * layout.scale for value in box] for box in tech_vias[name]['cuts']]
        cut_layer = [layer for layer in tech_vias[name]['layers'] if layers.get(layer, {}).get('type') == 'CUT']
    else:
        raise CheckError('via %s is defined neither in the DEF nor in the technology LEF' % name)
    if not cuts or not cut_layer:
        raise CheckError('via %s has no cut' % name)
    box = (min(c[0] for c in cuts), min(c[1] for c in cuts), max(c[2] for c in cuts), max(c[3] for c in cuts))
    return cut_layer[0], len(cuts), box


def net_shapes(name, layout, masters, rail_width, tech_vias, layers):
    net = layout.nets[name]
    shapes = Shapes()
    for layer, box, kind, width in net['wires']:
        if kind == 'followpin' and rail_width and rail_width < width:
            # Follower rails are no wider than the cell rails they cover.
            half = (width - rail_width) / 2.0
            horizontal = box[2] - box[0] >= box[3] - box[1]
            box = (box[0], box[1] + half, box[2], box[3] - half) if horizontal else \
                (box[0] + half, box[1], box[2] - half, box[3])
        shapes.add(layer, box)
    for layer, box in layout.pins.get(name, []):
        shapes.add(layer, box)
    pin_names = {pin for component, pin in net['pins'] if component == '*'}
    for _, master, x, y, orient in layout.components:
        record = masters.get(master)
        if record is None:
            continue
        width, height = record['size']
        for pin in pin_names:
            for layer, box in record['pins'].get(pin, []):
                shifted = (box[0] - record['origin'][0], box[1] - record['origin'][1],
                           box[2] - record['origin'][0], box[3] - record['origin'][1])
                placed = place(shifted, orient, width, height)
                shapes.add(layer, (x + placed[0] * layout.scale, y + placed[1] * layout.scale,
                                   x + placed[2] * layout.scale, y + placed[3] * layout.scale))
    vias = Shapes()
    for via, x, y in net['vias']:
        cut_layer, cuts, (x0, y0, x1, y1) = via_cuts(via, layout, tech_vias, layers)
        vias.add(cut_layer, (x + x0, y + y0, x + x1, y + y1), cuts)
    return shapes, vias


# CURRENTS
def check_header(path, header):
    if header is None:
        raise CheckError('%s is empty' % path)
    if [name.strip() for name in header] != COLUMNS:
        raise CheckError('%s: columns differ from what this check reads (%s); found %s'
                         % (path, ', '.join(COLUMNS), ', '.join(header)))


def read_currents(path):
    if not os.path.isfile(path):
        raise CheckError('current file not found: %s' % path)
    with open(path, newline='') as handle:
        reader = csv.reader(handle)
        check_header(path, next(reader, None))
        rows = []
        for line, row in enumerate(reader, start=2):
            if not row or all(not field.strip() for field in row):
                continue
            if len(row) != len(COLUMNS):
                raise CheckError('%s line %d: %d fields, header has %d' % (path, line, len(row), len(COLUMNS)))
            try:
                values = [float(row[index]) for index in (1, 2, 4, 5, 6)]
            except ValueError:
                raise CheckError('%s line %d: unread number in %s' % (path, line, ','.join(row)))
            rows.append((line, row[0].strip(), row[3].strip(), values))
    if not rows:
        raise CheckError('%s holds no segment' % path)
    return rows


def inside(box, x, y, tolerance):
    return box[0] - tolerance <= x <= box[2] + tolerance and box[1] - tolerance <= y <= box[3] + tolerance


def narrow(box):
    return min(box[2] - box[0], box[3] - box[1])


def wire_width(shapes, layer, x0, y0, x1, y1, tolerance):
    """Width of the widest shape holding the whole segment, else the narrower of its two ends."""
    holding = [narrow(box) for box, _ in shapes.at(layer, x0, y0)
               if inside(box, x0, y0, tolerance) and inside(box, x1, y1, tolerance)]
    if holding:
        return max(holding), 'inside'
    ends = []
    for x, y in ((x0, y0), (x1, y1)):
        found = [narrow(box) for box, _ in shapes.at(layer, x, y) if inside(box, x, y, tolerance)]
        if not found:
            return None, None
        ends.append(max(found))
    return min(ends), 'joined'


def distance(box, x, y):
    return max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])


def via_match(vias, cut_layer, points, tolerance, reach):
    """Cuts of the via at either node, else of the nearest via within reach (fewest cuts on a tie)."""
    near = []
    for x, y in points:
        for bx in (-1, 0, 1):
            for by in (-1, 0, 1):
                for box, cuts in vias.at(cut_layer, x + bx * BIN, y + by * BIN):
                    near.append((distance(box, x, y), cuts))
    if not near:
        return None, None
    closest = min(gap for gap, cuts in near)
    if closest > reach:
        return None, None
    cuts = min(cuts for gap, cuts in near if gap <= closest + tolerance)
    return cuts, 'at' if closest <= tolerance else 'near'


def check_net(path, layout, masters, rail_width, tech, limits):
    layers, order, tech_vias = tech
    net = os.path.basename(path).split('.')[0]
    if net not in layout.nets:
        raise CheckError('%s: net %s is not a special net of the DEF' % (path, net))
    rows = read_currents(path)
    shapes, vias = net_shapes(net, layout, masters, rail_width, tech_vias, layers)
    scale = layout.scale
    tolerance = TOLERANCE_NM * scale / 1000.0
    reach = SNAP_UM * scale
    snapped = 0
    routing = [layer for layer in order if layers[layer]['type'] == 'ROUTING']
    results = {}
    unmatched = []
    joined = 0
    through = {}
    for line, layer0, layer1, (x0, y0, x1, y1, current) in rows:
        for layer in (layer0, layer1):
            if layer not in routing:
                raise CheckError('%s line %d: layer %s is not a routing layer of the technology LEF'
                                 % (path, line, layer))
        if current < 0:
            raise CheckError('%s line %d: negative current %g' % (path, line, current))
        points = [(round(x0 * scale), round(y0 * scale)), (round(x1 * scale), round(y1 * scale))]
        if layer0 == layer1:
            width, how = wire_width(shapes, layer0, points[0][0], points[0][1], points[1][0], points[1][1], tolerance)
            if width is None or width <= 0:
                unmatched.append((line, layer0, 'no wire of %s holds it' % net))
                continue
            joined += how == 'joined'
            size = width / scale
            layer = layer0
            limit = limit_at(limits.get(layer), size)
        else:
            low, high = sorted((layer0, layer1), key=order.index)
            between = order[order.index(low) + 1:order.index(high)]
            cut_layer = [layer for layer in between if layers[layer]['type'] == 'CUT']
            if len(cut_layer) != 1 or order.index(high) - order.index(low) != 2:
                raise CheckError('%s line %d: %s and %s are not adjacent routing layers' % (path, line, low, high))
            layer = cut_layer[0]
            size, how = via_match(vias, layer, points, tolerance, reach)
            if size is None:
                unmatched.append((line, layer, 'no %s via of %s within %g um' % (layer, net, SNAP_UM)))
                continue
            snapped += how == 'near'
            limit = limit_at(limits.get(layer), size)
        if limit is None:
            raise CheckError('layer %s has no DCCURRENTDENSITY in the limit LEF' % layer)
        density = current * 1000.0 / size
        results.setdefault(layer, []).append((density / limit, density, limit, size, line, x0, y0))
        if layer0 != layer1:
            through[layer] = through.get(layer, 0.0) + current
    return net, rows, results, unmatched, joined, snapped, through


def main():
    parser = argparse.ArgumentParser(description='Supply grid current density against the DC limits of the kit')
    parser.add_argument('files', nargs='*', help='NET.current.csv files (default: those of --run)')
    parser.add_argument('--run', help='sign-off run folder whose ir check wrote the current files')
    parser.add_argument('--def', dest='layout', default='build/flow/final.def', help='routed layout')
    parser.add_argument('--tech-lef', default=KIT_LEF, help='technology LEF the layout was made with')
    parser.add_argument('--lef', action='append', default=[], help='cell and macro LEFs')
    parser.add_argument('--limit-lef', default=KIT_LEF, help='technology LEF whose DCCURRENTDENSITY is held')
    parser.add_argument('--worst', type=int, default=3, help='worst elements listed per layer')
    arguments = parser.parse_args()
    files = arguments.files
    if not files and arguments.run:
        files = sorted(glob.glob(os.path.join(arguments.run, 'ir', '*.current.csv')))
    if not files:
        raise CheckError('no current files%s; run the sign-off ir check first'
                         % (' in %s' % arguments.run if arguments.run else ''))
    for path in files:
        if not os.path.isfile(path):
            raise CheckError('current file not found: %s' % path)
    for path in files:
        with open(path, newline='') as handle:
            check_header(path, next(csv.reader(handle), None))

    # LIMITS
    # Cut-layer limits are read in mA per cut, not in the mA/um2 of the LEF standard, because the kit's LEF
    # carries the per-via figures of the IHP SG13G2 Open Source Process Specification, section 2.15.
    limit_layers, limit_order, _ = read_tech(arguments.limit_lef)
    limits = {layer: record['limit'] for layer, record in limit_layers.items() if record['limit'] is not None}
    for layer, limit in limits.items():
        if isinstance(limit, list) and limit_layers[layer]['type'] == 'CUT':
            raise CheckError('DCCURRENTDENSITY of %s is a table, which this check reads on routing layers only' % layer)
    if not limits:
        raise CheckError('%s states no DCCURRENTDENSITY' % arguments.limit_lef)
    tech = read_tech(arguments.tech_lef)
    print('CURRENT DENSITY limits from %s' % arguments.limit_lef)
    if os.path.abspath(arguments.tech_lef) != os.path.abspath(arguments.limit_lef):
        layout_limits = {layer: record['limit'] for layer, record in tech[0].items() if record['limit'] is not None}
        differ = sorted(layer for layer in set(limits) | set(layout_limits)
                        if limits.get(layer) != layout_limits.get(layer))
        print('layout LEF %s: %s' % (arguments.tech_lef, 'same limits' if not differ else
                                      'other limits on ' + ', '.join(differ)))

    # LAYOUT
    nets = [os.path.basename(path).split('.')[0] for path in files]
    layout = read_def(arguments.layout, nets, tech[2])
    power_pins = set()
    for net in layout.nets.values():
        power_pins |= {pin for component, pin in net['pins'] if component == '*'}
    masters, rails = read_masters(arguments.lef, power_pins)
    rail_width = None
    if rails:
        (rail_layer, rail_um), _ = rails.most_common(1)[0]
        rail_width = rail_um * layout.scale
        print('cell rail %s %.3f um' % (rail_layer, rail_um))
    placed = Counter(master for _, master, _, _, _ in layout.components)
    missing = sorted(master for master in placed if master not in masters)
    if missing:
        raise CheckError('no LEF for %d masters of the layout, e.g. %s' % (len(missing), ', '.join(missing[:3])))

    failed = False
    for path in files:
        net, rows, results, unmatched, joined, snapped, through = check_net(path, layout, masters, rail_width, tech,
                                                                            limits)
        print('%s: %d segments, %d joining two shapes, %d vias taken from the nearest via of the layout'
              % (net, len(rows), joined, snapped))
        if through:
            top = max(through, key=tech[1].index)
            print('  %.2f mA through %s' % (1000 * through[top], top))
        for layer in sorted(results, key=tech[1].index):
            elements = sorted(results[layer], reverse=True)
            over = [element for element in elements if element[0] > 1.0]
            unit = 'mA/cut' if tech[0][layer]['type'] == 'CUT' else 'mA/um'
            worst = elements[0]
            print('  %-10s %7d  worst %.4f %s of %.2f (%.1f %%)  over %d'
                  % (layer, len(elements), worst[1], unit, worst[2], 100 * worst[0], len(over)))
            for ratio, density, limit, size, line, x, y in elements[:arguments.worst]:
                size_text = '%d cuts' % size if unit == 'mA/cut' else 'width %.3f um' % size
                print('    line %-8d at (%.3f %.3f)  %.4f %s, %s, %.1f %%' % (line, x, y, density, unit, size_text,
                                                                           100 * ratio))
            failed = failed or bool(over)
        if unmatched:
            failed = True
            print('  %d of %d segments (%.3f %%) match no wire or via of the layout'
                  % (len(unmatched), len(rows), 100.0 * len(unmatched) / len(rows)))
            for line, layer, reason in unmatched[:EXAMPLES]:
                print('    line %d on %s: %s' % (line, layer, reason))
    print('FAIL' if failed else 'PASS')
    return 1 if failed else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except CheckError as error:
        print('ERROR: %s' % error)
        print('FAIL')
        sys.exit(2)
    except BaseException as error:
        if isinstance(error, SystemExit):
            raise
        print('ERROR: %s: %s' % (type(error).__name__, error))
        print('FAIL')
        sys.exit(2)
