"""GDS read-back of the hand-off layout."""

import os
import sys

import klayout.db as db


def fail(message):
    print(f"Handoff: gds: {message}")
    print("FAIL")
    sys.exit(1)


def note(message):
    print(f"Handoff: gds: {message}")


def read_record(path):
    die = None
    macros = {}
    with open(path) as record:
        for line in record:
            words = line.split()
            if words and words[0] == "die":
                die = [float(value) for value in words[1:5]]
            elif words and words[0] == "macro":
                macros[words[1]] = int(words[2])
            elif words and words[0] == "macro_box":
                boxes.append((words[1], [float(value) for value in words[2:6]]))
    if die is None:
        fail(f"the record {path} has no die line")
    return die, macros


boxes = []
gds_file = os.environ["HANDOFF_FILE"]
top_name = os.environ.get("HANDOFF_TOP", "saltpan_vrc")
if not os.path.exists(gds_file):
    fail(f"{gds_file} is missing")
if os.path.getsize(gds_file) == 0:
    fail(f"{gds_file} is empty")
note(f"reading {gds_file} ({os.path.getsize(gds_file)} bytes)")
die, macros = read_record(os.environ["HANDOFF_RECORD"])
if not macros:
    fail("the record lists no SRAM instance")

layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    fail(f"KLayout cannot read it: {error}")

# Check the single top cell and its extent against the die
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    fail(f"top cells {tops}, expected only {top_name}")
top = layout.cell(top_name)
box = top.dbbox()
note(f"top {top_name}, {layout.cells()} cells, extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
die_box = db.DBox(*die)
if not box.contains(die_box.p1) or not box.contains(die_box.p2) or not box.inside(die_box.enlarged(1.0, 1.0)):
    fail(f"the extent differs from the die {die} by more than 1 um")

# Count the SRAM instances and check that each SRAM has a layout
placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    placed[name] = placed.get(name, 0) + instance.size()
for name, count in sorted(macros.items()):
    cell = layout.cell(name)
    if cell is None:
        fail(f"no cell {name}")
    note(f"{name}: {placed.get(name, 0)} instances, the database has {count}")
    if placed.get(name, 0) != count:
        fail(f"{name} is placed {placed.get(name, 0)} times, not {count}")
    if cell.is_empty() or cell.bbox().empty():
        fail(f"{name} is empty: no layout was merged for it")

# Check that each SRAM instance covers its placement
placed_boxes = sorted((instance.cell.name, round(instance.dbbox().left, 3), round(instance.dbbox().bottom, 3),
                       round(instance.dbbox().right, 3), round(instance.dbbox().top, 3))
                      for instance in top.each_inst() if instance.cell.name in macros)
expected_boxes = sorted((name, *[round(value, 3) for value in box]) for name, box in boxes)
if not expected_boxes:
    fail("the record lists no SRAM placement")
if placed_boxes != expected_boxes:
    wrong = [box for box in placed_boxes if box not in expected_boxes]
    fail(f"{len(wrong)} SRAM instances off their placement, such as {wrong[:2]}")
note(f"{len(placed_boxes)} SRAM instances on their placements")

# Check that no other cell under the top is empty
empty = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()]
if empty:
    fail(f"{len(empty)} empty cells: {' '.join(sorted(empty)[:10])}")
note(f"{len(list(top.called_cells()))} cells under the top, none empty")
print("PASS")
