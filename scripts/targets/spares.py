import argparse
import math
import re

from layout import Def, Failure, Library, Report, placed_box, run

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NOT_LOGIC = re.compile(r"^(FILLER|TAPCELL)")
STATUSES = ("PLACED", "FIXED", "COVER", "UNPLACED")
LISTED = 12


# the shared reader keeps neither the placement status nor a second record of one name
class SpareDef(Def):
    def parse_component(self, fields):
        if fields[1] in self.components:
            raise Failure(f"{self.path} holds the component {fields[1]} twice")
        super().parse_component(fields)
        status = None
        for at in range(3, len(fields)):
            if fields[at - 1] == "+" and fields[at] in STATUSES:
                status = fields[at]
                break
        self.components[fields[1]].status = status


def kind_of(master):
    return FLAVOUR.sub("", master)


def parse_mix(words):
    mix = {}
    for word in " ".join(words).split():
        slot, equals, master = word.partition("=")
        if not equals or not slot or not master or slot in mix:
            raise Failure(f"mix entry {word} is not understood")
        mix[slot] = master
    if not mix:
        raise Failure("the mix is empty")
    return mix


def list_faults(report, faults):
    for fault in faults[:LISTED]:
        report.line(f"  {fault}")
    if len(faults) > LISTED:
        report.line(f"  and {len(faults) - LISTED} more")


def plain(name):
    return name.replace("\\", "")


def um(value, units):
    return value / units


# spares by group and slot, and every instance under the prefix that fits no slot
def find_groups(layout, prefix, mix, group_count):
    pattern = re.compile(re.escape(prefix) + r"(\d+)_(.+)$")
    groups = {}
    strays = []
    for name, component in layout.components.items():
        if not name.startswith(prefix):
            continue
        match = pattern.match(name)
        if not match or str(int(match.group(1))) != match.group(1) or match.group(2) not in mix:
            strays.append(f"{name} ({component.master}) fits no slot of the mix")
            continue
        index = int(match.group(1))
        if index >= group_count:
            strays.append(f"{name} ({component.master}) is in group {index}, beyond the {group_count} groups")
        groups.setdefault(index, {})[match.group(2)] = component
    return groups, strays


def mix_faults(groups, mix, group_count):
    faults = []
    for index in range(group_count):
        if index not in groups:
            faults.append(f"group {index} is missing")
            continue
        for slot, master in mix.items():
            component = groups[index].get(slot)
            if component is None:
                faults.append(f"group {index} has no {slot}")
            elif kind_of(component.master) != master:
                faults.append(f"{component.name} is {component.master}, not {master}")
    return faults


# nets by pin, and the drivers of each net: output pins of cells and input ports
def connectivity(layout, library):
    net_of = {}
    drivers = {}
    for net in layout.nets.values():
        sources = []
        for instance, pin in net.pins:
            if (instance, pin) in net_of:
                raise Failure(f"{instance} {pin} is on both {net_of[(instance, pin)].name} and {net.name}")
            net_of[(instance, pin)] = net
            if instance == "PIN":
                if layout.pins.get(pin, {}).get("direction") == "INPUT":
                    sources.append((instance, pin))
                continue
            if instance not in layout.components:
                raise Failure(f"net {net.name} reaches {instance}, which is not a component")
            master = library.master(layout.components[instance].master)
            if pin not in master.pins:
                raise Failure(f"net {net.name} reaches {instance} {pin}, which {master.name} does not have")
            if master.pins[pin].direction == "OUTPUT":
                sources.append((instance, pin))
        drivers[net.name] = sources
    return net_of, drivers


def pin_name(instance, pin):
    return f"port {pin}" if instance == "PIN" else f"{plain(instance)} {pin}"


def is_clock_pin(pin):
    return pin.use == "CLOCK" or pin.name == "CLK"


def is_tie(master):
    return master.kind in ("CORE TIEHIGH", "CORE TIELOW") or master.name.startswith("TIE")


