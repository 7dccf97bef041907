# Placement picture of one level with its cells colored by unit, run by openroad -python

import argparse
import json
import os
import re
from collections import defaultdict

import odb
from klayout import QtCore, QtGui

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("picture")
parser.add_argument("--design", help="the level's designs/NAME.json, read from the working directory")
parser.add_argument("--pixels", type=int, default=1400, help="height of a tall picture, or 5/3 of a near-square die")
arguments = parser.parse_args()

if not os.path.isfile(arguments.database):
    raise SystemExit(f"error: no database {arguments.database}")
database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
micron = block.getDefUnits()

UNIT_NAME = re.compile(r"^(u_[a-z_]*[a-z])[0-9]*[./]")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_PINS = {"SI", "SE"}

# Units from instance names
cells = {}
unit = {}
instances_of = defaultdict(set)
for inst in block.getInsts():
    if inst.getMaster().getType() not in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW"):
        continue
    cells[inst.getId()] = inst
    match = UNIT_NAME.match(inst.getName())
    if match:
        unit[inst.getId()] = match.group(1)
        instances_of[match.group(1)].add(re.match(r"^[^./]+", inst.getName()).group(0))
named = len(unit)

unplaced = sum(1 for inst in cells.values() if not inst.isPlaced())
if unplaced:
    raise SystemExit(f"error: {unplaced} of {len(cells)} cells in {arguments.database} are not placed")

# Registers named after a wire between units, as synthesis names them, take
# the unit whose output drives that wire in the level's RTL
wired = 0
if arguments.design:
    with open(arguments.design) as file:
        design = json.load(file)
    modules = {}
    for path in design["files"]:
        with open(path) as file:
            modules.update(re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", file.read(), re.M | re.S))
    outputs = {name: set(re.findall(r"^\s*output\s+(?:logic|wire|reg)?\s*(?:signed\s+)?(?:\[[^\]]*\]\s*)*(\w+)", body, re.M))
               for name, body in modules.items()}
    driver_of = {}
    for module, instance, body in re.findall(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\((.*?)\);",
                                             modules[design["top"]], re.M | re.S):
        for port, wire in re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\)", body):
            if port in outputs.get(module, ()):
                driver_of[wire] = instance
    for cell, inst in cells.items():
        stem = re.match(r"^\w*", inst.getName()).group(0)
        if cell not in unit and inst.getMaster().isSequential() and stem in driver_of:
            unit[cell] = UNIT_NAME.match(driver_of[stem] + ".").group(1)
            wired += 1


def buffer_tree(nets):
    seen = set()
    tree = set()
    while nets:
        net = nets.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        driver = net.getFirstOutput()
        if driver is None or not BUFFER.match(driver.getInst().getMaster().getName()):
            continue
        tree.add(driver.getInst().getId())
        nets.extend(iterm.getNet() for iterm in driver.getInst().getITerms()
                    if iterm.isInputSignal() and iterm.getNet() is not None)
    return seen, tree


def is_clock_pin(iterm):
    return iterm.isInputSignal() and iterm.getMTerm().getSigType() == "CLOCK"


# Clock and scan-enable trees, back from their pins through buffers and inverters
clock_nets, clock_tree = buffer_tree([net for net in block.getNets()
                                      if any(is_clock_pin(iterm) for iterm in net.getITerms())])
_, scan_tree = buffer_tree([iterm.getNet() for inst in cells.values() for iterm in inst.getITerms()
                            if iterm.getMTerm().getName() == "SE" and iterm.getNet() is not None])
trees = clock_tree | scan_tree
for cell in trees:
    unit.pop(cell, None)

# Registers behind a unit's clock gate belong to that unit, whatever their names
gated = 0
for cell, inst in cells.items():
    if cell in unit or not inst.getMaster().isSequential():
        continue
    for iterm in inst.getITerms():
        if not is_clock_pin(iterm):
            continue
        net = iterm.getNet()
        while net is not None and net.getFirstOutput() is not None:
            source = net.getFirstOutput().getInst()
            if source.getId() in clock_tree:
                net = source.findITerm("A").getNet() if source.findITerm("A") else None
                continue
            if CLOCK_GATE.match(source.getMaster().getName()) and source.getId() in unit:
                unit[cell] = unit[source.getId()]
                gated += 1
            break

