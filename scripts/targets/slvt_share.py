import argparse

from layout import Def, Failure, Library, Report, block_instances, logic_cells, run


def count(path, library):
    cells = logic_cells(Def(path, keep_routes=False), library)
    if not cells:
        raise Failure(f"{path} holds no standard cells")
    slvt = sum(1 for _, master in cells if master.name.endswith("_SL"))
    return slvt, len(cells)


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("MASTER", "DEF"))
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args(argv)

    report = Report(arguments.report, f"SLVT share of {arguments.level}")
    library = Library(arguments.lef)
    slvt, cells = count(arguments.layout, library)
    share = 100.0 * slvt / cells
    report.verdict(f"slvt {arguments.level}: {share:.1f}% of cells ({slvt} of {cells}, limit {arguments.limit:g}%)",
                   share <= arguments.limit)

    # the block adds every placed copy of each hardened partition
    if arguments.block:
        placed = [component.master for component in block_instances(Def(arguments.layout, keep_routes=False), library)]
        for master, path in arguments.block:
            copies = placed.count(master)
            if copies == 0:
                raise Failure(f"{arguments.layout} places no {master}")
            block_slvt, block_cells = count(path, library)
            report.verdict(f"slvt {master}: {100.0 * block_slvt / block_cells:.1f}% of cells "
                           f"({block_slvt} of {block_cells}, limit {arguments.limit:g}%)",
                           100.0 * block_slvt / block_cells <= arguments.limit)
            slvt += copies * block_slvt
            cells += copies * block_cells
            report.line(f"  {copies} copies of {master}")
        share = 100.0 * slvt / cells
        report.verdict(f"slvt block: {share:.1f}% of cells ({slvt} of {cells}, limit {arguments.limit:g}%)",
                       share <= arguments.limit)
    return report.close()


if __name__ == "__main__":
    run(main)
