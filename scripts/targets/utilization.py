import argparse
import re

from layout import Def, Failure, Library, Report, block_instances, logic_cells, read_text, run


def macro_halo(settings):
    found = re.search(r"^set macro_halo \{([\d.]+) ([\d.]+)\}", read_text(settings), re.MULTILINE)
    if not found:
        raise Failure(f"{settings} sets no macro_halo")
    return float(found.group(1)), float(found.group(2))


# synthesis leaves plain flops, and each becomes its scan twin of the same drive and flavour
# right after the floorplan
SCAN_TWIN = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")


def scan_twin(master, library):
    found = SCAN_TWIN.match(master.name)
    return library.master(f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}") if found else master


def utilization(path, library, halo):
    layout = Def(path, keep_routes=False)
    units = layout.units
    halo_x, halo_y = (round(value * units) for value in halo)
    keepouts = []
    for component in block_instances(layout, library):
        master = library.master(component.master)
        width, height = round(master.width * units), round(master.height * units)
        if component.x is None:
            raise Failure(f"{path}: macro {component.name} is not placed")
        if component.orient not in ("N", "S", "FN", "FS"):
            raise Failure(f"orientation {component.orient} of {component.name} is not handled")
        keepouts.append((component.x - halo_x, component.y - halo_y,
                         component.x + width + halo_x, component.y + height + halo_y))

    # free row area, row by row, less the macros and their halos
    free = 0.0
    for row in layout.rows:
        if row["site"] not in library.sites:
            raise Failure(f"no LEF gives the site {row['site']}")
        height = round(library.sites[row["site"]][1] * units)
        x0, x1 = row["x"], row["x"] + row["count"] * row["step"]
        y0, y1 = row["y"], row["y"] + height
        spans = sorted((max(x0, kx0), min(x1, kx1)) for kx0, ky0, kx1, ky1 in keepouts
                       if ky0 < y1 and ky1 > y0 and kx0 < x1 and kx1 > x0)
        blocked, end = 0, x0
        for start, stop in spans:
            start = max(start, end)
            if stop > start:
                blocked += stop - start
                end = stop
        free += (x1 - x0 - blocked) * height / units ** 2

    cells = logic_cells(layout, library)
    area = sum(scan_twin(master, library).width * scan_twin(master, library).height for _, master in cells)
    if free <= 0 or not cells:
        raise Failure(f"{path} has no free rows or no cells")
    return 100.0 * area / free, area, free, len(cells)


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args(argv)

    report = Report(arguments.report, f"utilization of {arguments.level}")
    library = Library(arguments.lef)
    halo = macro_halo(arguments.settings)

    # the target holds at the floorplan, to the nearest percent
    share, area, free, count = utilization(arguments.floorplan, library, halo)
    report.verdict(f"utilization {arguments.level} at the floorplan: {share:.1f}% ({count} cells, {area:.1f} "
                   f"of {free:.1f} um2 of free rows, target {arguments.target:g}%)",
                   round(share) == round(arguments.target))
    for stage, path in (("placed", arguments.placed), ("routed", arguments.routed)):
        share, area, free, count = utilization(path, library, halo)
        report.line(f"utilization {arguments.level} {stage}: {share:.1f}% ({count} cells, {area:.1f} um2)")
    return report.close()


if __name__ == "__main__":
    run(main)
