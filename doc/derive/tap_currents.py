#!/usr/bin/env python3
# Supply tap currents of the top, from sign-off's static drop analysis
#
# Reads the supply pins of the routed top from its DEF and the branch currents that the static drop
# analysis wrote for each supply net (NET.current.csv in sign-off's ir folder), and gives for each tap
# the current that crosses the edge of its pin box on TopMetal2, where the analysis holds the supply
# at its ideal voltage. Exits 1 on a missing file or net, a line it can't read, or a tap that no
# branch crosses.
#
#   tap_currents.py FINAL.DEF IR_FOLDER [OUT.txt]

import csv
import os
import re
import sys

NETS = ("VDD", "VDD_FLOW", "VSS")
LAYER = "TopMetal2"


def fail(message):
    sys.exit(f"tap_currents: {message}")


def read_taps(def_path):
    """Gives each supply net's pin boxes on TopMetal2, in um."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not pins:
        fail(f"no PINS section in {def_path}")
    taps = {}
    for block in re.split(r"\n\s*- ", pins.group(1)):
        head = re.match(r"(\S+) \+ NET (\S+)", block)
        if not head or head.group(2) not in NETS:
            continue
        net = head.group(2)
        ports = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:FIXED|PLACED) "
                           r"\( (-?\d+) (-?\d+) \) N\b", block)
        if block.count("+ PORT") != len(ports):
            fail(f"{net}: {block.count('+ PORT')} ports, {len(ports)} read (only orientation N is read)")
        for layer, x1, y1, x2, y2, x, y in ports:
            if layer != LAYER:
                fail(f"{net}: a pin on {layer}")
            x1, y1, x2, y2, x, y = (int(value) / units for value in (x1, y1, x2, y2, x, y))
            taps.setdefault(net, []).append((x + x1, y + y1, x + x2, y + y2))
    for net in NETS:
        if net not in taps:
            fail(f"no pin of {net} in {def_path}")
    return taps


def tap_currents(path, boxes):
    """Sums, for each box, the branch currents between a TopMetal2 node inside it and one outside."""
    if not os.path.exists(path):
        fail(f"missing {path}")
    sums = [0.0] * len(boxes)
    crossings = [0] * len(boxes)

    def inside(box, layer, x, y):
        return layer == LAYER and box[0] - 1e-6 <= x <= box[2] + 1e-6 and box[1] - 1e-6 <= y <= box[3] + 1e-6

    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or header[-1] != "Current" or len(header) != 7:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            try:
                layer0, x0, y0, layer1, x1, y1, current = row
                x0, y0, x1, y1, current = float(x0), float(y0), float(x1), float(y1), float(current)
            except ValueError:
                fail(f"{path}:{number}: can't read {row}")
            for index, box in enumerate(boxes):
                if inside(box, layer0, x0, y0) != inside(box, layer1, x1, y1):
                    sums[index] += abs(current)
                    crossings[index] += 1
    for index, count in enumerate(crossings):
        if count == 0:
            fail(f"{path}: no branch crosses the tap at {boxes[index]}")
    return [value * 1000 for value in sums]


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: tap_currents.py FINAL.DEF IR_FOLDER [OUT.txt]")
    def_path, ir_folder = sys.argv[1], sys.argv[2]
    taps = read_taps(def_path)
    lines = ["Written by doc/derive/tap_currents.py",
             f"Tap currents in mA from {os.path.join(ir_folder, 'NET.current.csv')} and the pins of {def_path}",
             "", f"{'net':10} {'x (um)':>20} {'y (um)':>20} {'mA':>7}"]
    for net in NETS:
        boxes = sorted(taps[net], key=lambda box: (box[1], box[0]))
        currents = tap_currents(os.path.join(ir_folder, f"{net}.current.csv"), boxes)
        for box, current in zip(boxes, currents):
            lines.append(f"{net:10} {box[0]:9.2f} to {box[2]:7.2f} {box[1]:9.2f} to {box[3]:7.2f} {current:7.1f}")
        lines.append(f"{net:10} {'total':>20} {'':>20} {sum(currents):7.1f}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if len(sys.argv) == 4:
        open(sys.argv[3], "w").write(text)


main()
