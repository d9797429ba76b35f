#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_chains.py  Scan chain trace and shift result table
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import defaultdict

TOKEN = re.compile(
    r"\s*(?:(//[^\n]*)|(/\*.*?\*/)|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(.))",
    re.S,
)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
SHIFT_LINE = re.compile(
    r"^SHIFT chain (\d+) length (\d+) parity (\d+) checked (\d+) "
    r"mismatches (\d+) unknown (\d+) first (-?\d+)$"
)
GATES_LINE = re.compile(r"^SHIFT GATES forced (\d+)$")
FORCE_LINE = re.compile(r"^force dut\.")


class TraceError(Exception):
    pass


# ---------------------------------------------------------------------------
# Verilog reading
# ---------------------------------------------------------------------------

def tokens(text):
    result = []
    for match in TOKEN.finditer(text):
        comment, block, escaped, name, number, other = match.groups()
        if comment or block:
            continue
        if escaped:
            body = escaped[1:]
            result.append(body if SIMPLE_NAME.match(body) else escaped)
        elif name or number:
            result.append(name or number)
        elif other and not other.isspace():
            result.append(other)
    return result


class Stream:
    def __init__(self, items, source):
        self.items = items
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None:
            raise TraceError(f"{self.source}: unexpected end of file")
        if expected is not None and item != expected:
            raise TraceError(f"{self.source}: expected '{expected}', found '{item}'")
        self.position += 1
        return item

    def skip_statement(self):
        while self.take() != ";":
            pass


def read_range(stream):
    if stream.peek() != "[":
        return None
    stream.take("[")
    high = int(stream.take())
    stream.take(":")
    low = int(stream.take())
    stream.take("]")
    return high, low


def expand(name, bits):
    if bits is None:
        return [name]
    high, low = bits
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# One net expression, as a list of bit names from the most significant bit
def read_net(stream):
    if stream.peek() == "{":
        stream.take("{")
        bits = []
        while True:
            bits.extend(read_net(stream))
            if stream.take() == "}":
                return bits
    name = stream.take()
    if stream.peek() == "[":
        stream.take("[")
        high = stream.take()
        if stream.peek() == ":":
            stream.take(":")
            low = stream.take()
            stream.take("]")
            return expand(name, (int(high), int(low)))
        stream.take("]")
        return [f"{name}[{high}]"]
    return [name]


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.assigns = {}
        self.sequential = False

    # Output value of a one-input, one-output cell, or None if it is not one
    def evaluate(self, value):
        if self.sequential or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        known = {self.inputs[0]: value}

        def resolve(net, depth=0):
            if net in known:
                return known[net]
            if net not in self.assigns or depth > 64:
                return None
            expression = []
            for item in self.assigns[net]:
                if item in ("~", "&", "|", "^", "(", ")"):
                    expression.append(item)
                elif re.fullmatch(r"1'[hb]([01])", item):
                    expression.append(item[-1])
                else:
                    operand = resolve(item, depth + 1)
                    if operand is None:
                        return None
                    expression.append(str(operand))
            known[net] = eval(" ".join(expression), {"__builtins__": {}}) & 1
            return known[net]

        return resolve(self.outputs[0])

    def classify(self):
        low, high = self.evaluate(0), self.evaluate(1)
        if (low, high) == (0, 1):
            return "buffer"
        if (low, high) == (1, 0):
            return "inverter"
        return None


