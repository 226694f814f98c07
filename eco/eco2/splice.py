#!/usr/bin/env python3

import argparse
import collections
import re
import sys

from def_reader import Def, statements
from scratch_def import LOWER, VIA_SHAPES, boxes, element_text, lef_widths, read_pins, touch


def trim(gained, base):
    """Cuts from each gained wire the stretch that a wire of the net's own already covers on
    the same track, so that no two wires of the net lie on top of each other."""
    tracks = collections.defaultdict(list)
    for kind, layer, geometry, layers in base:
        if kind != 'wire' or geometry[2] or geometry[3]:
            continue
        (x1, y1), (x2, y2) = geometry[0], geometry[1]
        if y1 == y2:
            tracks[(layer, 'y', y1)].append((min(x1, x2), max(x1, x2)))
        elif x1 == x2:
            tracks[(layer, 'x', x1)].append((min(y1, y2), max(y1, y2)))
    result = []
    for element in gained:
        kind, layer, geometry, layers = element
        if kind != 'wire' or geometry[2] or geometry[3]:
            result.append(element)
            continue
        (x1, y1), (x2, y2) = geometry[0], geometry[1]
        key = (layer, 'y', y1) if y1 == y2 else (layer, 'x', x1)
        low, high = (min(x1, x2), max(x1, x2)) if y1 == y2 else (min(y1, y2), max(y1, y2))
        pieces = [(low, high)]
        for start, end in tracks.get(key, []):
            pieces = [part for piece in pieces for part in
                      ((piece[0], min(piece[1], start)), (max(piece[0], end), piece[1]))
                      if part[1] > part[0]] if start < high and end > low else pieces
        for start, end in pieces:
            points = ((start, y1), (end, y1)) if y1 == y2 else ((x1, start), (x1, end))
            result.append(('wire', layer, (points[0], points[1], None, None), layers))
    return result


def branch_path(base, gained, new_pins, old_pins, widths):
    """The gained elements joined to a new load pin, each group as the router left it, and
    only where it also meets the net's own wiring or pins. Gained pieces that join neither
    are left out."""
    shapes = [boxes(element, widths) for element in gained]
    base_shapes = [box for element in base for box in boxes(element, widths)] + \
        [('M1', box) for shapes in old_pins for box in shapes]

    def meets(first, second):
        return any(layer_a == layer_b and touch(box_a, box_b) for layer_a, box_a in first for layer_b, box_b in second)

    neighbours = [[other for other in range(len(gained)) if other != index and meets(shapes[index], shapes[other])]
                  for index in range(len(gained))]
    kept = set()
    for pin in new_pins:
        starts = [index for index in range(len(gained)) if meets(shapes[index], [('M1', box) for box in pin])]
        group = set(starts)
        queue = collections.deque(starts)
        while queue:
            index = queue.popleft()
            for other in neighbours[index]:
                if other not in group:
                    group.add(other)
                    queue.append(other)
        if not any(meets(shapes[index], base_shapes) for index in group):
            return None
        kept |= group
    return [gained[index] for index in sorted(kept)]


def main():
    """Splices the wiring of the ECO 2 routing session into the patched DEF. New nets and nets
    that lost a pin take their routed wiring whole. A tapped net keeps all of its wiring and
    gains the wires and vias that the router added to its branch net."""
    parser = argparse.ArgumentParser()
    parser.add_argument('--patched', required=True)
    parser.add_argument('--scratch', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--nets', required=True, help='nets.tcl of the patch step')
    parser.add_argument('--lef', required=True)
    parser.add_argument('--pins', required=True, help='tapped_pins.txt of the patch step')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    text = open(args.nets).read()
    lists = {key: value.split() for key, value in re.findall(r'set eco2_(\w+_nets) \{([^}]*)\}', text)}
    patched = Def(args.patched, args.lef)
    scratch = Def(args.scratch, args.lef)
    routed = Def(args.routed, args.lef)
    patched_nets = patched.nets()
    scratch_nets = scratch.nets()
    routed_nets = routed.nets()
    VIA_SHAPES.update(routed.via_shapes)

    replaced = {}
    failures = []
    widths = {layer: round(width * 1000) for layer, width in lef_widths(args.lef).items()}
    new_pins = {}
    old_pins = {}
    for net, inst, pin, kind, shapes in read_pins(args.pins):
        target = new_pins if kind == 'new' else old_pins
        target.setdefault(net, []).append(shapes)

    # WHOLE NETS
    for name in lists['new_nets'] + lists['cut_nets']:
        connections, statement = routed_nets[name]
        if connections != patched_nets[name][0]:
            failures.append(f'{name}: pins differ between the patched and routed layouts')
        elements = routed.elements(statement)
        upper = [element for element in elements if not set(element[3]) <= LOWER]
        if upper:
            failures.append(f'{name}: {len(upper)} routed elements above M4')
        replaced[name] = statement
        print(f'splice: {name} routed whole, {len(elements)} elements')

    # BRANCHES
    for name in lists['tapped_nets']:
        branch = f'eco2_branch_{name}'
        before = collections.Counter(scratch.elements(scratch_nets[branch][1]))
        after = collections.Counter(routed.elements(routed_nets[branch][1]))
        lost = before - after
        base = patched.elements(patched_nets[name][1])
        # The router may lay a wire or via again where the net has its own, which it saw
        # as the branch's special wire; such copies are dropped or cut back.
        gained = trim(list((after - before - collections.Counter(base)).elements()), base)
        path = branch_path(base, gained, new_pins[name], old_pins[name], widths)
        if path is None:
            failures.append(f'{name}: no routed chain from a new load to the net\'s wiring')
            continue
        print(f'splice: {name}: {len(path)} of {len(gained)} routed elements join the new loads to the net, '
              f'{sum(lost.values())} moved wiring elements left out')
        gained = collections.Counter(path)
        upper = [element for element in gained if not set(element[3]) <= LOWER]
        if upper:
            failures.append(f'{name}: {len(upper)} branch elements above M4')
        statement = patched_nets[name][1]
        body = ''.join(statement).rstrip()
        if not body.endswith(';'):
            sys.exit(f'splice: {name} does not end with a semicolon')
        body = body[:-1].rstrip()
        lines = [body + '\n']
        lead = 'NEW' if '+ ROUTED' in body else '+ ROUTED'
        for element in sorted(gained.elements(), key=str):
            lines.append(f'      {lead} {element_text(element, routed.via_layers)}\n')
            lead = 'NEW'
        lines.append('      ;\n')
        replaced[name] = lines

    if failures:
        for failure in failures:
            print(f'splice: FAIL {failure}')
        sys.exit(1)

    # WRITE
    # The patched layout's DEF vias are kept; the router's new ones are added.
    extra_vias = [statement for statement in statements(routed.sections.get('VIAS', []))
                  if ' '.join(statement).split()[1] not in patched.via_layers]
    with open(args.out, 'w') as handle:
        for item in patched.order:
            if item.endswith('\n'):
                if item.split()[:1] == ['VIAS'] and extra_vias:
                    item = f'VIAS {int(item.split()[1]) + len(extra_vias)} ;\n'
                handle.write(item)
            elif item == 'NETS':
                for statement in statements(patched.sections[item]):
                    name = ' '.join(statement).split()[1]
                    handle.writelines(replaced.get(name, statement))
            else:
                handle.writelines(patched.sections[item])
                if item == 'VIAS':
                    for statement in extra_vias:
                        handle.writelines(statement)
    print(f'splice: {len(replaced)} nets written, {len(extra_vias)} vias added')


if __name__ == '__main__':
    main()
