# ----------------------------------------------------------------------------
# layout_image.py    Picture of the routed block by unit
# ----------------------------------------------------------------------------

# Run by KLayout in batch mode, with -rd for each of def_file, lef_files
# (separated by spaces), out_file, width in pixels and legend (0 or 1).

import re
import struct
import zlib
from collections import deque

import pya

# ----------------------------------------------------------------------------
# Groups and colours
# ----------------------------------------------------------------------------

# Units by the first level of the instance path that names one
UNITS = [
    ("u_isp_rx",      "input receiver",    "#e6194b"),
    ("u_line_buffer", "line buffer",       "#f58231"),
    ("u_lane",        "lanes",             "#ffd21f"),
    ("u_bank_xbar",   "crossbar",          "#3cb44b"),
    ("u_tile_ctrl",   "tile controller",   "#2eb8b8"),
    ("u_out_bank",    "output banks",      "#4363d8"),
    ("u_tile_drain",  "tile drain",        "#911eb4"),
    ("u_ahb_regs",    "AHB registers",     "#f032e6"),
    ("u_clk_rst",     "clocks and resets", "#8b4513"),
]
BUFFERS = ("tree and repair buffers", "#9a9a9a")
OTHER   = ("other", "#d2d2d2")

# Spare cells by the prefix of the spares stage. A spare with a pin on a
# net other than its group's ties was taken by a metal change, and is drawn
# enlarged, since a single cell is a few pixels wide.
SPARE_PREFIX = "spare_"
SPARE_TIE    = re.compile(r"spare_g\d+_tie_(lo|hi)$")
SPARES       = ("spare cells", "#000000")
USED_SPARES  = ("spare cells in use", "#39ff14")

# Cells that the clock tree, scan and timing repair added
BUFFER_PREFIXES = ("clkbuf", "clkload", "hold", "rebuffer", "split", "input", "output", "load", "wire",
                   "scan_enable_tree", "scan_out_buffer")

MACROS = [
    ("PLL",              "#303030"),
    ("SRAM, line buffer", "#b35900"),
    ("SRAM, bank column", "#1f3d99"),
]

PINS = [
    ("ISP stream",         "#e6194b", r"s_axis_"),
    ("AXI write master",   "#4363d8", r"m_axi_"),
    ("AHB slave and irq",  "#f032e6", r"ahb_|irq$"),
    ("clocks and resets",  "#8b4513", r"clk_|isp_clk_o$|rst_n$|fabric_rst_n$"),
    ("scan",               "#000000", r"scan_"),
]

# Nets wider than this join unrelated logic (enables, resets), and scan and
# clock pins join neighbours of other units
FANOUT_LIMIT = 16
SKIPPED_PINS = {"CLK", "SE", "SI"}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

sizes = {}
for path in lef_files.split():
    with open(path) as lef:
        for name, size_x, size_y in re.findall(r"^\s*MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;",
                                              lef.read(), re.MULTILINE | re.DOTALL):
            sizes[name] = (float(size_x), float(size_y))

components = {}
pins = []
connections = []
used_spares = set()
with open(def_file) as lines:
    section = ""
    net = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS") and section == "":
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = ""
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = pya.Box(numbers[0], numbers[1], numbers[2], numbers[3])
        elif section == "COMPONENTS":
            found = re.search(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if found:
                name, master, x, y, orient = found.groups()
                components[name] = (master, int(x), int(y), orient)
        elif section == "PINS":
            if words[0] == "-":
                pin = words[1]
            elif words[0] == "+" and words[1] in ("PLACED", "FIXED"):
                pins.append((pin, int(words[3]), int(words[4])))
        elif section == "NETS":
            if words[0] == "-":
                net = []
                connections.append(net)
                tie = SPARE_TIE.match(words[1]) is not None
            elif words[0] != "(":
                net = None
            if net is not None:
                found = [item for item in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line) if item[0] != "PIN"]
                net.extend(found)
                if not tie:
                    used_spares.update(cell for cell, _ in found if cell.startswith(SPARE_PREFIX))

# ----------------------------------------------------------------------------
# Unit of each cell
# ----------------------------------------------------------------------------

def unit_of(name):
    for part in name.replace("\\", "").split("."):
        for index, (prefix, _, _) in enumerate(UNITS):
            if part.startswith(prefix):
                return index
    return None


groups = {}
for name, (master, _, _, _) in components.items():
    if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
        continue
    if name.startswith(SPARE_PREFIX):
        groups[name] = "used spare" if name in used_spares else "spare"
    elif name.startswith(BUFFER_PREFIXES):
        groups[name] = "buffer"
    else:
        groups[name] = unit_of(name)

# Synthesis was flat, so only registers keep their unit's path. Each logic
# cell takes the unit of the nearest named cell through the netlist.
neighbours = {}
for net in connections:
    cells = [cell for cell, pin in net if pin not in SKIPPED_PINS and cell in groups]
    if len(cells) > FANOUT_LIMIT:
        continue
    for cell in cells:
        neighbours.setdefault(cell, []).extend(cells)

queue = deque(name for name, group in groups.items() if isinstance(group, int))
while queue:
    cell = queue.popleft()
    for other in neighbours.get(cell, []):
        if groups[other] is None:
            groups[other] = groups[cell]
            queue.append(other)

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
styles = []


