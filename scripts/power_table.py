#!/usr/bin/env python3
# Sign-off power of the final netlist by class, unit, clock gate, clock tree level and SRAM
import argparse
import json
import math
import re
import sys
import textwrap
from collections import defaultdict

# Output pins of the kit's cells and of the SRAM; every other pin is an input
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tap)")
HOLD_BUFFER = re.compile(r"sg13g2_dlygate")
SRAM = re.compile(r"RM_IHPSG13_")
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.001


class InputError(Exception):
    pass


# Netlist

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.S | re.X)


def lex(text, path):
    tokens = []
    at = 0
    while at < len(text):
        match = TOKEN.match(text, at)
        if not match:
            line = text.count("\n", 0, at) + 1
            raise InputError(f"{path}:{line}: cannot read {text[at:at + 20]!r}")
        at = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        tokens.append(("name" if kind == "escaped" else kind, match.group(kind)))
    return tokens


class Netlist:
    def __init__(self):
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.at = 0

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        kind, text = self.peek()
        if kind == "end":
            raise InputError(f"{self.path}: ends inside a statement")
        if expected is not None and text != expected:
            raise InputError(f"{self.path}: expected {expected!r}, found {text!r} near token {self.at}")
        self.at += 1
        return kind, text

    def name(self):
        kind, text = self.take()
        if kind != "name":
            raise InputError(f"{self.path}: expected a name, found {text!r} near token {self.at}")
        return text

    def number(self):
        kind, text = self.take()
        if kind != "number":
            raise InputError(f"{self.path}: expected a number, found {text!r} near token {self.at}")
        return int(text)

    def span(self):
        msb = self.number()
        lsb = msb
        if self.peek()[1] == ":":
            self.take()
            lsb = self.number()
        self.take("]")
        return msb, lsb

    def bits(self, netlist):
        kind, text = self.peek()
        if text == "{":
            self.take()
            bits = self.bits(netlist)
            while self.peek()[1] == ",":
                self.take()
                bits += self.bits(netlist)
            self.take("}")
            return bits
        if kind in ("constant", "number"):
            self.take()
            width = int(text.split("'")[0] or 1) if "'" in text else 32
            return [None] * width
        name = self.name()
        if self.peek()[1] == "[":
            self.take()
            msb, lsb = self.span()
        elif name in netlist.buses:
            msb, lsb = netlist.buses[name]
        else:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read the netlist: {error}") from error
    parser = Parser(lex(text, path), path)
    netlist = Netlist()

    # Header
    if parser.peek()[1] != "module":
        raise InputError(f"{path}: does not begin with a module")
    while parser.take()[1] != ";":
        pass

    assigns = []
    while True:
        keyword = parser.name()
        if keyword == "endmodule":
            break
        if keyword == "module":
            raise InputError(f"{path}: holds more than one module, a flat netlist is expected")

        # Declarations
        if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            span = None
            if parser.peek()[1] == "[":
                parser.take()
                span = parser.span()
            while True:
                name = parser.name()
                if span:
                    netlist.buses[name] = span
                if keyword in ("input", "output", "inout"):
                    netlist.ports[name] = keyword
                if parser.take()[1] == ";":
                    break
            continue

        if keyword == "assign":
            target = parser.bits(netlist)
            parser.take("=")
            source = parser.bits(netlist)
            parser.take(";")
            if len(target) != len(source):
                raise InputError(f"{path}: assign of {len(source)} bits to {len(target)}")
            assigns.extend(zip(target, source))
            continue

        # Instances
        cell = keyword
        if parser.peek()[1] == "#":
            depth = 0
            while True:
                text = parser.take()[1]
                depth += {"(": 1, ")": -1}.get(text, 0)
                if text == ")" and depth == 0:
                    break
        instance = parser.name()
        if instance in netlist.instances:
            raise InputError(f"{path}: instance {instance} appears twice")
        pins = {}
        parser.take("(")
        while parser.peek()[1] != ")":
            parser.take(".")
            pin = parser.name()
            parser.take("(")
            bits = [] if parser.peek()[1] == ")" else parser.bits(netlist)
            parser.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            if parser.peek()[1] == ",":
                parser.take()
        parser.take(")")
        parser.take(";")
        netlist.instances[instance] = (cell, pins)

    # Drivers and loads
    def drive(net, driver):
        if net in netlist.drivers:
            raise InputError(f"{path}: net {net} has two drivers, {netlist.drivers[net]} and {driver}")
        netlist.drivers[net] = driver

    for port, direction in netlist.ports.items():
        bits = [f"{port}[{index}]" for index in bit_range(netlist.buses[port])] if port in netlist.buses else [port]
        for bit in bits:
            if direction == "input":
                drive(bit, ("port", bit))
            else:
                netlist.loads[bit].append(("port", bit))
    for instance, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if net is None:
                continue
            if pin.split("[")[0] in OUTPUT_PINS:
                drive(net, (instance, pin))
            else:
                netlist.loads[net].append((instance, pin))
    for target, source in assigns:
        if target is None:
            raise InputError(f"{path}: assign to a constant")
        drive(target, ("assign", source))
        if source is not None:
            netlist.loads[source].append(("assign", target))
    return netlist