def tie_faults(layout, library, groups, used):
    group_of = {component.name: index for index, slots in groups.items() for component in slots.values()}
    net_of, drivers = connectivity(layout, library)

    def own_input(index, load):
        instance, name = load
        if group_of.get(instance) != index:
            return False
        pin = library.master(layout.components[instance].master).pins[name]
        return pin.direction == "INPUT" and not is_clock_pin(pin)

    faults = []
    counts = {"inputs": 0, "clocks": 0, "open": 0, "ties": 0}
    for index, slots in sorted(groups.items()):
        for component in slots.values():
            if component.name in used:
                continue
            for pin in library.master(component.master).signal_pins():
                net = net_of.get((component.name, pin.name))
                where = f"{component.name} {pin.name}"
                if pin.direction == "INPUT":
                    if net is None:
                        faults.append(f"{where} is on no net")
                        continue
                    sources = drivers[net.name]
                    if len(sources) != 1:
                        faults.append(f"{where} is on {net.name} with {len(sources)} drivers")
                        continue
                    instance = sources[0][0]
                    driver = pin_name(*sources[0])
                    if is_clock_pin(pin):
                        if instance in group_of:
                            faults.append(f"{where} is driven by the spare {driver}")
                        elif instance != "PIN" and is_tie(library.master(layout.components[instance].master)):
                            faults.append(f"{where} is driven by the tie {driver}")
                        else:
                            counts["clocks"] += 1
                    elif group_of.get(instance) == index and \
                            kind_of(layout.components[instance].master).startswith("TIELO"):
                        counts["inputs"] += 1
                    else:
                        faults.append(f"{where} is on {net.name}, driven by {driver}, not a TIELO of group {index}")
                elif net is None:
                    counts["open"] += 1
                elif kind_of(component.master).startswith("TIELO"):
                    loads = [load for load in net.pins if load != (component.name, pin.name)]
                    others = [load for load in loads if not own_input(index, load)]
                    if not loads:
                        faults.append(f"{where} is on {net.name}, which has no load")
                    elif others:
                        faults.append(f"{where} is on {net.name}, which also reaches {pin_name(*others[0])}")
                    else:
                        counts["ties"] += 1
                else:
                    faults.append(f"{where} is on {net.name}")
    return faults, counts


# spares that an eco list wires into the logic, by the instances that its lines name
def used_spares(paths, prefix, layout):
    used = {}
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split("#", 1)[0].split()
                if not fields:
                    continue
                if fields[0] not in ("connect", "disconnect") or len(fields) < 3:
                    raise Failure(f"{path} line {number} is not a connect or disconnect")
                if fields[1].startswith(prefix):
                    if fields[1] not in layout.components:
                        raise Failure(f"{path} line {number} names {fields[1]}, which the layout does not hold")
                    used.setdefault(fields[1], f"{path} line {number}")
    return used


def used_faults(layout, library, used):
    net_of, drivers = connectivity(layout, library)
    faults = []
    for name in sorted(used):
        component = layout.components[name]
        for pin in library.master(component.master).signal_pins():
            net = net_of.get((name, pin.name))
            if net is None:
                faults.append(f"{name} {pin.name} is open, though {used[name]} uses the spare")
            elif pin.direction == "OUTPUT" and len(net.pins) < 2:
                faults.append(f"{name} {pin.name} is on {net.name}, which has no load")
    return faults


def centre(component, master, units):
    x0, y0, x1, y1 = placed_box(component, master, units)
    return ((x0 + x1) / 2, (y0 + y1) / 2)


