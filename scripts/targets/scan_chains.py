import argparse
import csv
import os
import re

from layout import Failure, Library, Report, read_text, run

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^INV")
SCAN_FLOPS = re.compile(r"^SDF")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.aliases = []


def parse_reference(tokens, at):
    if tokens[at] == "{":
        bits = []
        at += 1
        while tokens[at] != "}":
            if tokens[at] == ",":
                at += 1
                continue
            reference, at = parse_reference(tokens, at)
            bits.extend(reference)
        return bits, at + 1
    name = tokens[at]
    at += 1
    if "'" in name:
        return [name] * int(name.split("'")[0]), at
    if tokens[at] == "[":
        if tokens[at + 2] == ":":
            high, low = int(tokens[at + 1]), int(tokens[at + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)], at + 5
        return [f"{name}[{tokens[at + 1]}]"], at + 3
    return [name.lstrip("\\")], at


def parse_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.DOTALL)
    leftover = TOKEN.sub(" ", text).split()
    if leftover:
        raise Failure(f"{path}: {leftover[0]} is not understood")
    tokens = TOKEN.findall(text)
    modules = {}
    at = 0
    while at < len(tokens):
        if tokens[at] != "module":
            raise Failure(f"{path}: {tokens[at]} outside a module")
        module = Module(tokens[at + 1])
        modules[module.name] = module
        at = tokens.index(";", at) + 1
        while tokens[at] != "endmodule":
            word = tokens[at]
            end = tokens.index(";", at)
            if word in ("input", "output", "inout", "wire"):
                statement = tokens[at + 1:end]
                width = None
                if statement and statement[0] == "[":
                    width = (int(statement[1]), int(statement[3]))
                    statement = statement[5:]
                if word != "wire":
                    for name in statement:
                        if name != ",":
                            module.ports[name.lstrip("\\")] = (word, width)
                at = end + 1
            elif word == "assign":
                left, after = parse_reference(tokens, at + 1)
                right, _ = parse_reference(tokens, after + 1)
                module.aliases.extend(zip(left, right))
                at = end + 1
            else:
                master, name = word, tokens[at + 1].lstrip("\\")
                pins = {}
                cursor = at + 3
                while tokens[cursor] != ")":
                    if tokens[cursor] == ",":
                        cursor += 1
                        continue
                    if tokens[cursor] != ".":
                        raise Failure(f"{path}: connection of {name} is not understood")
                    pin = tokens[cursor + 1]
                    if tokens[cursor + 3] == ")":
                        cursor += 4
                        continue
                    bits, cursor = parse_reference(tokens, cursor + 3)
                    pins[pin] = bits
                    cursor += 1
                if tokens[cursor + 1] != ";":
                    raise Failure(f"{path}: instance {name} is not closed")
                module.instances.append((master, name, pins))
                at = cursor + 2
        at += 1
    return modules


def port_bits(module, port):
    direction, width = module.ports[port]
    if width is None:
        return [port]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{port}[{index}]" for index in range(high, low + step, step)]


