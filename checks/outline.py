import argparse
import os
import sys

import klayout.db as db

KEEP_OUT = 0.90   # along the notch's inner edges, half of NW.b1
PIN_SPACE = 0.21  # a pin's own wire may widen it by one Metal2 or Metal3 spacing


class CheckError(Exception):
    pass


def layer_map(path):
    """Die outline layer and pin layers, as (layer, datatype) pairs, from the kit's DEF map."""
    if not os.path.isfile(path):
        raise CheckError('layer map not found: %s' % path)
    outline = None
    pins = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or fields[0].startswith('#'):
                continue
            purposes = fields[1].split(',')
            number = (int(fields[2]), int(fields[3]))
            if fields[0] == 'DIEAREA':
                outline = number
            elif fields[0] != 'NAME' and purposes == ['PIN', 'LEFPIN']:
                pins.add(number)
    if outline is None or not pins:
        raise CheckError('%s gives no DIEAREA layer or no pin layers' % path)
    return outline, pins


def region(layout, top, index, box=None, skip_top=False):
    shapes = top.begin_shapes_rec_overlapping(index, box) if box else top.begin_shapes_rec(index)
    if skip_top:
        shapes.min_depth = 1
    return db.Region(shapes)


def main():
    parser = argparse.ArgumentParser(description='Every shape of the GDS inside the L and clear of the notch keep-out')
    parser.add_argument('--gds', required=True)
    parser.add_argument('--map', required=True, help='the kit\'s DEF to GDS layer map')
    parser.add_argument('--keep-out', type=float, default=KEEP_OUT)
    arguments = parser.parse_args()

    outline_layer, pin_layers = layer_map(arguments.map)
    if not os.path.isfile(arguments.gds):
        raise CheckError('GDS not found: %s' % arguments.gds)
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError('%d top cells, one expected' % len(tops))
    top = tops[0]
    to_dbu = lambda value: int(round(value / layout.dbu))
    print('OUTLINE %s, top cell %s' % (arguments.gds, top.name))

    # DIE OUTLINE
    outline_index = layout.find_layer(*outline_layer)
    if outline_index is None:
        raise CheckError('no die outline on %d/%d' % outline_layer)
    die = db.Region(top.shapes(outline_index))
    if die.count() != 1:
        raise CheckError('%d die outline shapes in the top cell, one expected' % die.count())
    box = die.bbox()
    width, height = box.width(), box.height()
    notch = db.Box(box.left + 2 * width // 3, box.bottom + height // 2, box.right, box.top)
    l_shape = db.Region(box) - db.Region(notch)
    problems = []
    if width != 2 * height:
        problems.append('die %.2f x %.2f um is not exactly 2:1' % (width * layout.dbu, height * layout.dbu))
    if (die ^ l_shape).area() != 0:
        problems.append('die outline %s is not the L less the notch %s' % (list(die.each())[0], notch))
    keep = to_dbu(arguments.keep_out)
    zone = db.Region(db.Box(notch.left - keep, notch.bottom - keep, notch.right, notch.top)) & l_shape
    print('die %.2f x %.2f um, notch from (%.2f, %.2f) um, keep-out %.2f um'
          % (width * layout.dbu, height * layout.dbu, notch.left * layout.dbu, notch.bottom * layout.dbu,
             arguments.keep_out))
    if top.bbox() != box:
        problems.append('shapes reach past the die: bounding box %s, die %s' % (top.bbox(), box))

    # PIN WINDOWS
    # A pin touching the notch may carry its own wire through the keep-out.
    windows = {}
    for number in pin_layers:
        index = layout.find_layer(*number)
        if index is not None:
            windows[number[0]] = region(layout, top, index, zone.bbox()).sized(to_dbu(PIN_SPACE)) & zone

    # EVERY LAYER
    search = db.Box(notch.left - keep - 1, notch.bottom - keep - 1, notch.right, notch.top)
    checked = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        number = (info.layer, info.datatype)
        shapes = region(layout, top, index, search, skip_top=number == outline_layer)
        checked += 1
        if shapes.is_empty():
            continue
        inside_notch = shapes & db.Region(notch)
        in_zone = (shapes & zone) - windows.get(info.layer, db.Region())
        if not inside_notch.is_empty():
            first = inside_notch.bbox()
            problems.append('%d/%d: %d shapes past the notch edges, within %s um'
                            % (info.layer, info.datatype, inside_notch.count(), first.to_dtype(layout.dbu)))
        if not in_zone.is_empty():
            first = in_zone.bbox()
            problems.append('%d/%d: %d shapes in the keep-out, within %s um'
                            % (info.layer, info.datatype, in_zone.count(), first.to_dtype(layout.dbu)))
    print('%d layers read near the notch, %d pin layers give windows' % (checked, len(windows)))
    for problem in problems:
        print('    %s' % problem)
    print('FAIL' if problems else 'PASS')
    return 1 if problems else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except BaseException as error:
        print('ERROR: %s: %s' % (type(error).__name__, error))
        print('FAIL')
        sys.exit(2)
