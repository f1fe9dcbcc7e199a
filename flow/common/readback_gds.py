import os
import sys

import klayout.db as db


def fail(message):
    print(f"readback: {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path) or not os.path.getsize(path):
        fail(f"{path} is missing or empty")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} does not load: {error}")
    return layout


# instances below a cell, counted through the hierarchy, and its shapes
def contents(layout, cell):
    instances = 0
    shapes = 0
    for index in [cell.cell_index()] + list(cell.called_cells()):
        child = layout.cell(index)
        instances += sum(instance.size() for instance in child.each_inst())
        shapes += sum(child.shapes(layer).size() for layer in layout.layer_indexes())
    return instances, shapes


def describe(layout, cell):
    box = cell.dbbox()
    instances, shapes = contents(layout, cell)
    return f"{cell.name} {box.width():.3f} x {box.height():.3f} um, {instances} instances, {shapes} shapes"


name = os.environ["DESIGN_NAME"]
path = os.environ["READBACK_GDS"]
layout = read(path)
tops = [cell.name for cell in layout.top_cells()]
if tops != [name]:
    fail(f"{path} has the top cells {' '.join(tops) or 'none'}, not {name} alone")
top = layout.cell(name)
print(f"gds: {path}: {describe(layout, top)}, {layout.layers()} layers")

# Each block named with its GDS must stand in the top with the same content as in its own file.
blocks = os.environ.get("READBACK_BLOCKS", "").split()
for block, block_path, count in zip(blocks[0::3], blocks[1::3], blocks[2::3]):
    cell = layout.cell(block)
    if cell is None:
        fail(f"{path} holds no cell {block}")
    placed = sum(instance.size() for instance in top.each_inst() if instance.cell.name == block)
    if placed != int(count):
        fail(f"{path} places {block} {placed} times, not {count}")
    own = read(block_path)
    if own.cell(block) is None:
        fail(f"{block_path} holds no cell {block}")
    merged = contents(layout, cell)
    alone = contents(own, own.cell(block))
    if merged != alone:
        fail(f"{block} in {path} has {merged[0]} instances and {merged[1]} shapes, in {block_path} {alone[0]} and {alone[1]}")
    print(f"gds: {block} placed {placed} times, {merged[0]} instances and {merged[1]} shapes as in {block_path}")
print(f"readback of {path}: loaded")