# Signal nets between cells, leaving out clocks and scan pins
net_driver = []
net_loads = []
output_nets = defaultdict(list)
input_nets = defaultdict(list)
for net in block.getNets():
    if net.isSpecial() or net.getId() in clock_nets:
        continue
    driver = None
    loads = []
    for iterm in net.getITerms():
        cell = iterm.getInst().getId()
        if cell not in cells or cell in trees or iterm.getMTerm().getName() in SCAN_PINS:
            continue
        if iterm.isOutputSignal():
            driver = cell
        else:
            loads.append(cell)
    if driver is None or not loads:
        continue
    output_nets[driver].append(len(net_driver))
    for cell in loads:
        input_nets[cell].append(len(net_driver))
    net_driver.append(driver)
    net_loads.append(loads)


def majority(votes):
    return min(votes, key=lambda name: (-votes[name], name)) if votes else None


# Logic belongs to the unit of the cells it drives, as in the RTL, where a
# register's next-state logic sits in the register's module. Each ring
# labels the cells whose loads already have units, by majority, with ties
# to the first unit by name.
pending = [cell for cell in cells if cell not in unit and cell not in trees]
rings = 0
while True:
    updates = {}
    for cell in pending:
        votes = defaultdict(int)
        for index in output_nets[cell]:
            for load in net_loads[index]:
                if load in unit:
                    votes[unit[load]] += 1
        if votes:
            updates[cell] = majority(votes)
    if not updates:
        break
    unit.update(updates)
    pending = [cell for cell in pending if cell not in unit]
    rings += 1

# Logic that drives only pins, and registers that neither their names nor a
# clock gate place, join the unit of their neighbours on either side. A
# neighbour on a net of n cells counts 1/(n-1), so that wide nets weigh less.
late_rings = 0
while pending:
    updates = {}
    for cell in pending:
        votes = defaultdict(float)
        for index in output_nets[cell] + input_nets[cell]:
            members = [net_driver[index]] + net_loads[index]
            for other in members:
                if other in unit:
                    votes[unit[other]] += 1.0 / (len(members) - 1)
        if votes:
            updates[cell] = majority(votes)
    if not updates:
        break
    unit.update(updates)
    pending = [cell for cell in pending if cell not in unit]
    late_rings += 1

# Buffers left between a pin of the level and a macro or another pin
port_buffers = set()
for bterm in block.getBTerms():
    if bterm.getNet() is not None:
        port_buffers.update(iterm.getInst().getId() for iterm in bterm.getNet().getITerms()
                            if iterm.getInst().getId() in pending)

# Cell count and area of each unit
CLOCK_TREE = "clock tree"
SCAN_TREE = "scan-enable tree"
PORT_BUFFERS = "port buffers"
OTHER = "no unit"
group_of = {}
count = defaultdict(int)
area = defaultdict(float)
for cell, inst in cells.items():
    if cell in clock_tree:
        group_of[cell] = CLOCK_TREE
    elif cell in scan_tree:
        group_of[cell] = SCAN_TREE
    elif cell in port_buffers:
        group_of[cell] = PORT_BUFFERS
    else:
        group_of[cell] = unit.get(cell, OTHER)
    master = inst.getMaster()
    count[group_of[cell]] += 1
    area[group_of[cell]] += master.getWidth() * master.getHeight() / micron / micron
print(f"units: {named} cells by name, {wired} registers by RTL wire, {gated} by clock gate, {rings} rings by loads, "
      f"{late_rings} by neighbours, {count[PORT_BUFFERS]} port buffers and {count[OTHER]} cells in no unit")
for name in sorted(name for name in count if count[name]):
    print(f"  {name:16s} {count[name]:6d} cells {area[name]:8.1f} um2")

# Scale: a tall die takes the picture's height, any other 60% of the pixels asked for
die = block.getDieArea()
core = block.getCoreArea()
width = die.dx() / micron
height = die.dy() / micron
if height > 1.5 * width:
    scale = (arguments.pixels - 130) / height
else:
    scale = 0.6 * arguments.pixels / max(width, height)

application = QtGui.QGuiApplication(["place_picture"])


