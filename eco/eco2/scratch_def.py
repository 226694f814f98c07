#!/usr/bin/env python3

import argparse
import re
import sys

from def_reader import Def, statements

LOWER = {'M1', 'M2', 'M3', 'M4', 'V1', 'V2', 'V3'}


def lef_widths(path):
    widths = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ['LAYER']:
                layer = words[1]
            elif layer and words[:1] == ['WIDTH'] and layer not in widths:
                widths[layer] = float(words[1])
            elif words[:1] == ['END']:
                layer = None
    return widths


def element_text(element, via_layers):
    kind, name, geometry, layers = element
    if kind == 'wire':
        (x1, y1), (x2, y2), extension1, extension2 = geometry
        first = f'( {x1} {y1}{" " + extension1 if extension1 else ""} )'
        second = f'( {x2} {y2}{" " + extension2 if extension2 else ""} )'
        return f'{name} {first} {second}'
    if kind == 'via':
        x, y = geometry
        metal = [layer for layer in via_layers[name] if layer.startswith('M')][0]
        return f'{metal} ( {x} {y} ) {name}'
    x1, y1, x2, y2 = geometry
    return f'{name} ( {x1} {y1} ) RECT ( 0 0 {x2 - x1} {y2 - y1} )'


VIA_SHAPES = {}


def boxes(element, widths):
    """The element's (layer, box) pairs on metal layers. A via without known shapes counts
    as a point on each of its metal layers."""
    kind, name, geometry, layers = element
    if kind == 'via':
        x, y = geometry
        shapes = [(layer, box) for layer, box in VIA_SHAPES.get(name, []) if layer.startswith('M')]
        if not shapes:
            return [(layer, (x, y, x, y)) for layer in layers if layer.startswith('M')]
        return [(layer, (x + box[0], y + box[1], x + box[2], y + box[3])) for layer, box in shapes]
    if kind == 'rect':
        return [(name, geometry)]
    (x1, y1), (x2, y2), extension1, extension2 = geometry
    half = widths[name] // 2
    start = int(extension1) if extension1 else half
    end = int(extension2) if extension2 else half
    if (x1, y1) > (x2, y2):
        x1, y1, x2, y2, start, end = x2, y2, x1, y1, end, start
    if y1 == y2:
        return [(name, (x1 - start, y1 - half, x2 + end, y2 + half))]
    return [(name, (x1 - half, y1 - start, x2 + half, y2 + end))]