def layer(colour, frame=None, solid=True):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, colour, frame or colour, solid))
    return index


cell_layers = [layer(colour) for _, _, colour in UNITS]
buffer_layer = layer(BUFFERS[1])
other_layer = layer(OTHER[1])
spare_layer = layer(SPARES[1])
used_spare_layer = layer(USED_SPARES[1])
macro_layers = [layer(colour, "#000000") for _, colour in MACROS]
pin_layers = [layer(colour) for _, colour, _ in PINS]
die_layer = layer("#000000", solid=False)
text_layer = layer("#000000", solid=False)

top.shapes(die_layer).insert(die)

# Cells and macros
for name, (master, x, y, orient) in components.items():
    if master not in sizes or master.startswith(("FILLER", "TAPCELL")):
        continue
    cell_width, cell_height = (round(size * units) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    box = pya.Box(x, y, x + cell_width, y + cell_height)
    label = None
    if master == "pll_core":
        target, label = macro_layers[0], "PLL"
    elif master.startswith("fakeregfile"):
        column = re.search(r"u_ram\\?\[(\d+)\\?\]", name).group(1)
        if "u_line_buffer" in name:
            target, label = macro_layers[1], "LB"
        else:
            target, label = macro_layers[2], "C" + column
    else:
        group = groups.get(name)
        if group == "buffer":
            target = buffer_layer
        elif group == "spare":
            target = spare_layer
        elif group == "used spare":
            target = used_spare_layer
            box = box.enlarged(round(0.8 * units), round(0.8 * units))
        else:
            target = other_layer if group is None else cell_layers[group]
    top.shapes(target).insert(box)
    if label:
        text = pya.Text(label, pya.Trans(box.center().x, box.center().y))
        text.size = round(2.6 * units)
        text.halign = pya.Text.HAlignCenter
        text.valign = pya.Text.VAlignCenter
        top.shapes(text_layer).insert(text)

# Pins, enlarged to marks
mark = round(1.2 * units)
for name, x, y in pins:
    for index, (_, _, pattern) in enumerate(PINS):
        if re.match(pattern, name):
            top.shapes(pin_layers[index]).insert(pya.Box(x - mark, y - mark, x + mark, y + mark))
            break

# Legend east of the die
with_legend = legend == "1"
step = round(7.0 * units)
swatch = round(4.0 * units)
left = die.right + round(10.0 * units)
row = die.top - swatch
entries = [(cell_layers[index], label) for index, (_, label, _) in enumerate(UNITS)]
entries += [(buffer_layer, BUFFERS[0]), (other_layer, OTHER[0]), (spare_layer, SPARES[0])]
if used_spares:
    entries.append((used_spare_layer, USED_SPARES[0]))
entries += [(macro_layers[0], "PLL"), (macro_layers[1], "SRAM, line buffer (LB)"),
            (macro_layers[2], "SRAM, bank column k (Ck)")]
entries += [(pin_layers[index], "pins, " + label) for index, (label, _, _) in enumerate(PINS)]
for target, label in entries if with_legend else []:
    top.shapes(target).insert(pya.Box(left, row, left + swatch, row + swatch))
    text = pya.Text(label, pya.Trans(left + swatch + round(2.5 * units), row + swatch // 2))
    text.size = round(3.6 * units)
    text.halign = pya.Text.HAlignLeft
    text.valign = pya.Text.VAlignCenter
    top.shapes(text_layer).insert(text)
    row -= step

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
# A vector font, so that text scales with the picture
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
index = view.show_layout(layout, False)
view.clear_layers()
for target, colour, frame, solid in styles:
    node = pya.LayerPropertiesNode()
    info = layout.get_info(target)
    node.source = f"{info.layer}/{info.datatype}@{index + 1}"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = 0 if solid else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()

# Room for the legend's text, which the box of the shapes leaves out
area = top.bbox().enlarged(round(3.0 * units), round(3.0 * units))
if with_legend:
    area = pya.Box(area.left, area.bottom, area.right + round(78.0 * units), area.top)
image_width = int(width)
image_height = round(image_width * area.height() / area.width())
view.save_image_with_options(out_file, image_width, image_height, 0, 0, 0, pya.DBox(area.left * layout.dbu, area.bottom * layout.dbu,
                                                                       area.right * layout.dbu, area.top * layout.dbu),
                             False)

# A text chunk after the image header names the generator
with open(out_file, "rb") as image:
    data = image.read()
comment = b"Comment\x00Generated by scripts/layout_image.py from " + def_file.encode()
chunk = struct.pack(">I", len(comment)) + b"tEXt" + comment
chunk += struct.pack(">I", zlib.crc32(b"tEXt" + comment) & 0xFFFFFFFF)
header_end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
with open(out_file, "wb") as image:
    image.write(data[:header_end] + chunk + data[header_end:])

counts = {}
for group in groups.values():
    counts[group] = counts.get(group, 0) + 1
summary = ", ".join(f"{label} {counts.get(index, 0)}" for index, (_, label, _) in enumerate(UNITS))
print(f"layout_image: {out_file}, {image_width} x {image_height} px; cells: {summary}, buffers {counts.get('buffer', 0)}, "
      f"other {counts.get(None, 0)}, spares {counts.get('spare', 0)}, spares in use {counts.get('used spare', 0)}")
