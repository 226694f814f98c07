#!/usr/bin/env python3

import argparse
import collections
import re
import sys


def violations(path):
    text = open(path).read()
    return collections.Counter(' '.join(item.split()) for item in text.split('violation type:')[1:])


def main():
    """Lists the routing violations of the ECO layout that the base lacks, both from the router's
    check of the whole layout. Each tapped net in one of them has its branch anchor written to
    the avoid list, so that the next routing round takes another pin. Fails while any is left."""
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, help='routing check of the base')
    parser.add_argument('--eco', required=True, help='routing check of the ECO layout')
    parser.add_argument('--anchors', required=True, help='anchor pins of the routing round')
    parser.add_argument('--avoid', required=True, help='anchor pins not to use again, appended to')
    args = parser.parse_args()

    base = violations(args.base)
    new = violations(args.eco) - base
    anchors = {}
    for line in open(args.anchors):
        if line.strip():
            net, inst, pin = line.split()
            anchors.setdefault(net, []).append(f'{net} {inst} {pin}')
    print(f'violations: {sum(base.values())} in the base, {sum(new.values())} new in the ECO layout')
    avoided = []
    for item in new:
        print(f'violations: new {item}')
        for net in re.findall(r'net:(\S+)', item):
            avoided.extend(anchors.get(net, []))
    if avoided:
        with open(args.avoid, 'a') as handle:
            for line in sorted(set(avoided)):
                handle.write(line + '\n')
                print(f'violations: anchor {line} is avoided from now on')
    if new:
        sys.exit(1)


if __name__ == '__main__':
    main()