def touch(first, second):
    """Shapes that overlap, or a point inside a shape; shapes that only abut do not join."""
    if first[0] == first[2] or second[0] == second[2]:
        return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def components(elements, widths):
    parent = list(range(len(elements)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    shapes = [boxes(element, widths) for element in elements]
    for first in range(len(elements)):
        for second in range(first + 1, len(elements)):
            if any(layer_a == layer_b and touch(box_a, box_b)
                   for layer_a, box_a in shapes[first] for layer_b, box_b in shapes[second]):
                parent[find(first)] = find(second)
    groups = {}
    for index in range(len(elements)):
        groups.setdefault(find(index), []).append(index)
    return list(groups.values()), shapes


def read_pins(path):
    """(net, instance, pin, kind, M1 boxes) of each pin of the tapped nets."""
    for line in open(path):
        words = line.split()
        values = [int(value) for value in words[4:]]
        yield words[0], words[1], words[2], words[3], [tuple(values[index:index + 4]) for index in range(0, len(values), 4)]


def centre(shapes):
    return ((min(box[0] for box in shapes) + max(box[2] for box in shapes)) // 2,
            (min(box[1] for box in shapes) + max(box[3] for box in shapes)) // 2)


def on_pin(element, shapes, widths):
    return any(layer == 'M1' and touch(box, pin) for layer, box in boxes(element, widths) for pin in shapes)


def main():
    """Scratch DEF of the ECO 2 routing session. Each tapped net lends its router a branch net:
    the new loads, and the existing pin nearest them with the net's via on it. The rest of the
    tapped net's wiring goes to the branch as special wire, so that the router keeps it and
    counts it as the branch's own metal, except the shapes on the pins that stay with the
    tapped net."""
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--pins', required=True, help='tapped_pins.txt of the patch step')
    parser.add_argument('--out', required=True)
    parser.add_argument('--tcl', required=True, help='special wires and branch names for the routing session')
    parser.add_argument('--avoid', help='anchor pins (net instance pin) not to use again')
    parser.add_argument('--anchors', help='file for the anchor pin of each branch')
    args = parser.parse_args()
    avoid = set()
    if args.avoid:
        try:
            avoid = {tuple(line.split()) for line in open(args.avoid) if line.strip()}
        except FileNotFoundError:
            pass
    anchors = []

    pins = {}
    for net, inst, pin, kind, shapes in read_pins(args.pins):
        pins.setdefault(net, []).append((inst, pin, shapes, kind))
    layout = Def(args.def_path, args.lef)
    VIA_SHAPES.update(layout.via_shapes)
    widths = {layer: round(width * 1000) for layer, width in lef_widths(args.lef).items()}
    nets = layout.nets()

    # BRANCHES
    replaced = {}
    added = []
    lines = ['set tech [[ord::get_db] getTech]', 'set block [ord::get_db_block]', 'set eco2_branch_nets {}']
    for name in sorted(pins):
        if name not in nets:
            sys.exit(f'scratch: no net {name}')
        statement = nets[name][1]
        elements = layout.elements(statement)
        lower = [index for index, element in enumerate(elements) if set(element[3]) <= LOWER]
        new_pins = [item for item in pins[name] if item[3] == 'new']
        old_pins = [item for item in pins[name] if item[3] == 'old']

        # The existing pin nearest the new loads that has a via of the net on it. The branch
        # takes that pin and the shapes on it, and the router joins the new loads to them.
        best = None
        for item in old_pins:
            if (name, item[0], item[1]) in avoid:
                continue
            members = [index for index, element in enumerate(elements) if on_pin(element, item[2], widths)]
            if not any(elements[index][0] == 'via' for index in members):
                continue
            x, y = centre(item[2])
            distance = sum(abs(x - centre(other[2])[0]) + abs(y - centre(other[2])[1]) for other in new_pins)
            if best is None or distance < best[0]:
                best = (distance, members, [item])
        if best is None:
            sys.exit(f'scratch: {name} has no pin with a via on it')
        distance, members, touched = best
        branch = f'eco2_branch_{name}'
        anchors.extend(f'{name} {item[0]} {item[1]}' for item in touched)
        branch_pins = touched + new_pins
        kept = [item for item in pins[name] if item not in branch_pins]
        joined = ' '.join(line.strip() for line in statement)
        tail = joined.split(' + ROUTED ')[0]
        attributes = tail[tail.index(' + '):] if ' + ' in tail else ''
        connections = ' '.join(f'( {inst} {pin} )' for inst, pin, box, kind in kept)
        replaced[name] = [f'    - {name} {connections}{attributes} ;\n']
        text = [f'    - {branch} ' + ' '.join(f'( {inst} {pin} )' for inst, pin, box, kind in branch_pins) + f'{attributes}\n']
        for order, index in enumerate(members):
            lead = '+ ROUTED' if order == 0 else 'NEW'
            text.append(f'      {lead} {element_text(elements[index], layout.via_layers)}\n')
        text.append('      ;\n')
        added.append(text)

        lines.append(f'lappend eco2_branch_nets {branch}')
        lines.append(f'set swire [odb::dbSWire_create [$block findNet {branch}] ROUTED]')
        # Shapes on the pins that stay with the tapped net are left out of the session, or they
        # would be the branch's metal on another net's pins.
        on_kept = {index for index, element in enumerate(elements) if any(on_pin(element, item[2], widths) for item in kept)}
        for index, (kind, item, geometry, layers) in enumerate(elements):
            if index in members or index in on_kept:
                continue
            if kind == 'via':
                x, y = geometry
                lines.append(f'set via [$tech findVia {item}]')
                lines.append(f'if {{$via eq "NULL"}} {{ set via [$block findVia {item}] }}')
                lines.append(f'odb::dbSBox_create $swire $via {x} {y} NONE')
            else:
                for layer, box in boxes((kind, item, geometry, layers), widths):
                    lines.append(f'odb::dbSBox_create $swire [$tech findLayer {layer}] {" ".join(map(str, box))} NONE')
        print(f'scratch: {name}: branch of {len(new_pins)} new and {len(touched)} existing pins, '
              f'{len(members)} of {len(elements)} wiring elements routed with it')

    # WRITE
    with open(args.out, 'w') as handle:
        for item in layout.order:
            if item.endswith('\n'):
                if item.split()[:1] == ['NETS']:
                    count = int(item.split()[1])
                    item = f'NETS {count + len(added)} ;\n'
                handle.write(item)
            elif item == 'NETS':
                for statement in statements(layout.sections[item]):
                    name = ' '.join(statement).split()[1]
                    handle.writelines(replaced.get(name, statement))
                for text in added:
                    handle.writelines(text)
            else:
                handle.writelines(layout.sections[item])
    with open(args.tcl, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    if args.anchors:
        with open(args.anchors, 'w') as handle:
            handle.write('\n'.join(anchors) + '\n')


if __name__ == '__main__':
    main()
