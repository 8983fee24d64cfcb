#!/usr/bin/env python3
# Routing count check

import re
import sys

PATTERN = re.compile(r'^(\S+) crowded gcells (\d+), router markers (\d+), wiring faults (\d+)$')


def pending_reason(path):
    # Find the row of this check
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and words[0] == 'check_route':
                return words[1].strip() if len(words) > 1 else ''
    return None


def main():
    # Read the stage's counts line
    counts_path, pending_path = sys.argv[1], sys.argv[2]
    with open(counts_path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != 1 or not PATTERN.match(lines[0]):
        print('check_route: FAIL cannot read %s' % counts_path)
        return 1
    stage, crowded, markers, faults = PATTERN.match(lines[0]).groups()
    print('check_route: %s: %s crowded gcells, %s router markers, %s wiring faults' % (stage, crowded, markers, faults))

    # Judge the counts
    misses = ['%s %s' % (count, name) for count, name in
              ((crowded, 'crowded gcells'), (markers, 'router markers'), (faults, 'wiring faults')) if int(count) > 0]
    if not misses:
        print('check_route: pass')
        return 0
    reason = pending_reason(pending_path)
    if reason is not None:
        print('check_route: listed in %s (%s): %s' % (pending_path, reason, ', '.join(misses)))
        return 0
    print('check_route: FAIL %s' % ', '.join(misses))
    return 1


if __name__ == '__main__':
    sys.exit(main())
