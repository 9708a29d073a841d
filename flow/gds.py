import os
import re
import sys

import klayout.db as db


def masters(lef_paths):
    names = set()
    for path in lef_paths:
        with open(path) as lef:
            names.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    return names


# a hardened block's own GDS fills its cleared cell. its library cells are left empty, since the
# layout already holds them, and its other cells (vias) take the block's name ahead of theirs,
# since a via of the same name at this level can have other cuts.
def merge_block(layout, path, library):
    block = db.Layout()
    block.read(path)
    top = block.top_cell()
    for cell in block.each_cell():
        if cell.name in library and cell.cell_index() != top.cell_index():
            cell.clear()
        elif cell.cell_index() != top.cell_index():
            cell.name = f"{top.name}_{cell.name}"
    staged = os.path.join(os.path.dirname(os.path.abspath(os.environ["GDS_OUT"])), f"{top.name}_staged.gds")
    block.write(staged)
    layout.read(staged)
    os.remove(staged)
    print(f"gds: {top.name} merged from {path}")


def main():
    level = os.environ["FLOW_LEVEL"]
    lefs = [os.environ["TECH_LEF"], *os.environ["CELL_LEFS"].split(), *os.environ["MACRO_LEFS"].split()]
    no_layout = re.compile(os.environ["GDS_NO_LAYOUT"])

    # layer map and units of the kit's KLayout technology, with the LEFs named here, so that
    # nothing is looked up beside the DEF
    technology = db.Technology()
    technology.load(os.environ["GDS_TECH"])
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(os.environ["GDS_DEF"], options)
    top = layout.cell(level)

    # the LEF views of the cells give way to their layouts
    library = masters(lefs)
    for cell in layout.each_cell():
        if cell.name in library:
            cell.clear()
    for path in os.environ["CELL_GDS"].split():
        layout.read(path)
    for path in os.environ.get("BLOCK_GDS", "").split():
        merge_block(layout, path, library)

    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(level).copy_tree(top)

    missing = []
    for cell in streamed.each_cell():
        if cell.is_empty() and cell.name != level:
            if no_layout.fullmatch(cell.name):
                print(f"gds: {cell.name} has no layout in the kit and stands as an empty cell of its name")
            else:
                missing.append(cell.name)
    if missing:
        print(f"gds: no layout for {', '.join(sorted(missing))}")
        return 1

    # no time stamps, so that the same layout streams to the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    streamed.write(os.environ["GDS_OUT"], save)
    print(f"gds: {os.environ['GDS_OUT']} with {sum(1 for _ in streamed.each_cell())} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