def font(pixels, bold=False):
    result = QtGui.QFont("DejaVu Sans")
    result.setPixelSize(pixels)
    result.setBold(bold)
    return result


LABEL = font(13)
SMALL = font(11)
LEGEND = font(15)
TITLE = font(18, True)
MACRO = font(12, True)
PARTITION = font(22, True)


def text_width(text_font, text):
    return QtGui.QFontMetrics(text_font).horizontalAdvance(text)


def display_name(name):
    numbered = sorted(instances_of[name])
    return f"{numbered[0]} to {numbered[-1]}" if len(numbered) > 1 else name


def interface(stems):
    common = stems[0].split("_")
    for stem in stems[1:]:
        words = stem.split("_")
        length = 0
        while length < min(len(common), len(words)) and common[length] == words[length]:
            length += 1
        common = common[:length]
    return stems[0] if len(set(stems)) == 1 else "_".join(common) + "_*"


# Pins by die edge
sides = defaultdict(list)
pin_marks = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    bounds = bterm.getBBox()
    x = (bounds.xMin() + bounds.xMax()) / 2 / micron
    y = (bounds.yMin() + bounds.yMax()) / 2 / micron
    distance = {"west": x, "east": width - x, "south": y, "north": height - y}
    side = min(distance, key=distance.get)
    along = (bounds.dy() if side in ("west", "east") else bounds.dx()) / micron
    pin_marks.append((side, x, y, along))
    stem = re.sub(r"\\?\[[0-9]+\\?\]$", "", bterm.getName())
    sides[side].append((y if side in ("west", "east") else x, stem))

# Pin groups along each edge, named by the interfaces that hold at least a
# tenth of the group's pins
pin_labels = []
for side, pins in sides.items():
    pins.sort()
    groups = [[pins[0]]]
    for previous, current in zip(pins, pins[1:]):
        if (current[0] - previous[0]) * scale > 16:
            groups.append([])
        groups[-1].append(current)
    for group in groups:
        by_prefix = defaultdict(list)
        for _, stem in group:
            by_prefix[stem.split("_")[0]].append(stem)
        main = sorted((stems for stems in by_prefix.values() if len(stems) >= 0.1 * len(group)), key=len, reverse=True)
        name = ", ".join(interface(stems) for stems in main)
        pin_labels.append([side, (group[0][0] + group[-1][0]) / 2, f"{name} ({len(group)})", 0])

# Names along the north and south edges go up or down a row where they would
# overlap
for side in ("south", "north"):
    rows = []
    for pin_label in sorted((pin_label for pin_label in pin_labels if pin_label[0] == side), key=lambda pin_label: pin_label[1]):
        half = (text_width(LABEL, pin_label[2]) / 2 + 6) / scale
        row = 0
        while row < len(rows) and rows[row] > pin_label[1] - half:
            row += 1
        if row == len(rows):
            rows.append(0)
        rows[row] = pin_label[1] + half
        pin_label[3] = row

# Colors, the strongest for the largest units, and legend entries
PALETTE = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22, 0x7f7f7f]
SRAM_FILL = 0xd8d8d8
PARTITION_FILL = 0xf4f4f4
PIN_EDGE = 0xc00000
PIN = 0x303030
units = sorted(name for name in count if name not in (CLOCK_TREE, SCAN_TREE, PORT_BUFFERS, OTHER))
color = {name: PALETTE[index % len(PALETTE)] for index, name in enumerate(sorted(units, key=lambda name: -count[name]))}
color[CLOCK_TREE] = 0x000000
color[SCAN_TREE] = 0x707070
color[PORT_BUFFERS] = 0x6b6b00
color[OTHER] = 0xb0b0b0
groups = [name for name in units + [CLOCK_TREE, SCAN_TREE, PORT_BUFFERS, OTHER] if count[name]]
SRAM_NAME = re.compile(r"^u_([a-z_]+)[0-9]*\..*?\\?\[([0-9]+)\\?\]")
macros = defaultdict(int)
macro_fill = {}
for inst in block.getInsts():
    if inst.getMaster().getType() == "BLOCK":
        macros[inst.getMaster().getName()] += 1
        macro_fill[inst.getMaster().getName()] = SRAM_FILL if SRAM_NAME.match(inst.getName()) else PARTITION_FILL
