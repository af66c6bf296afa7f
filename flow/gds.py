# Chip GDS from the final DEF: klayout -zz -r flow/gds.py -rd def_file=... -rd output=... (see the Makefile)
import os
import sys

import pya

# Inputs from the command line
platform = os.environ["PLATFORM_DIR"]
top_name = os.environ["DESIGN_TOP"]
macros = os.environ["MACROS"].split()
lef_files = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef", f"{platform}/lef/sg13g2_io.lef",
             f"{platform}/lef/bondpad_70x70.lef"] + [f"{platform}/lef/{macro}.lef" for macro in macros]
gds_files = [f"{platform}/gds/sg13g2_stdcell.gds", f"{platform}/gds/sg13g2_io.gds", f"{platform}/gds/bondpad_70x70.gds"] + \
            [f"{platform}/gds/{macro}.gds" for macro in macros]

# DEF with the LEF views, layers mapped as the platform's technology maps them
# The LEF files are named in full, because the technology looks for them beside the DEF otherwise and the
# vias are then lost with only a warning.
technology = pya.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = f"{platform}/sg13g2.map"
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: the DEF has no cell {top_name}")

# Layouts of the cells, in place of their LEF views
lef_cells = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in gds_files:
    layout.read(gds, merge)

# Every cell that the chip places must have come with a layout. The SRAMs' own bit cell placeholders are empty
# in the kit's GDS and are let through.
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name.startswith("VIA") or cell.name.startswith("RM_IHPSG13_1P_BITKIT"):
        continue
    if cell.is_empty() and cell.name in lef_cells:
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {sorted(missing)[:5]}")

# Seal ring, flattened into the top cell
seal = pya.Layout()
seal.read(seal_file)
seal_top = seal.top_cell()
seal_top.flatten(True)
for layer in seal.layer_indexes():
    info = seal.get_info(layer)
    top.shapes(layout.layer(info)).insert(seal_top.shapes(layer))

# Fill keep-outs
# The kit's metal fill reaches into the SRAMs and the pad ring wherever their own metal leaves a gap. Nofill
# markers (datatype 23) over the SRAMs on Metal1 to Metal4, which they use inside, and over every pad cell and bond
# pad on all metals keep it out. No rule of the kit's decks reads these markers.
metals = (8, 10, 30, 50, 67, 126, 134)
keep_out = {layer: pya.Region() for layer in metals}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("RM_IHPSG13"):
        layers = metals[:4]
    elif name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")):
        layers = metals
    else:
        continue
    for layer in layers:
        keep_out[layer].insert(instance.bbox())
for layer, region in keep_out.items():
    top.shapes(layout.layer(layer, 23)).insert(region.merged())

# Top cell alone at the top of the file
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

write = pya.SaveLayoutOptions()
write.write_context_info = False
layout.write(output, write)
print(f"gds: {output} with {len(list(top.called_cells()))} cells under {top_name}")
