#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    """Writes a copy of a DEF with the first M5 wire of one net moved across by a track, as a
    bad input that the layout comparison must reject. Without a net name the first net of the
    DEF with an M5 wire is taken."""
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--net')
    parser.add_argument('--offset', type=int, default=48, help='dbu across the wire')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    wire = re.compile(r'^(\s*(?:\+ ROUTED|NEW) M5 \( )(\d+) (\d+)( \) \( )(\S+) (\S+)( \).*)$')
    in_nets = False
    in_net = False
    done = False
    name = None
    with open(args.def_path) as source, open(args.out, 'w') as target:
        for line in source:
            if line.startswith(('NETS ', 'END NETS')):
                in_nets = line.startswith('NETS ')
            if line.startswith('    - '):
                name = line.split()[1]
                in_net = in_nets and (args.net is None or name == args.net)
            match = wire.match(line) if in_net and not done else None
            if match:
                head, x1, y1, middle, x2, y2, tail = match.groups()
                # A horizontal M5 wire moves up, a vertical one moves right.
                if y2 == '*':
                    y1 = str(int(y1) + args.offset)
                else:
                    x1 = str(int(x1) + args.offset)
                    x2 = x2 if x2 == '*' else str(int(x2) + args.offset)
                line = f'{head}{x1} {y1}{middle}{x2} {y2}{tail}\n'
                done = True
                print(f'bad layout: moved an M5 wire of {name}: {line.strip()}')
            target.write(line)
    if not done:
        sys.exit(f'bad layout: no M5 wire found')


if __name__ == '__main__':
    main()
