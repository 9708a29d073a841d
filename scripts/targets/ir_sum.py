import argparse
import hashlib
import json
import os
import re

from layout import Failure, Report, run

RAILS = ("VDD", "VSS")


def drops(run_dir, def_path):
    path = os.path.join(run_dir, "report.json")
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    with open(path) as file:
        report = json.load(file)
    recorded = report.get("inputs", {}).get(def_path)
    if recorded is None:
        raise Failure(f"{run_dir} did not read {def_path}")
    if not os.path.isfile(def_path):
        raise Failure(f"{def_path} is missing")
    with open(def_path, "rb") as file:
        if hashlib.sha256(file.read()).hexdigest() != recorded:
            raise Failure(f"{run_dir} read another {def_path} than the one in place now")
    checks = dict(report.get("checks", []))
    items = {item["name"]: item for item in checks.get("ir", {}).get("items", [])}
    found = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        match = re.match(r"([\d.]+) %", item["text"]) if item else None
        if match is None:
            raise Failure(f"{run_dir} gives no static drop for {rail}")
        found[rail] = float(match.group(1))
    return found


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=4, required=True,
                        metavar=("NAME", "RUN", "DEF", "LIMIT"))
    parser.add_argument("--total", type=float)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args(argv)

    report = Report(arguments.report, "static IR drop over the levels")
    levels = [(name, drops(run_dir, def_path), float(limit)) for name, run_dir, def_path, limit in arguments.level]
    for rail in RAILS:
        for name, found, limit in levels:
            report.verdict(f"ir {rail} {name}: {found[rail]:.3f}% (limit {limit:g}%)", found[rail] <= limit)
        if arguments.total is not None:
            total = sum(found[rail] for _, found, _ in levels)
            report.verdict(f"ir {rail} summed over {' and '.join(name for name, _, _ in levels)}: "
                           f"{total:.3f}% (limit {arguments.total:g}%)", total <= arguments.total)
    return report.close()


if __name__ == "__main__":
    run(main)