# the worst logic cell for each kind, exactly. cells are binned into tiles, and only the
# spares that can be nearest to some point of a tile are measured for its cells.
def reach(cells, spares_by_kind):
    low_x = min(x for _, x, _ in cells)
    high_x = max(x for _, x, _ in cells)
    low_y = min(y for _, _, y in cells)
    high_y = max(y for _, _, y in cells)
    side = max(1, round(math.sqrt(len(cells) / 16)))
    step_x = (high_x - low_x) / side or 1
    step_y = (high_y - low_y) / side or 1
    tiles = {}
    for cell in cells:
        key = (min(side - 1, int((cell[1] - low_x) / step_x)), min(side - 1, int((cell[2] - low_y) / step_y)))
        tiles.setdefault(key, []).append(cell)

    results = {}
    for kind, spares in spares_by_kind.items():
        worst = (-1.0, None, None)
        for members in tiles.values():
            x0 = min(x for _, x, _ in members)
            x1 = max(x for _, x, _ in members)
            y0 = min(y for _, _, y in members)
            y1 = max(y for _, _, y in members)
            bound = min(max(abs(sx - x0), abs(sx - x1)) + max(abs(sy - y0), abs(sy - y1)) for _, sx, sy in spares)
            if bound <= worst[0]:
                continue
            near = [spare for spare in spares
                    if max(x0 - spare[1], 0, spare[1] - x1) + max(y0 - spare[2], 0, spare[2] - y1) <= bound]
            for name, x, y in members:
                distance, spare = min((abs(x - sx) + abs(y - sy), spare_name) for spare_name, sx, sy in near)
                if distance > worst[0]:
                    worst = (distance, name, spare)
        results[kind] = worst
    return results


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--mix", nargs="+", required=True, metavar="SLOT=MASTER")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--reach", type=float, required=True, metavar="UM")
    parser.add_argument("--used", nargs="*", default=[], metavar="ECO_LIST",
                        help="eco lists whose spares are wired into the logic")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args(argv)

    report = Report(arguments.report, f"spare cells of {arguments.level} in {arguments.layout}")
    if arguments.groups < 1 or arguments.reach <= 0:
        raise Failure("the number of groups and the reach must be positive")
    mix = parse_mix(arguments.mix)
    library = Library(arguments.lef)
    layout = SpareDef(arguments.layout, keep_routes=False)
    if not layout.nets:
        raise Failure(f"{arguments.layout} has no NETS")
    units = layout.units
    kinds = list(dict.fromkeys(mix.values()))

    # groups and mix
    groups, strays = find_groups(layout, arguments.prefix, mix, arguments.groups)
    spares = [component for slots in groups.values() for component in slots.values()]
    count_of = {kind: 0 for kind in kinds}
    area_of = {kind: 0.0 for kind in kinds}
    for component in spares:
        master = library.master(component.master)
        kind = kind_of(master.name)
        count_of[kind] = count_of.get(kind, 0) + 1
        area_of[kind] = area_of.get(kind, 0.0) + master.width * master.height
    used = used_spares(arguments.used, arguments.prefix, layout)
    used_of = {kind: 0 for kind in kinds}
    for name in used:
        kind = kind_of(layout.components[name].master)
        used_of[kind] = used_of.get(kind, 0) + 1
    report.line("spares by kind: " + ", ".join(f"{kind} {count}" for kind, count in count_of.items()))
    faults = mix_faults(groups, mix, arguments.groups) + strays
    report.verdict(f"groups: {len(groups)} found of {arguments.groups}, each exactly the mix of {len(mix)} cells, "
                   f"{len(strays)} other {arguments.prefix} cells", not faults and len(groups) == arguments.groups)
    list_faults(report, faults)

    # group places
    report.line("group  lower left (um)       centre (um)           row orientations")
    for index, slots in sorted(groups.items()):
        boxes = []
        orients = {}
        for component in slots.values():
            if component.x is None:
                raise Failure(f"{component.name} is not placed")
            boxes.append(placed_box(component, library.master(component.master), units))
            orients.setdefault(component.y, set()).add(component.orient)
        x0 = min(box[0] for box in boxes)
        y0 = min(box[1] for box in boxes)
        x1 = max(box[2] for box in boxes)
        y1 = max(box[3] for box in boxes)
        rows = " ".join("/".join(sorted(orients[y])) for y in sorted(orients))
        report.line(f"{index:<6} {um(x0, units):9.3f} {um(y0, units):9.3f}   "
                    f"{um((x0 + x1) / 2, units):9.3f} {um((y0 + y1) / 2, units):9.3f}   {rows}")

    # spares in use
    faults = used_faults(layout, library, used)
    report.verdict(f"in use: {len(used)} spares wired by eco lists, none left open"
                   + "".join(f", {name} ({kind_of(layout.components[name].master)})" for name in sorted(used)),
                   not faults)
    list_faults(report, faults)

    # ties and clocks
    faults, counts = tie_faults(layout, library, groups, used)
    report.verdict(f"ties: {counts['inputs']} inputs on a TIELO of their own group, {counts['clocks']} flop clocks "
                   f"on the clock tree, {counts['open']} outputs open, {counts['ties']} tie outputs in use",
                   not faults and bool(spares))
    list_faults(report, faults)

    # placement status
    loose = [f"{component.name} is {component.status or 'without a status'}"
             for component in spares if component.status != "FIXED"]
    report.verdict(f"placement: {len(spares) - len(loose)} of {len(spares)} spares FIXED", not loose and bool(spares))

    # a spare in use is no longer free for the next fix
    free = [component for component in spares if component.name not in used]
    list_faults(report, loose)

    # reach from the logic cells
    cells = []
    for component in layout.components.values():
        if component.name.startswith(arguments.prefix):
            continue
        master = library.master(component.master)
        if not master.kind or not master.kind.startswith("CORE") or NOT_LOGIC.match(master.name):
            continue
        if master.kind in ("CORE SPACER", "CORE WELLTAP"):
            continue
        if component.x is None:
            raise Failure(f"{component.name} is not placed")
        cells.append((component.name, *centre(component, master, units)))
    if not cells:
        raise Failure(f"{arguments.layout} holds no logic cells")
    spares_by_kind = {kind: [] for kind in kinds}
    for component in free:
        kind = kind_of(component.master)
        if kind in spares_by_kind:
            spares_by_kind[kind].append((component.name, *centre(component, library.master(component.master), units)))
    present = {kind: places for kind, places in spares_by_kind.items() if places}
    worst = reach(cells, present)
    report.line(f"reach: {len(cells)} logic cells to the {len(free)} free spares, limit {arguments.reach:g} um")
    for kind in kinds:
        if kind not in worst:
            report.verdict(f"reach of {kind}: no spare of this kind", False)
            continue
        distance, cell, spare = worst[kind]
        report.verdict(f"reach of {kind}: {um(distance, units):.2f} um from {plain(cell)} to {spare}",
                       distance <= round(arguments.reach * units))

    # summary
    report.line("kind        count   in use   free   area (um2)   largest distance (um)")
    for kind in kinds:
        largest = f"{um(worst[kind][0], units):.2f}" if kind in worst else "none"
        report.line(f"{kind:<11} {count_of[kind]:5d}   {used_of[kind]:6d}   {count_of[kind] - used_of[kind]:4d}   "
                    f"{area_of[kind]:10.3f}   {largest:>9}")
    return report.close()


if __name__ == "__main__":
    run(main)