class Level:
    def __init__(self, module, library, blocks):
        self.module = module
        self.library = library
        self.blocks = blocks
        self.root = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.driver = {}
        self.pins = {}
        for master, name, pins in module.instances:
            connected = {}
            for pin, bits in pins.items():
                direction, names = self.pin_bits(master, pin, len(bits))
                for bit_name, net in zip(names, bits):
                    net = self.find(net)
                    connected[bit_name] = net
                    if direction == "OUTPUT":
                        self.driver[net] = (master, name, bit_name)
            self.pins[name] = connected
        for port, (direction, _) in module.ports.items():
            if direction == "input":
                for bit in port_bits(module, port):
                    self.driver[self.find(bit)] = ("PORT", bit, None)

    def find(self, net):
        while self.root.get(net, net) != net:
            net = self.root[net]
        return net

    def join(self, left, right):
        self.root[self.find(left)] = self.find(right)

    def pin_bits(self, master, pin, count):
        if master in self.blocks:
            block = self.blocks[master].module
            if pin not in block.ports:
                raise Failure(f"{master} has no port {pin}")
            direction = {"input": "INPUT", "output": "OUTPUT"}.get(block.ports[pin][0], "INOUT")
            names = port_bits(block, pin)
            if len(names) != count:
                raise Failure(f"{master} port {pin} takes {len(names)} bits and gets {count}")
            return direction, names
        cell = self.library.master(master)
        names = [pin] if count == 1 else [f"{pin}[{index}]" for index in range(count - 1, -1, -1)]
        if any(name not in cell.pins for name in names):
            raise Failure(f"{master} has no pin {pin} of {count} bits")
        return cell.pins[names[0]].direction, names

    # members are the level's own flops. cells are every flop of the chain, those inside a block
    # named by their path through it, each with the parity of the inversions up to the output.
    def trace(self, output):
        net = self.find(output)
        flops = 0
        invert = 0
        members = []
        cells = []
        blocks = []
        for _ in range(10 ** 6):
            if net not in self.driver:
                raise Failure(f"the chain to {output} stops at {net}, which nothing drives")
            master, name, pin = self.driver[net]
            if master == "PORT":
                return name, flops, invert, members, cells, blocks[::-1]
            if SCAN_FLOPS.match(master) and pin == "QN":
                flops += 1
                invert ^= 1
                members.append(name)
                cells.append((name, invert))
                net = self.pins[name]["SI"]
            elif BUFFERS.match(master):
                net = self.pins[name]["A"]
            elif INVERTERS.match(master):
                invert ^= 1
                net = self.pins[name]["A"]
            elif master in self.blocks:
                inner = self.blocks[master].chains[pin.replace("scan_out", "scan_in")]
                cells.extend((f"{name}/{cell}", parity ^ invert) for cell, parity in inner[2])
                flops += inner[0]
                invert ^= inner[1]
                blocks.append((name, inner[0]))
                net = self.pins[name][pin.replace("scan_out", "scan_in")]
            else:
                raise Failure(f"the chain to {output} meets {name} ({master}) at its pin {pin}")
        raise Failure(f"the chain to {output} does not end")

    def trace_all(self, inputs, outputs):
        self.chains = {}
        self.order = []
        self.through = {}
        for source, sink in zip(inputs, outputs):
            start, flops, invert, members, cells, blocks = self.trace(sink)
            if start != source:
                raise Failure(f"{sink} is reached from {start}, not from {source}")
            self.chains[source] = (flops, invert, cells)
            self.order.append((source, sink, flops, invert, members))
            self.through[source] = blocks


# rows of the flow's chain report: clock, port, block instance (- for none), the block chain's
# flops, the level's own flops, the total and the stitch wire; notes start with #
REPORT_HEADER = "clock port block block_flops own_flops flops wire_um".split()


def check_flow_report(report, level, name, path, clocks_of):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split() != REPORT_HEADER:
        raise Failure(f"{path} does not start with the header {' '.join(REPORT_HEADER)}")
    seen = set()
    for line in lines[1:]:
        if line.startswith("#"):
            report.line(f"  flow report of {name}: {line[1:].strip()}")
            continue
        fields = line.split()
        if len(fields) != len(REPORT_HEADER):
            raise Failure(f"{path}: {line} is not understood")
        clock, port, block, block_flops, own_flops, flops = fields[:6]
        float(fields[6])
        source = f"scan_in[{port}]"
        if source in seen:
            raise Failure(f"{path} lists chain {port} twice")
        seen.add(source)
        if source not in level.chains:
            report.verdict(f"flow report of {name}: {clock} chain {port} is not in the netlist", False)
            continue
        clocks_of[source] = clock
        traced = level.chains[source][0]
        own = len(next(members for entry_source, *_, members in level.order if entry_source == source))
        blocks = level.through[source]
        traced_blocks = "-" if not blocks else ",".join(block_name for block_name, _ in blocks)
        listed = (block, int(block_flops), int(own_flops), int(flops))
        found = (traced_blocks, traced - own, own, traced)
        report.verdict(f"flow report of {name}: {clock} chain {port}, {block_flops} flops through {block} and "
                       f"{own_flops} own, {flops} in all; traced {found[1]} through {traced_blocks} and {own} own",
                       listed == found)
    missing = sorted(set(level.chains) - seen, key=lambda source: int(source[8:-1]))
    report.verdict(f"flow report of {name}: {len(seen)} chains listed, {len(missing)} of the netlist's "
                   f"{len(level.chains)} missing{' (' + ', '.join(missing) + ')' if missing else ''}", not missing)


def write_bench(level, clocks, out):
    chains = level.order
    with open(os.path.join(out, "chains.svh"), "w") as file:
        file.write(f"localparam int CHAINS = {len(chains)};\n")
        file.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(flops) for _, _, flops, _, _ in chains) + "};\n")
        file.write("localparam bit INVERT [CHAINS] = '{" + ", ".join(str(invert) for *_, invert, _ in chains) + "};\n")
        file.write(f"localparam int SHORTEST = {min(flops for _, _, flops, _, _ in chains)};\n")
        file.write(f"localparam int LONGEST = {max(flops for _, _, flops, _, _ in chains)};\n")
    connections = []
    for port, (direction, width) in level.module.ports.items():
        if port in clocks:
            value = "clock"
        elif port in ("scan_en", "scan_mode") or port.startswith("rst"):
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"  .{port}({value})")
    with open(os.path.join(out, "dut.svh"), "w") as file:
        file.write(f"{level.module.name} dut (\n" + ",\n".join(connections) + "\n);\n")


