import os
import re
import sys

import klayout.db as kdb
import klayout.lay as lay
from openroad import Design, Tech


def fail(message):
    sys.exit(f"FLOORPLAN PICTURE FAIL {message}")


database = os.environ.get("FLOORPLAN_DB", "")
picture = os.environ.get("FLOORPLAN_PNG", "")
width_px = int(os.environ.get("FLOORPLAN_WIDTH", "1200"))
if not database or not picture:
    fail("FLOORPLAN_DB and FLOORPLAN_PNG must both be set")
if not os.path.isfile(database) or os.path.getsize(database) == 0:
    fail(f"{database} is missing or empty")

# UNITS
# Colours by top-level instance. The reset synchronizers and the flush register form one group.
UNITS = {
    "u_receive": 0x0067a5,
    "u_allocator": 0xf38400,
    "g_bank": 0x008856,
    "u_descriptors": 0xf3c300,
    "u_reorder": 0x875692,
    "u_gather": 0xbe0032,
    "u_packer": 0x17becf,
    "u_transmit": 0xe68fac,
    "u_credit": 0x8db600,
    "u_ring_node": 0x000080,
    "u_registers": 0x654522,
    "u_clocks": 0x000000,
    "resets": 0xff00ff,
}
LEGEND_NAMES = {"g_bank": "g_bank[N] slices", "resets": "reset synchronizers"}
RESETS = {"u_core_reset", "u_rx_reset", "u_tx_reset", "u_ring_reset", "u_rx_held", "u_tx_held",
          "u_rx_reset_sync", "flush"}
SHARED = 0xb0b0b0            # gate feeding no single unit
INSERTED = 0xdedede          # clock tree, repair, hold and port buffers
MACRO_FILL = 0xc9d3e0
MACRO_FRAME = 0x2b3a55
INK = 0x000000

SYNTHESIS_NAME = re.compile(r"_\d+_")
BUFFER_MASTER = re.compile(r"(BUF|HB\d|INV|TIE)")
HEAD = re.compile(r"([A-Za-z]\w*)(\[\d+\])?[.$]")


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    match = HEAD.match(plain(name))
    if not match:
        return None
    head = match.group(1)
    if head in RESETS:
        return "resets"
    return head if head in UNITS else None


# DATABASE
tech = Tech()
design = Design(tech)
try:
    design.readDb(database)
except Exception as error:
    fail(f"{database} cannot be read: {error}")
block = design.getBlock()
if block is None:
    fail(f"{database} holds no block")

dbu = block.getDbUnitsPerMicron()
die_rect = block.getDieArea()
core_rect = block.getCoreArea()
die = kdb.Box(die_rect.xMin(), die_rect.yMin(), die_rect.xMax(), die_rect.yMax())
core = kdb.Box(core_rect.xMin(), core_rect.yMin(), core_rect.xMax(), core_rect.yMax())

macros = []
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
    elif master.getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW"):
        cells.append(inst)
if not macros:
    fail(f"{database} holds no macros")
if not cells:
    fail(f"{database} holds no standard cells")

# GATE UNITS
# Cells without a unit in their name are followed, output to input, up to the named cells and
# output ports that they reach, never through a clock pin. A gate whose cone reaches exactly
# one unit and no port is drawn in that unit's colour, and any other gate is grey.
named = {}
for inst in macros + cells:
    unit = unit_of(inst.getName())
    if unit:
        named[inst.getId()] = unit

fanout = {}
for inst in cells:
    if inst.getId() in named:
        continue
    direct = set()
    through = set()
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal() or iterm.getNet() is None:
            continue
        net = iterm.getNet()
        for sink in net.getITerms():
            if sink.getSigType() == "CLOCK" or not sink.isInputSignal():
                continue
            key = sink.getInst().getId()
            if key in named:
                direct.add(named[key])
            else:
                through.add(key)
        if any(bterm.getIoType() != "INPUT" for bterm in net.getBTerms()):
            direct.add("port")
    fanout[inst.getId()] = (direct, through)

reach = {}
visiting = set()
for start in fanout:
    stack = [start]
    while stack:
        key = stack[-1]
        if key in reach:
            stack.pop()
            continue
        direct, through = fanout[key]
        if key not in visiting:
            visiting.add(key)
            stack.extend(next_key for next_key in through
                         if next_key in fanout and next_key not in reach and next_key not in visiting)
            continue
        found = set(direct)
        for next_key in through:
            found |= reach.get(next_key, set())
        reach[key] = found
        stack.pop()

kinds = {}
for inst in cells:
    key = inst.getId()
    found = reach.get(key, set())
    if key in named:
        kinds[key] = named[key]
    elif not SYNTHESIS_NAME.match(inst.getName()) and BUFFER_MASTER.match(inst.getMaster().getName()):
        kinds[key] = "inserted"
    elif len(found) == 1 and "port" not in found:
        kinds[key] = next(iter(found))
    else:
        kinds[key] = "shared"

counts = {}
for kind in kinds.values():
    counts[kind] = counts.get(kind, 0) + 1

