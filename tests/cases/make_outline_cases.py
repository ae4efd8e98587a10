import klayout.db as db

W, H = 2688.0, 1344.0
NOTCH_X, NOTCH_Y = 1792.0, 672.0


def write(name, release10):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('outline_case')
    shape = lambda layer, datatype: top.shapes(layout.layer(layer, datatype))
    box = lambda x0, y0, x1, y1: db.DBox(x0, y0, x1, y1)

    # Die outline: release 1.0 drew the rectangle
    if release10:
        shape(189, 4).insert(box(0, 0, W, H))
    else:
        points = [db.DPoint(x, y) for x, y in
                  [(0, 0), (W, 0), (W, NOTCH_Y), (NOTCH_X, NOTCH_Y), (NOTCH_X, H), (0, H)]]
        shape(189, 4).insert(db.DPolygon(points))

    # Last cell of the row below the notch, with its well past the cell's side
    row_end = 1791.84 if release10 else 1790.40
    shape(31, 0).insert(box(row_end - 1.74, 669.06, row_end + 0.30, 673.23))
    shape(8, 0).insert(box(10.08, 672.62, row_end, 673.06))

    # FFT pin on the notch's upright edge, with its own wire
    pin_x = 1791.84 if release10 else NOTCH_X
    shape(30, 2).insert(box(pin_x - 2.0, 681.14, pin_x, 681.34))
    shape(30, 0).insert(box(pin_x - 6.0, 681.14, pin_x, 681.34))

    # A signal wire along the notch's lower edge
    wire_y = 672.32 if release10 else 669.80
    shape(10, 0).insert(box(1800.0, wire_y, 1900.0, wire_y + 0.2))
    layout.write(name)


write('outline_clean.gds', False)
write('outline_release10.gds', True)
