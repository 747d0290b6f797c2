import argparse
import re
import sys

import klayout.db as db


def import_cell(layout, block, cell, imported):
    if cell.name in imported:
        return imported[cell.name]
    target = layout.cell(cell.name)
    if target is not None and not target.is_empty():
        imported[cell.name] = target
        return target
    if target is None:
        target = layout.create_cell(cell.name)
    imported[cell.name] = target
    for layer_index in block.layer_indexes():
        target.shapes(layout.layer(block.get_info(layer_index))).insert(cell.shapes(layer_index))
    for instance in cell.each_inst():
        child = import_cell(layout, block, instance.cell, imported)
        array = instance.cell_inst.dup()
        array.cell_index = child.cell_index()
        target.insert(array)
    return target


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cell layouts merged in.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--block-gds", action="append", default=[],
                        help="layouts of hardened blocks, whose standard cells are taken from --gds")
    parser.add_argument("--allow-empty", default="", help="cells that may stay empty (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths are given whole: relative ones would count from the DEF's folder, and vias would be lost.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top_index = layout.cell(args.top).cell_index()

    # The DEF reader draws each cell from its LEF; those drawings give way to the cells' layouts.
    for cell in layout.each_cell():
        if cell.cell_index() == top_index:
            continue
        if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
            continue
        cell.clear()
    for gds in args.gds:
        layout.read(gds)

    # A block's layout holds the standard cells again. Read straight in, their shapes would be added a
    # second time to the cells above, so only the cells that are still empty are taken from it.
    for gds in args.block_gds:
        block = db.Layout()
        block.read(gds)
        imported = {}
        for cell in block.each_cell():
            if cell.parent_cells() == 0:
                import_cell(layout, block, cell, imported)

    merged = db.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed is not None and allowed.match(cell.name):
                print(f"empty cell allowed: {cell.name}")
            else:
                print(f"ERROR: cell {cell.name} has no layout")
                errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"ERROR: orphan cell {cell.name}")
            errors += 1

    merged.write(args.out)
    print(f"wrote {args.out}, {merged.cells()} cells, {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
