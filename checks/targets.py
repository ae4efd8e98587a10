"""The figures that the project checks hold a level to, from checks/levels/LEVEL.toml.

Usage: targets.py FILE KEY prints one value (a list as its items, space-separated), for make and Tcl.
"""
import os
import sys
import tomllib

KINDS = {
    'top': str,
    'lane': str,
    'sram': str,
    'floorplan.utilization_pct': list,
    'floorplan.srams': int,
    'floorplan.height_step_um': float,
    'clocks.mean_arrival_difference_ns': float,
    'clocks.tie_loads': int,
}


class TargetError(Exception):
    pass


def load(path):
    """Every key of KINDS, by its dotted name; a missing, unknown or mistyped key is an error."""
    if not path or not os.path.isfile(path):
        raise TargetError('level targets not found: %s' % path)
    try:
        with open(path, 'rb') as handle:
            data = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise TargetError('%s: %s' % (path, error))

    found = {}

    def walk(table, prefix):
        for key, value in table.items():
            name = prefix + key
            if isinstance(value, dict):
                walk(value, name + '.')
            else:
                found[name] = value
    walk(data, '')

    unknown = sorted(set(found) - set(KINDS))
    missing = sorted(set(KINDS) - set(found))
    if unknown or missing:
        raise TargetError('%s: %s' % (path, '; '.join(
            (['unknown key ' + ', '.join(unknown)] if unknown else []) +
            (['missing key ' + ', '.join(missing)] if missing else []))))
    for name, kind in KINDS.items():
        value = found[name]
        if kind is float and isinstance(value, int) and not isinstance(value, bool):
            found[name] = value = float(value)
        if not isinstance(value, kind) or isinstance(value, bool):
            raise TargetError('%s: %s is %r, not a %s' % (path, name, value, kind.__name__))
    low, high = (found['floorplan.utilization_pct'] + [None, None])[:2]
    if len(found['floorplan.utilization_pct']) != 2 or not all(isinstance(v, (int, float)) for v in (low, high)) \
            or low > high:
        raise TargetError('%s: floorplan.utilization_pct wants [lowest, highest]' % path)
    found['path'] = path
    return found


def main(path, key):
    try:
        value = load(path)[key]
    except KeyError:
        print('targets.py: no key %s' % key, file=sys.stderr)
        return 2
    except TargetError as error:
        print('targets.py: %s' % error, file=sys.stderr)
        return 2
    print(' '.join(str(item) for item in value) if isinstance(value, list) else value)
    return 0


if __name__ == '__main__':
    if len(sys.argv) != 3:
        print(__doc__.strip(), file=sys.stderr)
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
