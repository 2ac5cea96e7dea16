"""SRAM layout merge into the hand-off GDS."""

import os

import klayout.db as db

layout = db.Layout()
layout.read(os.environ["HANDOFF_FLOW_GDS"])
print(f"Handoff: read {os.environ['HANDOFF_FLOW_GDS']}, database unit {layout.dbu} um")

# Copy each SRAM layout into the flow's empty cell of the same name
# The SRAM's file is read on its own and copied cell by cell, because reading
# it into the same layout would take its database unit and rescale the block.
filled = []
for path in os.environ["HANDOFF_SRAM_GDS"].split():
    memory = db.Layout()
    memory.read(path)
    for source in memory.top_cells():
        target = layout.cell(source.name)
        if target is None or not target.is_empty():
            print(f"Handoff: {path}: {source.name} is no empty cell of the block, left out")
            continue
        target.copy_tree(source)
        filled.append(source.name)
        print(f"Handoff: {path}: {source.name} merged, database unit {memory.dbu} um")

print(f"Handoff: cells given a layout: {' '.join(filled) if filled else 'none'}")

layout.write(os.environ["HANDOFF_GDS"])
print(f"Handoff: wrote {os.environ['HANDOFF_GDS']}")
