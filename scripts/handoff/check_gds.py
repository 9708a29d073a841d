import argparse
import re
import sys
from collections import Counter

import klayout.db as db


def die_area(path):
    units = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                return [value / units for value in (min(numbers[0::2]), min(numbers[1::2]),
                                                    max(numbers[0::2]), max(numbers[1::2]))]
    raise SystemExit(f"error: {path} has no DIEAREA")


# placements of every cell below the top, arrays and nesting counted out
def placements(layout, cell, below):
    if cell.cell_index() not in below:
        counts = Counter()
        for instance in cell.each_inst():
            child = layout.cell(instance.cell_index)
            counts[child.name] += instance.size()
            for name, count in placements(layout, child, below).items():
                counts[name] += instance.size() * count
        below[cell.cell_index()] = counts
    return below[cell.cell_index()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--no-layout", default="fakeram.*")
    parser.add_argument("--expect", nargs="*", default=[], metavar="CELL=COUNT")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    failures = 0

    def verdict(text, ok):
        nonlocal failures
        lines.append(f"{text}: {'pass' if ok else 'FAIL'}")
        failures += 0 if ok else 1

    lines.append(f"layout of {arguments.top} in {arguments.gds}")
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        layout = None
        verdict(f"read: {str(error).splitlines()[0]}", False)

    if layout is not None:
        tops = [cell.name for cell in layout.top_cells()]
        verdict(f"top cell: {', '.join(tops) or 'none'}", tops == [arguments.top])
        lines.append(f"cells: {layout.cells()}")
        if arguments.top in tops:
            top = layout.cell(arguments.top)
            box = [round(value, 4) for value in (top.dbbox().left, top.dbbox().bottom,
                                                 top.dbbox().right, top.dbbox().top)]
            die = [round(value, 4) for value in die_area(arguments.def_path)]
            verdict(f"bounding box {box} um, die {die} um", box == die)

            placed = placements(layout, top, {})
            no_layout = re.compile(arguments.no_layout)
            for cell in layout.each_cell():
                if cell.name != arguments.top and cell.is_empty():
                    verdict(f"{cell.name}: empty cell of its name, placed {placed[cell.name]} times",
                            bool(no_layout.fullmatch(cell.name)))
            for expected in arguments.expect:
                name, count = expected.split("=")
                verdict(f"{name}: {placed[name]} placements, {count} expected", placed[name] == int(count))

    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
