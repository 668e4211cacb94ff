# Pin and tap map of the top

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: ofp_top_pins.py FINAL.DEF LEF_FILES(colon-separated) OUT.svg")
def_path, lef_paths, out_path = sys.argv[1], sys.argv[2].split(":"), sys.argv[3]

# Read the macro sizes
sizes = {}
for path in lef_paths:
    text = open(path).read()
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))
print(f"pins: {len(sizes)} macro sizes read")

# Read the outline, the macros and the pins
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
outline = [int(value) / units for value in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text).group(1))]
outline = list(zip(outline[0::2], outline[1::2]))
die_width = max(x for x, _ in outline)
die_height = max(y for _, y in outline)

macros = []
for name, master, x, y, orientation in re.findall(
        r"^\s+- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+) ;", text, re.M):
    if master in sizes:
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, width, height))
print(f"pins: {len(macros)} macros placed")

pins = []
block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
for entry in block.split("\n    - ")[1:]:
    name = entry.split()[0].replace("\\", "")
    net = re.search(r"\+ NET (\S+)", entry).group(1)
    shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) "
                        r"\( (-?\d+) (-?\d+) \)", entry)
    if not shapes:
        sys.exit(f"pins: no placed shape for pin {name}")
    for layer, x0, y0, x1, y1, px, py in shapes:
        box = [(int(px) + int(x0)) / units, (int(py) + int(y0)) / units,
               (int(px) + int(x1)) / units, (int(py) + int(y1)) / units]
        pins.append((name, net, layer, box))
print(f"pins: {len(pins)} pin shapes read")

# Group the signal pins by edge and layer
def group_of(name, layer):
    if name.startswith("ev_"):
        return "events, notch's north edge" if layer == "Metal2" else "events, notch's east edge"
    if name.startswith("tn_"):
        return "tensors"
    return "ring, power handshake, clocks, resets, scan"

groups = {}
for name, net, layer, box in pins:
    if net in ("VDD", "VDD_FLOW", "VSS"):
        continue
    groups.setdefault(group_of(name, layer), []).append(box)

# Map microns to the picture, north up
scale = 0.19
margin_left, margin_top, margin_right, margin_bottom = 30, 70, 250, 40
picture_width = die_width * scale + margin_left + margin_right
picture_height = die_height * scale + margin_top + margin_bottom

def px(x):
    return margin_left + x * scale

def py(y):
    return margin_top + (die_height - y) * scale

svg = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{picture_width:.0f}" height="{picture_height:.0f}" '
       f'font-family="sans-serif" font-size="12">',
       f'<rect width="100%" height="100%" fill="white"/>']

# Draw the outline and the notch
points = " ".join(f"{px(x):.1f},{py(y):.1f}" for x, y in outline)
svg.append(f'<polygon points="{points}" fill="#f4f4f4" stroke="black" stroke-width="1.5"/>')
notch_x = min(x for x, y in outline if 0 < x < die_width)
notch_y = min(y for x, y in outline if 0 < y < die_height)
svg.append(f'<text x="{px(notch_x / 2):.1f}" y="{py(notch_y / 2):.1f}" text-anchor="middle">notch, '
           f'{notch_x:.2f} x {notch_y:.2f} um</text>')
svg.append(f'<text x="{px(notch_x / 2):.1f}" y="{py(notch_y / 2) + 15:.1f}" text-anchor="middle">'
           f'(sensor receiver)</text>')

# Draw the partitions and the memories
for name, master, x, y, width, height in macros:
    fill = "#dce8f5" if master == "ofp_flow" else "#f5e6cc"
    svg.append(f'<rect x="{px(x):.1f}" y="{py(y + height):.1f}" width="{width * scale:.1f}" '
               f'height="{height * scale:.1f}" fill="{fill}" stroke="#555" stroke-width="0.8"/>')
    label = name if master == "ofp_flow" else "memory"
    svg.append(f'<text x="{px(x + width / 2):.1f}" y="{py(y + height / 2) + 4:.1f}" text-anchor="middle" '
               f'fill="#333">{label}</text>')

# Mark each pin group, drawn at least 5 pixels long so that it shows
colours = {"events, notch's north edge": "#c0392b", "events, notch's east edge": "#d35400", "tensors": "#27ae60",
           "ring, power handshake, clocks, resets, scan": "#8e44ad"}
