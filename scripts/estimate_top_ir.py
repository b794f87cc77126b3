#!/usr/bin/env python3
"""Static drop of the top grid between its M9 sources and the partitions' M5 straps, with each partition's current
spread evenly over the via stacks that join the top grid to its straps. The sign-off analysis puts a partition's
whole current into one node, which this estimate stands in for."""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", default="build/qrs_top/final.def")
parser.add_argument("--lef", nargs="+", default=["build/qrs_bank/qrs_bank.lef", "build/qrs_dispatch/qrs_dispatch.lef"])
parser.add_argument("--rc", required=True, help="the platform's layer and via resistances (setRC.tcl)")
parser.add_argument("--power", nargs="+", default=["qrs_bank=84.3", "qrs_dispatch=12.1"],
                    help="MASTER=mW, the power of one partition")
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--limit", type=float, default=2.0, help="percent of the supply")
parser.add_argument("--strap-pitch", type=float, default=21.6, help="M9 source pitch along an M8 strap (um)")
parser.add_argument("--strap-width", type=float, default=1.6, help="M8 strap width (um)")
parser.add_argument("--m8-sheet", type=float, default=0.401, help="M8 sheet resistance (ohm a square)")
arguments = parser.parse_args()


def fail(text):
    print(f"FAIL  top_ir  {text}")
    sys.exit(1)


# resistance of one cut of each via layer (ohm), from set_layer_rc -via in kilo-ohm
cut_ohms = {}
try:
    for line in open(arguments.rc):
        match = re.match(r"\s*set_layer_rc\s+-via\s+(V\d)\s+-resistance\s+([0-9.eE+-]+)", line)
        if match:
            cut_ohms[match.group(1)] = float(match.group(2)) * 1000.0
except OSError as error:
    fail(f"cannot read {arguments.rc}: {error}")
for layer in ("V5", "V6", "V7", "V8"):
    if layer not in cut_ohms:
        fail(f"{arguments.rc} gives no resistance for {layer}")

sizes = {}
for path in arguments.lef:
    name = None
    try:
        for line in open(path):
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    except OSError as error:
        fail(f"cannot read {path}: {error}")

power = {}
for entry in arguments.power:
    master, _, value = entry.partition("=")
    power[master] = float(value)

# partitions placed in the DEF, and the supply vias inside each
units = None
blocks = []
stacks = collections.Counter()
straps = collections.defaultdict(set)
array_cuts = {}
section = None
net = None
with open(arguments.def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and len(words) > 3:
            units = float(words[3])
        if words[0] in ("COMPONENTS", "SPECIALNETS") or (words[0] == "END" and len(words) > 1):
            section = None if words[0] == "END" else words[0]
            continue
        if section == "COMPONENTS" and words[0] == "-" and len(words) > 2 and words[2] in sizes:
            match = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", line)
            width, height = sizes[words[2]]
            if match.group(3) in ("W", "E", "FW", "FE"):
                width, height = height, width
            x, y = int(match.group(1)) / units, int(match.group(2)) / units
            blocks.append((words[1], words[2], x, y, x + width, y + height))
        elif section == "SPECIALNETS":
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
            strap = re.search(r"M8 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", line)
            if strap:
                straps[net].add(int(strap.group(2)) / units)
            for x, y, via in re.findall(r"\( (-?\d+) (-?\d+) \) (\w+)", line):
                kind = re.match(r"(?i)via(\d)_?(\d)", via)
                if not kind or kind.group(1) != "5" and not via.upper().startswith("VIA56"):
                    continue
                cuts = re.search(r"_(\d+)_(\d+)_\d+_\d+$", via)
                array_cuts[via] = int(cuts.group(1)) * int(cuts.group(2)) if cuts else 1
                px, py = int(x) / units, int(y) / units
                for name, _, x0, y0, x1, y1 in blocks:
                    if x0 <= px <= x1 and y0 <= py <= y1:
                        stacks[(net, name)] += 1
                        break
if units is None or not blocks:
    fail(f"{arguments.def_file} places no partition of {', '.join(sizes)}")

# one stack: its M5-M6 array, then single arrays of V6 and V7 of the same cut count, from the DEF's names
stack_cuts = min(array_cuts.values()) if array_cuts else 0
worst = 0.0
failed = False
for net in ("VDD", "VSS"):
    for name, master, x0, y0, x1, y1 in blocks:
        count = stacks[(net, name)]
        if count == 0 or stack_cuts == 0:
            fail(f"{net} reaches {name} through no via stack")
        current = power[master] / 1000.0 / arguments.supply
        stack_ohms = sum(cut_ohms[layer] / stack_cuts for layer in ("V5", "V6", "V7"))
        stack_mv = current / count * stack_ohms * 1000.0
        # one M8 strap between two M9 sources, loaded evenly by the stacks beneath it
        over = [y for y in straps[net] if y0 <= y <= y1]
        if not over:
            fail(f"no M8 strap of {net} crosses {name}")
        per_strap = current / len(over) * arguments.strap_pitch / max(x1 - x0, arguments.strap_pitch)
        strap_ohms = arguments.m8_sheet * arguments.strap_pitch / arguments.strap_width
        strap_mv = per_strap * strap_ohms / 8.0 * 1000.0
        via8_mv = per_strap * cut_ohms["V8"] / 196.0 * 1000.0
        total = stack_mv + strap_mv + via8_mv
        share = 100.0 * total / 1000.0 / arguments.supply
        worst = max(worst, share)
        print(f"{net} {name}: {current * 1000:.1f} mA over {count} stacks of {stack_cuts} cuts, stacks {stack_mv:.2f} mV,"
              f" M8 {strap_mv:.2f} mV, V8 {via8_mv:.2f} mV, {share:.2f}%")
        failed |= share > arguments.limit
print(f"{'FAIL' if failed else 'pass'}  top_ir  worst {worst:.2f}% against {arguments.limit}%")
sys.exit(1 if failed else 0)
