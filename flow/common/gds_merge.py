"""GDS merge of a routed DEF"""

import argparse
import re
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def shape_counts(layout, cell):
    return [cell.shapes(layer).size() for layer in layout.layer_indexes()]


def fold_copies(layout):
    # A block's GDS brings its own copies of the kit cells, which the reader
    # renames NAME$N. Their instances go back to the kit cell of that name,
    # so that every cell keeps the library's name.
    copies = []
    for cell in layout.each_cell():
        match = re.fullmatch(r"(.+)\$\d+", cell.name)
        if match and layout.cell(match.group(1)) is not None:
            copies.append((cell.cell_index(), layout.cell(match.group(1)).cell_index()))
    for copy_index, base_index in copies:
        copy = layout.cell(copy_index)
        base = layout.cell(base_index)
        if copy.bbox() != base.bbox() or shape_counts(layout, copy) != shape_counts(layout, base):
            sys.exit(f"gds_merge: {copy.name} differs from {base.name}")
        for parent in list(copy.each_parent_inst()):
            parent.child_inst().cell_index = base_index
        layout.delete_cell(copy_index)
    return len(copies)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", default=[], help="cell and macro LEF files")
    parser.add_argument("--gds", nargs="+", default=[], help="cell and macro GDS files")
    parser.add_argument("--allow-empty", default="", help="regular expression of macros without a layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the cell layouts
    libraries = []
    for path in args.gds:
        print(f"gds_merge: reading {path}", flush=True)
        library = db.Layout()
        library.read(path)
        libraries.append(library)

    # Read the design
    # Macros take their layout from the kit's GDS, never from LEF shapes, so
    # a macro that is missing there shows as an empty cell below.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [args.tech_lef] + args.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2
    lefdef.macro_layouts = libraries
    layout = db.Layout()
    print(f"gds_merge: reading {args.def_file}", flush=True)
    layout.read(args.def_file, options)

    folded = fold_copies(layout)
    if folded:
        print(f"gds_merge: {folded} copies of cells folded into the cells of the same name")

    top_cells = list(layout.each_top_cell())
    if len(top_cells) != 1:
        sys.exit(f"gds_merge: expected one top cell, found {len(top_cells)}")
    top = layout.cell(top_cells[0])

    # Check that every placed macro has a layout
    macros = macro_names(args.lef)
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    used = set()
    for instance in top.each_inst():
        used.add(instance.cell.name)
    missing = []
    for name in sorted(used & macros):
        cell = layout.cell(name)
        if cell.is_empty() or cell.bbox().empty():
            if allowed and allowed.fullmatch(name):
                print(f"gds_merge: {name} has no layout, as allowed")
            else:
                missing.append(name)
    if missing:
        sys.exit(f"gds_merge: no layout for {len(missing)} macros: {' '.join(missing[:20])}")
    unknown = sorted(name for name in used - macros if not name.startswith("VIA") and layout.cell(name).is_empty())
    if unknown:
        sys.exit(f"gds_merge: empty cells that no LEF names: {' '.join(unknown[:20])}")

    # Write
    instances = top.child_instances()
    print(f"gds_merge: {top.name} with {instances} instances of {len(used)} cells", flush=True)
    layout.write(args.output)
    print(f"gds_merge: wrote {args.output}")


if __name__ == "__main__":
    main()
