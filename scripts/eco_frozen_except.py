#!/usr/bin/env python3
# The [frozen] except list of revision B's sign-off configuration, from the ECO stage's change report
#
# Usage: eco_frozen_except.py CHANGES TOML --keep NAME [--keep NAME ...] [--write]
#
# [frozen] placement counts every start cell that the ECO removed or moved, and clock_tree the new flop,
# so they stand under except. The list is the --keep names (the new flop) followed by the removed and the
# moved cells of CHANGES ("cell removed NAME MASTER" and "cell moved NAME MASTER" lines of
# reports/6_eco_changes.txt), sorted. Without --write the
# script compares the list with the except line of TOML and fails if they differ; with --write it
# rewrites that line. A report with no removed-cell count, or a TOML without one except line, fails.

import argparse
import json
import re
import sys


def changed_cells(path):
    names = []
    for kind in ('removed', 'moved'):
        count = None
        listed = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if line.startswith('cells %s ' % kind) and len(words) == 3:
                    count = int(words[2])
                elif line.startswith('cell %s ' % kind) and len(words) == 4:
                    listed.append(words[2].replace('\\', ''))
        if count is None:
            raise SystemExit('eco_frozen_except: FAIL %s has no count of %s cells' % (path, kind))
        if count != len(listed):
            raise SystemExit('eco_frozen_except: FAIL %s counts %d %s cells and lists %d' % (path, count, kind, len(listed)))
        names += listed
    return sorted(set(names))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('changes')
    parser.add_argument('toml')
    parser.add_argument('--keep', action='append', required=True)
    parser.add_argument('--write', action='store_true')
    args = parser.parse_args()

    wanted = args.keep + changed_cells(args.changes)
    line = 'except = %s' % json.dumps(wanted)
    with open(args.toml) as handle:
        text = handle.read()
    found = re.findall(r'^except = .*$', text, flags=re.M)
    if len(found) != 1:
        print('eco_frozen_except: FAIL %s has %d except lines, not one' % (args.toml, len(found)))
        return 1
    if found[0] == line:
        print('eco_frozen_except: %s excepts the new flop and the %d removed or moved cells' % (args.toml, len(wanted) - len(args.keep)))
        return 0
    if not args.write:
        have = set(json.loads(found[0].split('=', 1)[1]))
        print('eco_frozen_except: FAIL %s differs from the ECO: missing %s; not removed %s' % (
            args.toml, sorted(set(wanted) - have)[:8], sorted(have - set(wanted))[:8]))
        return 1
    text = re.sub(r'^except = .*$', lambda _: line, text, flags=re.M)
    with open(args.toml, 'w') as handle:
        handle.write(text)
    print('eco_frozen_except: wrote the except line of %s (%d names)' % (args.toml, len(wanted)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
