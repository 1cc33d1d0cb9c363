# ----------------------------------------------------------------------------
# ir_map.py    Map of the static drop on VDD and VSS
# ----------------------------------------------------------------------------

# Run by KLayout in batch mode, with -rd for each of ir_dir (the sign-off ir
# check's folder), def_file, lef_files of the macros (separated by spaces),
# out_file and width in pixels.

import csv
import re
import struct
import sys
import zlib

import pya

NETS = ["VDD", "VSS"]
BIN_UM = 1.0
GAP_UM = 20.0

# Turbo colours from no drop to the worst
COLOURS = ["#30123b", "#4145ab", "#4675ed", "#39a2fc", "#1bcfd4", "#24eca6", "#61fc6c", "#a4fc3b",
           "#d1e834", "#f3c63a", "#fe9b2d", "#f36315", "#d93806", "#b11901", "#7a0403"]

# ----------------------------------------------------------------------------
# Drop at each instance's supply pin
# ----------------------------------------------------------------------------

# KLayout exits with 0 on sys.exit with a message, so the message is printed
# and the code given
def fail(message):
    print(message)
    sys.exit(1)


def report(net):
    with open(f"{ir_dir}/{net}.log") as log:
        text = log.read()
    supply = re.search(r"Supply voltage\s*:\s*(\S+) V", text)
    worst = re.search(r"Worstcase IR drop\s*:\s*(\S+) V", text)
    if not supply or not worst:
        fail(f"ir_map: no IR report in {ir_dir}/{net}.log")
    return float(supply.group(1)), float(worst.group(1))


drops = {}
supplies = {}
for net in NETS:
    supply, worst = report(net)
    supplies[net] = supply
    bins = {}
    with open(f"{ir_dir}/{net}.voltage.csv") as table:
        for row in csv.DictReader(table):
            key = (int(float(row["X location"]) // BIN_UM), int(float(row["Y location"]) // BIN_UM))
            drop = abs(float(row["Voltage"]) - supply)
            bins[key] = max(drop, bins.get(key, 0.0))
    if not bins:
        fail(f"ir_map: {ir_dir}/{net}.voltage.csv holds no pin")

    # The log rounds to three digits
    highest = max(bins.values())
    if abs(highest - worst) > 0.01 * worst:
        fail(f"ir_map: {net} worst drop {highest * 1e3:.3f} mV in the voltage file, "
                 f"{worst * 1e3:.3f} mV in the log")
    drops[net] = bins

rail = max(supplies.values())
top_drop = max(max(bins.values()) for bins in drops.values())

# ----------------------------------------------------------------------------
# Die and macros
# ----------------------------------------------------------------------------

sizes = {}
for path in lef_files.split():
    with open(path) as lef:
        for name, size_x, size_y in re.findall(r"^\s*MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;",
                                               lef.read(), re.MULTILINE | re.DOTALL):
            sizes[name] = (float(size_x), float(size_y))

macros = []
with open(def_file) as lines:
    for line in lines:
        if line.startswith("UNITS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(word) for word in line.split() if re.fullmatch(r"-?\d+", word)]
            die = [number / units for number in numbers[:4]]
        elif line.startswith("END COMPONENTS"):
            break
        else:
            found = re.search(r"^\s*- \S+ (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if found and found.group(1) in sizes:
                size_x, size_y = sizes[found.group(1)]
                if found.group(4) in ("E", "W", "FE", "FW"):
                    size_x, size_y = size_y, size_x
                x, y = int(found.group(2)) / units, int(found.group(3)) / units
                macros.append((x, y, x + size_x, y + size_y))

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("ir_map")
styles = []


def layer(colour, solid=True):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, colour, solid))
    return index


def box(target, x1, y1, x2, y2):
    top.shapes(target).insert(pya.DBox(x1, y1, x2, y2))


def label(text, x, y, size, halign=pya.Text.HAlignLeft):
    shape = pya.DText(text, pya.DTrans(x, y))
    shape.size = size
    shape.halign = halign
    shape.valign = pya.Text.VAlignCenter
    top.shapes(text_layer).insert(shape)


level_layers = [layer(colour) for colour in COLOURS]
macro_layer = layer("#000000", solid=False)
frame_layer = layer("#000000", solid=False)
text_layer = layer("#000000", solid=False)

die_width = die[2] - die[0]
die_height = die[3] - die[1]
for panel, net in enumerate(NETS):
    offset = panel * (die_width + GAP_UM)
    for (column, row), drop in drops[net].items():
        level = min(int(drop / top_drop * len(COLOURS)), len(COLOURS) - 1)
        x, y = offset + column * BIN_UM, row * BIN_UM
        box(level_layers[level], x, y, x + BIN_UM, y + BIN_UM)
    for x1, y1, x2, y2 in macros:
        box(macro_layer, offset + x1, y1, offset + x2, y2)
    box(frame_layer, offset + die[0], die[1], offset + die[2], die[3])
    worst = max(drops[net].values())
    label(f"{net}: worst {worst * 1e3:.2f} mV ({100 * worst / rail:.2f} % of {rail:.2f} V)",
          offset + die_width / 2, die[3] + 7.0, 5.0, pya.Text.HAlignCenter)

# Scale under the panels
scale_left = die_width / 2
scale_width = die_width + GAP_UM
step = scale_width / len(COLOURS)
for index, target in enumerate(level_layers):
    box(target, scale_left + index * step, -16.0, scale_left + (index + 1) * step, -10.0)
for fraction in (0.0, 0.5, 1.0):
    label(f"{fraction * top_drop * 1e3:.1f} mV", scale_left + fraction * scale_width, -21.0, 4.0,
          pya.Text.HAlignCenter)
label("static drop at each instance's supply pin, worst in each 1 um square, macros outlined",
      die_width + GAP_UM / 2, -29.0, 4.0, pya.Text.HAlignCenter)

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
index = view.show_layout(layout, False)
view.clear_layers()
for target, colour, solid in styles:
    node = pya.LayerPropertiesNode()
    info = layout.get_info(target)
    node.source = f"{info.layer}/{info.datatype}@{index + 1}"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0 if solid else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()

area = pya.DBox(die[0] - 4.0, -34.0, 2 * die_width + GAP_UM + 4.0, die[3] + 14.0)
image_width = int(width)
image_height = round(image_width * area.height() / area.width())
view.save_image_with_options(out_file, image_width, image_height, 0, 0, 0, area, False)

# ----------------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------------

# A text chunk after the image header names the generator
with open(out_file, "rb") as image:
    data = image.read()
comment = b"Comment\x00Generated by scripts/ir_map.py from " + ir_dir.encode() + b"/{VDD,VSS}.voltage.csv"
chunk = struct.pack(">I", len(comment)) + b"tEXt" + comment
chunk += struct.pack(">I", zlib.crc32(b"tEXt" + comment) & 0xFFFFFFFF)
header_end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
with open(out_file, "wb") as image:
    image.write(data[:header_end] + chunk + data[header_end:])

print("ir_map: " + ", ".join(f"{net} worst {max(drops[net].values()) * 1e3:.2f} mV" for net in NETS)
      + f", scale 0 to {top_drop * 1e3:.2f} mV, {image_width} x {image_height} px")
