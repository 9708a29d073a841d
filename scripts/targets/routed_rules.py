import argparse
import re

from layout import Def, Failure, Library, Report, pin_boxes, read_text, run

CLOCK_BUFFERS = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_GATES = re.compile(r"^ICG")
FILLERS = re.compile(r"^FILLER")


def stock_tracks(path, layer):
    for line in read_text(path).splitlines():
        words = line.split()
        if words[:2] == ["make_tracks", layer]:
            options = dict(zip(words[2::2], (float(value) for value in words[3::2])))
            return options
    raise Failure(f"{path} makes no tracks on {layer}")


# the kit copy of the flow leaves the first track of each period out of the stock grid, so
# those positions are worked out from the stock tracks and held against the level's own grid
def reserved_positions(arguments, layout, library):
    layer, period = arguments.reserved[0], int(arguments.reserved[1])
    direction = library.layers.get(layer, {}).get("direction")
    if direction not in ("HORIZONTAL", "VERTICAL"):
        raise Failure(f"no LEF gives the direction of {layer}")
    axis = "Y" if direction == "HORIZONTAL" else "X"
    options = stock_tracks(arguments.tracks, layer)
    offset = round(options[f"-{axis.lower()}_offset"] * layout.units)
    pitch = round(options[f"-{axis.lower()}_pitch"] * layout.units)
    high = layout.die[3] if axis == "Y" else layout.die[2]
    stock = set(range(offset, high + 1, pitch))
    reserved = set(range(offset, high + 1, pitch * period))

    kept = set()
    for track_layer, track_axis, start, count, step in layout.tracks:
        if track_layer == layer and track_axis == axis:
            kept.update(start + index * step for index in range(count))
    if not kept:
        raise Failure(f"{layout.path} has no {axis} tracks on {layer}")
    if kept & reserved:
        raise Failure(f"{layout.path} keeps {len(kept & reserved)} reserved {layer} tracks in its grid")
    if (kept | reserved) != stock:
        raise Failure(f"the {layer} grid of {layout.path} is not the stock grid less one track in {period}")
    return layer, axis, reserved


# a wire counts when its centreline runs along a reserved track or crosses one, and a via or
# patch when its metal on the layer sits on one
def reserved_track_wires(layout, library, layer, axis, reserved):
    along = across = vias = patches = 0
    for net in layout.nets.values():
        if net.use in ("POWER", "GROUND"):
            continue
        for name, start, end in net.segments:
            if name != layer:
                continue
            if axis == "Y":
                fixed, low, high = (start[1], None, None) if start[1] == end[1] else (None, *sorted((start[1], end[1])))
            else:
                fixed, low, high = (start[0], None, None) if start[0] == end[0] else (None, *sorted((start[0], end[0])))
            if fixed is not None and fixed in reserved:
                along += 1
            elif fixed is None and any(low <= track <= high for track in reserved):
                across += 1
        for via, point in net.vias:
            if layer in layout.via_layers.get(via, library.vias.get(via, [])):
                if (point[1] if axis == "Y" else point[0]) in reserved:
                    vias += 1
        for name, box in net.patches:
            low, high = (box[1], box[3]) if axis == "Y" else (box[0], box[2])
            if name == layer and any(low < track < high for track in reserved):
                patches += 1
    return along, across, vias, patches


# a cell with five or more pins other than supply pins, or a clock gate, needs a free site on
# each side, and any placed cell but a filler is a neighbour
def padded_masters(library):
    padded = set()
    for master in library.masters.values():
        if master.kind and master.kind.startswith("CORE"):
            if len(master.signal_pins()) >= 5 or CLOCK_GATES.match(master.name):
                padded.add(master.name)
    return padded


def padding_faults(layout, library, padded, site_width):
    rows = {}
    for component in layout.components.values():
        master = library.master(component.master)
        if not master.kind.startswith("CORE") or FILLERS.match(master.name):
            continue
        if component.x is None:
            raise Failure(f"{layout.path}: {component.name} is not placed")
        width = round(master.width * layout.units)
        rows.setdefault(component.y, []).append((component.x, component.x + width, component))
    faults = []
    for cells in rows.values():
        cells.sort(key=lambda cell: cell[0])
        for left, right in zip(cells, cells[1:]):
            gap = right[0] - left[1]
            if gap < site_width and (left[2].master in padded or right[2].master in padded):
                faults.append((left[2], right[2], gap))
    return faults


