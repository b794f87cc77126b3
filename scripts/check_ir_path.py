#!/usr/bin/env python3
"""Static drop of each supply rail from the bumps to the cells of every partition. The top's M9 and M8 straps, their
V8 arrays, the via stacks down to the partitions' M5 straps and those straps between the stacks are solved as one
resistor network, with the bumps as ideal sources and each partition's current drawn from its straps where its cells
and macros join them. The drop from a partition's straps to its cells comes from the partition's own sign-off run,
which holds every strap at the supply, and is added at the worst point of the straps."""
import argparse
import collections
import json
import math
import re
import sys
import tomllib

import numpy as np

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--top-def", default="build/qrs_top/final.def")
parser.add_argument("--partition", nargs="+", default=["qrs_bank", "qrs_dispatch"])
parser.add_argument("--partition-def", nargs="*", default=[], help="LEVEL=DEF, default build/LEVEL/final.def")
parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
parser.add_argument("--rc", required=True, help="the platform's layer and via resistances (setRC.tcl)")
parser.add_argument("--rules", required=True, help="the platform's extraction rules, for the sheet resistances")
parser.add_argument("--report", nargs="*", default=[],
                    help="LEVEL=report.json of a sign-off run, default build/signoff/LEVEL/report.json")
parser.add_argument("--power", nargs="*", default=[], help="LEVEL=mW, in place of the sign-off run's power")
parser.add_argument("--inner", nargs="*", default=[],
                    help="LEVEL=VDD%%,VSS%%, in place of the sign-off run's drop inside the partition")
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply, per rail")
parser.add_argument("--bump-pitch", type=float, default=80.0)
parser.add_argument("--bump-origin", default="centre",
                    help="a VDD bump from the die's lower left corner (um), or centre: the die's centre lies midway "
                    "between a VDD bump and the VSS bump offset from it")
parser.add_argument("--bump-offset", default="40,40", help="VSS array from the VDD array (um)")
parser.add_argument("--bump-size", type=float, default=10.0, help="side of the bump's pad over the M9 straps (um)")
arguments = parser.parse_args()


def fail(text):
    print(f"FAIL  ir_path  {text}")
    sys.exit(1)


def pairs(entries, what):
    found = {}
    for entry in entries:
        key, sign, value = entry.partition("=")
        if not sign or not value:
            fail(f"{what} entry {entry!r} is not LEVEL=VALUE")
        found[key] = value
    return found


def read_lines(path):
    try:
        with open(path) as stream:
            return stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# resistances: vias per cut from the RC settings, sheets from the extraction rules' first width (ohm a square)
cut_ohms = {}
for line in read_lines(arguments.rc):
    match = re.match(r"\s*set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+([0-9.eE+-]+)", line)
    if match:
        cut_ohms[match.group(1)] = float(match.group(2)) * 1000.0
sheet_ohms = {}
rules = read_lines(arguments.rules)
for index, line in enumerate(rules):
    match = re.match(r"Metal (\d+) RESOVER 0\s*$", line)
    if match and index + 2 < len(rules):
        width = re.search(r"width ([0-9.]+)", rules[index + 1])
        values = rules[index + 2].split()
        if width and len(values) == 4:
            sheet_ohms[f"M{match.group(1)}"] = float(values[3]) * 1000.0 * float(width.group(1))
for layer in ("V5", "V6", "V7", "V8"):
    if layer not in cut_ohms:
        fail(f"{arguments.rc} gives no resistance for {layer}")
for layer in ("M5", "M8", "M9"):
    if not sheet_ohms.get(layer):
        fail(f"{arguments.rules} gives no resistance for {layer}")

# cell and macro sizes, and the technology's fixed vias as (cut layer, cuts)
sizes = {}
lef_vias = {}
for path in arguments.lef:
    name = None
    via = None
    layer = None
    for line in read_lines(path):
        words = line.replace(";", " ").split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif name and words[:1] == ["SIZE"]:
            sizes[name] = (float(words[1]), float(words[3]))
        elif words[:1] == ["VIA"] and len(words) > 1:
            via = words[1]
            lef_vias[via] = (None, 0)
        elif via and words[:1] == ["LAYER"]:
            layer = words[1]
        elif via and words[:1] == ["RECT"] and re.fullmatch(r"V\d", layer or ""):
            lef_vias[via] = (layer, lef_vias[via][1] + 1)
        elif via and words[:1] == ["END"]:
            via = None


