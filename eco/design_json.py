"""Writes the design.json of the patched copy: the project's own, with every RTL, bench and data
file taken from the copy and the new bench runs added. Paths stay relative to the project's root,
where sign-off runs."""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--design', default='design.json')
    parser.add_argument('--src', required=True, help='folder of the patched copy, from the project root')
    parser.add_argument('--out', required=True)
    parser.add_argument('runs', nargs='*', help='plusargs of each bench run to add, such as +test=sequencer')
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    bench = design['bench']

    def moved(paths):
        return [os.path.join(arguments.src, path) for path in paths]

    design['files'] = moved(design['files'])
    bench['files'] = moved(bench['files'])
    bench['data'] = moved(bench['data'])
    # The bench includes tb/*.svh by paths from a root, so the copy must come first.
    bench['inc'] = [arguments.src] + moved(bench['inc'])
    for run in arguments.runs:
        if run in bench['plusargs']:
            raise SystemExit('%s is already a run of %s' % (run, arguments.design))
        bench['plusargs'].append(run)

    missing = [path for path in design['files'] + bench['files'] + bench['data'] if not os.path.isfile(path)]
    if missing:
        raise SystemExit('not in the copy: %s' % ' '.join(missing))
    with open(arguments.out, 'w') as handle:
        json.dump(design, handle, indent=2)
        handle.write('\n')
    print('%s: %d RTL files, bench runs %s' % (arguments.out, len(design['files']), ' '.join(bench['plusargs'])))
    return 0


if __name__ == '__main__':
    sys.exit(main())
