#!/usr/bin/env python3
"""Fail when the ECO netlist holds a flop or latch instance that the base netlist lacks.

Sequential cells are those with an ff or latch group in the Liberty file.
Instances are matched by name, since the ECO keeps every base instance name.
"""

import argparse
import collections
import os
import re
import sys

DEFAULT_LIBERTY = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref',
                               'sg13g2_stdcell', 'lib', 'sg13g2_stdcell_slow_1p08V_125C.lib')

CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', re.M)
STORAGE = re.compile(r'^\s*(ff|latch|ff_bank|latch_bank)\s*\(', re.M)
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(', re.M)


def sequential_cells(liberty):
    with open(liberty) as handle:
        text = handle.read()
    starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
    cells = set()
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        if STORAGE.search(text, start, end):
            cells.add(name)
    return cells


def flops(netlist, cells):
    with open(netlist) as handle:
        text = handle.read()
    found = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) in cells:
            found[match.group(2).lstrip('\\')] = match.group(1)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('base', help='final netlist of the base revision')
    parser.add_argument('eco', help='final netlist of the ECO revision')
    parser.add_argument('--liberty', default=DEFAULT_LIBERTY)
    arguments = parser.parse_args()

    try:
        cells = sequential_cells(arguments.liberty)
        base = flops(arguments.base, cells)
        eco = flops(arguments.eco, cells)
    except OSError as error:
        print('NO-NEW-FLOPS FAIL: %s' % error)
        return 1
    if not cells:
        print('NO-NEW-FLOPS FAIL: no sequential cell in %s' % arguments.liberty)
        return 1
    if not base or not eco:
        print('NO-NEW-FLOPS FAIL: no flop found in %s' % (arguments.eco if base else arguments.base))
        return 1

    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    counts = collections.Counter(eco.values())
    print('flops: base %d, eco %d (%s)' % (len(base), len(eco),
          ', '.join('%d %s' % (count, cell) for cell, count in sorted(counts.items()))))
    for name in added:
        print('added: %s (%s)' % (name, eco[name]))
    for name in removed:
        print('removed: %s (%s)' % (name, base[name]))

    if added:
        print('NO-NEW-FLOPS FAIL: flops added: %d' % len(added))
        return 1
    print('NO-NEW-FLOPS PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