class Def:
    """Die, components and the supply nets' stripes and vias of one DEF."""

    def __init__(self, path):
        self.units = None
        self.die = None
        self.components = []
        self.vias = dict(lef_vias)
        self.stripes = collections.defaultdict(list)
        self.via_places = collections.defaultdict(list)
        section = None
        net = None
        layer = None
        width = 0.0
        pending = ""
        for line in read_lines(path):
            words = line.split()
            if not words:
                continue
            # a via of the DEF's own may run over several lines
            if section == "VIAS" and (pending or words[0] == "-"):
                pending += " " + line
                if line.rstrip().endswith(";"):
                    name = pending.split()[1]
                    self.vias[name] = self.via_cuts(pending)
                    pending = ""
                continue
            if words[0] == "END" and len(words) > 1:
                section = None
                continue
            if words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "UNITS":
                self.units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) / self.units for value in re.findall(r"-?\d+", line)]
                self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    self.components.append((words[1], words[2], int(match.group(1)) / self.units,
                                            int(match.group(2)) / self.units, match.group(3)))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                    continue
                match = re.search(r"(?:ROUTED|NEW) (\w+) (\d+)", line)
                if match:
                    layer = match.group(1)
                    width = int(match.group(2)) / self.units
                shape = re.search(r"\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", line)
                if shape and width > 0:
                    x0, y0 = int(shape.group(1)), int(shape.group(2))
                    x1 = x0 if shape.group(3) == "*" else int(shape.group(3))
                    y1 = y0 if shape.group(4) == "*" else int(shape.group(4))
                    self.stripes[(net, layer)].append((x0 / self.units, y0 / self.units, x1 / self.units,
                                                       y1 / self.units, width))
                place = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)\s*$", line.rstrip(" ;"))
                if place and place.group(3) in self.vias:
                    self.via_places[net].append((int(place.group(1)) / self.units, int(place.group(2)) / self.units,
                                                 place.group(3)))
        if self.units is None or self.die is None:
            fail(f"{path} has no units or die area")

    @staticmethod
    def via_cuts(line):
        rule = re.search(r"\+ LAYERS \w+ (\w+) \w+", line)
        rows = re.search(r"\+ ROWCOL (\d+) (\d+)", line)
        if rule:
            return rule.group(1), (int(rows.group(1)) * int(rows.group(2)) if rows else 1)
        cuts = re.findall(r"RECT (V\d)", line)
        if not cuts:
            return None, 0
        return cuts[0], len(cuts)


def merged(stripes, vertical):
    """Stripes of one layer as (position, low, high, width), duplicates and overlaps joined."""
    lines = collections.defaultdict(list)
    for x0, y0, x1, y1, width in stripes:
        if vertical and x0 == x1:
            lines[(round(x0, 4), width)].append((min(y0, y1), max(y0, y1)))
        elif not vertical and y0 == y1:
            lines[(round(y0, 4), width)].append((min(x0, x1), max(x0, x1)))
    result = []
    for (position, width), spans in lines.items():
        spans.sort()
        low, high = spans[0]
        for start, end in spans[1:]:
            if start <= high:
                high = max(high, end)
            else:
                result.append((position, low, high, width))
                low, high = start, end
        result.append((position, low, high, width))
    return result


configs = {}
for level in arguments.partition:
    config = {}
    path = f"signoff/{level}.toml"
    try:
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
        if "include" in config:
            with open(config["include"], "rb") as stream:
                included = tomllib.load(stream)
            for key, value in included.items():
                config.setdefault(key, value)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read the sign-off configuration of {level}: {error}")
    configs[level] = config

