#!/usr/bin/env python3

import argparse
import collections
import re
import sys

from def_reader import Def, statements

LOWER = {'M1', 'M2', 'M3', 'M4', 'V1', 'V2', 'V3'}
SPARE = re.compile(r'^(spare_c\d+)_\d\d_(\w+)$')


def main():
    """Compares the ECO 2 layout with its base, both as DEF. Fails unless the change is metal-only
    up to M4: the same components in the same places, the same pins and power wiring, every
    net's wiring on V4 and above as in the base, every tapped net's whole wiring kept, and the
    spares' tie nets losing exactly the inputs of the used spares."""
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--eco', required=True)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--report', help='file for the list of changed nets')
    args = parser.parse_args()

    base = Def(args.base, args.lef)
    eco = Def(args.eco, args.lef)
    failures = []
    lines = []

    def fail(text):
        failures.append(text)
        print(f'compare: FAIL {text}')

    # OUTLINE, ROWS, TRACKS AND PINS
    # The counts of vias and nets may grow.
    head_base = [line for line in base.order if line.endswith('\n') and line.split()[:1] not in (['VIAS'], ['NETS'])]
    head_eco = [line for line in eco.order if line.endswith('\n') and line.split()[:1] not in (['VIAS'], ['NETS'])]
    if head_base != head_eco:
        fail('header lines (outline, rows, tracks or section counts) differ')
    for section in ('PINS', 'SPECIALNETS', 'BLOCKAGES', 'REGIONS', 'GROUPS'):
        if base.sections.get(section) != eco.sections.get(section):
            fail(f'section {section} differs')
    base_vias = {' '.join(statement).split()[1]: statement for statement in statements(base.sections.get('VIAS', []))}
    eco_vias = {' '.join(statement).split()[1]: statement for statement in statements(eco.sections.get('VIAS', []))}
    for name, statement in base_vias.items():
        if eco_vias.get(name) != statement:
            fail(f'via {name} of the base differs or is missing')
    for name in eco_vias.keys() - base_vias.keys():
        if not set(eco.via_layers[name]) <= LOWER:
            fail(f'new via {name} lies above M4')

    # COMPONENTS
    base_components = base.components()
    eco_components = eco.components()
    for name in base_components.keys() - eco_components.keys():
        fail(f'component {name} removed')
    for name in eco_components.keys() - base_components.keys():
        fail(f'component {name} added')
    moved = [name for name in base_components.keys() & eco_components.keys()
             if base_components[name] != eco_components[name]]
    for name in sorted(moved):
        fail(f'component {name} changed: {base_components[name]} -> {eco_components[name]}')
    kinds = collections.Counter()
    for master, *rest in base_components.values():
        kind = 'fill' if master.startswith(('FILLER', 'DECAP')) else 'tap' if master.startswith('TAPCELL') else 'other'
        kinds[kind] += 1
    lines.append(f'components: {len(base_components)} in the base ({kinds["fill"]} fill, {kinds["tap"]} taps), '
                 f'{len(moved)} changed, {len(base_components.keys() ^ eco_components.keys())} added or removed')

    # NETS
    base_nets = base.nets()
    eco_nets = eco.nets()
    changed_layers = set()
    table = []
    upper_checked = 0
    for name in sorted(base_nets.keys() | eco_nets.keys()):
        base_pins, base_statement = base_nets.get(name, (set(), []))
        eco_pins, eco_statement = eco_nets.get(name, (set(), []))
        if base_statement == eco_statement:
            continue
        before = collections.Counter(base.elements(base_statement)) if base_statement else collections.Counter()
        after = collections.Counter(eco.elements(eco_statement)) if eco_statement else collections.Counter()
        lost = before - after
        gained = after - before
        layers = {layer for element in (lost + gained) for layer in element[3]}
        changed_layers |= layers
        upper_before = collections.Counter({key: value for key, value in before.items() if not set(key[3]) <= LOWER})
        upper_after = collections.Counter({key: value for key, value in after.items() if not set(key[3]) <= LOWER})
        upper_checked += 1
        if upper_before != upper_after:
            fail(f'net {name}: wiring on V4 and above differs ({sum((upper_before - upper_after).values())} lost, '
                 f'{sum((upper_after - upper_before).values())} gained)')
        if not base_statement:
            kind = 'new'
        elif base_pins - eco_pins:
            kind = 'cut'
        elif eco_pins - base_pins:
            kind = 'tapped'
            if lost:
                fail(f'net {name}: tapped, but {sum(lost.values())} of its wiring elements are gone')
        else:
            kind = 'rewired'
            fail(f'net {name}: wiring changed although its pins did not')
        table.append((name, kind, len(eco_pins - base_pins), len(base_pins - eco_pins), sum(lost.values()),
                      sum(gained.values()), ' '.join(sorted(layers))))
    lines.append(f'nets: {len(table)} changed, wiring on V4 and above compared for each of them and equal '
                 f'as text for the other {len(base_nets.keys() | eco_nets.keys()) - len(table)}')
    lines.append(f'layers changed: {" ".join(sorted(changed_layers, key=lambda name: (name[0], int(name[1:]))))}')
    if not changed_layers <= LOWER:
        fail(f'layers above M4 changed: {" ".join(sorted(changed_layers - LOWER))}')

    # SPARES AND TIE NETS
    # A spare is used when any of its pins changed net. Each tie net may lose exactly the
    # inputs of its cluster's used spares, and gains nothing.
    pin_net = {}
    for nets, key in ((base_nets, 'base'), (eco_nets, 'eco')):
        for name, (pins, statement) in nets.items():
            for component, pin in pins:
                pin_net[(key, component, pin)] = name
    used = set()
    for (key, component, pin), name in pin_net.items():
        if SPARE.match(component) and pin_net.get(('eco' if key == 'base' else 'base', component, pin)) != name:
            used.add(component)
    released = 0
    for name in sorted(base_nets):
        match = re.match(r'^(spare_c\d+)_tie_lo$', name)
        if not match:
            continue
        cluster = match.group(1)
        base_pins = base_nets[name][0]
        eco_pins = eco_nets.get(name, (set(), []))[0]
        if eco_pins - base_pins:
            fail(f'{name} gained pins: {sorted(eco_pins - base_pins)}')
        for component, pin in sorted(base_pins - eco_pins):
            if component not in used:
                fail(f'{name} lost {component}/{pin}, which is no used spare')
            released += 1
        for component, pin in sorted(base_pins & eco_pins):
            if component in used:
                fail(f'{name} still holds {component}/{pin} of a used spare')
    for component in sorted(used):
        master = base_components[component][0]
        lines.append(f'spare used: {component} ({master})')
    lines.append(f'tie pins released: {released}, all of used spares; every other tie connection stays')

    # REPORT
    lines.append('')
    lines.append(f'{"net":36} {"kind":8} {"pins+":>5} {"pins-":>5} {"lost":>6} {"gained":>6}  layers')
    for row in table:
        lines.append(f'{row[0]:36} {row[1]:8} {row[2]:5d} {row[3]:5d} {row[4]:6d} {row[5]:6d}  {row[6]}')
    text = '\n'.join(lines) + '\n'
    print(text, end='')
    if args.report:
        with open(args.report, 'w') as handle:
            handle.write(text)
            for failure in failures:
                handle.write(f'FAIL {failure}\n')
    if failures:
        print(f'compare: FAIL {len(failures)} faults')
        sys.exit(1)
    print('compare: PASS')


if __name__ == '__main__':
    main()