def bit_range(span):
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


# Power table, activity and report

def read_power(path):
    rows = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != POWER_COLUMNS:
                raise InputError(f"{path}: header is {header}, expected {POWER_COLUMNS}")
            for number, line in enumerate(handle, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(POWER_COLUMNS):
                    raise InputError(f"{path}:{number}: {len(fields)} fields, expected {len(POWER_COLUMNS)}")
                instance, cell = fields[0], fields[1]
                try:
                    internal, switching, leakage, total = (float(value) for value in fields[2:])
                except ValueError as error:
                    raise InputError(f"{path}:{number}: {error}") from error
                values = (internal, switching, leakage, total)
                # Liberty's internal power may be slightly negative, as on the antenna diodes
                if not all(math.isfinite(value) for value in values) or min(switching, leakage) < 0:
                    raise InputError(f"{path}:{number}: negative or non-finite power for {instance}")
                if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                    raise InputError(f"{path}:{number}: total of {instance} is not the sum of its parts")
                if not instance or not cell:
                    raise InputError(f"{path}:{number}: empty instance or cell name")
                if instance in rows:
                    raise InputError(f"{path}:{number}: {instance} appears twice")
                rows[instance] = (cell, total)
    except OSError as error:
        raise InputError(f"cannot read the power table: {error}") from error
    if not rows:
        raise InputError(f"{path}: holds no instance")
    return rows


ACTIVITY_LINE = re.compile(r'set "::so::activity\((?P<key>.+)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')


def read_activity(path):
    activity = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                line = line.strip()
                if not line.startswith('set "::so::activity('):
                    continue
                match = ACTIVITY_LINE.match(line)
                if not match:
                    raise InputError(f"{path}:{number}: cannot read {line[:60]!r}")
                try:
                    rate = float(match["rate"])
                    float(match["duty"])
                except ValueError as error:
                    raise InputError(f"{path}:{number}: {error}") from error
                if not math.isfinite(rate) or rate < 0:
                    raise InputError(f"{path}:{number}: transition rate {rate}")
                activity[re.sub(r"\\(.)", r"\1", match["key"])] = rate
    except OSError as error:
        raise InputError(f"cannot read the activity: {error}") from error
    if not activity:
        raise InputError(f"{path}: holds no activity")
    return activity


def read_report(path):
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except OSError as error:
        raise InputError(f"cannot read the report: {error}") from error
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no figures in the report ({error})") from error
    power = figures.get("power_mw")
    if not isinstance(power, (int, float)) or not power > 0:
        raise InputError(f"{path}: power_mw is {power!r}")
    return figures


# Clock tree

def is_buffer(pins):
    return set(pins) in ({"A", "X"}, {"A", "Y"})


def is_gate(pins):
    return "GCLK" in pins


def is_flop(pins):
    return "CLK" in pins and "Q" in pins


class ClockTree:
    def __init__(self, netlist):
        self.netlist = netlist
        self.sources = {}

    # Each clock net back to its port, as (port, cells from the port down, gates among them)
    def source(self, net, sink):
        chain = []
        seen = set()
        while net not in self.sources:
            if net in seen:
                raise InputError(f"the clock of {sink} runs in a loop through net {net}")
            seen.add(net)
            driver = self.netlist.drivers.get(net)
            if driver is None:
                raise InputError(f"the clock net {net} of {sink} has no driver")
            owner, pin = driver
            if owner == "port":
                self.sources[net] = (pin, (), ())
                break
            if owner == "assign":
                chain.append((net, None))
                net = pin
                continue
            cell, pins = self.netlist.instances[owner]
            if is_buffer(pins):
                chain.append((net, owner))
                net = pins["A"]
            elif is_gate(pins) and pin == "GCLK":
                chain.append((net, owner))
                net = pins["CLK"]
            else:
                raise InputError(f"the clock of {sink} is driven by {owner} ({cell}) pin {pin}, "
                                 "which is neither a clock buffer, a clock gate nor a clock port")
            if net is None:
                raise InputError(f"the clock path of {sink} ends on a constant at {owner}")
        port, cells, gates = self.sources[net]
        for below, owner in reversed(chain):
            if owner is not None:
                cells = cells + (owner,)
                if is_gate(self.netlist.instances[owner][1]):
                    gates = gates + (owner,)
            self.sources[below] = (port, cells, gates)
        return self.sources[chain[0][0]] if chain else self.sources[net]


# Classes and tables

def unit_of(instance):
    top = instance.split(".")[0]
    if top.startswith("u_"):
        return top
    if top.startswith("spare_"):
        return "spares"
    return "top"


def milliwatts(watts, digits=3):
    return f"{watts * 1e3:.{digits}f}"


def rate_text(value):
    return "" if value is None else f"{value:.4f}"


def table(headers, rows, right=()):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(str(header)), *(len(row[column]) for row in rows)) if rows else len(str(header))
              for column, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.rjust(width) if column in right else cell.ljust(width)
                         for column, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule, ""]


