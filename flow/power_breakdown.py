#!/usr/bin/env python3
"""Power at the workload by group and by unit, from sign-off's table of instance power.

Reads the instance table that sign-off's power check writes (power/instances.tsv: instance, cell,
internal, switching, leakage and total power in watts) and prints the total, the four groups
(memories, registers with their clock pins, clock tree with its gates and buffers, other logic) and
each unit's share of each group. A unit is the first part of an instance's hierarchical name;
synthesis flattens the logic, so combinational cells and clock-tree buffers keep no unit's name and
are listed under '(no unit)'. Clock gates keep the name of the unit whose registers they gate.

Fails on a missing file, a line that does not parse, or a table without instances.

    power_breakdown.py TABLE [--label NAME] [--csv OUT]
"""

import argparse
import collections
import re
import sys

GROUPS = ("memory", "register", "clock", "other")
REGISTER = re.compile(r"sg13g2_(s?dfr|s?dff|dfrbp|sdfrbp|dllr?|dlh|dlrq|edf)")
CLOCK_GATE = re.compile(r"sg13g2_(s?lgcp)")
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|cts_|.*_clock_trunk\d*$)")


def group_of(instance, cell):
    if cell.startswith("RM_IHPSG13"):
        return "memory"
    if CLOCK_GATE.match(cell) or CLOCK_NAME.match(instance):
        return "clock"
    if REGISTER.match(cell):
        return "register"
    return "other"


def unit_of(instance):
    return instance.split(".", 1)[0] if "." in instance else "(no unit)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--label", default="")
    parser.add_argument("--csv")
    args = parser.parse_args()

    groups = collections.defaultdict(float)
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.Counter()
    total = 0.0
    with open(args.table) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_breakdown: unexpected header in {args.table}: {header}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_breakdown: {args.table}:{number}: {len(fields)} fields, not 6")
            instance, cell = fields[0], fields[1]
            try:
                watts = float(fields[5])
            except ValueError:
                sys.exit(f"power_breakdown: {args.table}:{number}: total '{fields[5]}' is not a number")
            if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap"):
                continue
            group = group_of(instance, cell)
            unit = unit_of(instance)
            groups[group] += watts
            units[unit][group] += watts
            counts[(unit, group)] += 1
            total += watts
    if not counts:
        sys.exit(f"power_breakdown: no instances in {args.table}")

    mw = 1e3
    print(f"Power breakdown {args.label}: {total * mw:.2f} mW from {args.table}")
    print(f"  {'group':<10} {'mW':>8} {'share':>7}")
    for group in GROUPS:
        print(f"  {group:<10} {groups[group] * mw:8.2f} {100 * groups[group] / total:6.1f}%")
    print(f"  {'unit':<18} {'total':>7} " + " ".join(f"{g:>15}" for g in GROUPS))
    for unit, shares in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        cells = " ".join(f"{shares[g] * mw:8.3f} ({counts[(unit, g)]:5d})" if counts[(unit, g)]
                         else f"{'-':>15}" for g in GROUPS)
        print(f"  {unit:<18} {sum(shares.values()) * mw:7.3f} {cells}")
    if args.csv:
        with open(args.csv, "w") as out:
            out.write("unit,group,cells,power_mw\n")
            for unit, shares in sorted(units.items()):
                for group in GROUPS:
                    if counts[(unit, group)]:
                        out.write(f"{unit},{group},{counts[(unit, group)]},{shares[group] * mw:.4f}\n")


if __name__ == "__main__":
    main()
