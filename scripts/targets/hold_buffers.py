import argparse
import re

from layout import Def, Failure, Library, Report, block_instances, logic_cells, run

# the timing repair names each buffer that it adds for hold hold<number>
HOLD_BUFFER = re.compile(r"^hold\d+$")


def areas(path, library):
    cells = logic_cells(Def(path, keep_routes=False), library)
    if not cells:
        raise Failure(f"{path} holds no standard cells")
    total = sum(master.width * master.height for _, master in cells)
    hold = [(component, master) for component, master in cells if HOLD_BUFFER.match(component.name)]
    return sum(master.width * master.height for _, master in hold), len(hold), total


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("MASTER", "DEF"))
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args(argv)

    report = Report(arguments.report, f"hold buffers of {arguments.level}")
    library = Library(arguments.lef)

    def judge(name, hold, count, total):
        share = 100.0 * hold / total
        report.verdict(f"hold buffers {name}: {share:.1f}% of cell area ({count} buffers, {hold:.1f} of "
                       f"{total:.1f} um2, limit under {arguments.limit:g}%)", share < arguments.limit)

    hold, count, total = areas(arguments.layout, library)
    judge(arguments.level, hold, count, total)

    if arguments.block:
        placed = [component.master for component in block_instances(Def(arguments.layout, keep_routes=False), library)]
        for master, path in arguments.block:
            copies = placed.count(master)
            if copies == 0:
                raise Failure(f"{arguments.layout} places no {master}")
            block_hold, block_count, block_total = areas(path, library)
            judge(master, block_hold, block_count, block_total)
            hold += copies * block_hold
            count += copies * block_count
            total += copies * block_total
        judge("block", hold, count, total)
    return report.close()


if __name__ == "__main__":
    run(main)