# each partition's power and inner drop: a sign-off run's report unless given
reports = pairs(arguments.report, "--report")
given_power = pairs(arguments.power, "--power")
given_inner = pairs(arguments.inner, "--inner")
power_mw = {}
inner_pct = {}
for level in arguments.partition:
    report = None
    if level not in given_power or level not in given_inner:
        path = reports.get(level, f"build/signoff/{level}/report.json")
        try:
            with open(path) as stream:
                report = json.load(stream)
        except (OSError, ValueError) as error:
            fail(f"cannot read {path}: {error}")
    if level in given_power:
        power_mw[level] = float(given_power[level])
    else:
        value = report.get("figures", {}).get("power_mw")
        if not isinstance(value, (int, float)) or value <= 0:
            fail(f"the sign-off report of {level} gives no power_mw")
        power_mw[level] = float(value)
    if level in given_inner:
        values = given_inner[level].split(",")
        if len(values) != 2:
            fail(f"--inner {level} needs VDD%,VSS%")
        inner_pct[level] = {"VDD": float(values[0]), "VSS": float(values[1])}
    else:
        found = {}
        for item in report.get("checks", {}).get("ir", {}).get("items", []):
            match = re.match(r"\s*([0-9.eE+-]+) %", item.get("text", ""))
            if item.get("name", "").startswith("drop/") and match:
                found[item["name"][len("drop/"):]] = float(match.group(1))
        if set(found) != {"VDD", "VSS"}:
            fail(f"the sign-off report of {level} gives no drop of VDD and VSS")
        inner_pct[level] = found
if "qrs_top" in given_power:
    top_power_mw = float(given_power["qrs_top"])
else:
    path = reports.get("qrs_top", "build/signoff/qrs_top/report.json")
    try:
        with open(path) as stream:
            whole = json.load(stream).get("figures", {}).get("power_mw")
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not isinstance(whole, (int, float)):
        fail(f"{path} gives no power_mw")
    top_power_mw = whole

top = Def(arguments.top_def)
partition_defs = pairs(arguments.partition_def, "--partition-def")
partitions = {level: Def(partition_defs.get(level, f"build/{level}/final.def")) for level in arguments.partition}
instances = [(name, master, x, y, orient) for name, master, x, y, orient in top.components if master in partitions]
if not instances:
    fail(f"{arguments.top_def} places no partition of {', '.join(arguments.partition)}")
counts = collections.Counter(master for _, master, _, _, _ in instances)
top_own_mw = top_power_mw - sum(power_mw[master] for _, master, _, _, _ in instances)
if top_own_mw < 0:
    fail(f"the top's power {top_power_mw} mW is less than its partitions'")
print(f"power: {', '.join(f'{level} {power_mw[level]:.2f} mW x {counts[level]}' for level in arguments.partition)},"
      f" top logic {top_own_mw:.2f} mW")
sheets = ", ".join(f"{layer} {sheet_ohms[layer]:.3f}" for layer in ("M5", "M8", "M9"))
cuts = ", ".join(f"{layer} {cut_ohms[layer]:.1f}" for layer in ("V5", "V6", "V7", "V8"))
print(f"sheets: {sheets} ohm a square; cuts: {cuts} ohm")