# one row a flop in shift order, position 1 next to scan_in. inverted tells whether the flop's
# state reaches scan_out inverted.
def write_order(level, path):
    with open(path, "w", newline="") as file:
        table = csv.writer(file)
        table.writerow(["chain", "scan_in", "scan_out", "length", "inverting", "position", "flop", "inverted"])
        for source, sink, flops, invert, _ in level.order:
            chain = source[source.index("[") + 1:-1]
            cells = level.chains[source][2][::-1]
            for position, (cell, parity) in enumerate(cells, 1):
                table.writerow([chain, source, sink, flops, invert, position, cell, parity])


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("MODULE", "NETLIST"))
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flow-report", nargs=2, action="append", default=[], metavar=("MODULE", "REPORT"))
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--balance", type=float, metavar="PERCENT")
    parser.add_argument("--spares", metavar="PREFIX", help="name prefix of spare flops, which stay off the chains")
    parser.add_argument("--out")
    parser.add_argument("--order", metavar="CSV")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args(argv)

    report = Report(arguments.report, f"scan chains of {arguments.level} in {arguments.netlist}")
    library = Library(arguments.lef)

    # each hardened block first, so that the level passes its chains through
    levels = {}
    for name, path in arguments.block + [[arguments.level, arguments.netlist]]:
        modules = parse_netlist(path)
        if name not in modules:
            raise Failure(f"{path} has no module {name}")
        level = Level(modules[name], library, levels)
        level.trace_all(port_bits(level.module, "scan_in")[::-1], port_bits(level.module, "scan_out")[::-1])
        members = [member for *_, chain in level.order for member in chain]
        flops = [instance for master, instance, _ in level.module.instances if SCAN_FLOPS.match(master)]
        spares = [instance for instance in flops if arguments.spares and instance.startswith(arguments.spares)]
        scan_flops = len(flops) - len(spares)
        report.verdict(f"chains {name}: {len(level.order)} chains hold {len(members)} of its {scan_flops} scan flops",
                       len(members) == scan_flops == len(set(members)) and not set(spares) & set(members))
        if arguments.spares:
            report.line(f"  {len(spares)} spare flops ({arguments.spares}*) stand off the chains")
        for source, sink, flops, invert, _ in level.order:
            report.line(f"  {source} to {sink}: {flops} flops{', inverting' if invert else ''}")
        levels[name] = level
        if arguments.out:
            os.makedirs(arguments.out, exist_ok=True)
            text = re.sub(r"(\w)_ASAP7_75t_S?L\b", r"\1_ASAP7_75t_R", read_text(path))
            with open(os.path.join(arguments.out, f"{name}.v"), "w") as file:
                file.write(text)

    # the flow's own record of the chains must agree with the traced netlist, chain for chain
    clocks_of = {}
    for name, path in arguments.flow_report:
        check_flow_report(report, levels[name], name, path, clocks_of.setdefault(name, {}))

    # the chains of one clock hold the same number of flops, within the given share of their mean
    if arguments.balance is not None:
        if arguments.level not in clocks_of:
            raise Failure(f"the balance of the chains needs the flow report of {arguments.level}")
        level = levels[arguments.level]
        by_clock = {}
        for source, sink, flops, invert, members in level.order:
            if source not in clocks_of[arguments.level]:
                raise Failure(f"{source} has no clock in the flow report")
            by_clock.setdefault(clocks_of[arguments.level][source], []).append(flops)
        for clock, lengths in sorted(by_clock.items()):
            if len(lengths) == 1:
                report.line(f"balance {clock}: one chain of {lengths[0]} flops, nothing to balance")
                continue
            mean = sum(lengths) / len(lengths)
            spread = max(abs(length - mean) for length in lengths) / mean * 100
            report.verdict(f"balance {clock}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
                           f"mean {mean:.1f}, {spread:.2f}% from the mean (at most {arguments.balance:g}%)",
                           spread <= arguments.balance)

    if arguments.out:
        write_bench(levels[arguments.level], arguments.clocks, arguments.out)
    if arguments.order:
        write_order(levels[arguments.level], arguments.order)
    return report.close()


if __name__ == "__main__":
    run(main)