legend_width = 60 + max([text_width(LEGEND, display_name(name)) for name in groups]
                        + [text_width(LEGEND, f"{master} (00)") for master in macros]
                        + [text_width(SMALL, "00000 cells, 0000 um2"), text_width(LEGEND, "macro pin edge")])

# Picture size, with room for the pin labels around the die and the legend on the right
TICK = 8
margins = {}
for side in ("west", "east"):
    margins[side] = 12 + TICK + max((text_width(LABEL, text) for edge, _, text, _ in pin_labels if edge == side), default=0)
for side in ("south", "north"):
    margins[side] = 12 + TICK + max((20 + 16 * row for edge, _, _, row in pin_labels if edge == side), default=0)
margins["north"] += 40
left = margins["west"] + 10
bottom = margins["south"] + 10
picture_width = int(left + width * scale + margins["east"] + 30 + legend_width)
picture_height = int(bottom + height * scale + margins["north"])
image = QtGui.QImage(picture_width, picture_height, QtGui.QImage.Format_RGB32)
image.fill(QtGui.QColor(255, 255, 255))
painter = QtGui.QPainter(image)


def point(x, y):
    return QtCore.QPointF(left + x * scale, picture_height - bottom - y * scale)


def rectangle(x0, y0, x1, y1):
    return QtCore.QRectF(point(x0, y1), point(x1, y0))


def box(bounds):
    return rectangle(bounds.xMin() / micron, bounds.yMin() / micron, bounds.xMax() / micron, bounds.yMax() / micron)


def brush(value):
    return QtGui.QBrush(QtGui.QColor((value >> 16) & 255, (value >> 8) & 255, value & 255))


def pen(value, line_width, style=QtCore.Qt.SolidLine):
    return QtGui.QPen(brush(value), line_width, style)


def label(text, x, y, text_font=LABEL, anchor="left", color=0x000000, rotate=False):
    painter.save()
    painter.setFont(text_font)
    painter.setPen(pen(color, 1))
    metrics = QtGui.QFontMetrics(text_font)
    painter.translate(x, y)
    if rotate:
        painter.rotate(-90)
    offset = {"left": 0, "center": -0.5, "right": -1}[anchor] * metrics.horizontalAdvance(text)
    painter.drawText(QtCore.QPointF(offset, (metrics.ascent() - metrics.descent()) / 2), text)
    painter.restore()


def swatch(x, y, fill=None, line=None):
    painter.setPen(pen(line, 2) if line is not None else QtCore.Qt.NoPen)
    painter.setBrush(brush(fill) if fill is not None else QtCore.Qt.NoBrush)
    painter.drawRect(QtCore.QRectF(x, y, 32, 18))


# Cells, unit by unit, then the trees. A row is less than a pixel high at
# the top's scale, so every cell covers at least one pixel.
painter.setPen(QtCore.Qt.NoPen)
for name in groups:
    painter.setBrush(brush(color[name]))
    for cell, inst in cells.items():
        if group_of[cell] == name:
            bounds = inst.getBBox()
            corner = point(bounds.xMin() / micron, bounds.yMax() / micron)
            painter.drawRect(QtCore.QRectF(corner.x, corner.y, max((bounds.xMax() - bounds.xMin()) / micron * scale, 1.0),
                                           max((bounds.yMax() - bounds.yMin()) / micron * scale, 1.0)))

# Die and core
painter.setBrush(QtCore.Qt.NoBrush)
painter.setPen(pen(0x808080, 1, QtCore.Qt.DashLine))
painter.drawRect(box(core))
painter.setPen(pen(0x000000, 2))
painter.drawRect(rectangle(0, 0, width, height))

