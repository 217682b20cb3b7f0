"""Routed DEF to GDS, with the kit's layer map and cell layouts"""

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('gds_file')
    parser.add_argument('--lyt', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--gds', nargs='+', required=True)
    parser.add_argument('--allow-empty', default='')
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    # LEF paths in the technology count from the DEF's folder, so they are given in full here.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # The LEF abstracts of the cells give way to their layouts.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith('VIA'):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith('VIA'):
            continue
        if cell.is_empty() and not fnmatch.fnmatch(cell.name, args.allow_empty or '\0'):
            missing.append(cell.name)
    if missing:
        print(f'cells without a layout: {" ".join(sorted(missing))}')
        return 1

    # Cells that the GDS files bring but the design does not use are dropped.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    layout.write(args.gds_file)
    print(f'{args.gds_file}: top {top.name}, {layout.cells()} cells')
    return 0


if __name__ == '__main__':
    sys.exit(main())
