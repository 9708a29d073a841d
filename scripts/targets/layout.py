import gzip
import os
import re
import sys


class Failure(Exception):
    pass


class Report:
    current = None

    def __init__(self, path, title):
        self.file = open(path, "w")
        self.failures = 0
        Report.current = self
        self.line(title)

    def line(self, text):
        print(text)
        self.file.write(text + "\n")

    def verdict(self, text, ok):
        self.line(f"{text}: {'pass' if ok else 'FAIL'}")
        if not ok:
            self.failures += 1

    def close(self):
        self.file.close()
        return 1 if self.failures else 0


def run(main):
    try:
        sys.exit(main(sys.argv[1:]))
    except Failure as error:
        message = f"error: {error}"
    except (IndexError, KeyError, ValueError) as error:
        message = f"error: an input is not understood ({type(error).__name__}: {error})"
    if Report.current:
        Report.current.line(message)
        Report.current.close()
    else:
        print(message)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


def strip_comments(text):
    return re.sub(r"#[^\n]*", "", text)


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    def signal_pins(self):
        return [pin for pin in self.pins.values() if pin.use not in ("POWER", "GROUND")]


class MasterPin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []


class Library:
    def __init__(self, paths):
        self.masters = {}
        self.sites = {}
        self.vias = {}
        self.layers = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        words = strip_comments(read_text(path)).split()
        index = 0
        master = pin = None
        via = None
        layer = None
        while index < len(words):
            word = words[index]
            if word == "MACRO":
                master = Master(words[index + 1])
                self.masters[master.name] = master
                index += 2
            elif word == "SITE" and master is None:
                name = words[index + 1]
                size = words.index("SIZE", index)
                self.sites[name] = (float(words[size + 1]), float(words[size + 3]))
                index = words.index("END", size) + 2
            elif word == "LAYER" and master is None and via is None and words[index + 2] != ";":
                layer = words[index + 1]
                self.layers[layer] = {}
                index += 2
            elif word == "TYPE" and layer is not None and master is None and via is None:
                self.layers[layer]["type"] = words[index + 1]
                index += 3
            elif word == "DIRECTION" and layer is not None and master is None and via is None:
                self.layers[layer]["direction"] = words[index + 1]
                index += 3
            elif word == "VIA" and master is None and words[index + 2] != ";":
                via = words[index + 1]
                self.vias[via] = []
                layer = None
                index += 2
            elif via is not None and word == "LAYER":
                self.vias[via].append(words[index + 1])
                index += 3
            elif via is not None and word == "END" and words[index + 1] == via:
                via = None
                index += 2
            elif master is None:
                if word == "END" and layer is not None and index + 1 < len(words) and words[index + 1] == layer:
                    layer = None
                    index += 2
                else:
                    index += 1
            elif word == "CLASS" and pin is None:
                end = words.index(";", index)
                master.kind = " ".join(words[index + 1:end])
                index = end + 1
            elif word == "SIZE" and pin is None:
                master.width = float(words[index + 1])
                master.height = float(words[index + 3])
                index += 5
            elif word == "PIN":
                pin = MasterPin(words[index + 1])
                master.pins[pin.name] = pin
                pin_layer = None
                index += 2
            elif pin is not None and word == "DIRECTION":
                pin.direction = words[index + 1]
                index += 3
            elif pin is not None and word == "USE":
                pin.use = words[index + 1]
                index += 3
            elif pin is not None and word == "LAYER":
                pin_layer = words[index + 1]
                index += 3
            elif pin is not None and word == "RECT":
                if words[index + 1] == "MASK":
                    index += 2
                box = [float(value) for value in words[index + 1:index + 5]]
                pin.shapes.append((pin_layer, box))
                index += 6
            elif pin is not None and word == "END" and words[index + 1] == pin.name:
                pin = None
                index += 2
            elif word == "END" and words[index + 1] == master.name:
                master = None
                index += 2
            else:
                index += 1

    def master(self, name):
        if name not in self.masters:
            raise Failure(f"no LEF gives the master {name}")
        return self.masters[name]


class Component:
    def __init__(self, name, master, x, y, orient):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient


class Net:
    def __init__(self, name):
        self.name = name
        self.pins = []
        self.use = "SIGNAL"
        self.segments = []
        self.vias = []
        self.patches = []


SKIPPED_SECTIONS = {
    "VIAS", "SPECIALNETS", "BLOCKAGES", "PROPERTYDEFINITIONS", "NONDEFAULTRULES",
    "REGIONS", "GROUPS", "FILLS", "STYLES", "SCANCHAINS",
}
SIMPLE_STATEMENTS = {
    "VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "GCELLGRID",
}


