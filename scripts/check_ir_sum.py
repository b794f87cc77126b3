#!/usr/bin/env python3
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--partition", default="build/signoff/qrs_bank/report.json")
parser.add_argument("--top", default="build/signoff/qrs_top/report.json")
parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply")
parser.add_argument("--top-estimate", help="the top's share from scripts/estimate_top_ir.py's output, which stands in "
                    "for the sign-off figure while that lumps each partition's current into one node")
arguments = parser.parse_args()


def fail(text):
    print(f"FAIL  ir_sum  {text}")
    sys.exit(1)


# worst drop of each supply net, from the items drop/NET of the check ir, whose text starts with the share
def drops(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{path} holds no result of the check ir")
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([0-9.eE+-]+) %", item.get("text", ""))
        if not match:
            fail(f"{path}: {name} has no measured share: {item.get('text')!r}")
        found[name[len("drop/"):]] = float(match.group(1))
    if not found:
        fail(f"{path}: the check ir measured no supply net ({check.get('status')})")
    return found


partition = drops(arguments.partition)
if arguments.top_estimate:
    top = {}
    try:
        for line in open(arguments.top_estimate):
            match = re.match(r"(\w+) \S+: .*, ([0-9.]+)%$", line.strip())
            if match:
                top[match.group(1)] = max(top.get(match.group(1), 0.0), float(match.group(2)))
    except OSError as error:
        fail(f"cannot read {arguments.top_estimate}: {error}")
    if not top:
        fail(f"{arguments.top_estimate} holds no estimated share")
else:
    top = drops(arguments.top)

# the partition is fed from the top's straps, so the drops of one rail add
if set(partition) != set(top):
    fail(f"rails differ: {sorted(partition)} in the partition, {sorted(top)} at the top")
sums = {net: partition[net] + top[net] for net in sorted(partition)}
worst = max(sums, key=sums.get)
ok = sums[worst] <= arguments.limit
words = ", ".join(f"{net} {partition[net]:.3f} + {top[net]:.3f} = {sums[net]:.3f}%" for net in sums)
print(f"{'pass' if ok else 'FAIL'}  ir_sum  {sums[worst]:.3f}% on {worst} against {arguments.limit:.1f}% ({words})")
sys.exit(0 if ok else 1)
