import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import layoutdb
import targets
from layoutdb import CheckError


def main():
    parser = argparse.ArgumentParser(description='Utilization over the L-shaped core')
    layoutdb.add_arguments(parser)
    parser.add_argument('--notch', help='cut-out corner x0,y0,x1,y1 in um (default: from the layout)')
    parser.add_argument('--targets', help='the level\'s figures, checks/levels/LEVEL.toml (not with --report-only)')
    parser.add_argument('--report-only', action='store_true', help='report the figure without bounds')
    layoutdb.add_pending_arguments(parser)
    arguments = parser.parse_args()
    try:
        if arguments.report_only:
            low = high = None
        else:
            level = targets.load(arguments.targets)
            low, high = level['floorplan.utilization_pct']
            layoutdb.default_views(arguments, level['sram'])
        reason = layoutdb.listed(arguments)
        db, block = layoutdb.load(arguments)
        cut, found = layoutdb.notch(block, arguments.notch)
        figures = layoutdb.utilization(block, cut)
    except (CheckError, targets.TargetError) as error:
        layoutdb.fail(error)
    to_um = lambda value: layoutdb.microns(block, value)
    core = block.getCoreArea()
    print('UTILIZATION %s (%s)' % (block.getName(), arguments.def_file or arguments.odb))
    print('core (%.2f %.2f) (%.2f %.2f) um, notch (%.2f %.2f) (%.2f %.2f) um from the %s'
          % (to_um(core.xMin()), to_um(core.yMin()), to_um(core.xMax()), to_um(core.yMax()),
             *map(to_um, cut), found))
    print('cells %d (fill, decap and taps excluded)' % figures['cells'])
    print('cell_area_um2 %.1f' % figures['cell_area_um2'])
    print('macro_area_um2 %.1f' % figures['macro_area_um2'])
    print('l_core_area_um2 %.1f' % figures['core_area_um2'])
    print('utilization_pct %.2f' % figures['utilization_pct'])
    if arguments.report_only:
        print('PASS')
        return 0
    inside = low <= figures['utilization_pct'] <= high
    print('target %.1f to %.1f %% (%s)' % (low, high, level['path']))
    result = layoutdb.verdict([] if inside else ['outside the target'], reason, arguments.key)
    print(result)
    return 1 if result == 'FAIL' else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except BaseException as error:
        print('ERROR: %s: %s' % (type(error).__name__, error))
        print('FAIL')
        sys.exit(2)