class Def:
    def __init__(self, path, keep_routes=True):
        self.path = path
        self.keep_routes = keep_routes
        self.rows = []
        self.tracks = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.via_layers = {}
        self.die = None
        self.units = None
        self.words = read_text(path).split()
        self.parse()
        for section, present in (("UNITS", self.units), ("DIEAREA", self.die),
                                 ("ROW", self.rows), ("COMPONENTS", self.components)):
            if not present:
                raise Failure(f"{path} has no {section}")
        del self.words

    def statement(self, index):
        try:
            end = self.words.index(";", index)
        except ValueError:
            raise Failure(f"{self.path} ends inside a statement") from None
        return self.words[index:end], end + 1

    def parse(self):
        index = 0
        seen_end = False
        while index < len(self.words):
            word = self.words[index]
            if word == "END" and self.words[index + 1] == "DESIGN":
                seen_end = True
                break
            if word in SIMPLE_STATEMENTS:
                _, index = self.statement(index)
            elif word == "UNITS":
                fields, index = self.statement(index)
                self.units = int(fields[3])
            elif word == "DIEAREA":
                fields, index = self.statement(index)
                numbers = [int(value) for value in fields if re.fullmatch(r"-?\d+", value)]
                xs, ys = numbers[0::2], numbers[1::2]
                self.die = (min(xs), min(ys), max(xs), max(ys))
            elif word == "ROW":
                fields, index = self.statement(index)
                self.rows.append(self.parse_row(fields))
            elif word == "TRACKS":
                fields, index = self.statement(index)
                axis, start, count, step = fields[1], int(fields[2]), int(fields[4]), int(fields[6])
                for layer in fields[fields.index("LAYER") + 1:]:
                    self.tracks.append((layer, axis, start, count, step))
            elif word == "VIAS":
                index = self.parse_vias(index)
            elif word in SKIPPED_SECTIONS:
                index = self.words.index(word, self.words.index("END", index) + 1)
                while self.words[index - 1] != "END":
                    index = self.words.index(word, index + 1)
                index += 1
            elif word == "COMPONENTS":
                index = self.parse_records(index, "COMPONENTS", self.parse_component)
            elif word == "PINS":
                index = self.parse_records(index, "PINS", self.parse_pin)
            elif word == "NETS":
                index = self.parse_records(index, "NETS", self.parse_net)
            else:
                raise Failure(f"{self.path}: statement {word} is not understood")
        if not seen_end:
            raise Failure(f"{self.path} ends without END DESIGN")

    def parse_row(self, fields):
        x, y = int(fields[3]), int(fields[4])
        count_x = int(fields[7]) if "DO" in fields else 1
        step_x = int(fields[fields.index("STEP") + 1]) if "STEP" in fields else 0
        return {"site": fields[2], "x": x, "y": y, "orient": fields[5], "count": count_x, "step": step_x}

    def parse_records(self, index, section, handler):
        _, index = self.statement(index)
        while True:
            word = self.words[index]
            if word == "END":
                if self.words[index + 1] != section:
                    raise Failure(f"{self.path}: {section} ends with END {self.words[index + 1]}")
                return index + 2
            if word != "-":
                raise Failure(f"{self.path}: record of {section} starts with {word}")
            fields, index = self.statement(index)
            handler(fields)

    def parse_vias(self, index):
        _, index = self.statement(index)
        while self.words[index] != "END":
            fields, index = self.statement(index)
            layers = []
            if "+" in fields and "LAYERS" in fields:
                at = fields.index("LAYERS")
                layers = fields[at + 1:at + 4]
            for at, field in enumerate(fields):
                if field in ("RECT", "POLYGON") and fields[at + 1] not in layers:
                    layers.append(fields[at + 1])
            self.via_layers[fields[1]] = layers
        return index + 2

    def parse_component(self, fields):
        name, master = fields[1], fields[2]
        for status in ("PLACED", "FIXED", "COVER"):
            if status in fields:
                at = fields.index(status)
                if fields[at + 1] != "(" or fields[at + 4] != ")":
                    raise Failure(f"{self.path}: placement of {name} is not understood")
                self.components[name] = Component(name, master, int(fields[at + 2]), int(fields[at + 3]),
                                                  fields[at + 5])
                return
        self.components[name] = Component(name, master, None, None, None)

    def parse_pin(self, fields):
        name = fields[1]
        pin = {"net": None, "direction": None, "use": None, "shapes": [], "place": None}
        at = 2
        while at < len(fields):
            field = fields[at]
            if field == "+":
                key = fields[at + 1]
                if key == "NET":
                    pin["net"] = fields[at + 2]
                elif key == "DIRECTION":
                    pin["direction"] = fields[at + 2]
                elif key == "USE":
                    pin["use"] = fields[at + 2]
                elif key == "LAYER":
                    box = [int(value) for value in fields[at + 4:at + 6] + fields[at + 8:at + 10]]
                    pin["shapes"].append((fields[at + 2], box))
                elif key in ("PLACED", "FIXED", "COVER"):
                    pin["place"] = (int(fields[at + 3]), int(fields[at + 4]), fields[at + 6])
                at += 2
            else:
                at += 1
        self.pins[name] = pin

    def parse_net(self, fields):
        net = Net(fields[1])
        at = 2
        while at < len(fields) and fields[at] == "(":
            net.pins.append((fields[at + 1], fields[at + 2]))
            at = fields.index(")", at) + 1
        while at < len(fields):
            if fields[at] != "+":
                raise Failure(f"{self.path}: net {net.name} has {fields[at]} where an option was due")
            key = fields[at + 1]
            if key == "USE":
                net.use = fields[at + 2]
                at += 3
            elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                at = self.parse_wiring(net, fields, at + 2)
            else:
                at += 2
                while at < len(fields) and fields[at] != "+":
                    if fields[at] == "NEW":
                        raise Failure(f"{self.path}: net {net.name} has wiring under + {key}")
                    at += 1
        self.nets[net.name] = net

    def parse_wiring(self, net, fields, at):
        layer = None
        point = None
        after_via = False
        while at < len(fields):
            field = fields[at]
            if field == "+":
                if fields[at + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    layer = point = None
                    after_via = False
                    at += 2
                    continue
                return at
            if field == "NEW":
                layer = point = None
                after_via = False
                at += 1
            elif layer is None:
                layer = field
                at += 1
                while fields[at] in ("TAPER", "TAPERRULE", "STYLE"):
                    at += 1 if fields[at] == "TAPER" else 2
            elif field == "(":
                if after_via:
                    raise Failure(f"{self.path}: wiring of net {net.name} goes on past a via")
                end = fields.index(")", at)
                values = fields[at + 1:end]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None and (x, y) != point and self.keep_routes:
                    net.segments.append((layer, point, (x, y)))
                point = (x, y)
                at = end + 1
            elif field == "RECT":
                offsets = [int(value) for value in fields[at + 2:at + 6]]
                if self.keep_routes:
                    net.patches.append((layer, (point[0] + offsets[0], point[1] + offsets[1],
                                                point[0] + offsets[2], point[1] + offsets[3])))
                at += 7
            elif field == "MASK":
                at += 2
            elif field == "VIRTUAL":
                end = fields.index(")", at)
                point = (int(fields[at + 2]), int(fields[at + 3]))
                at = end + 1
            elif re.fullmatch(r"[A-Za-z_][\w\[\]\.\-]*", field) and point is not None:
                if self.keep_routes:
                    net.vias.append((field, point))
                after_via = True
                at += 1
                if at < len(fields) and fields[at] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    at += 1
            else:
                raise Failure(f"{self.path}: wiring of net {net.name} has {field}, which is not understood")
        return at


def placed_box(component, master, units):
    width = round(master.width * units)
    height = round(master.height * units)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def pin_boxes(component, master, pin_name, units):
    width = round(master.width * units)
    height = round(master.height * units)
    orient = component.orient
    if orient not in ("N", "S", "FN", "FS"):
        raise Failure(f"orientation {orient} of {component.name} is not handled")
    boxes = []
    for layer, (x0, y0, x1, y1) in master.pins[pin_name].shapes:
        x0, y0, x1, y1 = (round(value * units) for value in (x0, y0, x1, y1))
        if orient in ("S", "FN"):
            x0, x1 = width - x1, width - x0
        if orient in ("S", "FS"):
            y0, y1 = height - y1, height - y0
        boxes.append((layer, (component.x + x0, component.y + y0, component.x + x1, component.y + y1)))
    return boxes


def logic_cells(layout, library):
    cells = []
    for component in layout.components.values():
        master = library.master(component.master)
        if master.kind.startswith("CORE") and master.kind not in ("CORE SPACER", "CORE WELLTAP"):
            cells.append((component, master))
    return cells


def block_instances(layout, library):
    return [component for component in layout.components.values()
            if library.master(component.master).kind.startswith("BLOCK")]
