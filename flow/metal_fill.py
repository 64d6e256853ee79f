# =============================================================================
# metal_fill.py : fill shapes between the routed wires
# =============================================================================

import json
import pya

settings = json.load(open(rules))
keep_fill = globals().get("keep_fill", "0")
fill_area = globals().get("fill_area", "")
rerouted_nets = globals().get("rerouted_nets", "")
removed_file = globals().get("removed_file", "")
clocks = set(open(clock_nets).read().split())

# -----------------------------------------------------------------------------
# Routed block
# -----------------------------------------------------------------------------

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_net_names = True
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
dbu = layout.dbu


def to_dbu(value):
    return int(round(value / dbu))


core = pya.Region(pya.Box(*[to_dbu(float(value)) for value in core_box.split()]))

# An ECO fills only the areas that it cleared, given as a layer and a box
# in um on each line
areas = {}
if fill_area:
    for line in open(fill_area):
        name, *box = line.split()
        areas.setdefault(name, pya.Region()).insert(pya.Box(*[to_dbu(float(value)) for value in box]))

macros = pya.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith(settings["macro_prefix"]):
        macros.insert(instance.bbox())
# The die outline shares the layer with the cells' outlines, so only the
# instances below the top count.
cells = top.begin_shapes_rec(layout.find_layer(pya.LayerInfo("OUTLINE")))
cells.min_depth = 1
outlines = pya.Region(cells)


def metal(number):
    region = pya.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype not in (22, 25):
            region += pya.Region(top.begin_shapes_rec(index))
    return region.merged()


def fill_shapes(number):
    region = pya.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype == 22:
            region += pya.Region(top.begin_shapes_rec(index))
    return region


def net_wires(number, names):
    region = pya.Region()
    index = layout.find_layer(number, 0)
    if index is None:
        return region
    for shape in top.shapes(index).each():
        if shape.property(1) in names:
            region.insert(shape.polygon)
    return region


def clock_wires(number):
    region = pya.Region()
    index = layout.find_layer(number, 0)
    if index is None:
        return region
    for shape in top.shapes(index).each():
        if shape.property(1) in clocks:
            region.insert(shape.polygon)
    return region


# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# The cells are read with the geometry of their LEF views, so that the SRAMs'
# obstructions and the cells' pins block the fill.

# Each footprint carries half the fill spacing on every side, so blocking
# shapes are grown by the keep-out less that half, and footprints of later
# passes land at the full spacing from earlier shapes.
numbers = [layer["gds"] for layer in settings["layers"]]
output = open(fill_file, "w")
rerouted = set(open(rerouted_nets).read().split()) if rerouted_nets else set()
removed = open(removed_file, "w") if removed_file else None
for position, layer in enumerate(settings["layers"]):
    number = layer["gds"]
    space = to_dbu(layer["space"])
    half = space // 2
    blocked = metal(number).sized(to_dbu(layer["keepout"]) - half)
    if layer.get("avoid_macros"):
        blocked += macros.sized(to_dbu(layer["keepout"]) - half)
    if layer.get("avoid_cells"):
        blocked += outlines.sized(to_dbu(layer["keepout"]) - half)
    blocked += clock_wires(number).sized(to_dbu(settings["clock_keepout"]) - half)
    # After an ECO the fill within the keep-out of a rerouted net goes, the
    # rest stays, and new shapes keep the fill's spacing from it, in the
    # cleared areas only.
    if keep_fill == "1":
        existing = fill_shapes(number)
        near = net_wires(number, rerouted).sized(to_dbu(layer["keepout"]))
        dropped = existing.interacting(near)
        blocked += existing.not_interacting(near).sized(space - half)
        area = areas.get(layer["name"], pya.Region()) + dropped.sized(space)
        for box in dropped.each():
            box = box.bbox()
            removed.write("%s %.3f %.3f %.3f %.3f\n" % (layer["name"], box.left * dbu, box.bottom * dbu,
                                                          box.right * dbu, box.top * dbu))
    for near in (position - 1, position + 1):
        if 0 <= near < len(numbers):
            blocked += clock_wires(numbers[near]).sized(to_dbu(settings["clock_cover"]) - half)
    free = core - blocked
    if keep_fill == "1":
        free &= area

    target = layout.layer(1000 + number, 22)
    for width, height in layer["shapes"]:
        cell = layout.create_cell("FILL_%s_%gx%g" % (layer["name"], width, height))
        cell.shapes(target).insert(pya.Box(0, 0, to_dbu(width), to_dbu(height)))
        footprint = pya.Box(-half, -half, to_dbu(width) + space - half, to_dbu(height) + space - half)
        # Polygons without a single shape of this size come back apart from
        # the rest of the partly filled ones, and both go to the next pass.
        remaining = pya.Region()
        untouched = pya.Region()
        top.fill_region(free, cell.cell_index(), footprint,
                        pya.Vector(to_dbu(width) + space, 0), pya.Vector(0, to_dbu(height) + space),
                        None, remaining, pya.Vector(0, 0), untouched)
        free = remaining + untouched

    count = 0
    shapes = top.begin_shapes_rec(target)
    while not shapes.at_end():
        box = shapes.shape().box.transformed(shapes.trans())
        output.write("%s %.3f %.3f %.3f %.3f\n" % (layer["name"], box.left * dbu, box.bottom * dbu,
                                                     box.right * dbu, box.top * dbu))
        count += 1
        shapes.next()
    print("metal fill: %-10s %8d shapes" % (layer["name"], count))
output.close()
if removed:
    removed.close()
