# Activ, GatPoly and extra metal fill after the kit's metal fill: klayout -zz -r flow/fill.py -rd input=... -rd output=...
import os
import sys
import time

import pya

threads = int(os.environ.get("THREADS", "4"))
started = time.time()

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
um = round(1 / layout.dbu)


def shapes(layer, datatype, recursive=True):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(index) if recursive else top.shapes(index))


def placed(cell):
    return sum(parent.inst().size() for parent in cell.each_parent_inst())


def report(text):
    print(f"fill: {time.time() - started:5.0f} s  {text}", flush=True)


# Fill frame, inside the seal ring's EdgeSeal ring as in the kit's fill
frame = shapes(39, 0, recursive=False).holes()
if frame.is_empty():
    sys.exit("fill: no EdgeSeal ring (39/0) in the top cell")

# Activ and GatPoly
# The kit's Activ and GatPoly fill runs flat and ran out of memory on this die (18 GB after 7 minutes, still
# deriving its keep-outs), and in deep mode it did not finish within 40 minutes. This fill is placed instead.
# Every placed cell, pads and bond pads included, carries its own wells, implants and transistors, so the fill
# stays outside the cell outlines. Vias and the kit's fill cells have no devices and are left out.
outlines = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith("VIA") and "_FILL_CELL" not in name:
        outlines.insert(instance.bbox())
outlines.merge()

# Drawn front-end shapes in the top cell itself, the seal ring's Activ and pSD among them
front_end = pya.Region()
for layer, datatype in ((1, 0), (1, 23), (5, 0), (5, 23), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0),
                        (31, 0), (32, 0), (46, 21)):
    front_end += shapes(layer, datatype, recursive=False)

# One pattern every 5 x 5 um with the kit's Activ fill square of 3.4 um (space 1.6). A GatPoly bar of 3.76 x 2.4 um
# crosses it with the 0.18 um end cap of GFil.j and keeps 1.24 um to the next bar (GFil.c). Inside its 5 um box the
# Activ keeps 0.8 um to the edge and the GatPoly 0.62 um, so keeping the boxes 0.9 um off the cell outlines and
# 1.5 um off the drawn shapes meets AFil.c, AFil.d, AFil.i, GFil.d and GFil.e.
pitch = 5 * um
pattern = layout.create_cell("ActGatP_FILL_CELL")
pattern.shapes(layout.layer(1, 22)).insert(pya.Box(0.8 * um, 0.8 * um, 4.2 * um, 4.2 * um))
pattern.shapes(layout.layer(5, 22)).insert(pya.Box(0.62 * um, 1.3 * um, 4.38 * um, 3.7 * um))
free = frame - outlines.sized(0.9 * um) - front_end.sized(1.5 * um)
top.fill_region(free, pattern.cell_index(), pya.Box(0, 0, pitch, pitch), None)
count = placed(pattern)
report(f"Activ {count * 3.4 * 3.4 / 1e6:.3f} mm2 and GatPoly {count * 3.76 * 2.4 / 1e6:.3f} mm2 in {count} patterns")

# Metal
# The kit's metal fill leaves routed standard cell areas at 10 to 20% on Metal2, Metal3 and Metal5. Its squares
# sit on one fixed grid, 1.5 um or more apart, so the narrow gaps between routes mostly stay empty. Every 100 um
# bin still under the target density gets more fill here, with the pattern origin fitted to each gap: squares of
# 4.4 um, then 1.0 um strips of up to 4.4 um along the layer's routing direction, then 1.0 um squares. Fill keeps 0.6 um from other fill, 0.46 um from
# drawn metal (MFil.c), 1.0 um from TRANS (MFil.d) and stays off the nofill markers over the SRAMs and the pad ring.
target = 0.45
margin = 0.3 * um
bin_size = 100.0
trans = shapes(26, 0) + shapes(160, 0)

# Metal2 gets no fill inside the pad ring, which is a quarter of the die, so the kit's squares at their wide
# pitch leave it near 30% against the global minimum of 35% (M2.j). They are taken out and Metal2 is filled
# again at the denser pitches below.
for name in ("Met2_M_FILL_CELL", "Met2_S_FILL_CELL"):
    if layout.has_cell(name):
        layout.delete_cell(layout.cell(name).cell_index())


class Collect(pya.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        self.values[(ix, iy)] = value.dup() if isinstance(value, pya.Region) else value


def fill_cell(name, layer, width, height):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(layer, 22)).insert(pya.Box(margin, margin, margin + width, margin + height))
    return cell, pya.Box(0, 0, width + 2 * margin, height + 2 * margin)


for name, layer, vertical in (("Metal1", 8, False), ("Metal2", 10, True), ("Metal3", 30, False),
                              ("Metal4", 50, True), ("Metal5", 67, False)):
    tiles = pya.TilingProcessor()
    tiles.threads = threads
    tiles.dbu = layout.dbu
    tiles.tile_size(bin_size, bin_size)
    tiles.tile_origin(0, 0)
    tiles.tile_border(2.0, 2.0)
    tiles.input("drawn", top.begin_shapes_rec(layout.layer(layer, 0)))
    tiles.input("pins", top.begin_shapes_rec(layout.layer(layer, 2)))
    tiles.input("filled", top.begin_shapes_rec(layout.layer(layer, 22)))
    tiles.input("blocked", top.begin_shapes_rec(layout.layer(layer, 23)))
    tiles.input("slits", top.begin_shapes_rec(layout.layer(layer, 24)))
    tiles.input("trans", trans)
    tiles.input("frame", frame)
    tiles.var("drawn_space", int(0.46 * um) - margin)
    tiles.var("fill_space", int(0.6 * um) - margin)
    tiles.var("trans_space", int(1.0 * um) - margin)
    density = Collect()
    rooms = Collect()
    tiles.output("density", density)
    tiles.output("rooms", rooms)
    tiles.queue("""
        var metal = drawn + pins;
        _output(density, ((metal + filled) & _tile).area * 1.0 / _tile.area);
        var room = (_tile & frame) - blocked - slits - metal.sized(drawn_space) - filled.sized(fill_space)
                   - trans.sized(trans_space);
        _output(rooms, room & _tile);
    """)
    tiles.execute(f"{name} bins")

    strip = (1.0 * um, 4.4 * um) if vertical else (4.4 * um, 1.0 * um)
    patterns = [fill_cell(f"{name}_Fill_Square4", layer, 4.4 * um, 4.4 * um),
                fill_cell(f"{name}_Fill_Strip", layer, *strip),
                fill_cell(f"{name}_Fill_Square1", layer, 1.0 * um, 1.0 * um)]
    selected = [key for key, value in density.values.items() if value < target and key in rooms.values]
    for key in selected:
        room = rooms.values[key]
        for cell, box in patterns:
            if room.is_empty():
                break
            left = pya.Region()
            unfilled = pya.Region()
            top.fill_region(room, cell.cell_index(), box, None, left, pya.Vector(0, 0), unfilled)
            room = left + unfilled

    unused = [cell.cell_index() for cell, box in patterns if placed(cell) == 0]
    patterns = [(cell, box) for cell, box in patterns if cell.cell_index() not in unused]
    for index in unused:
        layout.delete_cell(index)

    before = sum(density.values.values()) * bin_size * bin_size / 1e6
    added = sum(placed(cell) * cell.bbox().area() for cell, box in patterns) * layout.dbu ** 2 / 1e6
    report(f"{name} {before:.3f} mm2 before, {added:.3f} mm2 more in {len(selected)} bins under {target:.0%}")

write = pya.SaveLayoutOptions()
write.write_context_info = False
layout.write(output, write)
report(f"{output}")