# Macros: SRAMs named by unit and index, partitions by instance and master. A
# macro with its pins along one edge has that edge marked.
pin_edges = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() != "BLOCK":
        continue
    bounds = inst.getBBox()
    x0, y0 = bounds.xMin() / micron, bounds.yMin() / micron
    x1, y1 = bounds.xMax() / micron, bounds.yMax() / micron
    painter.setPen(pen(0x000000, 2))
    painter.setBrush(brush(macro_fill[master.getName()]))
    painter.drawRect(rectangle(x0, y0, x1, y1))
    pins = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]
    if pins:
        pins_x0 = min(pin.xMin() for pin in pins) / micron
        pins_x1 = max(pin.xMax() for pin in pins) / micron
        if pins_x1 - pins_x0 < 0.25 * (x1 - x0):
            edge = x0 if pins_x0 + pins_x1 < x0 + x1 else x1
            painter.setPen(pen(PIN_EDGE, 4))
            painter.drawLine(point(edge, y0), point(edge, y1))
            pin_edges += 1
    center = point((x0 + x1) / 2, (y0 + y1) / 2)
    match = SRAM_NAME.match(inst.getName())
    if match:
        name = f"{match.group(1)} {match.group(2)}"
        rotate = text_width(MACRO, name) > (x1 - x0) * scale - 4
        label(name, center.x, center.y, MACRO, "center", rotate=rotate)
    else:
        label(inst.getName(), center.x, center.y - 14, PARTITION, "center")
        label(master.getName(), center.x, center.y + 14, LEGEND, "center")

# Pins as ticks outward from the die edge, and the names of their groups
painter.setPen(QtCore.Qt.NoPen)
painter.setBrush(brush(PIN))
for side, x, y, along in pin_marks:
    thickness = max(along * scale, 1.0)
    position = point(x, y)
    if side == "west":
        painter.drawRect(QtCore.QRectF(position.x - TICK, position.y - thickness / 2, TICK, thickness))
    elif side == "east":
        painter.drawRect(QtCore.QRectF(position.x, position.y - thickness / 2, TICK, thickness))
    elif side == "south":
        painter.drawRect(QtCore.QRectF(position.x - thickness / 2, position.y, thickness, TICK))
    else:
        painter.drawRect(QtCore.QRectF(position.x - thickness / 2, position.y - TICK, thickness, TICK))
for side, middle, text, row in pin_labels:
    if side == "west":
        position = point(0, middle)
        label(text, position.x - TICK - 4, position.y, anchor="right")
    elif side == "east":
        position = point(width, middle)
        label(text, position.x + TICK + 4, position.y)
    elif side == "south":
        position = point(middle, 0)
        label(text, position.x, position.y + TICK + 10 + 16 * row, anchor="center")
    else:
        position = point(middle, height)
        label(text, position.x, position.y - TICK - 10 - 16 * row, anchor="center")

# Title
source = "/".join(os.path.abspath(arguments.database).split("/")[-2:])
label(f"{block.getName()}, {source}: die {width:.1f} x {height:.1f} um, {len(cells)} cells", left, 22, TITLE)

# Legend
x = left + width * scale + margins["east"] + 20
y = margins["north"] + 10
for name in groups:
    swatch(x, y, fill=color[name])
    label(display_name(name), x + 42, y + 6, LEGEND)
    label(f"{count[name]} cells, {area[name]:.0f} um2", x + 42, y + 22, SMALL, color=0x505050)
    y += 44
for master, number in sorted(macros.items()):
    swatch(x, y, fill=macro_fill[master], line=0x000000)
    label(f"{master} ({number})", x + 42, y + 9, LEGEND)
    y += 36
if pin_edges:
    painter.setPen(pen(PIN_EDGE, 4))
    painter.drawLine(QtCore.QPointF(x + 2, y), QtCore.QPointF(x + 2, y + 18))
    label("macro pin edge", x + 42, y + 9, LEGEND)
    y += 36
painter.setPen(QtCore.Qt.NoPen)
painter.setBrush(brush(PIN))
for offset in range(0, 32, 3):
    painter.drawRect(QtCore.QRectF(x + offset, y + 4, 1, 10))
label(f"pins ({len(pin_marks)})", x + 42, y + 9, LEGEND)
y += 36
swatch(x, y, line=0x000000)
painter.setPen(pen(0x808080, 1, QtCore.Qt.DashLine))
painter.drawRect(QtCore.QRectF(x + 5, y + 4, 22, 10))
label("die and core", x + 42, y + 9, LEGEND)

painter.end()
if not image.save(arguments.picture, "PNG"):
    raise SystemExit(f"error: cannot write {arguments.picture}")
print(f"saved {arguments.picture}, {picture_width} x {picture_height} pixels")
