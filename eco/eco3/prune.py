#!/usr/bin/env python3
"""Takes from each net that lost a pin its wiring near that pin, and gives every pin that then
loses its way to the rest of the net to the routing step as a new load of the net. Releases
the nets near a changed pin whose wiring lies on M1 to M4, so that the router may lay them
again."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'eco2'))

from def_reader import Def, statements  # noqa: E402
from scratch_def import LOWER, VIA_SHAPES, boxes, element_text, lef_widths, on_pin, read_pins, touch  # noqa: E402


def neighbour_lists(elements, widths):
    shapes = [boxes(element, widths) for element in elements]
    neighbours = [set() for element in elements]
    for first in range(len(elements)):
        for second in range(first + 1, len(elements)):
            if any(layer_a == layer_b and touch(box_a, box_b)
                   for layer_a, box_a in shapes[first] for layer_b, box_b in shapes[second]):
                neighbours[first].add(second)
                neighbours[second].add(first)
    return shapes, neighbours


def groups_left(count, removed, neighbours, pin_touch):
    """Groups of the remaining elements, each as (elements, numbers of the pins it touches)."""
    parent = {index: index for index in range(count) if index not in removed}

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for index in parent:
        for other in neighbours[index]:
            if other in parent:
                parent[find(index)] = find(other)
    groups = {}
    for index in parent:
        groups.setdefault(find(index), (set(), set()))[0].add(index)
    for number, members in enumerate(pin_touch):
        for index in members:
            if index in parent:
                groups[find(index)][1].add(number)
    return list(groups.values())


def cell_boxes(layout):
    """Instance name -> placed box, from the components and the sizes in the cell LEFs."""
    sizes = {}
    for path in layout.cell_lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ['MACRO']:
                macro = words[1]
            elif macro and words[:1] == ['SIZE']:
                sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
    result = {}
    for name, (master, status, x, y, orientation) in layout.components().items():
        if x is None or master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        result[name] = (x, y, x + width, y + height)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True, help='patched DEF')
    parser.add_argument('--lef', required=True, help='technology LEF')
    parser.add_argument('--cells', nargs='+', required=True, help='cell LEFs, for the sizes of the cells')
    parser.add_argument('--pins', required=True, help='cut_pins.txt of the patch step')
    parser.add_argument('--tapped', required=True, help='tapped_pins.txt of the patch step, to which pins are added')
    parser.add_argument('--nets', required=True, help='nets.tcl of the patch step, whose net lists are renewed')
    parser.add_argument('--window', type=int, default=1000, help='dbu around a changed pin for released nets')
    parser.add_argument('--cell-window', type=int, default=0, help='dbu around a lost pin\'s cell for its local wiring')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    lost = {}
    kept = {}
    for net, inst, pin, kind, shapes in read_pins(args.pins):
        (lost if kind == 'lost' else kept).setdefault(net, []).append((inst, pin, shapes))
    layout = Def(args.def_path, args.lef)
    layout.cell_lefs = args.cells
    VIA_SHAPES.update(layout.via_shapes)
    widths = {layer: round(width * 1000) for layer, width in lef_widths(args.lef).items()}
    nets = layout.nets()
    cells = cell_boxes(layout)

    # PRUNING
    # Only a via from M1 may sit on a lost pin, and it may touch no kept pin.
    replaced = {}
    failures = []
    again = []
    for name in sorted(lost):
        if name not in nets:
            sys.exit(f'prune: no net {name}')
        connections, statement = nets[name]
        elements = layout.elements(statement)
        kept_items = kept.get(name, [])
        kept_shapes = [shapes for inst, pin, shapes in kept_items]
        shapes, neighbours = neighbour_lists(elements, widths)
        removed = set()
        for inst, pin, pin_shapes in lost[name]:
            if (inst, pin) in connections:
                failures.append(f'{name}: {inst}/{pin} is still on the net')
            if not pin_shapes:
                failures.append(f'{name}: {inst}/{pin} has no M1 shape')
            on = {index for index, element in enumerate(elements) if on_pin(element, pin_shapes, widths)}
            if not on:
                failures.append(f'{name}: no wiring on {inst}/{pin}')
            for index in on:
                kind, item, geometry, layers = elements[index]
                if kind != 'via' or not set(layers) <= {'M1', 'V1', 'M2'}:
                    failures.append(f'{name}: {kind} {item} on {inst}/{pin} is no via from M1')
                elif any(on_pin(elements[index], other, widths) for other in kept_shapes):
                    failures.append(f'{name}: {kind} {item} on {inst}/{pin} also touches a kept pin')
            removed |= on

        # LOCAL WIRING
        # Near a lost pin the net's own wires below V4 would shut the pin in for its new net.
        # They are taken where they meet the lost pin's cell, and every kept
        # pin that then loses its way to the rest of the net is routed again as a new load of
        # the net's branch. What joins no pin any more goes too, as does each element that is
        # left meeting one other element at most and no pin, since the router's check marks
        # such an end. Both may lie on any layer.
        pin_touch = [{index for index in range(len(elements)) if on_pin(elements[index], pin_shapes, widths)}
                     for pin_shapes in kept_shapes]
        on_any_pin = set().union(*pin_touch) if pin_touch else set()

        def prune_ends():
            while True:
                groups = groups_left(len(elements), removed, neighbours, pin_touch)
                main_group = max(groups, key=lambda group: (len(group[1]), len(group[0])))
                loose = {index for members, pins in groups if members is not main_group[0] and not pins
                         for index in members}
                ends = {index for index in main_group[0]
                        if index not in on_any_pin and len(neighbours[index] - removed) <= 1}
                if not loose and not ends:
                    return main_group
                removed.update(loose | ends)

        prune_ends()
        for inst, pin, pin_shapes in lost[name]:
            crossing = [index for index in range(len(elements)) if index not in removed and any(
                layer == 'M2' and touch(box, pin_box) for layer, box in shapes[index] for pin_box in pin_shapes)]
            if not crossing:
                continue
            x1, y1, x2, y2 = cells[inst]
            area = (x1 - args.cell_window, y1 - args.cell_window, x2 + args.cell_window, y2 + args.cell_window)
            for index, element in enumerate(elements):
                if set(element[3]) <= LOWER and any(touch(box, area) for layer, box in shapes[index]):
                    removed.add(index)
            print(f'prune: {name}: wiring crosses {inst}/{pin}, so the wiring in its cell is taken')
        main_group = prune_ends()
        # A pin that no element reached before is taken as joined as before, since its way in
        # lies off the shapes read here; an open there is left to the router's check.
        joined = main_group[1] | {number for number, members in enumerate(pin_touch) if not members}
        routed_again = [kept_items[number] for number in range(len(kept_items)) if number not in joined]
        for inst, pin, pin_shapes in routed_again:
            again.append((name, inst, pin, pin_shapes))
        if routed_again and not any(
                elements[index][0] == 'via' for number in joined for index in pin_touch[number] if index not in removed):
            failures.append(f'{name}: no kept pin with a via of the net is left for the branch to start from')
        for index in sorted(removed):
            kind, item, geometry, layers = elements[index]
            if not set(layers) <= LOWER:
                print(f'prune: {name}: {kind} {item} above M4 taken at {geometry}')
        print(f'prune: {name}: {len(removed)} of {len(elements)} elements taken, {len(joined)} pins joined as before, '
              f'{len(routed_again)} routed again: {" ".join(f"{inst}/{pin}" for inst, pin, box in routed_again)}')

        remaining = [element for index, element in enumerate(elements) if index not in removed]
        body = ''.join(statement).rstrip()
        head = body.split(' + ROUTED ')[0] if ' + ROUTED ' in body else body[:-1]
        head = ' '.join(line.strip() for line in head.splitlines())
        lines = [f'    {head.strip()}\n']
        lead = '+ ROUTED'
        for element in remaining:
            lines.append(f'      {lead} {element_text(element, layout.via_layers)}\n')
            lead = 'NEW'
        lines.append('      ;\n')
        replaced[name] = lines
    if failures:
        for failure in failures:
            print(f'prune: FAIL {failure}')
        sys.exit(1)

    # RELEASED NEIGHBOURS
    # Held wires of other nets can shut a changed pin in, since the router may not move them.
    # A signal net with wiring within the window of a changed pin, and none above M4, loses
    # its wiring and is routed again whole on M2 to M4. Clock nets stay as they are.
    changed = [box for net in lost for inst, pin, shapes in lost[net] for box in shapes]
    changed += [box for net, inst, pin, shapes in again for box in shapes]
    tapped = set()
    for net, inst, pin, kind, shapes in read_pins(args.tapped):
        tapped.add(net)
        if kind == 'new':
            changed.extend(shapes)
    window = [(x1 - args.window, y1 - args.window, x2 + args.window, y2 + args.window) for x1, y1, x2, y2 in changed]
    low_x = min(box[0] for box in window)
    low_y = min(box[1] for box in window)
    high_x = max(box[2] for box in window)
    high_y = max(box[3] for box in window)
    released = []
    for name, (connections, statement) in nets.items():
        if name in lost or name in tapped:
            continue
        text = ' '.join(statement)
        if '+ ROUTED' not in text or '+ USE CLOCK' in text or '+ USE POWER' in text or '+ USE GROUND' in text:
            continue
        points = [(int(x), int(y)) for x, y in re.findall(r'\( (-?\d+) (-?\d+)', text.split('+ ROUTED', 1)[1])]
        if not points or max(x for x, y in points) + 2000 < low_x or min(x for x, y in points) - 2000 > high_x \
                or max(y for x, y in points) + 2000 < low_y or min(y for x, y in points) - 2000 > high_y:
            continue
        elements = layout.elements(statement)
        if not all(set(element[3]) <= LOWER for element in elements):
            continue
        if not any(touch(box, area) for element in elements for layer, box in boxes(element, widths) for area in window):
            continue
        body = ''.join(statement).rstrip()
        head = ' '.join(line.strip() for line in body.split(' + ROUTED ')[0].splitlines())
        replaced[name] = [f'    {head.strip()} ;\n']
        released.append(name)
    print(f'prune: {len(released)} nets near a changed pin released: {" ".join(sorted(released))}')

    # LISTS FOR THE ROUTING STEP
    # The pins routed again join their net's branch as new loads, beside its other pins.
    with open(args.tapped, 'a') as handle:
        for name in sorted({net for net, inst, pin, shapes in again}):
            for inst, pin, shapes in kept[name]:
                kind = 'new' if (name, inst, pin, shapes) in again else 'old'
                handle.write(f'{name} {inst} {pin} {kind} {" ".join(str(value) for box in shapes for value in box)}\n')
    text = open(args.nets).read()
    for key, extra in (('cut_nets', released), ('tapped_nets', sorted({net for net, inst, pin, shapes in again}))):
        match = re.search(rf'^set eco2_{key} \{{([^}}]*)\}}$', text, re.M)
        if not match:
            sys.exit(f'prune: nets.tcl has no list eco2_{key}')
        names = sorted(set(match.group(1).split()) | set(extra))
        text = text[:match.start()] + f'set eco2_{key} {{{" ".join(names)}}}' + text[match.end():]
    with open(args.nets, 'w') as handle:
        handle.write(text)

    # WRITE
    with open(args.out, 'w') as handle:
        for item in layout.order:
            if item.endswith('\n'):
                handle.write(item)
            elif item == 'NETS':
                for statement in statements(layout.sections[item]):
                    name = ' '.join(statement).split()[1]
                    handle.writelines(replaced.get(name, statement))
            else:
                handle.writelines(layout.sections[item])
    print(f'prune: {len(lost)} nets pruned, {len(again)} pins routed again, {len(released)} nets released')


if __name__ == '__main__':
    main()
