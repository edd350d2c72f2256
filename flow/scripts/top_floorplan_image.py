import os
import re

import pya

build = os.path.abspath(os.environ["ENGINE_DIR"])
bank_dir = os.path.abspath(os.environ["BANK_DIR"])
flow_home = os.environ["FLOW_HOME"]
settings = open(os.path.join(build, "synth/objects/asap7/pr_engine/base/vars.tcl")).read()


def setting(name):
    value = re.search(r'^set env\(%s\) "(.*)"$' % name, settings, re.M).group(1)
    return value.replace("$::env(FLOW_HOME)", flow_home).split()


def read_def(path, lefs):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (31/0)"
    config.produce_special_routing = False
    config.produce_fills = False
    config.produce_via_geometry = False
    config.instance_property_name = "name"
    config.net_property_name = "net"
    layout = pya.Layout()
    layout.read(path, options)
    return layout


def outline_box(layout, instance):
    outline = layout.find_layer(31, 0)
    return instance.cell.bbox_per_layer(outline).transformed(instance.trans)


# ROUTED TOP
# Supply straps are left out on reading, and fill and tap cells when the cells are sorted.
top_def = os.path.join(build, "final.def")
layout = read_def(top_def, setting("TECH_LEF") + setting("SC_LEF") + setting("ADDITIONAL_LEFS"))
top = layout.cell("pr_engine")

