# =============================================================================
# activ_fill.py : Activ fill outside the cells of a merged GDS
# =============================================================================

# Run as: klayout -b -r activ_fill.py -rd input=IN.gds -rd output=OUT.gds
#         -rd keepout=UM -rd edge=UM -rd space=UM -rd sizes="W1 W2 ..."

import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def to_dbu(value):
    return int(round(float(value) / dbu))


# Every placed cell and macro with devices keeps the fill out of its
# outline, grown by the keep-out, which clears the cells' Contact, GatPoly,
# NWell and transistors by more than the kit's 1.1 um. Vias and the metal
# fill are cells of the GDS too, without devices, and block nothing here.
device_layers = [layout.find_layer(number, 0) for number in (1, 5, 6, 31)]
device_layers = [index for index in device_layers if index is not None]
with_devices = {}
blocked = pya.Region()
for instance in top.each_inst():
    index = instance.cell_index
    if index not in with_devices:
        cell = layout.cell(index)
        with_devices[index] = any(not cell.bbox_per_layer(layer).empty() for layer in device_layers)
    if with_devices[index]:
        blocked.insert(instance.bbox())
blocked.merge()
blocked = blocked.sized(to_dbu(keepout))

die = top.bbox()
free = pya.Region(die).sized(-to_dbu(edge)) - blocked

activ = layout.layer(1, 0)
existing = pya.Region(top.begin_shapes_rec(activ))
if not existing.is_empty():
    free -= existing.sized(to_dbu(keepout))

target = layout.layer(1, 22)
spacing = to_dbu(space)
half = spacing // 2
for size in sizes.split():
    width = to_dbu(size)
    cell = layout.create_cell("ACTIV_FILL_%s" % size)
    cell.shapes(target).insert(pya.Box(0, 0, width, width))
    footprint = pya.Box(-half, -half, width + spacing - half, width + spacing - half)
    remaining = pya.Region()
    untouched = pya.Region()
    top.fill_region(free, cell.cell_index(), footprint, pya.Vector(width + spacing, 0),
                    pya.Vector(0, width + spacing), None, remaining, pya.Vector(0, 0), untouched)
    free = remaining + untouched

fill = pya.Region(top.begin_shapes_rec(target))
if fill.is_empty():
    raise RuntimeError("no Activ fill was placed")
layout.write(output)
area = fill.area() * dbu * dbu
print("activ fill: %d shapes, %.0f um2, %.2f%% of the die" % (fill.count(), area, 100.0 * area / (die.area() * dbu * dbu)))
