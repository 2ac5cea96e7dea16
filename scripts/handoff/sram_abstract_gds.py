"""SRAM abstract layout from its LEF."""

import os
import sys

import klayout.db as db

# The kit ships the SRAM as LEF and Liberty only, so its cell in the hand-off
# GDS is drawn from the LEF: the outline on BOUNDARY and each pin on its metal's
# drawing and pin layers, with its label. It holds no memory array, so the chip
# must replace it with the memory's own layout.
tech_lef = os.environ["HANDOFF_TECH_LEF"]
sram_lef = os.environ["HANDOFF_SRAM_LEF"]
output = os.environ["HANDOFF_SRAM_ABSTRACT"]
metal = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}

# Read the LEF
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.produce_lef_pins = True
config.produce_cell_outlines = True
config.produce_obstructions = False
lef = db.Layout()
try:
    lef.read(tech_lef, options)
    lef.read(sram_lef, options)
except RuntimeError as error:
    print(f"Handoff: sram: cannot read the LEF: {error}")
    print("FAIL")
    sys.exit(1)

# Map the LEF's layers to the kit's GDS layers
targets = {}
for index in lef.layer_indexes():
    name = lef.get_info(index).name
    layer, _, purpose = name.partition(".")
    if name == "OUTLINE":
        targets[index] = [(100, 0)]
    elif layer in metal and purpose == "PIN":
        targets[index] = [(metal[layer], 0), (metal[layer], 251)]
    elif layer in metal and purpose == "LABEL":
        targets[index] = [(metal[layer], 2)]
    else:
        print(f"Handoff: sram: LEF layer {name} is not mapped")
        print("FAIL")
        sys.exit(1)

# Copy each macro into a layout of the block's database unit
layout = db.Layout()
layout.dbu = 0.001
written = 0
for source in lef.each_cell():
    cell = layout.create_cell(source.name)
    shapes = 0
    for index, layers in targets.items():
        for number, datatype in layers:
            target = layout.layer(number, datatype)
            for shape in source.shapes(index).each():
                cell.shapes(target).insert(shape.dpolygon if not shape.is_text() else shape.dtext)
                shapes += 1
    print(f"Handoff: sram: {source.name}, {source.dbbox().width():.3f} x {source.dbbox().height():.3f} um, {shapes} shapes")
    written += 1
if written == 0:
    print("Handoff: sram: the LEF holds no macro")
    print("FAIL")
    sys.exit(1)
layout.write(output)
print(f"Handoff: sram: wrote {output}")