def paragraph(text):
    return textwrap.wrap(text, 78) + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def main():
    parser = argparse.ArgumentParser(description="Power table of a sign-off power run")
    parser.add_argument("--power", required=True, help="instances.tsv of the power run")
    parser.add_argument("--activity", required=True, help="activity.tcl of the workload run")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--source", default=None, help="what the table is made from, for its first line")
    parser.add_argument("--title", default="Power by class and unit")
    parser.add_argument("--out", required=True, help="reStructuredText table to write")
    arguments = parser.parse_args()

    power = read_power(arguments.power)
    activity = read_activity(arguments.activity)
    netlist = read_netlist(arguments.netlist)
    figures = read_report(arguments.report)

    # Table against netlist
    missing = sorted(set(netlist.instances) - set(power))
    extra = sorted(set(power) - set(netlist.instances))
    if missing:
        raise InputError(f"the power table lacks {len(missing)} of the netlist's instances, "
                         f"for example {', '.join(missing[:5])}")
    if extra:
        raise InputError(f"the netlist lacks {len(extra)} of the power table's instances, "
                         f"for example {', '.join(extra[:5])}")
    for instance, (cell, _) in power.items():
        if netlist.instances[instance][0] != cell:
            raise InputError(f"{instance} is {cell} in the power table and "
                             f"{netlist.instances[instance][0]} in the netlist")

    def rate(instance, pin):
        key = f"{instance}.{pin}"
        if key not in activity:
            raise InputError(f"no activity for {key}")
        return activity[key]

    # Clock sinks back to their ports
    tree = ClockTree(netlist)
    flops = {}
    srams = {}
    for instance, (cell, pins) in netlist.instances.items():
        if SRAM.match(cell):
            if pins.get("A_CLK") is None:
                raise InputError(f"SRAM {instance} has no clock")
            srams[instance] = tree.source(pins["A_CLK"], instance)
        elif is_flop(pins):
            if pins.get("CLK") is None:
                raise InputError(f"flop {instance} has no clock")
            flops[instance] = tree.source(pins["CLK"], instance)
    clocks = sorted({port for port, _, _ in list(flops.values()) + list(srams.values())})
    for clock in clocks:
        if clock not in activity or not activity[clock] > 0:
            raise InputError(f"no activity for the clock port {clock}")
    core = "clk_core"
    if core not in clocks:
        raise InputError(f"no flop is clocked from {core}")
    core_rate = activity[core]

    # Tree cells from the sinks' paths, with their level from the port and the gate above them
    tree_cells = {}
    sinks_below = defaultdict(set)
    for sink, (port, cells, path_gates) in list(flops.items()) + list(srams.items()):
        above = None
        for level, name in enumerate(cells, start=1):
            tree_cells[name] = (port, level, above)
            sinks_below[name].add(sink)
            if name in path_gates:
                above = name
    gates = sorted(name for name in tree_cells if is_gate(netlist.instances[name][1]))
    buffers = sorted(name for name in tree_cells if name not in gates)

    # Clock cells that no sink reaches
    for instance, (cell, pins) in netlist.instances.items():
        if instance in tree_cells:
            continue
        if is_gate(pins):
            raise InputError(f"clock gate {instance} clocks no flop")
        if is_buffer(pins) and pins.get("A") in tree.sources:
            raise InputError(f"buffer {instance} on the clock net {pins['A']} reaches no flop or SRAM")

    # Classes
    ungated = [name for name, (_, _, path_gates) in flops.items() if not path_gates]
    gated = [name for name, (_, _, path_gates) in flops.items() if path_gates]
    physical = [name for name, (cell, _) in netlist.instances.items() if PHYSICAL.match(cell)]
    hold = [name for name, (cell, _) in netlist.instances.items()
            if HOLD_BUFFER.match(cell) and name not in tree_cells]
    grouped = set(flops) | set(srams) | set(tree_cells) | set(physical) | set(hold)
    logic = [name for name in netlist.instances if name not in grouped]

    def watts(names):
        return sum(power[name][1] for name in names)

    every_cycle = {clock: [name for name in ungated if flops[name][0] == clock] for clock in clocks}
    classes = [(f"Flops clocked every {clock} cycle", every_cycle[clock]) for clock in clocks]
    classes += [
        ("Gated flops", gated),
        ("Clock tree buffers", buffers),
        ("Clock gates", gates),
        ("SRAMs", list(srams)),
        ("Other logic", logic),
        ("Hold buffers", hold),
        ("Physical cells", physical),
    ]
    total = sum(watts(names) for _, names in classes)
    reported = figures["power_mw"] * 1e-3
    if abs(total - reported) > TOLERANCE * reported:
        raise InputError(f"the classes add up to {total * 1e3:.3f} mW, the report gives {reported * 1e3:.3f} mW")
    # Fill draws nothing, and the antenna diodes only leak, a few pW each
    if watts(physical) > 1e-6 * reported:
        raise InputError(f"physical cells draw {watts(physical) * 1e9:.3f} nW, more than their leakage")

    # Flop rates: clock pulses and Q changes per clk_core cycle
    clock_rate = {name: rate(name, "CLK") / core_rate for name in flops}
    data_rate = {name: rate(name, "Q") / (core_rate / 2) for name in flops}

    # Clock gates
    gate_rows = []
    for gate in gates:
        pins = netlist.instances[gate][1]
        clock_in = rate(gate, "CLK")
        if not clock_in > 0:
            raise InputError(f"clock gate {gate} gets no clock in the workload")
        below = [sink for sink in sinks_below[gate] if sink in flops and flops[sink][2][-1] == gate]
        subtree = [name for name in buffers if tree_cells[name][2] == gate]
        gate_rows.append((gate, unit_of(gate), tree_cells[gate][0], len(below),
                          rate(gate, "GCLK") / clock_in, power[gate][1], watts(subtree)))

    # Units, with each tree buffer's power shared among the units of the sinks below it
    units = sorted({unit_of(name) for name in netlist.instances} - {"top", "spares"}) + ["spares", "top"]
    share = defaultdict(float)
    for name in buffers:
        sinks = sinks_below[name]
        for sink in sinks:
            share[unit_of(sink)] += power[name][1] / len(sinks)
    by_unit = defaultdict(list)
    for name in netlist.instances:
        by_unit[unit_of(name)].append(name)

    lines = []
    source = arguments.source or f"the power table {arguments.power}"
    lines.append(f".. Generated by scripts/power_table.py from {source}, and must not be edited by hand.")
    lines.append("")
    lines += [arguments.title, "=" * len(arguments.title), ""]
    lines += paragraph(f"The classes add up to {total * 1e3:.2f} mW and the report gives "
                       f"{reported * 1e3:.2f} mW. The clock ``{core}`` makes {core_rate / 2e6:.1f} "
                       f"million cycles a second in the workload run. A rate below is the number of events "
                       f"per ``{core}`` cycle, averaged over the flops of the row.")

    # By class
    lines += heading("By class", "-")
    rows = []
    for label, names in classes:
        count = len(names)
        mean = f"{watts(names) / count * 1e6:.2f}" if count else ""
        rows.append([label, count, milliwatts(watts(names)), f"{watts(names) / total * 100:.1f}", mean])
    rows.append(["Total", len(netlist.instances), milliwatts(total), "100.0", ""])
    lines += table(["Class", "Cells", "mW", "%", "uW a cell"], rows, right=(1, 2, 3, 4))

    lines += paragraph("The report's own groups, from the same run:")
    rows = []
    for key, label, names in (("sequential_power_mw", "Flops", list(flops)),
                              ("clock_power_mw", "Clock tree buffers and gates", buffers + gates),
                              ("macro_power_mw", "SRAMs", list(srams)),
                              ("combinational_power_mw", "Other logic, hold buffers and physical cells",
                               logic + hold + physical)):
        if isinstance(figures.get(key), (int, float)):
            rows.append([f"``{key}``", f"{figures[key]:.3f}", label, milliwatts(watts(names))])
    lines += table(["Report figure", "mW", "Classes", "mW"], rows, right=(1, 3))

    # Flops by unit
    lines += heading("Flops by unit", "-")
    lines += paragraph("Flops clocked every cycle are those without a clock gate, on whichever "
                       "clock they run. The gated load rate is the clock rate of the unit's gated "
                       "flops, which is the enable rate of their gates. The data rate is the rate "
                       "of Q changes over every flop of the unit.")
    rows = []
    for unit in units:
        names = [name for name in by_unit[unit] if name in flops]
        if not names:
            continue
        unit_gated = [name for name in names if flops[name][2]]
        gated_rate = sum(clock_rate[name] for name in unit_gated) / len(unit_gated) if unit_gated else None
        rows.append([unit, len(names), len(unit_gated), len(names) - len(unit_gated),
                     milliwatts(watts(names)),
                     milliwatts(watts(name for name in names if not flops[name][2])),
                     rate_text(gated_rate),
                     rate_text(sum(data_rate[name] for name in names) / len(names))])
    rows.append(["Total", len(flops), len(gated), len(ungated), milliwatts(watts(flops)),
                 milliwatts(watts(ungated)), rate_text(sum(clock_rate[name] for name in gated) / len(gated)
                                                       if gated else None),
                 rate_text(sum(data_rate.values()) / len(flops))])
    lines += table(["Unit", "Flops", "Gated", "Every cycle", "Flops mW", "Every cycle mW",
                    "Gated load rate", "Data rate"], rows, right=range(1, 8))

    # Power by unit
    lines += heading("Power by unit", "-")
    lines += paragraph("A unit's cells are those whose names begin with its instance. The power of "
                       "each clock tree buffer is shared evenly among the flops and SRAMs below it.")
    rows = []
    for unit in units:
        names = by_unit[unit]
        own = [name for name in names if name not in buffers]
        rows.append([unit, milliwatts(watts(name for name in own if name in flops)),
                     milliwatts(watts(name for name in own if name in gates)),
                     milliwatts(watts(name for name in own if name in srams)),
                     milliwatts(watts(name for name in own
                                      if name not in flops and name not in gates and name not in srams)),
                     milliwatts(share[unit]), milliwatts(watts(own) + share[unit])])
    rows.append(["Total", milliwatts(watts(flops)), milliwatts(watts(gates)), milliwatts(watts(srams)),
                 milliwatts(watts(logic) + watts(hold) + watts(physical)), milliwatts(watts(buffers)),
                 milliwatts(total)])
    lines += table(["Unit", "Flops", "Gates", "SRAMs", "Logic", "Tree share", "Total mW"],
                   rows, right=range(1, 7))

    # Clock gates
    lines += heading("Clock gates", "-")
    lines += paragraph("The enable rate is the gate's output clock rate over its input clock rate. "
                       "The flops are those below the gate, through its tree buffers, and the tree "
                       "is the power of those buffers.")
    rows = [[gate, unit, clock, count, rate_text(enable), f"{gate_power * 1e6:.2f}", milliwatts(subtree)]
            for gate, unit, clock, count, enable, gate_power, subtree in gate_rows]
    lines += table(["Gate", "Unit", "Clock", "Flops", "Enable rate", "Gate uW", "Tree mW"],
                   rows, right=(3, 4, 5, 6))

    # Clock tree by level and cell
    lines += heading("Clock tree", "-")
    lines += paragraph("Level 1 is driven by the clock port, and each buffer or gate below it adds "
                       "a level. A gated subtree lies below a clock gate, and the gates themselves "
                       "are listed above.")
    groups = defaultdict(list)
    for name in buffers:
        port, level, under_gate = tree_cells[name]
        groups[(port, "gated" if under_gate else "always running", level,
                netlist.instances[name][0])].append(name)
    rows = [[port, part, level, cell, len(names), milliwatts(watts(names))]
            for (port, part, level, cell), names in sorted(groups.items())]
    lines += table(["Clock", "Tree", "Level", "Cell", "Buffers", "mW"], rows, right=(2, 4, 5))

    sizes = defaultdict(list)
    for name in buffers:
        sizes[(tree_cells[name][0], "gated" if tree_cells[name][2] else "always running",
               netlist.instances[name][0])].append(name)
    rows = [[port, part, cell, len(names), milliwatts(watts(names))]
            for (port, part, cell), names in sorted(sizes.items())]
    rows.append(["Total", "", "", len(buffers), milliwatts(watts(buffers))])
    lines += table(["Clock", "Tree", "Cell", "Buffers", "mW"], rows, right=(3, 4))

    # SRAMs
    lines += heading("SRAMs", "-")
    rows = [[name, srams[name][0], "gated" if srams[name][2] else "always running",
             rate_text(rate(name, 'A_CLK') / core_rate), milliwatts(power[name][1])]
            for name in sorted(srams)]
    lines += table(["SRAM", "Clock", "Tree", "Clock rate", "mW"], rows, right=(3, 4))

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")

    # Summary
    print(f"power_table: {len(netlist.instances)} instances, {total * 1e3:.2f} mW "
          f"(report {reported * 1e3:.2f} mW)")
    for label, names in classes:
        print(f"power_table: {label}: {len(names)} cells, {watts(names) * 1e3:.3f} mW")
    for clock in clocks:
        names = every_cycle[clock]
        if names:
            print(f"power_table: {len(names)} flops clocked every {clock} cycle draw "
                  f"{watts(names) / len(names) * 1e6:.2f} uW each")
    if gated:
        print(f"power_table: {len(gated)} gated flops draw {watts(gated) / len(gated) * 1e6:.2f} uW each")
    print(f"power_table: wrote {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"power_table: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