SKIPPED = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def strap_loads(level, net):
    """The partition's M5 straps of one net in its own frame, with the current each draws along its length."""
    layout = partitions[level]
    straps = merged(layout.stripes[(net, "M5")], vertical=True)
    if not straps:
        fail(f"{level} has no M5 strap of {net}")
    step = 0.27
    height = layout.die[3] - layout.die[1]
    bins = int(math.ceil(height / step)) + 1
    xs = np.array([strap[0] for strap in straps])
    order = np.argsort(xs)
    loads = np.zeros((len(straps), bins))

    # macros: their power over the M4 to M5 vias of the net inside them
    macro_mw = configs[level].get("power", {}).get("macro_mw", {})
    macro_total = 0.0
    boxes = []
    for name, master, x, y, orient in layout.components:
        if master in macro_mw:
            if master not in sizes:
                fail(f"no LEF gives the size of {master}")
            width, high = sizes[master]
            if orient in ("W", "E", "FW", "FE"):
                width, high = high, width
            boxes.append((name, master, x, y, x + width, y + high))
    via45 = [(x, y) for x, y, via in layout.via_places[net] if layout.vias[via][0] == "V4"]
    via45 = np.array(via45) if via45 else np.zeros((0, 2))
    for name, master, x0, y0, x1, y1 in boxes:
        inside = via45[(via45[:, 0] >= x0) & (via45[:, 0] <= x1) & (via45[:, 1] >= y0) & (via45[:, 1] <= y1)]
        if len(inside) == 0:
            fail(f"{net} reaches macro {name} of {level} through no M4 to M5 via")
        amps = macro_mw[master] / 1000.0 / arguments.supply
        macro_total += macro_mw[master]
        for x, y in inside:
            strap = int(np.argmin(np.abs(xs - x)))
            loads[strap, min(bins - 1, int(y / step))] += amps / len(inside)

    # cells: each cell's current reaches the nearest straps on either side along its rail
    cell_mw = power_mw[level] - macro_total
    if cell_mw < 0:
        fail(f"the macros of {level} take more than its power")
    rails = collections.defaultdict(list)
    for x0, y0, x1, y1, width in layout.stripes[(net, "M2")]:
        if y0 == y1:
            rails[round(y0, 3)].append((min(x0, x1), max(x0, x1)))
    if not rails:
        fail(f"{level} has no M2 rail of {net}")
    rail_ys = np.array(sorted(rails))
    cells = []
    for name, master, x, y, orient in layout.components:
        if master in macro_mw or SKIPPED.match(master):
            continue
        if master not in sizes:
            fail(f"no LEF gives the size of {master}")
        width, high = sizes[master]
        cells.append((x + width / 2, y, y + high, width * high))
    if not cells:
        fail(f"{level} places no cell")
    area = sum(cell[3] for cell in cells)
    unjoined = 0
    sorted_xs = xs[order]
    for cx, bottom, top_edge, cell_area in cells:
        amps = cell_mw / 1000.0 / arguments.supply * cell_area / area
        # the rail of this net on the cell's lower or upper edge
        edge = None
        for candidate in (bottom, top_edge):
            near = rail_ys[np.argmin(np.abs(rail_ys - candidate))]
            if abs(near - candidate) < 0.01:
                edge = near
        if edge is None:
            unjoined += 1
            strap = int(np.argmin(np.abs(xs - cx)))
            loads[strap, min(bins - 1, int(bottom / step))] += amps
            continue
        span = next(((x0, x1) for x0, x1 in rails[edge] if x0 - 1e-6 <= cx <= x1 + 1e-6), None)
        low, high = span if span else (-math.inf, math.inf)
        position = np.searchsorted(sorted_xs, cx)
        left = order[position - 1] if position > 0 and sorted_xs[position - 1] >= low else None
        right = order[position] if position < len(order) and sorted_xs[position] <= high else None
        row = min(bins - 1, int(edge / step))
        if left is not None and right is not None:
            share = (xs[right] - cx) / (xs[right] - xs[left])
            loads[left, row] += amps * share
            loads[right, row] += amps * (1.0 - share)
        else:
            strap = left if left is not None else right
            if strap is None:
                strap = int(np.argmin(np.abs(xs - cx)))
                unjoined += 1
            loads[strap, row] += amps
    if unjoined > len(cells) // 100:
        fail(f"{unjoined} of {len(cells)} cells of {level} reach no {net} strap along a rail")
    return straps, loads, step


def placed(box, orient, x, y):
    """A point of a partition's own frame in the top's frame, for the orientations the floorplan uses."""
    x0, y0, x1, y1 = box
    width, height = x1 - x0, y1 - y0
    flips = {"N": (False, False), "FS": (False, True), "S": (True, True), "FN": (True, False)}
    if orient not in flips:
        fail(f"partition orientation {orient} is not handled")
    flip_x, flip_y = flips[orient]
    return (width - x if flip_x else x), (height - y if flip_y else y)


