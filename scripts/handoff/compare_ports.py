import argparse
import re
import sys


def read_table(path):
    ports = {}
    clocks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                ports[(fields[1], fields[3])] = (fields[2], float(fields[4]))
            elif fields[0] == "clock":
                clocks[(fields[1], fields[2])] = (int(fields[3]), *map(float, fields[4:7]))
    return ports, clocks


# first entry (the smallest input slew) of the clock tree path arcs of a clock pin, rise and fall
def tree_paths(path, clock):
    with open(path) as library:
        text = library.read()
    start = text.find(f'pin("{clock}")')
    if start < 0:
        return {}
    end = text.find("pin(", start + 1)
    group = text[start:end if end > 0 else len(text)]
    found = {}
    for kind, body in re.findall(r"timing_type : (min|max)_clock_tree_path;(.*?)\n      \}", group, re.DOTALL):
        values = [float(re.search(r'values\("([-\d.]+)', table).group(1))
                  for table in re.split(r"cell_fall", body)]
        found[kind] = values
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("MODE/CORNER", "MODEL_TABLE", "FLAT_TABLE", "LIBERTY"))
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--optimism", type=float, required=True)
    parser.add_argument("--pessimism", type=float, required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = [f"port timing of the Liberty model against flat timing of the netlists and parasitics, "
             f"slack in ps, difference model less flat (more than {arguments.optimism:g} ps optimistic "
             f"or {arguments.pessimism:g} ps pessimistic fails)", ""]
    lines.append(f"{'mode/corner':<12}{'port':<16}{'direction':<10}{'check':<7}{'model':>10}{'flat':>10}"
                 f"{'difference':>12}")
    failures = 0
    for corner, model_path, flat_path, liberty in arguments.corner:
        try:
            model, _ = read_table(model_path)
            flat, clocks = read_table(flat_path)
        except OSError as error:
            lines.append(f"{corner}: {error.filename} is missing: FAIL")
            failures += 1
            continue
        for key, (direction, flat_slack) in flat.items():
            if key not in model:
                lines.append(f"{corner:<12}{key[0]:<16}{direction:<10}{key[1]:<7}{'none':>10}{flat_slack:>10.1f}: FAIL")
                failures += 1
                continue
            difference = model[key][1] - flat_slack
            ok = -arguments.pessimism <= difference <= arguments.optimism
            failures += 0 if ok else 1
            lines.append(f"{corner:<12}{key[0]:<16}{direction:<10}{key[1]:<7}{model[key][1]:>10.1f}"
                         f"{flat_slack:>10.1f}{difference:>12.1f}{'' if ok else ': FAIL'}")
        if not flat:
            lines.append(f"{corner}: no port in {flat_path}: FAIL")
            failures += 1

        arcs = tree_paths(liberty, arguments.clock)
        ok = "min" in arcs and "max" in arcs
        failures += 0 if ok else 1
        if ok:
            lines.append(f"{corner}: {arguments.clock} insertion in the model (min and max_clock_tree_path at the "
                         f"smallest input slew, rise/fall): {arcs['min'][0]:.1f}/{arcs['min'][-1]:.1f} to "
                         f"{arcs['max'][0]:.1f}/{arcs['max'][-1]:.1f} ps")
        else:
            lines.append(f"{corner}: {liberty} has no clock tree path arcs on {arguments.clock}: FAIL")
        for (clock, group), (count, early, mean, late) in clocks.items():
            if clock == arguments.clock:
                lines.append(f"{corner}: {clock} in flat timing, {count} flops ({group}): {early:.1f} early, "
                             f"{mean:.1f} mean, {late:.1f} late, from the port with derates")
        lines.append("")

    lines.append(f"model against flat: {'pass' if failures == 0 else 'FAIL'}")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
