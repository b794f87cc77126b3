"""Stream a routed DEF to GDS and merge the cells' layouts into it."""

import argparse
import collections
import fnmatch
import sys

import klayout.db as db


KEYWORDS = {"NEW", "RECT", "MASK", "VIRTUAL", "DO", "+", ";", "("}


def def_vias(path):
    """Count the vias that the routing of the DEF's nets and special nets places, by name."""
    counts = collections.Counter()
    in_nets = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS"):
                in_nets = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("NETS", "SPECIALNETS"):
                in_nets = False
                continue
            if not in_nets:
                continue
            for position, word in enumerate(words[:-1]):
                if word != ")":
                    continue
                following = words[position + 1:]
                if following[0] == "MASK" and len(following) > 2:
                    following = following[2:]
                name = following[0]
                if name in KEYWORDS or name.startswith("("):
                    continue
                count = 1
                if len(following) > 4 and following[1] == "DO":
                    count = int(following[2]) * int(following[4])
                counts[name] += count
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="name patterns of cells without a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config

    # Absolute LEF paths, so that the technology file's own, which count from the DEF's folder, are not used.
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")

    # cell layouts
    drawn = set()
    for file in args.gds:
        library = db.Layout()
        library.read(file)
        drawn.update(cell.name for cell in library.each_cell())
        layout.read(file)

    # only the design's own tree goes out
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    # Cells that no layout file holds keep only their LEF pins, which passes for the allowed ones alone.
    undrawn = set()
    for cell in result.each_cell():
        if cell.name == args.top or cell.name.startswith("VIA_") or cell.name in drawn:
            continue
        undrawn.add(cell.name)
    refused = sorted(name for name in undrawn
                     if not any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty))
    if refused:
        sys.exit(f"gds: {len(refused)} cells have no layout, among them {', '.join(refused[:5])}")
    if undrawn:
        print(f"gds: without layout, as allowed: {', '.join(sorted(undrawn))}")

    # Every via of the DEF's routing must arrive as a placed via cell with shapes. Vias whose LEF is not
    # found are dropped with a warning only.
    expected = def_vias(args.def_file)
    placed = collections.Counter()
    result_top = result.cell(args.top)
    for instance in result_top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            placed[name[4:]] += instance.cell_inst.size()
    missing = {name: count - placed[name] for name, count in expected.items() if placed[name] < count}
    hollow = [name for name in expected if result.cell("VIA_" + name) is None or result.cell("VIA_" + name).is_empty()]
    print(f"gds: {sum(placed.values())} of {sum(expected.values())} vias placed, {len(expected)} kinds")
    if missing or hollow or not expected:
        kinds = sorted(set(missing) | set(hollow))
        sys.exit(f"gds: vias missing or empty: {', '.join(kinds[:8]) or 'none in the DEF'}")

    result.write(args.out)
    print(f"gds: wrote {args.out} with {result.cells()} cells")


if __name__ == "__main__":
    main()
