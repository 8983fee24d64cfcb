#!/usr/bin/env python3
# Routing check of the route stage
#
# Usage: check_route.py COUNTS SHORT PENDING
#   COUNTS   the stage's counts line: crowded gcells, router markers, wiring faults
#   SHORT    the short-edge line that the tool wrapper reads off the router's log:
#            gcell edges short of free tracks after the tree and before detailed routing
#   PENDING  signoff/pending
#
# A miss is a gcell edge short of free tracks in either global route, a router marker or a wiring
# fault. Crowded gcells are those over the capacity that the route stage's layer adjustments leave
# (65% of Metal2's tracks, 50% of Metal3's and 15% of Metal4's and Metal5's are held back for
# detailed routing); a crowded gcell still has free tracks, so the count is printed, not judged.

import re
import sys

COUNTS = re.compile(r'^(\S+) crowded gcells (\d+), router markers (\d+), wiring faults (\d+)$')
SHORT = re.compile(r'^(\S+) short gcell edges after the tree (\d+), before detailed routing (\d+)$')


def pending_reason(path):
    # Find the row of this check
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and words[0] == 'check_route':
                return words[1].strip() if len(words) > 1 else ''
    return None


def read_line(path, pattern):
    # The one line of a report file, matched, or None
    try:
        with open(path) as handle:
            lines = [line.strip() for line in handle if line.strip()]
    except OSError:
        return None
    if len(lines) != 1:
        return None
    return pattern.match(lines[0])


def main():
    if len(sys.argv) != 4:
        print('check_route: FAIL usage: check_route.py COUNTS SHORT PENDING')
        return 1
    counts_path, short_path, pending_path = sys.argv[1:]
    counts = read_line(counts_path, COUNTS)
    if counts is None:
        print('check_route: FAIL cannot read %s' % counts_path)
        return 1
    short = read_line(short_path, SHORT)
    if short is None:
        print('check_route: FAIL cannot read %s' % short_path)
        return 1
    stage, crowded, markers, faults = counts.groups()
    short_stage, short_tree, short_guides = short.groups()
    if short_stage != stage:
        print('check_route: FAIL %s counts stage %s, %s counts stage %s' % (counts_path, stage, short_path, short_stage))
        return 1
    print('check_route: %s: %s gcell edges short after the tree, %s before detailed routing, '
          '%s router markers, %s wiring faults (%s crowded gcells, not judged)'
          % (stage, short_tree, short_guides, markers, faults, crowded))

    # Judge the counts
    misses = ['%s %s' % (count, name) for count, name in
              ((short_tree, 'gcell edges short after the tree'),
               (short_guides, 'gcell edges short before detailed routing'),
               (markers, 'router markers'), (faults, 'wiring faults')) if int(count) > 0]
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
