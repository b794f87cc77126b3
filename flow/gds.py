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


def lef_blocks(paths):
    """Sizes in um of the LEF macros of class BLOCK, by name."""
    sizes = {}
    for path in paths:
        name = None
        block = False
        with open(path) as file:
            for line in file:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name, block = words[1], False
                elif name and words[0] == "CLASS":
                    block = len(words) > 1 and words[1] == "BLOCK"
                elif name and block and words[0] == "SIZE" and len(words) > 3:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


def def_placements(path, masters):
    """Placed instances of the given masters: (master, x, y, orientation) with x and y in um."""
    placements = []
    units = None
    in_components = False
    statement = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) > 3:
                units = float(words[3])
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                in_components = False
            elif in_components:
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                if len(statement) > 2 and statement[0] == "-" and statement[2] in masters:
                    for position, word in enumerate(statement):
                        if word in ("FIXED", "PLACED") and statement[position + 1] == "(":
                            x, y = float(statement[position + 2]), float(statement[position + 3])
                            placements.append((statement[2], x / units, y / units, statement[position + 5]))
                statement = []
    return placements


# DEF orientations as KLayout's rotation codes (counterclockwise quarter turns, then mirror at x)
ORIENTATIONS = {name: code.rot for name, code in (
    ("N", db.Trans.R0), ("W", db.Trans.R90), ("S", db.Trans.R180), ("E", db.Trans.R270),
    ("FN", db.Trans.M90), ("FS", db.Trans.M0), ("FW", db.Trans.M45), ("FE", db.Trans.M135))}


def place_blocks(top, layout, sizes, placements):
    """Put every placed hardened block where the DEF has it: the box of its LEF size, turned by its orientation,
    with its lower left corner on the DEF location. Returns the number of instances moved."""
    expected = collections.defaultdict(list)
    for master, x, y, orientation in placements:
        expected[master].append((x, y, orientation))
    moved = 0
    for master, places in expected.items():
        cell = layout.cell(master)
        if cell is None:
            sys.exit(f"gds: the DEF places {master}, which no layout holds")
        width, height = sizes[master]
        box = db.DBox(0, 0, width, height)
        instances = [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()]
        if len(instances) != len(places):
            sys.exit(f"gds: {len(places)} instances of {master} in the DEF, {len(instances)} in the layout")
        wanted = set()
        for x, y, orientation in places:
            code = ORIENTATIONS[orientation]
            turned = db.DTrans(code % 4, code >= 4, 0.0, 0.0) * box
            wanted.add((code, round(x - turned.left, 4), round(y - turned.bottom, 4)))
        found = set()
        for instance in instances:
            trans = instance.dcplx_trans
            code = trans.s_trans().rot
            found.add((code, round(trans.disp.x, 4), round(trans.disp.y, 4)))
        if found == wanted:
            continue
        # The reader puts the displacement of a turned or mirrored block on the DEF location itself; the
        # displacement is moved so that the turned box starts there.
        for instance in instances:
            trans = instance.dcplx_trans
            code = trans.s_trans().rot
            turned = db.DTrans(code % 4, code >= 4, 0.0, 0.0) * box
            corrected = (code, round(trans.disp.x - turned.left, 4), round(trans.disp.y - turned.bottom, 4))
            if corrected not in wanted:
                sys.exit(f"gds: an instance of {master} at {trans} matches no placement of the DEF")
            instance.dcplx_trans = db.DCplxTrans(1.0, trans.angle, trans.is_mirror(),
                                                 db.DVector(corrected[1], corrected[2]))
            found.discard((code, round(trans.disp.x, 4), round(trans.disp.y, 4)))
            moved += 1
        final = set()
        for instance in instances:
            trans = instance.dcplx_trans
            final.add((trans.s_trans().rot, round(trans.disp.x, 4), round(trans.disp.y, 4)))
        if final != wanted:
            sys.exit(f"gds: the instances of {master} do not match the DEF's placements")
    return moved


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

    # hardened blocks on their DEF places, whatever the reader made of their orientation
    sizes = lef_blocks(args.lef)
    placements = def_placements(args.def_file, set(sizes))
    if placements:
        moved = place_blocks(top, layout, sizes, placements)
        print(f"gds: {len(placements)} hardened blocks on their places, {moved} of them moved")

    # only the design's own tree goes out
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    # Cells that no layout file holds pass for the allowed ones alone, and go out empty, as stock flows write
    # them. Their LEF pins would bring the memories' own 24 nm gaps between a pin and the supply bar on its
    # track into the layout, which the deck's M4 tip-to-tip rule fails (run R6 of the dispatch: 124 markers).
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
        for name in undrawn:
            result.cell(name).clear_shapes()
        print(f"gds: without layout, as allowed, written empty: {', '.join(sorted(undrawn))}")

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

    # no time stamps, so that the same layout gives the same file and its hash in sign-off reports stays valid
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    result.write(args.out, options)
    print(f"gds: wrote {args.out} with {result.cells()} cells")


if __name__ == "__main__":
    main()