# DRAWING
# One flat cell in database units. Layers are drawn in the order they are made, the last on top.
layout = kdb.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell(block.getName())
layer_order = []


def layer(fill, frame=None, pattern=0):
    index = layout.layer(len(layer_order) + 1, 0)
    layer_order.append((index, fill, fill if frame is None else frame, pattern))
    return top.shapes(index)


def um(value):
    return int(round(value * dbu))


ALIGN = {"left": kdb.HAlign.HAlignLeft, "centre": kdb.HAlign.HAlignCenter,
         "right": kdb.HAlign.HAlignRight, "bottom": kdb.VAlign.VAlignBottom,
         "middle": kdb.VAlign.VAlignCenter, "top": kdb.VAlign.VAlignTop}


def text(string, x, y, size, across="left", up="bottom"):
    label = kdb.Text(string, kdb.Trans(um(x), um(y)), um(size), 2)
    label.halign = ALIGN[across]
    label.valign = ALIGN[up]
    label_shapes.insert(label)


def text_width(string, size):
    return 0.92 * size * len(string)       # widest glyphs of the stroke font


die_width = die.width() / dbu
die_height = die.height() / dbu

layer(0xffffff, INK).insert(die)
layer(0xffffff, 0x808080, 1).insert(core)

# CELLS
# A unit of a few hundred cells would vanish among the others, so its cells are drawn as
# boxes of at least one micron, on top.
order = ["inserted", "shared"] + sorted(UNITS, key=lambda unit: -counts.get(unit, 0))
colours = dict(UNITS, inserted=INSERTED, shared=SHARED)
kind_shapes = {kind: layer(colours[kind]) for kind in order}
for inst in cells:
    kind = kinds[inst.getId()]
    bbox = inst.getBBox()
    box = kdb.Box(bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())
    if kind in UNITS and counts[kind] < 500:
        box = box.enlarged(max(0, um(1.0) - box.width()) // 2, max(0, um(1.0) - box.height()) // 2)
    kind_shapes[kind].insert(box)

# MACROS
# Names are the top-level instance, and a master that does not fit on one line is broken
# after its first underscore. A macro too narrow for its name is named in a box below it.
macro_shapes = layer(MACRO_FILL, MACRO_FRAME)
callout_shapes = layer(0xffffff, MACRO_FRAME)
label_shapes = layer(INK)
for inst in macros:
    bbox = inst.getBBox()
    macro_shapes.insert(kdb.Box(bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()))
    name = plain(inst.getName()).split(".")[0]
    master = inst.getMaster().getName()
    centre_x = (bbox.xMin() + bbox.xMax()) / 2 / dbu
    centre_y = (bbox.yMin() + bbox.yMax()) / 2 / dbu
    room = 0.9 * bbox.getDX() / dbu
    if room / text_width(name, 1.0) < 3.0:
        size = 3.4
        width = max(text_width(name, size), text_width(master, size)) + 2.0
        top_y = bbox.yMin() / dbu - 2.0
        callout_shapes.insert(kdb.Box(um(centre_x - width / 2), um(top_y - 3.6 * size),
                                      um(centre_x + width / 2), um(top_y)))
        callout_shapes.insert(kdb.Box(um(centre_x - 0.1), um(top_y), um(centre_x + 0.1), bbox.yMin()))
        text(name, centre_x, top_y - 0.5 * size, size, "centre", "top")
        text(master, centre_x, top_y - 1.9 * size, size, "centre", "top")
        continue
    name_size = min(4.4, room / text_width(name, 1.0))
    text(name, centre_x, centre_y + 1.0, name_size, "centre", "bottom")
    lines = [master]
    if room / text_width(master, 1.0) < 3.0 and "_" in master:
        head, tail = master.split("_", 1)
        lines = [head + "_", tail]
    master_size = min(3.4, min(room / text_width(line, 1.0) for line in lines))
    for number, line in enumerate(lines):
        text(line, centre_x, centre_y - 1.0 - number * 1.35 * master_size, master_size, "centre", "top")

# PINS
# Each pin is a tick outside its edge, coloured by interface. Runs of south pins are named
# below the edge, on a second row where a name would overlap its neighbour.
PIN_GROUPS = [
    ("fab_data", "fab_data", UNITS["u_receive"]),
    ("fab_", "fab", UNITS["u_receive"]),
    ("crd_", "crd", UNITS["u_credit"]),
    ("pkt_data", "pkt_data", UNITS["u_transmit"]),
    ("pkt_", "pkt", UNITS["u_transmit"]),
    ("ring_", "ring", UNITS["u_ring_node"]),
    ("clk_core", "clk_core", INK),
    ("div_rst_n", "clk_core", INK),
    ("", "clocks, resets, test", INK),
]
tick = 2.5
pin_shapes = {}
south = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    label, colour = next((label, colour) for prefix, label, colour in PIN_GROUPS
                         if bterm.getName().startswith(prefix))
    shapes = pin_shapes.setdefault(label, layer(colour))
    for bpin in bterm.getBPins():
        bbox = bpin.getBBox()
        x = (bbox.xMin() + bbox.xMax()) // 2
        y = (bbox.yMin() + bbox.yMax()) // 2
        half = um(0.06)
        if bbox.yMin() <= die.bottom:
            shapes.insert(kdb.Box(x - half, die.bottom - um(tick), x + half, die.bottom))
            south.append((x / dbu, label))
        elif bbox.yMax() >= die.top:
            shapes.insert(kdb.Box(x - half, die.top, x + half, die.top + um(tick)))
        elif bbox.xMin() <= die.left:
            shapes.insert(kdb.Box(die.left - um(tick), y - half, die.left, y + half))
        else:
            shapes.insert(kdb.Box(die.right, y - half, die.right + um(tick), y + half))

runs = []
for x, label in sorted(south):
    if runs and runs[-1][2] == label:
        runs[-1][1] = x
    else:
        runs.append([x, x, label])
pin_size = 3.0
pin_pitch = 1.5 * pin_size
rows = [[], []]
for start, end, label in runs:
    centre = (start + end) / 2
    half = text_width(label, pin_size) / 2 + 1.0
    for row, taken in enumerate(rows):
        if all(centre + half < left or centre - half > right for left, right in taken):
            taken.append((centre - half, centre + half))
            text(label, centre, -tick - 1.0 - row * pin_pitch, pin_size, "centre", "top")
            break

# TITLE AND SCALE BAR
title_size = 4.4
title_y = die_height + tick + 2.0
text(f"{block.getName()}  {os.path.basename(database)}  die {die_width:.1f} um x {die_height:.1f} um",
     0, title_y, title_size)

bar_length = 50
bar_x = die_width - bar_length - text_width(f"{bar_length} um", title_size) - 1.5
bar_shapes = layer(INK)
for step in range(0, bar_length, 10):
    segment = kdb.Box(um(bar_x + step), um(title_y), um(bar_x + step + 10), um(title_y + 1.2))
    if step % 20 == 0:
        bar_shapes.insert(segment)
    else:
        bar_shapes.insert(kdb.Box(segment.left, segment.bottom, segment.right, segment.bottom + um(0.2)))
        bar_shapes.insert(kdb.Box(segment.left, segment.top - um(0.2), segment.right, segment.top))
bar_shapes.insert(kdb.Box(um(bar_x + bar_length - 0.2), um(title_y), um(bar_x + bar_length),
                          um(title_y + 1.2)))
text("0", bar_x - 1.5, title_y, title_size, "right", "bottom")
text(f"{bar_length} um", bar_x + bar_length + 1.5, title_y, title_size, "left", "bottom")

# LEGEND
legend_size = 3.6
entries = [(LEGEND_NAMES.get(unit, unit), UNITS[unit]) for unit in UNITS]
entries += [("SRAM macro", MACRO_FILL), ("gate, no single unit", SHARED),
            ("inserted buffer", INSERTED)]
columns = 4
per_column = (len(entries) + columns - 1) // columns
column_width = die_width / columns
row_pitch = 1.7 * legend_size
legend_top = -tick - 1.0 - 2 * pin_pitch - 2.0
swatches = {}
for index, (label, colour) in enumerate(entries):
    column, row = divmod(index, per_column)
    x = column * column_width
    y = legend_top - row * row_pitch
    if colour not in swatches:
        swatches[colour] = layer(colour, 0x606060)
    swatches[colour].insert(kdb.Box(um(x), um(y - legend_size), um(x + legend_size), um(y)))
    text(label, x + legend_size + 1.5, y - legend_size / 2, legend_size, "left", "middle")
note_size = 3.0
note_y = legend_top - per_column * row_pitch - 1.0
text("A synthesis gate takes the one unit that its output cone reaches, or is grey. "
     "The power grid is not drawn.", 0, note_y, note_size, "left", "top")
bottom = note_y - 1.3 * note_size

# PICTURE
view = lay.LayoutView()
cellview = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for index, fill, frame, pattern in layer_order:
    info = layout.get_info(index)
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@{cellview + 1}"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")

margin = 3.0
frame = kdb.DBox(-margin - tick, bottom - margin, die_width + tick + margin,
                 title_y + 1.3 * title_size + margin)
height_px = int(round(width_px * frame.height() / frame.width()))
os.makedirs(os.path.dirname(os.path.abspath(picture)), exist_ok=True)
view.save_image_with_options(picture, width_px, height_px, 0, 3, 0, frame, False)
if not os.path.isfile(picture) or os.path.getsize(picture) == 0:
    fail(f"{picture} was not written")

# SUMMARY
gates = [inst for inst in cells if SYNTHESIS_NAME.match(inst.getName())]
gates_placed = sum(1 for inst in gates if kinds[inst.getId()] in UNITS)
print(f"picture {picture} {width_px} x {height_px} px, {len(macros)} macros, {len(cells)} cells")
print(f"synthesis gates with a unit {gates_placed} of {len(gates)}")
for kind in list(UNITS) + ["shared", "inserted"]:
    print(f"cells {kind} {counts.get(kind, 0)}")