class Network:
    def __init__(self):
        self.count = 0
        self.edges = []
        self.load = []
        self.fixed = set()

    def node(self):
        self.load.append(0.0)
        self.count += 1
        return self.count - 1

    def resistor(self, a, b, ohms):
        if a != b:
            self.edges.append((a, b, 1.0 / max(ohms, 1e-9)))

    def solve(self):
        """Drops of every node below the ideal sources, by conjugate gradients with a diagonal preconditioner."""
        edges = np.array(self.edges)
        a, b, g = edges[:, 0].astype(int), edges[:, 1].astype(int), edges[:, 2]
        fixed = np.zeros(self.count, bool)
        fixed[list(self.fixed)] = True
        # every loaded node must reach a source
        parent = list(range(self.count))

        def root(i):
            while parent[i] != i:
                parent[i] = parent[parent[i]]
                i = parent[i]
            return i

        for i, j in zip(a, b):
            parent[root(i)] = root(j)
        fed = {root(i) for i in self.fixed}
        load = np.array(self.load)
        stranded = [i for i in range(self.count) if load[i] > 0 and root(i) not in fed]
        if stranded:
            fail(f"{len(stranded)} loaded nodes reach no bump")
        live = np.array([root(i) in fed for i in range(self.count)])
        free = live & ~fixed
        index = -np.ones(self.count, int)
        index[free] = np.arange(free.sum())
        diagonal = np.zeros(free.sum())
        np.add.at(diagonal, index[a[free[a]]], g[free[a]])
        np.add.at(diagonal, index[b[free[b]]], g[free[b]])
        both = free[a] & free[b]
        ia, ib, gb = index[a[both]], index[b[both]], g[both]
        rhs = load[free]

        def product(x):
            return diagonal * x - np.bincount(ia, gb * x[ib], len(x)) - np.bincount(ib, gb * x[ia], len(x))

        x = rhs / diagonal
        residual = rhs - product(x)
        z = residual / diagonal
        direction = z.copy()
        rz = residual @ z
        norm = np.linalg.norm(rhs)
        for _ in range(200000):
            if np.linalg.norm(residual) <= 1e-11 * norm:
                break
            step = product(direction)
            alpha = rz / (direction @ step)
            x += alpha * direction
            residual -= alpha * step
            z = residual / diagonal
            rz, previous = residual @ z, rz
            direction = z + rz / previous * direction
        else:
            fail("the network's solution did not converge")
        drop = np.zeros(self.count)
        drop[free] = x
        return drop


def bump_sites(net):
    x0, y0, x1, y1 = top.die
    offset = [float(value) for value in arguments.bump_offset.split(",")]
    if arguments.bump_origin == "centre":
        origin = [(x1 - x0 - offset[0]) / 2, (y1 - y0 - offset[1]) / 2]
    else:
        origin = [float(value) for value in arguments.bump_origin.split(",")]
    if net == "VSS":
        origin = [value + shift for value, shift in zip(origin, offset)]
    pitch = arguments.bump_pitch
    xs = np.arange(origin[0] % pitch, x1 - x0, pitch) + x0
    ys = np.arange(origin[1] % pitch, y1 - y0, pitch) + y0
    return [(x, y) for x in xs for y in ys]


