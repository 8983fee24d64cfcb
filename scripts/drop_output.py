#!/usr/bin/env python3
# Netlist copy without one output port
# drop_output.py PORT NETLIST COPY: the port leaves the module header and its declaration becomes a wire.

import re
import sys


def main():
    port, source, target = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()

    # Turn the declaration into a wire
    declaration = re.compile(r'^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)' + re.escape(port) + r'\s*;', re.MULTILINE)
    text, declared = declaration.subn(r'\1wire\2' + port + ';', text)

    # Take the name out of the first module's port list
    header = re.compile(r'(module\s+\S+\s*\()([^;]*?)(\)\s*;)', re.DOTALL)
    match = header.search(text)
    names = [name.strip() for name in match.group(2).split(',')] if match else []
    if declared != 1 or port not in names:
        print('drop_output: FAIL %s is not one output of the first module in %s' % (port, source))
        return 1
    names.remove(port)
    text = text[:match.start(2)] + ',\n    '.join(names) + text[match.end(2):]
    with open(target, 'w') as handle:
        handle.write(text)
    print('drop_output: %s without %s written to %s' % (source, port, target))
    return 0


if __name__ == '__main__':
    sys.exit(main())
