# Hand-off stream read back
import re
import sys

import klayout.db as kdb

gds, lef, level = sys.argv[1:4]
partitions = {"cda_top": {"cda_lane": 4, "cda_conditioner": 1}}.get(level, {})
failures = []


def fail(text):
    failures.append(text)
    print(f"handoff: FAIL: {level}: {text}")


# Read the outline from the abstract
with open(lef) as channel:
    match = re.search(r"MACRO\s+" + level + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", channel.read(), re.S)
if not match:
    print(f"handoff: FAIL: {level}: no SIZE of {level} in {lef}")
    sys.exit(1)
width, height = float(match.group(1)), float(match.group(2))

# Read the stream and find its one top cell
layout = kdb.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    print(f"handoff: FAIL: {level}: cannot read {gds}: {error}")
    sys.exit(1)
tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    fail(f"top cells {tops}, not {level}")
    sys.exit(1)
top = layout.cell(level)
box = top.dbbox()
print(f"handoff: {level} stream has {layout.cells()} cells, outline {box.width():.3f} x {box.height():.3f} um")
if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001 or box.left != 0 or box.bottom != 0:
    fail(f"stream outline {box} against the abstract's {width} x {height} um")

# Every cell must hold layout, apart from the kit's fake macros, which have none
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fake")]
if empty:
    fail(f"{len(empty)} empty cells, for example {empty[0]}")

# The top must place every partition's own layout
for name, count in partitions.items():
    index = layout.cell_by_name(name) if layout.has_cell(name) else None
    placed = 0 if index is None else sum(1 for _ in top.each_inst() if _.cell_index == index)
    if placed != count:
        fail(f"{placed} placements of {name}, not {count}")
        continue
    cell = layout.cell(index)
    children = len(list(cell.each_child_cell()))
    print(f"handoff: {level} places {name} {placed} times, with {children} child cells")
    if children < 10:
        fail(f"{name} has {children} child cells, so the stream holds its abstract, not its layout")

if failures:
    print(f"handoff: {level} stream FAIL")
    sys.exit(1)
print(f"handoff: {level} stream PASS")