# a clock net lies above the leaf level when it feeds a tree buffer or inverter, or the clock
# pin of a hardened partition. the trace passes buffers, inverters and clock gates.
def clock_nets(layout, library, clock_ports, blocks):
    net_of = {}
    for net in layout.nets.values():
        for instance, pin in net.pins:
            net_of[(instance, pin)] = net.name
    names = {name.replace("\\", ""): name for name in layout.nets}
    pending = []
    for port in clock_ports:
        if port not in layout.pins or layout.pins[port]["net"] is None:
            raise Failure(f"{layout.path} has no net on the clock port {port}")
        pending.append(layout.pins[port]["net"])
    trunks = {}
    seen = set()
    while pending:
        name = names.get(pending.pop().replace("\\", ""))
        if name is None or name in seen:
            continue
        seen.add(name)
        net = layout.nets[name]
        for instance, pin in net.pins:
            if instance == "PIN":
                continue
            master = library.master(layout.components[instance].master)
            if master.pins[pin].direction != "INPUT":
                continue
            if master.name in blocks or CLOCK_BUFFERS.match(master.name):
                trunks[name] = net
            if CLOCK_BUFFERS.match(master.name) or CLOCK_GATES.match(master.name):
                for output, item in master.pins.items():
                    if item.direction == "OUTPUT" and (instance, output) in net_of:
                        pending.append(net_of[(instance, output)])
    if not seen:
        raise Failure("no clock net was found")
    return trunks, len(seen)


def access_boxes(layout, library, net, reach):
    boxes = []
    for instance, pin in net.pins:
        if instance == "PIN":
            port = layout.pins[pin]
            if port["place"] is None:
                raise Failure(f"port {pin} is not placed")
            x, y, orient = port["place"]
            if orient not in ("N", "S", "E", "W"):
                raise Failure(f"orientation {orient} of port {pin} is not handled")
            for _, (x0, y0, x1, y1) in port["shapes"]:
                corners = {"N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0),
                           "E": (y0, -x1, y1, -x0), "W": (-y1, x0, -y0, x1)}[orient]
                boxes.append((x + corners[0], y + corners[1], x + corners[2], y + corners[3]))
        else:
            component = layout.components[instance]
            for _, box in pin_boxes(component, library.master(component.master), pin, layout.units):
                boxes.append(box)
    return [(x0 - reach, y0 - reach, x1 + reach, y1 + reach) for x0, y0, x1, y1 in boxes]


# vias are left out, and so is a wire that lies wholly within reach of a pin of its own net,
# which is the pin's access
def trunk_faults(layout, library, trunks, allowed, reach):
    faults = []
    for net in trunks.values():
        zones = None
        for layer, start, end in net.segments:
            if layer in allowed:
                continue
            if zones is None:
                zones = access_boxes(layout, library, net, reach)
            x0, x1 = sorted((start[0], end[0]))
            y0, y1 = sorted((start[1], end[1]))
            if not any(zx0 <= x0 and x1 <= zx1 and zy0 <= y0 and y1 <= zy1 for zx0, zy0, zx1, zy1 in zones):
                faults.append((net.name, layer, start, end))
    return faults


def plain(name):
    return name.replace("\\", "")


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--reserved", nargs=2, required=True, metavar=("LAYER", "PERIOD"))
    parser.add_argument("--trunk-layers", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="*", default=[])
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args(argv)

    report = Report(arguments.report, f"routed rules of {arguments.level} in {arguments.layout}")
    library = Library(arguments.lef)
    layout = Def(arguments.layout)

    # reserved tracks
    layer, axis, reserved = reserved_positions(arguments, layout, library)
    along, across, vias, patches = reserved_track_wires(layout, library, layer, axis, reserved)
    total = along + across + vias + patches
    report.verdict(f"reserved tracks: {total} wires on the {len(reserved)} reserved {layer} tracks "
                   f"({along} along, {across} across, {vias} vias, {patches} patches)", total == 0)

    # padding
    site_width = round(min(width for width, _ in library.sites.values()) * layout.units)
    padded = padded_masters(library)
    faults = padding_faults(layout, library, padded, site_width)
    flops_only = sum(1 for left, right, _ in faults
                     if all(cell.master.startswith("SDF") or cell.master not in padded for cell in (left, right)))
    report.verdict(f"padding: {len(faults)} neighbours closer than one site to a padded cell "
                   f"({flops_only} of them beside scan flops alone)", not faults)
    for left, right, gap in faults[:10]:
        report.line(f"  {plain(left.name)} ({left.master}) and {plain(right.name)} ({right.master}), "
                    f"{gap / layout.units:.3f} um apart at y {left.y / layout.units:.3f}")

    # clock trunks
    trunks, clock_count = clock_nets(layout, library, arguments.clocks, set(arguments.blocks))
    reach = round(arguments.reach * layout.units)
    faults = trunk_faults(layout, library, trunks, set(arguments.trunk_layers), reach)
    report.verdict(f"clock trunks: {len(faults)} segments of {len(trunks)} trunk nets (of {clock_count} clock nets) "
                   f"off {' and '.join(arguments.trunk_layers)}, pin access within {arguments.reach:g} um aside",
                   not faults)
    by_net = {}
    for name, segment_layer, start, end in faults:
        length = (abs(end[0] - start[0]) + abs(end[1] - start[1])) / layout.units
        count, total, layers = by_net.get(name, (0, 0.0, set()))
        by_net[name] = (count + 1, total + length, layers | {segment_layer})
    for name, (count, total, layers) in sorted(by_net.items(), key=lambda item: -item[1][1]):
        report.line(f"  {plain(name)}: {count} segments, {total:.1f} um on {' and '.join(sorted(layers))}")
    return report.close()


if __name__ == "__main__":
    run(main)
