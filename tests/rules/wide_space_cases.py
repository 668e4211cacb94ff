"""Draws the test layouts of the TopMetal2 wide-line space deck and checks its verdicts.

Run in KLayout's batch mode with -rd deck=DECK -rd out=FOLDER. Each case is a small layout of
TopMetal2 lines with the number of markers that the deck must give on it: a pair of 12 um lines at
4.0 um (two markers, one from each side) and at 5.0 um, a 2 um line 4.0 um and 5.0 um beside a wide
one, wide pairs at 4.0 um over a run of 50 um (allowed) and of 60 um, two narrow lines at 2.0 um, and
two of the top's pairs of supply feeds at 4.0 um and at the 5.0 um that the top draws. Prints one line
for each case and 'wide space cases: PASS' only when every case gave its count; a case whose deck
did not run or left no readable report fails.
"""

import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

deck = globals().get("deck") or os.environ.get("DECK")
out = globals().get("out") or os.environ.get("OUT")
if not deck or not out:
    sys.exit("wide_space_cases: give deck and out")
out = os.path.abspath(out)
os.makedirs(out, exist_ok=True)

# name: (boxes in um as (x1, y1, x2, y2), markers wanted)
CASES = {
    "wide_pair_4um": ([(0, 0, 200, 12), (0, 16, 200, 28)], 2),
    "wide_pair_5um": ([(0, 0, 200, 12), (0, 17, 200, 29)], 0),
    "narrow_beside_wide_4um": ([(0, 0, 200, 12), (0, 16, 200, 18)], 1),
    "narrow_beside_wide_5um": ([(0, 0, 200, 12), (0, 17, 200, 19)], 0),
    "wide_pair_4um_run_50um": ([(0, 0, 50, 12), (0, 16, 50, 28)], 0),
    "wide_pair_4um_run_60um": ([(0, 0, 60, 12), (0, 16, 60, 28)], 2),
    "narrow_pair_2um": ([(0, 0, 200, 4), (0, 6, 200, 10)], 0),
    "feed_pairs_4um": ([(0, 110.78, 500, 122.78), (0, 126.78, 500, 138.78),
                        (0, 150.78, 500, 162.78), (0, 166.78, 500, 178.78)], 4),
    "feed_pairs_5um": ([(0, 110.28, 500, 122.28), (0, 127.28, 500, 139.28),
                        (0, 150.28, 500, 162.28), (0, 167.28, 500, 179.28)], 0),
}


def draw(name, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    layer = layout.layer(134, 0)
    for box in boxes:
        cell.shapes(layer).insert(db.DBox(*box))
    path = os.path.join(out, name + ".gds")
    layout.write(path)
    return path


def markers(report):
    """Counts the deck's markers, or None when the report is missing or unreadable."""
    if not os.path.exists(report):
        return None
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError:
        return None
    items = root.find("items")
    if items is None:
        return None
    return len(items.findall("item"))


failed = 0
for name, (boxes, wanted) in CASES.items():
    gds = draw(name, boxes)
    report = os.path.join(out, name + ".lyrdb")
    if os.path.exists(report):
        os.remove(report)
    run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", "input=" + gds, "-rd", "top_cell=" + name,
                          "-rd", "report=" + report], capture_output=True, text=True)
    found = markers(report) if run.returncode == 0 else None
    verdict = "pass" if found == wanted else "FAIL"
    if found != wanted:
        failed += 1
    print(f"{name}: {found if found is not None else 'no report'} markers, {wanted} wanted: {verdict}")
    if run.returncode != 0:
        print(run.stdout[-2000:] + run.stderr[-2000:])

print("wide space cases: " + ("PASS" if failed == 0 else f"FAIL ({failed} cases)"))
sys.exit(1 if failed else 0)