def analyse(net):
    network = Network()
    verticals = merged(top.stripes[(net, "M9")], vertical=True)
    horizontals = merged(top.stripes[(net, "M8")], vertical=False)
    if not verticals or not horizontals:
        fail(f"the top has no M9 or no M8 strap of {net}")
    m9_nodes = [dict() for _ in verticals]
    m8_nodes = [dict() for _ in horizontals]

    def on_m9(x, y):
        for k, (position, low, high, width) in enumerate(verticals):
            if abs(x - position) <= width / 2 + 1e-3 and low - 1e-3 <= y <= high + 1e-3:
                return k
        return None

    def on_m8(x, y):
        for k, (position, low, high, width) in enumerate(horizontals):
            if abs(y - position) <= width / 2 + 1e-3 and low - 1e-3 <= x <= high + 1e-3:
                return k
        return None

    def node_at(nodes, key):
        if key not in nodes:
            nodes[key] = network.node()
        return nodes[key]

    # vias of the net: V8 arrays, and stacks from M5 up to M8 gathered by place
    places = collections.defaultdict(dict)
    for x, y, via in top.via_places[net]:
        layer, cuts = top.vias[via]
        places[(round(x, 3), round(y, 3))][layer] = places[(round(x, 3), round(y, 3))].get(layer, 0) + cuts
    v8_count = 0
    stacks = []
    for (x, y), layers in places.items():
        if "V8" in layers:
            strap9, strap8 = on_m9(x, y), on_m8(x, y)
            if strap9 is None or strap8 is None:
                fail(f"{net} V8 at ({x}, {y}) lies on no M9 or M8 strap")
            network.resistor(node_at(m9_nodes[strap9], y), node_at(m8_nodes[strap8], x),
                             cut_ohms["V8"] / layers["V8"])
            v8_count += 1
        if "V7" in layers:
            missing = [layer for layer in ("V5", "V6") if layer not in layers]
            if missing:
                fail(f"{net} stack at ({x}, {y}) has no {' or '.join(missing)}")
            strap8 = on_m8(x, y)
            if strap8 is None:
                fail(f"{net} stack at ({x}, {y}) lies on no M8 strap")
            ohms = sum(cut_ohms[layer] / layers[layer] for layer in ("V5", "V6", "V7"))
            stacks.append((x, y, strap8, ohms))
    if v8_count == 0 or not stacks:
        fail(f"{net} has no V8 array or no stack down to M5")

    # bumps: ideal sources on the M9 straps of their net under the pad, else on the nearest one
    half = arguments.bump_size / 2
    bumps = 0
    snapped = 0
    for bx, by in bump_sites(net):
        under = [k for k, (position, low, high, width) in enumerate(verticals)
                 if abs(bx - position) <= half + width / 2 and low <= by <= high]
        if not under:
            under = [int(np.argmin([abs(bx - strap[0]) for strap in verticals]))]
            snapped += 1
        for k in under:
            network.fixed.add(node_at(m9_nodes[k], by))
        bumps += 1

    # stacks inside a partition feed its strap below; the others carry the top's own logic
    feeds = collections.defaultdict(list)
    own = []
    for x, y, strap8, ohms in stacks:
        upper = node_at(m8_nodes[strap8], x)
        lower = network.node()
        network.resistor(upper, lower, ohms)
        for name, master, px, py, orient in instances:
            box = partitions[master].die
            width, height = box[2] - box[0], box[3] - box[1]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            if px <= x <= px + width and py <= y <= py + height:
                feeds[name].append((x, y, upper, lower, ohms))
                break
        else:
            own.append(lower)
    for lower in own:
        network.load[lower] += top_own_mw / 1000.0 / arguments.supply / len(own)

    # partition straps between their feeds
    segments = []
    r5 = sheet_ohms["M5"]
    for name, master, px, py, orient in instances:
        straps, loads, step = strap_cache[(master, net)]
        box = partitions[master].die
        for k, (position, low, high, width) in enumerate(straps):
            x, _ = placed(box, orient, position, 0.0)
            x += px
            mine = sorted(((fy, upper, lower, ohms) for fx, fy, upper, lower, ohms in feeds[name]
                           if abs(fx - x) <= width / 2 + 1e-3), key=lambda item: item[0])
            if not mine:
                fail(f"{net} strap at x {x:.3f} of {name} has no feed from the top")
            # loads in the top's frame, bottom to top
            profile = loads[k]
            ys = (np.arange(len(profile)) + 0.5) * step
            ys = np.clip(ys, low, high)
            _, tops = placed(box, orient, 0.0, ys)
            tops = tops + py
            sequence = np.argsort(tops)
            ys, amps = tops[sequence], profile[sequence]
            ohm_per_um = r5 / width
            feed_ys = np.array([item[0] for item in mine])
            for i in range(len(mine) - 1):
                ya, yb = feed_ys[i], feed_ys[i + 1]
                network.resistor(mine[i][2], mine[i + 1][2], ohm_per_um * (yb - ya))
                inside = (ys >= ya) & (ys < yb)
                share = (yb - ys[inside]) / (yb - ya)
                network.load[mine[i][2]] += float(amps[inside] @ share)
                network.load[mine[i + 1][2]] += float(amps[inside] @ (1.0 - share))
                segments.append((name, master, x, mine[i], mine[i + 1], ys[inside], amps[inside], ohm_per_um))
            below = ys < feed_ys[0]
            above = ys >= feed_ys[-1]
            network.load[mine[0][2]] += float(amps[below].sum())
            network.load[mine[-1][2]] += float(amps[above].sum())
            segments.append((name, master, x, mine[0], None, ys[below], amps[below], ohm_per_um))
            segments.append((name, master, x, mine[-1], None, ys[above], amps[above], ohm_per_um))

    # the straps of the top grid between their nodes
    r8, r9 = sheet_ohms["M8"], sheet_ohms["M9"]
    for nodes, straps, sheet in ((m9_nodes, verticals, r9), (m8_nodes, horizontals, r8)):
        for k, (position, low, high, width) in enumerate(straps):
            keys = sorted(nodes[k])
            for first, second in zip(keys, keys[1:]):
                network.resistor(nodes[k][first], nodes[k][second], sheet * (second - first) / width)

    total_amps = sum(network.load)
    expected = top_power_mw / 1000.0 / arguments.supply
    if abs(total_amps - expected) > 1e-3 * expected:
        fail(f"{net} draws {total_amps * 1000:.1f} mA in the network against {expected * 1000:.1f} mA of power")
    drop = network.solve()

    # worst point of every partition: its worst strap point, split along the path, plus its inner drop
    worst = {}
    for name, master, x, feed, other, ys, amps, ohm_per_um in segments:
        ya, upper_a, lower_a, _ = feed
        if other is None:
            if len(ys) == 0:
                continue
            # a strap end beyond its last feed, fed from that one alone
            distance = np.abs(ys - ya)
            order = np.argsort(distance)
            beyond = amps[order][::-1].cumsum()[::-1]
            steps = np.diff(np.concatenate([[0.0], distance[order]]))
            along = np.cumsum(beyond * steps) * ohm_per_um
            point = int(np.argmax(along))
            mesh, stack, strap = drop[upper_a], drop[lower_a] - drop[upper_a], along[point]
            where = ys[order][point]
        else:
            yb, upper_b, lower_b, _ = other
            length = yb - ya
            grid = np.linspace(ya, yb, 41)
            sag = np.zeros_like(grid)
            if len(ys):
                low = np.minimum.outer(grid, ys) - ya
                high = yb - np.maximum.outer(grid, ys)
                sag = ohm_per_um * (low * high / length) @ amps
            weight = (grid - ya) / length
            mesh_line = drop[upper_a] * (1 - weight) + drop[upper_b] * weight
            stack_line = (drop[lower_a] - drop[upper_a]) * (1 - weight) + (drop[lower_b] - drop[upper_b]) * weight
            point = int(np.argmax(mesh_line + stack_line + sag))
            mesh, stack, strap = mesh_line[point], stack_line[point], sag[point]
            where = grid[point]
        total = mesh + stack + strap
        if name not in worst or total > worst[name][0]:
            worst[name] = (total, mesh, stack, strap, x, where, master)
    return worst, total_amps, bumps, snapped, len(stacks), v8_count