def read_cells(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            stream = Stream(tokens(handle.read()), path)
        cell = None
        while stream.peek() is not None:
            item = stream.take()
            if item == "module":
                cell = Cell(stream.take())
                cells[cell.name] = cell
                stream.skip_statement()
            elif item == "endmodule":
                cell = None
            elif cell is None:
                continue
            elif item in ("input", "output"):
                if stream.peek() in ("wire", "reg"):
                    stream.take()
                bits = read_range(stream)
                while True:
                    names = expand(stream.take(), bits)
                    (cell.inputs if item == "input" else cell.outputs).extend(names)
                    if stream.take() == ";":
                        break
            elif item == "assign":
                target = read_net(stream)
                stream.take("=")
                expression = []
                while stream.peek() != ";":
                    expression.append(stream.take())
                stream.take(";")
                if len(target) == 1:
                    cell.assigns[target[0]] = expression
            elif item == "always":
                cell.sequential = True
    return cells


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.alias = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.unknown_masters = defaultdict(int)
        with open(path) as handle:
            stream = Stream(tokens(handle.read()), path)
        self.parse(stream)
        self.index()

    def find(self, net):
        while self.alias.get(net, net) != net:
            parent = self.alias[net]
            self.alias[net] = self.alias.get(parent, parent)
            net = parent
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[second] = first

    def parse(self, stream):
        stream.take("module")
        self.top = stream.take()
        stream.skip_statement()
        while True:
            item = stream.take()
            if item == "endmodule":
                return
            if item in ("input", "output", "inout"):
                bits = read_range(stream)
                while True:
                    names = expand(stream.take(), bits)
                    (self.inputs if item == "input" else self.outputs).update(names)
                    if stream.take() == ";":
                        break
            elif item == "wire":
                stream.skip_statement()
            elif item == "assign":
                target = read_net(stream)
                stream.take("=")
                source = read_net(stream)
                stream.take(";")
                if len(target) != len(source):
                    raise TraceError(f"assign of {len(source)} bits to {len(target)}")
                for left, right in zip(target, source):
                    self.join(right, left)
            else:
                master = item
                name = stream.take()
                pins = {}
                stream.take("(")
                while stream.peek() == ".":
                    stream.take(".")
                    pin = stream.take()
                    stream.take("(")
                    pins[pin] = read_net(stream) if stream.peek() != ")" else []
                    stream.take(")")
                    if stream.peek() == ",":
                        stream.take(",")
                stream.take(")")
                stream.take(";")
                self.instances[name] = (master, pins)

    def index(self):
        for name, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                self.unknown_masters[master] += 1
                continue
            for pin, bits in pins.items():
                if len(bits) != 1:
                    continue
                net = self.find(bits[0])
                if pin in cell.inputs:
                    self.loads[net].append((name, pin))
                elif pin in cell.outputs:
                    self.driver[net] = (name, pin)

    def net(self, instance, pin):
        bits = self.instances[instance][1].get(pin)
        if not bits or len(bits) != 1:
            return None
        return self.find(bits[0])

    def master(self, instance):
        return self.cells[self.instances[instance][0]]


# ---------------------------------------------------------------------------
# Chain trace
# ---------------------------------------------------------------------------

class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.kinds = {}
        for name, cell in netlist.cells.items():
            kind = cell.classify()
            if kind:
                self.kinds[name] = kind
        self.port_of_net = {}
        for port in netlist.outputs:
            if port.startswith("scan_out["):
                self.port_of_net.setdefault(netlist.find(port), []).append(port)
        self.clock_cache = {}
        self.scan_nets = set()

    def is_scan_flop(self, instance):
        cell = self.netlist.master(instance)
        return cell.sequential and {"SI", "SE", "CLK"} <= set(cell.inputs)

    def flop_output(self, instance):
        cell = self.netlist.master(instance)
        for pin, inverting in (("QN", 1), ("Q", 0)):
            if pin in cell.outputs:
                return pin, inverting
        return None, 0

    # Scan inputs and ports reached from a net through buffers and inverters
    def reach(self, start):
        endpoints = []
        seen = {start}
        queue = [(start, 0)]
        while queue:
            net, inversions = queue.pop()
            self.scan_nets.add(net)
            for port in self.port_of_net.get(net, []):
                endpoints.append(("port", port, inversions))
            for instance, pin in self.netlist.loads.get(net, []):
                master = self.netlist.instances[instance][0]
                kind = self.kinds.get(master)
                if kind:
                    output = self.netlist.net(instance, self.netlist.cells[master].outputs[0])
                    if output is not None and output not in seen:
                        seen.add(output)
                        queue.append((output, inversions + (kind == "inverter")))
                elif pin == "SI" and self.is_scan_flop(instance):
                    endpoints.append(("flop", instance, inversions))
        return endpoints

    # Port that clocks a pin, through buffers, inverters and clock gates
    def clock_of(self, net):
        path = []
        while net not in self.clock_cache:
            path.append(net)
            if net in self.netlist.inputs:
                source = net
                break
            driver = self.netlist.driver.get(net)
            if driver is None:
                source = "undriven"
                break
            instance, _ = driver
            cell = self.netlist.master(instance)
            master = self.netlist.instances[instance][0]
            if master in self.kinds:
                net = self.netlist.net(instance, cell.inputs[0])
            elif {"CLK", "GCLK"} <= set(cell.inputs + cell.outputs):
                net = self.netlist.net(instance, "CLK")
            else:
                source = f"logic ({master})"
                break
            if net is None or len(path) > 256:
                source = "undriven"
                break
        else:
            source = self.clock_cache[net]
        for item in path:
            self.clock_cache[item] = source
        return source

    # Scan enable reached without inversion
    def from_scan_enable(self, net):
        inversions = 0
        for _ in range(256):
            if net == self.netlist.find("scan_en"):
                return inversions % 2 == 0
            driver = self.netlist.driver.get(net)
            if driver is None or self.netlist.instances[driver[0]][0] not in self.kinds:
                return False
            instance = driver[0]
            master = self.netlist.instances[instance][0]
            inversions += self.kinds[master] == "inverter"
            net = self.netlist.net(instance, self.netlist.cells[master].inputs[0])
            if net is None:
                return False
        return False

    # Flip-flops from scan_in to scan_out of one chain, the output parity,
    # the clocks met and the first fault, if any
    def chain(self, index, expected_clock):
        start = f"scan_in[{index}]"
        target = f"scan_out[{index}]"
        flops = []
        clocks = set()
        inversions = 0
        if start not in self.netlist.inputs:
            return flops, 0, clocks, f"no port {start}"
        net = self.netlist.find(start)
        visited = set()
        while True:
            where = flops[-1] if flops else start
            endpoints = self.reach(net)
            if not endpoints:
                return flops, 0, clocks, f"ends after {where} without reaching {target}"
            if len(endpoints) > 1:
                names = ", ".join(name for _, name, _ in endpoints[:3])
                return flops, 0, clocks, f"{where} reaches {len(endpoints)} scan inputs or ports ({names})"
            kind, name, path_inversions = endpoints[0]
            inversions += path_inversions
            if kind == "port":
                if name != target:
                    return flops, 0, clocks, f"reaches {name}"
                break
            if name in visited:
                return flops, 0, clocks, f"loops back to {name}"
            visited.add(name)
            flops.append(name)
            clock_net = self.netlist.net(name, "CLK")
            clocks.add(self.clock_of(clock_net) if clock_net else "undriven")
            pin, inverting = self.flop_output(name)
            inversions += inverting
            net = self.netlist.net(name, pin) if pin else None
            if net is None:
                return flops, 0, clocks, f"{name} has no output net"
        if not flops:
            return flops, 0, clocks, f"{start} reaches {target} through no flip-flop"
        if clocks != {expected_clock}:
            return flops, 0, clocks, f"clocked by {'+'.join(sorted(clocks))}, expected {expected_clock}"
        return flops, inversions % 2, clocks, ""


# ---------------------------------------------------------------------------
# Commands
# ---------------------------------------------------------------------------

def expected_clocks(chains, default, overrides):
    clocks = {index: default for index in range(chains)}
    for item in overrides:
        index, clock = item.split("=")
        clocks[int(index)] = clock
    return clocks


def trace(arguments):
    library = read_cells(arguments.cells)
    cells = dict(library)
    cells.update(read_cells(arguments.models))
    netlist = Netlist(arguments.netlist, cells)
    tracer = Tracer(netlist)
    failures = 0
    if netlist.unknown_masters:
        for master, count in sorted(netlist.unknown_masters.items()):
            print(f"trace: FAIL no model for {count} instances of {master}")
        failures += 1

    clocks = expected_clocks(arguments.chains, arguments.default_clock, arguments.clock)
    rows = []
    chained = set()
    for index in range(arguments.chains):
        flops, parity, found, error = tracer.chain(index, clocks[index])
        for flop in flops:
            chained.add(flop)
        clock = "+".join(sorted(found)) or "-"
        if error:
            rows.append((index, clock, 0, 0, f"{error} ({len(flops)} flip-flops traced)"))
            failures += 1
        else:
            rows.append((index, clock, len(flops), parity, ""))

    # Testbench table, length and parity of each chain
    with open(arguments.table, "w") as handle:
        for index, _, length, parity, _ in rows:
            handle.write(f"{length:08x} {parity:08x} // chain {index}\n")
    with open(arguments.summary, "w") as handle:
        for index, clock, length, parity, error in rows:
            handle.write(f"{index}\t{clock}\t{length}\t{parity}\t{error}\n")

    # Every register a scan flip-flop, every scan flip-flop on a chain, and
    # every clock gate opened by scan_en
    scan_flops = [name for name in netlist.instances
                  if netlist.instances[name][0] in cells and tracer.is_scan_flop(name)]
    plain = [name for name in netlist.instances
             if netlist.instances[name][0] in library and library[netlist.instances[name][0]].sequential
             and not tracer.is_scan_flop(name)]
    unchained = [name for name in scan_flops if name not in chained]
    gates = [name for name in netlist.instances
             if netlist.instances[name][0] in cells and "GCLK" in cells[netlist.instances[name][0]].outputs]
    open_gates = [name for name in gates
                  if netlist.net(name, "SE") and tracer.from_scan_enable(netlist.net(name, "SE"))]
    print(f"trace: {len(chained)} of {len(scan_flops)} scan flip-flops reached from scan_in")
    print(f"trace: {len(plain)} registers without scan")
    print(f"trace: {len(open_gates)} of {len(gates)} clock gates with SE on scan_en")
    for name in unchained[:5]:
        print(f"trace: FAIL {name} is reached from no scan_in")
    for name in plain[:5]:
        print(f"trace: FAIL {name} ({netlist.instances[name][0]}) has no scan input")
    for name in sorted(set(gates) - set(open_gates))[:5]:
        print(f"trace: FAIL clock gate {name} has SE off scan_en")
    if unchained or plain or len(open_gates) != len(gates):
        failures += 1

    # Clock gates held off in the shift
    # Icarus joins a port to the net outside, so forcing ENA holds the whole
    # enable net. Such a net must not carry scan data or scan_en.
    in_netlist = {name.lstrip("\\"): name for name in gates}
    if arguments.gates:
        with open(arguments.gates) as handle:
            listed = {line.strip() for line in handle if line.strip()}
    else:
        listed = {name.lstrip("\\") for name, (master, _) in netlist.instances.items()
                  if master.startswith("ICG")}
    forced = sorted(in_netlist[name] for name in listed if name in in_netlist)
    blocked = [name for name in forced
               if netlist.net(name, "ENA") in tracer.scan_nets | {netlist.find("scan_en")}]
    with open(arguments.force, "w") as handle:
        for name in forced:
            reference = name + " " if name.startswith("\\") else name
            handle.write(f"force dut.{reference}.ENA = 1'b0; forced_gates++;\n")
    source = "database" if arguments.gates else "netlist"
    print(f"trace: {len(forced)} of {len(listed)} {source} clock gates held off, "
          f"{len(gates)} in the netlist")
    if not listed:
        print(f"trace: FAIL no clock gates (ICG masters) in the {source}")
    for name in sorted(listed - set(in_netlist))[:5]:
        print(f"trace: FAIL clock gate {name} of the {source} has no gate model in the netlist")
    for name in sorted(set(in_netlist) - listed)[:5]:
        print(f"trace: FAIL clock gate {name} of the netlist is missing from the {source} list")
    for name in blocked[:5]:
        print(f"trace: FAIL clock gate {name} has ENA on a scan path or scan_en")
    if not listed or len(forced) != len(listed) or len(forced) != len(gates) or blocked:
        failures += 1

    for index, clock, length, parity, error in rows:
        state = f"FAIL {error}" if error else "traced"
        print(f"trace: chain {index:2d}  {clock:5s}  {length:5d}  parity {parity}  {state}")
    return 1 if failures else 0


def report(arguments):
    rows = [(index, "-", 0, 0, "not traced") for index in range(arguments.chains)]
    if os.path.exists(arguments.summary):
        with open(arguments.summary) as handle:
            for line in handle:
                index, clock, length, parity, error = line.rstrip("\n").split("\t")
                rows[int(index)] = (int(index), clock, int(length), int(parity), error)
    results = {}
    done = False
    held_off = None
    if arguments.log and os.path.exists(arguments.log):
        with open(arguments.log) as handle:
            for line in handle:
                line = line.strip()
                match = SHIFT_LINE.match(line)
                gates = GATES_LINE.match(line)
                if match:
                    results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
                elif gates:
                    held_off = int(gates.group(1))
                elif line.startswith("SHIFT DONE"):
                    done = True
    forces = 0
    if arguments.force and os.path.exists(arguments.force):
        with open(arguments.force) as handle:
            forces = sum(1 for line in handle if FORCE_LINE.match(line))
    passed = 0
    print(f"{'chain':>5}  {'clock':5}  {'length':>6}  {'parity':6}  result")
    for index, clock, length, parity, error in rows:
        if error:
            result = f"FAIL trace: {error}"
        elif not done or index not in results:
            result = "FAIL no simulation result"
        else:
            sim_length, sim_parity, checked, mismatches, unknown, first = results[index]
            if (sim_length, sim_parity) != (length, parity):
                result = "FAIL simulation ran with another chain table"
            elif checked == 0:
                result = "FAIL no bit checked"
            elif mismatches:
                result = (f"FAIL {mismatches} of {checked} bits wrong ({unknown} unknown), "
                          f"first after edge {first}")
            else:
                result = f"pass ({checked} bits)"
                passed += 1
        parity_name = "odd" if parity else "even"
        print(f"{index:5d}  {clock:5}  {length:6d}  {parity_name:6}  {result}")
    gates_held = held_off is not None and held_off == forces and forces > 0
    if held_off is None:
        print(f"scan shift: FAIL no count of clock gates held off ({forces} listed)")
    elif not gates_held:
        print(f"scan shift: FAIL {held_off} clock gates held off, {forces} listed")
    else:
        print(f"scan shift: {held_off} clock gates held off with ENA at 0")
    print(f"scan shift: {passed} of {len(rows)} chains pass")
    return 0 if passed == len(rows) and rows and gates_held else 1


def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift result table")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("trace")
    command.add_argument("--netlist", required=True)
    command.add_argument("--cells", required=True, nargs="+", help="cell models from Liberty")
    command.add_argument("--models", default=[], nargs="*", help="hand-written models")
    command.add_argument("--chains", type=int, default=16)
    command.add_argument("--default-clock", default="clk")
    command.add_argument("--clock", action="append", default=[], metavar="INDEX=PORT")
    command.add_argument("--table", required=True)
    command.add_argument("--summary", required=True)
    command.add_argument("--gates", help="clock gates of the database, one a line")
    command.add_argument("--force", required=True, help="testbench include that holds ENA at 0")

    command = commands.add_parser("report")
    command.add_argument("--summary", required=True)
    command.add_argument("--chains", type=int, default=16)
    command.add_argument("--log")
    command.add_argument("--force", help="testbench include written by the trace")

    arguments = parser.parse_args()
    try:
        status = trace(arguments) if arguments.command == "trace" else report(arguments)
    except (TraceError, OSError, ValueError) as error:
        print(f"scan_chains: FAIL {error}")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
