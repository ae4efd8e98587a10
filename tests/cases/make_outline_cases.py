import math

import klayout.db as db

DIE = (2654.40, 1327.20)
# Three sites (1.44 um) too wide for 2:1, with the L drawn right for its own bounding box
WIDE_DIE = (2655.84, 1327.20)
RELEASE10_DIE = (2688.0, 1344.0)
SITE, ROW, RESERVED_PITCH = 0.48, 3.78, 1.68
MARGIN_X, MARGIN_Y = 10.08, 11.34
KEEP_OUT, OVERHANG_X, OVERHANG_Y = 0.90, 0.30, 0.39


def write(name, die, release10=False):
    width, height = die
    notch_x, notch_y = round(2 * width / 3, 2), round(height / 2, 2)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('outline_case')
    shape = lambda layer, datatype: top.shapes(layout.layer(layer, datatype))
    box = lambda x0, y0, x1, y1: db.DBox(x0, y0, x1, y1)

    # Die outline: release 1.0 drew the rectangle
    if release10:
        shape(189, 4).insert(box(0, 0, width, height))
    else:
        points = [db.DPoint(x, y) for x, y in
                  [(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height)]]
        shape(189, 4).insert(db.DPolygon(points))

    # Last cell of the row level with the notch's lower edge, with its well past the cell's side
    if release10:
        row_end = 1791.84
    else:
        sites = math.floor((notch_x - KEEP_OUT - OVERHANG_X - MARGIN_X) / SITE + 1e-6)
        row_end = round(MARGIN_X + sites * SITE, 2)
    row_y = round(MARGIN_Y + math.floor((notch_y - MARGIN_Y) / ROW) * ROW, 2)
    shape(31, 0).insert(box(row_end - 1.74, row_y, row_end + OVERHANG_X, row_y + ROW + OVERHANG_Y))
    shape(8, 0).insert(box(MARGIN_X, row_y + ROW - 0.22, row_end, row_y + ROW + 0.22))

    # FFT pin on the notch's upright edge, with its own wire
    pin_x = 1791.84 if release10 else notch_x
    pin_y = round(round((notch_y + 8) / RESERVED_PITCH) * RESERVED_PITCH + 0.84, 2)
    shape(30, 2).insert(box(pin_x - 2.0, pin_y - 0.1, pin_x, pin_y + 0.1))
    shape(30, 0).insert(box(pin_x - 6.0, pin_y - 0.1, pin_x, pin_y + 0.1))

    # A signal wire along the notch's lower edge
    wire_y = 672.32 if release10 else notch_y - 2.20
    shape(10, 0).insert(box(1800.0, wire_y, 1900.0, wire_y + 0.2))

    # Say which script wrote the file, and leave out the time so that a rerun gives the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_libname = 'make_outline_cases.py'
    options.gds2_write_timestamps = False
    layout.write(name, options)


write('outline_clean.gds', DIE)
write('outline_wide.gds', WIDE_DIE)
write('outline_release10.gds', RELEASE10_DIE, release10=True)