strap_cache = {}
for level in arguments.partition:
    for net in ("VDD", "VSS"):
        strap_cache[(level, net)] = strap_loads(level, net)

millivolts = arguments.supply * 10.0
sums = {}
for net in ("VDD", "VSS"):
    worst, amps, bumps, snapped, stack_count, v8_count = analyse(net)
    print(f"{net}: {amps * 1000:.1f} mA from {bumps} bumps ({snapped} not over a strap of the net), "
          f"{v8_count} V8 arrays, {stack_count} stacks to M5")
    for name in sorted(worst):
        total, mesh, stack, strap, x, y, master = worst[name]
        inner = inner_pct[master][net]
        share = 100.0 * total / arguments.supply + inner
        print(f"{net} {name}: bumps to M8 {mesh * 1000:.2f} mV, stack {stack * 1000:.2f} mV, M5 strap "
              f"{strap * 1000:.2f} mV at ({x:.2f}, {y:.2f}), inside {inner:.3f}% ({inner * millivolts:.2f} mV): "
              f"{share:.3f}%")
        sums[net] = max(sums.get(net, 0.0), share)
worst_net = max(sums, key=sums.get)
verdict = "pass" if sums[worst_net] <= arguments.limit else "FAIL"
print(f"{verdict}  ir_path  {sums[worst_net]:.2f}% on {worst_net} against {arguments.limit:.1f}% "
      f"(VDD {sums['VDD']:.2f}%, VSS {sums['VSS']:.2f}%)")
sys.exit(0 if verdict == "pass" else 1)
