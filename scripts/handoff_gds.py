#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds", help="GDS of the top")
parser.add_argument("--top", required=True, help="name of the top cell")
parser.add_argument("--block", required=True, help="name of the block cell merged into it")
parser.add_argument("--copies", type=int, required=True, help="instances of the block in the top")
parser.add_argument("--allow-empty", default="fakeregfile_", help="prefix of cells that the kit gives no layout")
arguments = parser.parse_args()

# A block merged in has its own shapes and cells. Only the register files may stay empty, since the kit
# has no layout for them.
layout = db.Layout()
layout.read(arguments.gds)
failures = []
tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.top]:
    failures.append(f"top cells {tops}, expected [{arguments.top}]")
block = layout.cell(arguments.block)
copies = 0
if block is None:
    failures.append(f"no cell {arguments.block}")
else:
    top = layout.cell(arguments.top)
    if top is not None:
        copies = sum(instance.size() for instance in top.each_inst() if instance.cell.name == arguments.block)
    if copies != arguments.copies:
        failures.append(f"{copies} instances of {arguments.block}, expected {arguments.copies}")
    shapes = sum(block.shapes(layer).size() for layer in layout.layer_indexes())
    if shapes == 0 or block.child_instances() == 0:
        failures.append(f"{arguments.block} has {shapes} shapes and {block.child_instances()} instances")
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.is_empty() and not cell.name.startswith(arguments.allow_empty))
if empty:
    failures.append(f"empty cells {', '.join(empty[:5])}")
for failure in failures:
    print(f"FAIL handoff:gds {failure}")
if failures:
    sys.exit(1)
print(f"PASS handoff:gds {arguments.top} holds {copies} instances of {arguments.block}, "
      f"{shapes} shapes in {arguments.block} itself")