# CLOCK NETS
# The DEF reader keeps no net use, so the nets' uses and members are taken from the NETS
# section. Names are compared without their escapes, as the reader gives them.
net_members = {}
net_use = {}
header = False
with open(top_def) as def_file:
    for line in def_file:
        if line.startswith("NETS "):
            break
    for line in def_file:
        if line.startswith("END NETS"):
            break
        words = line.split()
        if not words:
            continue
        if words[0] == "-":
            net = words[1].replace("\\", "")
            net_members[net] = []
            net_use[net] = "SIGNAL"
            header = True
        elif words[0] == "NEW" or (len(words) > 1 and words[1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")):
            header = False
        if header:
            net_members[net] += [name.replace("\\", "") for name in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", line)]
            use = re.search(r"\+ USE (\w+)", line)
            if use:
                net_use[net] = use.group(1)

clock_nets = {net for net, use in net_use.items() if use == "CLOCK"}
if not clock_nets:
    raise RuntimeError("no clock nets in the NETS section of %s" % top_def)

cell_nets = {}
for net, members in net_members.items():
    if net_use[net] in ("SIGNAL", "CLOCK"):
        for name in members:
            cell_nets.setdefault(name, set()).add(net)

# CELL CLASSES
# A cell whose every net is a clock net belongs to the clock tree, and every other cell to the
# module named first in its instance name. Buffers that repair and hold fixing put at the top
# level belong to no module.
modules = ["u_hit_filter", "u_spine_hit", "u_event_close", "u_road_merge", "u_axi_slave", "u_cfg_master"]
boxes = {name: pya.Region() for name in modules + ["other", "buffer", "clock"]}
counts = dict.fromkeys(boxes, 0)
partitions = []
partition_names = []

for instance in top.each_inst():
    name = instance.property("name")
    if name is None:
        continue
    master = instance.cell.name
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    if master == "pr_bank":
        partitions.append(instance)
        partition_names.append(name)
        continue

    nets = cell_nets.get(name)
    if nets is None:
        raise RuntimeError("cell %s is on no net of the NETS section" % name)
    module = name.split("/")[0]
    if nets <= clock_nets:
        kind = "clock"
    elif module in modules:
        kind = module
    elif master.startswith(("BUF", "HB")):
        kind = "buffer"
    else:
        kind = "other"
    boxes[kind].insert(outline_box(layout, instance))
    counts[kind] += 1

if len(partitions) != 8:
    raise RuntimeError("expected 8 pr_bank instances in %s, found %d" % (top_def, len(partitions)))
for name in modules:
    if counts[name] == 0:
        raise RuntimeError("no cells of %s in %s" % (name, top_def))

# ROUTING
# A net of the tree joins two of its nodes: the clock pins, buffers, clock gates and
# partitions. The nets from the last buffers to the registers are the leaves.
nodes = {name for name, nets in cell_nets.items() if len(nets & clock_nets) >= 2}
nodes.update(["PIN"] + partition_names)
tree_nets = {net for net in clock_nets if sum(name in nodes for name in net_members[net]) >= 2}

signal_wires = pya.Region()
clock_wires = pya.Region()
leaf_wires = pya.Region()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if not re.fullmatch(r"M[1-7]", info.name) or info.datatype != 0:
        continue
    for shape in top.shapes(layer_index).each():
        net = shape.property("net")
        if net not in net_use:
            raise RuntimeError("wire of net %s, which the NETS section does not name" % net)
        if net in tree_nets:
            clock_wires.insert(shape.polygon)
        elif net in clock_nets:
            leaf_wires.insert(shape.polygon)
        else:
            signal_wires.insert(shape.polygon)

if clock_wires.is_empty():
    raise RuntimeError("no routed clock wires in %s" % top_def)

# PARTITION MACROS
bank_platform = open(os.path.join(bank_dir, "platform.tcl")).read()
bank_lefs = []
for name in ("TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS"):
    bank_lefs += re.search(r"^set %s \{(.*)\}$" % name, bank_platform, re.M).group(1).split()
bank = read_def(os.path.join(bank_dir, "6_final.def"), bank_lefs)
index_macros = pya.Region()
bitmap_macros = pya.Region()
for instance in bank.cell("pr_bank").each_inst():
    master = instance.cell.name
    if master.startswith("fakeram"):
        index_macros.insert(outline_box(bank, instance))
    elif master.startswith("fakeregfile"):
        bitmap_macros.insert(outline_box(bank, instance))

if index_macros.count() != 8 or bitmap_macros.count() != 8:
    raise RuntimeError("expected 8 index and 8 bitmap SRAMs in the partition's DEF")

banks = pya.Region()
bank_index = pya.Region()
bank_bitmap = pya.Region()
for instance in partitions:
    banks.insert(outline_box(layout, instance))
    bank_index += index_macros.transformed(instance.trans)
    bank_bitmap += bitmap_macros.transformed(instance.trans)

# CHANNELS AND SPINE
die = top.bbox_per_layer(layout.find_layer(31, 0))
if die.empty():
    raise RuntimeError("no die area in %s" % top_def)
channels = pya.Region()
rows = {}
for box in (p.bbox() for p in banks.each()):
    rows.setdefault(box.bottom, []).append(box)
for row in rows.values():
    row.sort(key=lambda box: box.left)
    for west, east in zip(row, row[1:]):
        channels.insert(pya.Box(west.right, west.bottom, east.left, west.top))
south, north = sorted(rows)
spine = pya.Box(die.left, max(box.top for box in rows[south]), die.right, north)

# PORTS
ports = pya.Region()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.name.endswith(".PIN"):
        for shape in top.shapes(layer_index).each():
            if shape.property("net") not in ("VDD", "VSS"):
                ports.insert(shape.polygon)

# PICTURE
# Layers are drawn in the order they are made, each over the ones before it.
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("pr_engine")
styles = []


def layer(color, frame=None, pattern=0):
    styles.append((color, frame or color, pattern))
    return picture.layer(len(styles), 0)


top_area = layer(0x1a1f27, 0x4a5262)
spine_area = layer(0x252d39)
signal_layer = layer(0x38414f)
leaf_layer = layer(0x6a2a2a)
channel_area = layer(0x8a7028, 0x8a7028, 5)
bank_layer = layer(0x2b3647, 0x8194ad)
index_layer = layer(0x44546b, 0x61738c)
bitmap_layer = layer(0x514a6b, 0x6f678c)
cell_colors = {
    "buffer": 0x5c6270,
    "other": 0xd8d8d8,
    "u_hit_filter": 0xff8c1a,
    "u_spine_hit": 0xffe233,
    "u_event_close": 0x3cc45a,
    "u_road_merge": 0x3d8ff2,
    "u_axi_slave": 0xf062c0,
    "u_cfg_master": 0x22d3e0,
}
cell_layers = {kind: layer(color) for kind, color in cell_colors.items()}
clock_layer = layer(0xff3030)
port_layer = layer(0xffffff)
frame_layer = layer(0xe6e9ef)
text_layer = layer(0xe6e9ef, 0xe6e9ef, 1)


def fill(cell, window, grow):
    clip = pya.Region(window)
    for index, shapes in (
        (top_area, pya.Region(die)),
        (spine_area, pya.Region(spine)),
        (signal_layer, signal_wires),
        (leaf_layer, leaf_wires),
        (channel_area, channels),
        (bank_layer, banks),
        (index_layer, bank_index),
        (bitmap_layer, bank_bitmap),
        (clock_layer, clock_wires + boxes["clock"].sized(grow)),
        (port_layer, ports.sized(1000)),
    ):
        cell.shapes(index).insert(shapes & clip)
    for kind, index in cell_layers.items():
        cell.shapes(index).insert(boxes[kind].sized(grow) & clip)


# Cells are grown by 0.3 um in the whole die, so that a module's cells read as one patch at
# about 0.5 um a pixel. The inset shows them at their size.
um = round(1 / layout.dbu)
fill(canvas, die, round(0.3 * um))

# SPINE INSET
window = pya.Box(die.left + die.width() // 4, spine.bottom, die.right - die.width() // 4, spine.top)
inset = picture.create_cell("spine_centre")
fill(inset, window, 0)
inset_bottom = die.bottom - 14 * um - 2 * window.height()
placement = pya.ICplxTrans(2, 0, False, die.left - 2 * window.left, inset_bottom - 2 * window.bottom)
canvas.insert(pya.CellInstArray(inset.cell_index(), placement))
inset_frame = window.transformed(placement)
for box in (window, inset_frame):
    canvas.shapes(frame_layer).insert(pya.Region(box.enlarged(um, um)) - pya.Region(box))

# LABELS
for name, instance in zip(partition_names, partitions):
    centre = outline_box(layout, instance).center()
    label = pya.Text(name, pya.Trans(centre.x, centre.y))
    label.halign = 1
    label.valign = 1
    canvas.shapes(text_layer).insert(label)
label = pya.Text("spine centre at twice the scale", pya.Trans(inset_frame.left, inset_frame.top + 4 * um))
canvas.shapes(text_layer).insert(label)

# LEGEND
legend = [
    (bank_layer, "partition pr_bank"),
    (index_layer, "index SRAM"),
    (bitmap_layer, "bitmap SRAM"),
    (channel_area, "channel"),
    (spine_area, "spine"),
    (signal_layer, "signal routing"),
    (clock_layer, "clock tree (%d cells)" % counts["clock"]),
    (leaf_layer, "clock leaf nets"),
]
for kind in modules:
    legend.append((cell_layers[kind], "%s (%d)" % (kind, counts[kind])))
legend += [
    (cell_layers["other"], "other top cells (%d)" % counts["other"]),
    (cell_layers["buffer"], "repair and hold buffers (%d)" % counts["buffer"]),
]
for position, (index, text) in enumerate(legend):
    left = die.left + (position % 4) * 210 * um
    middle = inset_frame.bottom - (12 + 12 * (position // 4)) * um
    canvas.shapes(index).insert(pya.Box(left, middle - 3 * um, left + 10 * um, middle + 3 * um))
    label = pya.Text(text, pya.Trans(left + 13 * um, middle))
    label.valign = 1
    canvas.shapes(text_layer).insert(label)

# IMAGE
view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#0e1116")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-font-size", "2")
view.clear_layers()
for number, (color, frame, pattern) in enumerate(styles, 1):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % number
    properties.fill_color = color
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = 0 if pattern == 1 else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

image = os.path.join(build, "pr_engine_floorplan.png")
scene = canvas.dbbox().enlarged(6, 6)
width = 1600
height = round(width * scene.height() / scene.width())
view.save_image_with_options(image, width, height, 0, 1, 0, scene, False)
for kind, count in counts.items():
    print("%-14s %6d cells" % (kind, count))
print("clock tree     %6d nets, %d leaf nets" % (len(tree_nets), len(clock_nets - tree_nets)))
print("%s: %d x %d px" % (image, width, height))