label_places = {}
for label, boxes in groups.items():
    x0 = min(box[0] for box in boxes)
    y0 = min(box[1] for box in boxes)
    x1 = max(box[2] for box in boxes)
    y1 = max(box[3] for box in boxes)
    left, right, top, bottom = px(x0), px(x1), py(y1), py(y0)
    if right - left < 5:
        left, right = (left + right) / 2 - 3, (left + right) / 2 + 3
    if bottom - top < 5:
        top, bottom = (top + bottom) / 2 - 3, (top + bottom) / 2 + 3
    svg.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{right - left:.1f}" height="{bottom - top:.1f}" '
               f'fill="{colours[label]}"/>')
    label_places[label] = ((left + right) / 2, (top + bottom) / 2, len(boxes))

# Label the pin groups beside the outline
for label, (x, y, count) in label_places.items():
    if label.startswith("events, notch's north"):
        text_x, text_y, anchor = x - 40, y - 50, "end"
    elif label.startswith("events"):
        text_x, text_y, anchor = x - 40, y + 60, "end"
    elif label == "tensors":
        text_x, text_y, anchor = px(die_width) + 12, y - 30, "start"
    else:
        text_x, text_y, anchor = x, margin_top - 30, "middle"
    svg.append(f'<line x1="{x:.1f}" y1="{y:.1f}" x2="{text_x:.1f}" y2="{text_y + 4:.1f}" stroke="{colours[label]}"/>')
    svg.append(f'<text x="{text_x:.1f}" y="{text_y:.1f}" text-anchor="{anchor}" fill="{colours[label]}">'
               f'{label} ({count} pins)</text>')

# Mark the supply taps, drawn at least 6 pixels wide
tap_colours = {"VDD": "#e67e22", "VDD_FLOW": "#2980b9", "VSS": "#2c3e50"}
for name, net, layer, box in pins:
    if net not in tap_colours:
        continue
    left, right, top, bottom = px(box[0]), px(box[2]), py(box[3]), py(box[1])
    if right - left < 6:
        left, right = (left + right) / 2 - 3, (left + right) / 2 + 3
    if bottom - top < 6:
        top, bottom = (top + bottom) / 2 - 3, (top + bottom) / 2 + 3
    svg.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{right - left:.1f}" height="{bottom - top:.1f}" '
               f'fill="{tap_colours[net]}"/>')
    if net == "VDD_FLOW":
        svg.append(f'<text x="{px(die_width) + 12:.1f}" y="{(top + bottom) / 2 + 4:.1f}" fill="{tap_colours[net]}">'
                   f'VDD_FLOW and VSS, y {box[1]:.2f}</text>')
    elif net == "VDD":
        svg.append(f'<text x="{(left + right) / 2:.1f}" y="{top - 6:.1f}" text-anchor="middle" '
                   f'fill="{tap_colours[net]}">VDD</text>')

# Add a key to the tap colours
for row, (net, colour) in enumerate(tap_colours.items()):
    key_y = picture_height - 32 + row * 12 - 12
    svg.append(f'<rect x="{margin_left}" y="{key_y - 8:.1f}" width="8" height="8" fill="{colour}"/>')
    svg.append(f'<text x="{margin_left + 12}" y="{key_y:.1f}" font-size="11">{net} tap</text>')

# Add the scale and the title
svg.append(f'<text x="{margin_left}" y="18" font-size="14">ofp_top, {die_width:.2f} x {die_height:.2f} um, '
           f'signal pins and TopMetal2 supply taps, north up</text>')
bar = 1000 * scale
svg.append(f'<line x1="{px(die_width) - bar:.1f}" y1="{picture_height - 15:.1f}" x2="{px(die_width):.1f}" '
           f'y2="{picture_height - 15:.1f}" stroke="black" stroke-width="2"/>')
svg.append(f'<text x="{px(die_width) - bar / 2:.1f}" y="{picture_height - 20:.1f}" text-anchor="middle">1000 um</text>')
svg.append("</svg>")

# Write the picture
with open(out_path, "w") as stream:
    stream.write("\n".join(svg) + "\n")
print(f"pins: wrote {out_path}, {len(groups)} pin groups and "
      f"{sum(1 for pin in pins if pin[1] in tap_colours)} taps")
