#!/usr/bin/env python3
import argparse
import os
import sys

try:
    import klayout.db as db
except ImportError:
    print("gds-cells: FAIL: the klayout Python module is missing (run with $PYTHON_EXE)")
    sys.exit(1)


def fail(message):
    print(f"gds-cells: FAIL: {message}")
    sys.exit(1)


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"{path} missing")
    layout = db.Layout()
    layout.read(path)
    return layout


def geometry(layout, cell):
    # Polygons per layer, merged, and the labels, in the layout's own units.
    shapes = {}
    for index in layout.layer_indexes():
        if cell.shapes(index).is_empty():
            continue
        info = layout.get_info(index)
        region = db.Region(cell.shapes(index))
        region.merge()
        labels = sorted(text.to_s() for text in db.Texts(cell.shapes(index)).each())
        shapes[(info.layer, info.datatype)] = (region, labels)
    return layout.dbu, shapes


def same_geometry(first, second):
    if abs(first[0] - second[0]) > 1e-12 or first[1].keys() != second[1].keys():
        return False
    for key, (region, labels) in first[1].items():
        other_region, other_labels = second[1][key]
        if labels != other_labels or not (region ^ other_region).is_empty():
            return False
    return True


def def_via_names(path):
    # Only the VIAS section is needed, and it comes before the components.
    names = set()
    inside = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIAS":
                inside = True
            elif inside and words[0] == "END" and words[1:2] == ["VIAS"]:
                return names
            elif inside and words[0] == "-":
                names.add(words[1])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                break
    if inside:
        fail(f"{path} has no end to its VIAS section")
    return names


def tech_via_names(path):
    names = set()
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                names.add(words[1])
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit", required=True, help="run-time kit views of the release set-up")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF that the GDS was written from")
    parser.add_argument("--macro", action="append", required=True,
                        help="macro whose layout the top-level merge supplies (repeat for more)")
    args = parser.parse_args()

    # KIT STANDARD CELLS
    gds_list = os.path.join(args.kit, "lists", "gds.txt")
    if not os.path.isfile(gds_list):
        fail(f"{gds_list} missing")
    kit_files = [line.strip() for line in open(gds_list) if line.strip()]
    if not kit_files:
        fail(f"{gds_list} lists no GDS")
    kit_cells = {}
    for path in kit_files:
        kit_layout = read_layout(path)
        for cell in kit_layout.each_cell():
            kit_cells[cell.name] = (path, geometry(kit_layout, cell))
    print(f"kit: {len(kit_cells)} standard cells in {', '.join(kit_files)}")

    release_list = os.path.join(args.kit, "lists", "macros.txt")
    if not os.path.isfile(release_list):
        fail(f"{release_list} missing")
    release_shapes = {line.strip() for line in open(release_list) if line.strip()}
    for macro in args.macro:
        if macro not in release_shapes:
            fail(f"macro {macro} is not a memory shape of the release ({release_list})")

    # VIA CELLS OF THE ROUTED TILE
    # The GDS writer turns every via of the DEF and of the technology LEF into a cell
    # named VIA_<via>, which holds its own geometry.
    tech_lef = os.path.join(args.kit, "lef", "tech.lef")
    if not os.path.isfile(tech_lef):
        fail(f"{tech_lef} missing")
    if not os.path.isfile(args.def_path):
        fail(f"{args.def_path} missing")
    via_cells = {f"VIA_{name}" for name in def_via_names(args.def_path) | tech_via_names(tech_lef)}

    # TILE HIERARCHY
    layout = read_layout(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"top cells {tops}, expected only {args.top}")
    top = layout.cell(args.top)
    referenced = sorted(layout.cell(index).name for index in top.called_cells())
    placements = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placements[name] = placements.get(name, 0) + instance.size()

    groups = {"standard": [], "via": [], "macro": [], "foreign": []}
    missing = []
    empty = []
    differing = []
    for name in referenced:
        cell = layout.cell(name)
        if cell.is_ghost_cell():
            missing.append(name)
        elif cell.is_empty():
            empty.append(name)
        if name in args.macro:
            groups["macro"].append(name)
        elif name in kit_cells:
            groups["standard"].append(name)
            if not cell.is_ghost_cell() and not same_geometry(geometry(layout, cell), kit_cells[name][1]):
                differing.append(name)
        elif name in via_cells and cell.child_cells() == 0:
            groups["via"].append(name)
        else:
            groups["foreign"].append(name)

    # REPORT
    print(f"{args.gds}: top {args.top}, {len(referenced)} cells referenced")
    print(f"  standard cells of the kit: {len(groups['standard'])}, {len(differing)} differ from the kit")
    print(f"  via cells of the routed DEF and technology LEF: {len(groups['via'])}")
    for name in groups["macro"]:
        state = "not defined" if name in missing else "empty" if name in empty else "with layout"
        print(f"  macro {name}: {state}, placements: {placements.get(name, 0)}")
    for name in groups["foreign"]:
        print(f"  foreign {name}: placements: {placements.get(name, 0)}")
    for name in differing:
        print(f"  differs from the kit: {name}")
    bad_empty = [name for name in empty + missing if name not in args.macro]
    for name in bad_empty:
        print(f"  {'not defined' if name in missing else 'empty'}: {name}")

    problems = []
    if groups["foreign"]:
        problems.append(f"{len(groups['foreign'])} foreign cells ({' '.join(groups['foreign'])})")
    if bad_empty:
        problems.append(f"{len(bad_empty)} empty or undefined cells besides the macros ({' '.join(bad_empty)})")
    if differing:
        problems.append(f"{len(differing)} standard cells differ from the kit ({' '.join(differing)})")
    absent = [name for name in args.macro if name not in groups["macro"]]
    if absent:
        problems.append(f"macro not referenced: {' '.join(absent)}")
    if problems:
        fail("; ".join(problems))
    supplied = [name for name in groups["macro"] if name in empty or name in missing]
    print(f"gds-cells: PASS; the top-level merge must supply: {' '.join(supplied) if supplied else 'nothing'}")


if __name__ == "__main__":
    main()
