#!/usr/bin/env python3
# Stage slack check

import re
import sys

PATTERN = re.compile(r'^(\S+) setup WNS (\S+) ns TNS (\S+) ns \(slow\), hold WNS (\S+) ns TNS (\S+) ns \(fast\)$')


def pending_reason(path):
    # Find the row of this check
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and words[0] == 'check_slack':
                return words[1].strip() if len(words) > 1 else ''
    return None


def main():
    # Read the stage's figures line
    figures_path, pending_path = sys.argv[1], sys.argv[2]
    scope = sys.argv[3] if len(sys.argv) > 3 else 'both'
    with open(figures_path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != 1 or not PATTERN.match(lines[0]):
        print('check_slack: FAIL cannot read %s' % figures_path)
        return 1
    stage, setup_wns, setup_tns, hold_wns, hold_tns = PATTERN.match(lines[0]).groups()
    print('check_slack: %s setup WNS %s ns, hold WNS %s ns' % (stage, setup_wns, hold_wns))

    # Judge the slacks of this stage
    misses = []
    if float(setup_wns) < 0:
        misses.append('setup WNS %s ns' % setup_wns)
    if scope == 'both' and float(hold_wns) < 0:
        misses.append('hold WNS %s ns' % hold_wns)
    if not misses:
        print('check_slack: pass')
        return 0
    reason = pending_reason(pending_path)
    if reason is not None:
        print('check_slack: listed in %s (%s): %s' % (pending_path, reason, ', '.join(misses)))
        return 0
    print('check_slack: FAIL %s' % ', '.join(misses))
    return 1


if __name__ == '__main__':
    sys.exit(main())
