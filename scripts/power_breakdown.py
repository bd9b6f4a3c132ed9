#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys
from pathlib import Path

CLOCK_PORTS = ("clk_core", "pclk")
STANDARD_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.005
TOP_GROUPS = 25
RARE_DATA = 0.10

HOLD = re.compile(r"hold\d+$")
PORT_BUFFER = re.compile(r"(input|output)\d+$")
REPAIR_BUFFER = re.compile(r"(rebuffer|split|load_slew|max_length|wire|fanout)\d+$")
SCAN_ENABLE_TREE = re.compile(r"scan_en\w*$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
BIT_INDEX = re.compile(r"\[\d+\]$")
ACTIVITY = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
TCL_ESCAPE = re.compile(r"\\(.)")
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^\s()]+)\s*\)")
BIT_SELECT = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)(?:\[(\d+)(?::(\d+))?\])?$")
DECLARATION = re.compile(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\S+)$")
INSTANCE = re.compile(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)

TOP_SYNCHRONIZERS = ("u_core_reset_sync", "u_apb_reset_sync", "u_apb_reset_seen_sync")
BANK_PARTS = {"u_queue": "bank queue", "u_counter": "counter bank", "g_sram": "counter SRAMs"}
OWN_UNIT = {"pme_slice": "ports and pipeline registers", "pme": "top-level ports and reset pipeline"}
PARTITION_UNIT = "partitions u_slice0 to u_slice3"
CLOCK_UNIT = "clock network"
UNASSIGNED = "drives nothing"
ENDPOINT_GROUPS = ("sram", "partition", "registers", "clock gates")
COMBINATIONAL_GROUPS = ("port buffers", "repair buffers", "scan enable tree", "other logic")

HELP = """\
Power of one sign-off run at the virus load, by group and by unit, with internal,
switching and leakage power apart, from the run's power/instances.tsv,
activity/activity.tcl, layout/final.v and report.json. Prints reStructuredText.

Groups: the clock network is traced from clk_core and pclk through buffers, inverters
and clock gates to the clock pins of registers, SRAMs and partitions. Registers are
every flip-flop and latch, hold buffers every instance named hold*, and the rest that
draws power is combinational logic.

Units: an instance whose name carries a unit (u_copy_engine.*, g_bank[0].u_queue.*)
belongs to it, and every buffer and inverter of the clock tree to the clock network.
A cell without a unit in its name (_12345_, hold*, rebuffer*, load_slew*, input*,
output*) goes to the unit of the registers, SRAMs, clock gates, partition pins and
output ports that its output reaches through combinational cells: the unit with most
of them by count, and on a tie the first in name order. An input port buffer thus
goes to the unit of its loads.

The run fails (exit 1, lines starting with FAIL) where a line of instances.tsv or
activity.tcl cannot be read, where the netlist and instances.tsv disagree, or where the
group sums differ from report.json's internal, switching and leakage power, or the
total with the fixed figures from its power_mw, by more than 0.005 mW.
"""


def milliwatts(watts):
    return watts * 1e3


def figure(value, digits=3):
    return f"{value:.{digits}f}"


# run files
def read_instances(path, failures):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != TSV_HEADER:
            failures.append(f"{path}:1: header {header}, expected {TSV_HEADER}")
            return rows
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(TSV_HEADER):
                failures.append(f"{path}:{number}: {len(fields)} fields of {len(TSV_HEADER)}: {line.strip()[:80]}")
                continue
            name, cell = fields[:2]
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                failures.append(f"{path}:{number}: unreadable power: {line.strip()[:80]}")
                continue
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                failures.append(f"{path}:{number}: total {total} is not the sum of its parts")
                continue
            if name in rows:
                failures.append(f"{path}:{number}: {name} listed twice")
                continue
            rows[name] = (cell, internal, switching, leakage)
    if not rows:
        failures.append(f"{path}: no instances")
    return rows


def read_activity(path, failures):
    activity = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.startswith("set "):
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            try:
                name = TCL_ESCAPE.sub(r"\1", match.group(1))
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except (AttributeError, ValueError):
                failures.append(f"{path}:{number}: unreadable activity: {line.strip()[:80]}")
    if not activity:
        failures.append(f"{path}: no activity")
    return activity


def macro_outputs(power_folder):
    outputs = {}
    cell = pin = None
    for path in sorted(Path(power_folder).glob("macro*.lib")):
        for line in open(path):
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell, pin = found.group(1), None
                outputs.setdefault(cell, set())
                continue
            found = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if found:
                pin = BIT_INDEX.sub("", found.group(1))
            elif cell and pin and re.match(r"\s*direction\s*:\s*output\s*;", line):
                outputs[cell].add(pin)
    return outputs


# flat netlist
class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.outputs_of = {}

    def output_nets(self, name):
        outputs = self.outputs_of.get(self.cells[name], STANDARD_OUTPUTS)
        return [bit for pin, bits in self.pins[name].items() if pin in outputs for bit in bits]


def expand(expression, ranges):
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit for part in expression[1:-1].split(",") for bit in expand(part, ranges)]
    match = BIT_SELECT.match(expression)
    if not match:
        raise ValueError(f"unparsed connection '{expression}'")
    name, first, last = match.groups()
    if first is None and name not in ranges:
        return [name]
    if first is None:
        first, last = ranges[name]
    elif last is None:
        return [f"{name}[{first}]"]
    first, last = int(first), int(last)
    step = -1 if first >= last else 1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


def read_netlist(path, outputs_of, failures):
    netlist = Netlist()
    netlist.outputs_of = outputs_of
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    modules = re.findall(r"^module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        failures.append(f"{path}: {len(modules)} modules, one flat module expected")
        return netlist
    netlist.name = modules[0]
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    ranges = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, msb, lsb, name = declaration.groups()
            if msb is not None:
                ranges[name] = (int(msb), int(lsb))
            if kind != "wire":
                for bit in expand(name, ranges):
                    netlist.ports[bit] = kind
            continue
        instance = INSTANCE.match(statement)
        if not instance or re.sub(r"[\s,]", "", PIN.sub("", instance.group(3))):
            failures.append(f"{path}: unparsed statement '{statement[:80]}'")
            continue
        cell, name, connections = instance.groups()
        name = name.lstrip("\\")
        if name in netlist.cells:
            failures.append(f"{path}: instance {name} twice")
            continue
        try:
            pins = {pin: expand(expression, ranges) for pin, expression in PIN.findall(connections)}
        except ValueError as error:
            failures.append(f"{path}: {name}: {error}")
            continue
        netlist.cells[name] = cell
        netlist.pins[name] = pins
        outputs = outputs_of.get(cell, STANDARD_OUTPUTS)
        for pin, bits in pins.items():
            for bit in bits:
                if pin not in outputs:
                    netlist.loads[bit].append((name, pin))
                elif bit in netlist.drivers:
                    failures.append(f"{path}: net {bit} has two drivers")
                else:
                    netlist.drivers[bit] = (name, pin)
    for port, kind in netlist.ports.items():
        if kind == "input":
            if port in netlist.drivers:
                failures.append(f"{path}: input port {port} is also driven by a cell")
            netlist.drivers[port] = (None, port)
    undriven = sorted(net for net in netlist.loads if net not in netlist.drivers)
    if undriven:
        failures.append(f"{path}: {len(undriven)} loaded nets without a driver, such as {undriven[0]}")
    return netlist


# cell kinds
def is_physical(cell):
    return cell.startswith(("TAPCELL", "FILLER", "DECAP"))


def is_sram(cell):
    return cell.startswith("fakeram")


def is_register(cell):
    return cell.startswith(("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL"))


def is_clock_gate(cell):
    return cell.startswith("ICG")


def is_buffer(cell):
    return cell.startswith(("BUF", "HB", "INV", "CKINV"))


# clock tree
def trace_clocks(netlist, partitions):
    tree, gates, sinks, stray = set(), set(), {}, []
    roots = [port for port in CLOCK_PORTS if netlist.ports.get(port) == "input"]
    stack = [(port, False) for port in roots]
    seen = set()
    while stack:
        net, gated = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cells[name]
            if is_clock_gate(cell) and pin == "CLK":
                gates.add(name)
                stack += [(bit, True) for bit in netlist.output_nets(name)]
            elif is_buffer(cell):
                tree.add(name)
                stack += [(bit, gated) for bit in netlist.output_nets(name)]
            elif (is_register(cell) and pin == "CLK") or (is_sram(cell) and pin == "clk") \
                    or (cell in partitions and pin in CLOCK_PORTS):
                sinks[name] = sinks.get(name, False) or gated
            else:
                stray.append((name, pin))
    return roots, tree, gates, sinks, stray


def group_of_instance(name, cell, tree, partitions):
    if is_physical(cell):
        return "physical"
    if is_sram(cell):
        return "sram"
    if cell in partitions:
        return "partition"
    if is_register(cell):
        return "registers"
    if is_clock_gate(cell):
        return "clock gates"
    if name in tree:
        return "clock tree"
    if HOLD.match(name):
        return "hold"
    if PORT_BUFFER.match(name):
        return "port buffers"
    if REPAIR_BUFFER.match(name):
        return "repair buffers"
    if SCAN_ENABLE_TREE.match(name):
        return "scan enable tree"
    return "other logic"


def unit_of_name(name, level):
    if "." not in name:
        return None
    head = name.split(".", 1)[0]
    if level == "pme_slice":
        bank = re.match(r"(g_bank\[\d+\])\.(\w+)", name)
        if bank:
            return f"{bank.group(1)} {BANK_PARTS.get(bank.group(2), bank.group(2))}"
    elif head in TOP_SYNCHRONIZERS:
        return "reset synchronizers"
    return head if head.startswith("u_") else None


def register_group(name):
    return BIT_INDEX.sub("", REGISTER_SUFFIX.sub("", name))


# the endpoints that each combinational cell reaches, as a bit set
def cones(netlist, combinational, endpoint_bit, port_bit, failures):
    found = {}
    for start in sorted(combinational):
        stack = [(start, False)]
        open_cells = set()
        while stack:
            name, children_done = stack.pop()
            if name in found:
                continue
            loads = [load for net in netlist.output_nets(name) for load, _ in netlist.loads.get(net, [])]
            outputs = netlist.output_nets(name)
            if children_done:
                cone = 0
                for net in outputs:
                    cone |= port_bit.get(net, 0)
                for load in loads:
                    cone |= endpoint_bit.get(load, 0) | found.get(load, 0)
                found[name] = cone
                open_cells.discard(name)
                continue
            if name in open_cells:
                failures.append(f"combinational loop through {name}")
                return found
            open_cells.add(name)
            stack.append((name, True))
            stack += [(load, False) for load in loads if load in combinational and load not in found]
    return found


# reStructuredText
def table(caption, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        return ("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths))).rstrip()

    return [f".. table:: {caption}", "", rule, line(header), rule, *(line(row) for row in rows), rule, ""]


def heading(text, mark):
    return [text, mark * len(text), ""]


class Breakdown:
    def __init__(self, args, failures):
        self.args = args
        self.level = args.level
        self.failures = failures
        run = args.run
        report = json.loads((run / "report.json").read_text())
        self.top = report.get("top")
        self.figures = report["figures"]
        self.expected = {key: float(self.figures[key]) for key in
                         ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw")}
        if self.top != args.level:
            failures.append(f"{run / 'report.json'}: top is {self.top}, --level is {args.level}")
        self.fixed = {}
        for item in args.macro_mw:
            cell, _, value = item.partition("=")
            try:
                self.fixed[cell] = float(value)
            except ValueError:
                failures.append(f"--macro-mw {item}: expected CELL=MW")

        self.instances = read_instances(run / "power/instances.tsv", failures)
        self.activity = read_activity(run / "activity/activity.tcl", failures)
        outputs_of = macro_outputs(run / "power")
        self.partitions = {cell for cell in outputs_of if not is_sram(cell)}
        self.netlist = read_netlist(run / "layout/final.v", outputs_of, failures)
        self.compare_cells()
        self.roots, self.tree, self.gates, self.sinks, self.stray = trace_clocks(self.netlist, self.partitions)
        if "clk_core" not in self.roots:
            failures.append("no clk_core input port in the netlist")
        self.group_of = {name: group_of_instance(name, cell, self.tree, self.partitions)
                         for name, (cell, *_) in self.instances.items()}
        self.members = collections.defaultdict(list)
        for name, group in self.group_of.items():
            self.members[group].append(name)
        self.macro_parts = self.macro_figures()
        self.partition = self.partition_figure()

    def compare_cells(self):
        for name, cell in self.netlist.cells.items():
            if name not in self.instances:
                self.failures.append(f"{name} ({cell}) is in the netlist but not in instances.tsv")
            elif self.instances[name][0] != cell:
                self.failures.append(f"{name} is {cell} in the netlist, {self.instances[name][0]} in instances.tsv")
        for name, (cell, *_) in self.instances.items():
            if name not in self.netlist.cells and not is_physical(cell):
                self.failures.append(f"{name} ({cell}) is in instances.tsv but not in the netlist")

    def sums(self, names):
        total = [0.0, 0.0, 0.0]
        for name in names:
            for index, value in enumerate(self.instances[name][1:]):
                total[index] += value
        return [milliwatts(value) for value in total]

    def row(self, label, names):
        values = self.sums(names)
        return [label, str(len(names)), *(figure(value) for value in values), figure(sum(values))]

    # fixed figures
    def macro_figures(self):
        counts = collections.Counter(self.instances[name][0] for name in self.members["sram"])
        parts = []
        for cell, count in sorted(counts.items()):
            if cell not in self.fixed:
                self.failures.append(f"no --macro-mw for {cell}")
                continue
            parts.append((f"{count} x {figure(self.fixed[cell])} mW {cell}", count, count * self.fixed[cell]))
        for cell in self.fixed:
            if cell not in counts:
                self.failures.append(f"--macro-mw names {cell}, which the run does not contain")
        return parts

    def partition_figure(self):
        names = self.members["partition"]
        if not names:
            return None
        if not self.args.partition_report:
            self.failures.append(f"{len(names)} partition instances and no --partition-report")
            return None
        try:
            report = json.loads(self.args.partition_report.read_text())
            each = float(report["figures"]["power_mw"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            self.failures.append(f"{self.args.partition_report}: no power_mw ({error})")
            return None
        cells = {self.instances[name][0] for name in names}
        if report.get("top") not in cells:
            self.failures.append(f"{self.args.partition_report} is a run of {report.get('top')}, "
                                 f"not of {', '.join(sorted(cells))}")
        own = self.sums(names)
        if any(abs(value) > 1e-9 for value in own):
            self.failures.append(f"the partition instances draw {figure(sum(own), 6)} mW in instances.tsv, "
                                 f"zero expected beside their own run's figure")
        return f"{len(names)} x {figure(each)} mW, from the partition's own run", len(names), len(names) * each

    # by group
    def groups(self):
        members = self.members
        combinational = [name for group in COMBINATIONAL_GROUPS for name in members[group]]
        lines = [
            ("SRAMs, Liberty power", members["sram"]),
            ("clock tree buffers and inverters", members["clock tree"]),
            ("clock gates", members["clock gates"]),
            ("registers (flip-flops and latches)", members["registers"]),
            ("hold buffers", members["hold"]),
            ("combinational logic", combinational),
        ]
        rows = [self.row(label, names) for label, names in lines]
        rows += [self.row(f"   of which {group}", members[group]) for group in COMBINATIONAL_GROUPS
                 if members[group]]
        rows.append(self.row("physical cells (taps, fillers, decaps)", members["physical"]))
        liberty = [0.0, 0.0, 0.0]
        for _, names in lines:
            for index, value in enumerate(self.sums(names)):
                liberty[index] += value
        physical = self.sums(members["physical"])
        if any(abs(value) > 1e-9 for value in physical):
            self.failures.append(f"physical cells draw {figure(sum(physical), 6)} mW, zero expected")
        keys = ("internal_power_mw", "switching_power_mw", "leakage_power_mw")
        counted = sum(len(names) for _, names in lines)
        rows.append(["Liberty total", str(counted), *(figure(value) for value in liberty), figure(sum(liberty))])
        rows.append(["report.json", "", *(figure(self.expected[key]) for key in keys),
                     figure(sum(self.expected[key] for key in keys))])
        total = sum(liberty)
        for label, count, value in self.macro_parts:
            rows.append([f"SRAMs, fixed figure ({label})", str(count), "", "", "", figure(value)])
            total += value
        if self.partition:
            label, count, value = self.partition
            rows.append([f"partitions ({label})", str(count), "", "", "", figure(value)])
            total += value
        rows.append(["total", "", "", "", "", figure(total)])
        rows.append(["report.json power_mw", "", "", "", "", figure(self.expected["power_mw"])])

        for index, key in enumerate(keys):
            if abs(liberty[index] - self.expected[key]) > TOLERANCE_MW:
                self.failures.append(f"group sum of {key} {figure(liberty[index], 4)} differs from report.json's "
                                     f"{figure(self.expected[key], 4)} by more than {TOLERANCE_MW} mW")
        if abs(total - self.expected["power_mw"]) > TOLERANCE_MW:
            self.failures.append(f"total with fixed figures {figure(total, 4)} differs from report.json's power_mw "
                                 f"{figure(self.expected['power_mw'], 4)} by more than {TOLERANCE_MW} mW")
        self.liberty_mw = sum(liberty)
        self.fixed_mw = total - sum(liberty)

        text = heading("By group", "-")
        text += table("Power by group (mW)", ["group", "cells", "internal", "switching", "leakage", "total"], rows)
        gated = sum(1 for value in self.sinks.values() if value)
        text += [f"The clock tree was traced from {' and '.join(f'``{root}``' for root in self.roots)} through "
                 f"{len(self.tree)} buffers and inverters and {len(self.gates)} clock gates to {len(self.sinks)} "
                 f"clock pins, {gated} of them behind a clock gate.", ""]
        split = [self.figures.get(f"{kind}_power_mw") for kind in ("clock", "sequential", "combinational")]
        if None not in split:
            text[-2] += (f" The power check's own split is {figure(split[0])} mW clock, {figure(split[1])} mW "
                         f"sequential and {figure(split[2])} mW combinational power, hold buffers included.")
        if self.stray:
            shown = ", ".join(f"``{load}/{pin}``" for load, pin in self.stray[:5])
            text += [f"{len(self.stray)} loads of the clock tree are not clock pins: {shown}.", ""]
        on_tree = [name for name in self.tree if HOLD.match(name)]
        if on_tree:
            text += [f"{len(on_tree)} cells named hold* lie on the clock tree and are counted with it.", ""]
        unclocked = sorted(name for name in members["registers"] if name not in self.sinks)
        if unclocked:
            text += [f"{len(unclocked)} of {len(members['registers'])} registers are not reached from a clock "
                     f"port, such as ``{unclocked[0]}``.", ""]
        return text

    # by unit
    def assign_units(self):
        own = OWN_UNIT[self.level]
        unit_of = {}
        for name, group in self.group_of.items():
            if group == "physical":
                continue
            if group == "clock tree":
                unit_of[name] = CLOCK_UNIT
            elif group == "partition":
                unit_of[name] = PARTITION_UNIT
            else:
                unit = unit_of_name(name, self.level)
                if unit is None and group in ENDPOINT_GROUPS:
                    unit = own
                if unit is not None:
                    unit_of[name] = unit

        netlist = self.netlist
        endpoints = [name for name in sorted(netlist.cells) if self.group_of.get(name) in ENDPOINT_GROUPS]
        ports = sorted(port for port, kind in netlist.ports.items() if kind == "output")
        endpoint_bit = {name: 1 << index for index, name in enumerate(endpoints)}
        port_bit = {port: 1 << (len(endpoints) + index) for index, port in enumerate(ports)}
        unit_mask = collections.defaultdict(int)
        for name in endpoints:
            unit_mask[unit_of[name]] |= endpoint_bit[name]
        for port in ports:
            unit_mask[own] |= port_bit[port]
        units = sorted(unit_mask)

        combinational = {name for name in netlist.cells
                         if self.group_of.get(name) in ("hold",) + COMBINATIONAL_GROUPS}
        reached = cones(netlist, combinational, endpoint_bit, port_bit, self.failures)
        self.traced, self.split = set(), set()
        for name in sorted(combinational - set(unit_of)):
            counts = [((reached.get(name, 0) & unit_mask[unit]).bit_count(), unit) for unit in units]
            best = max(count for count, _ in counts)
            unit_of[name] = next(unit for count, unit in counts if count == best) if best else UNASSIGNED
            self.traced.add(name)
            if sum(1 for count, _ in counts if count) > 1:
                self.split.add(name)
        for name, group in self.group_of.items():
            if name not in unit_of and group != "physical":
                self.failures.append(f"{name} has no unit")
        self.unit_of = unit_of

    def units(self):
        self.assign_units()
        own = OWN_UNIT[self.level]
        members = collections.defaultdict(list)
        for name, unit in self.unit_of.items():
            members[unit].append(name)
        fixed = collections.Counter()
        for name in self.members["sram"]:
            fixed[self.unit_of[name]] += self.fixed.get(self.instances[name][0], 0.0)
        if self.partition:
            fixed[PARTITION_UNIT] += self.partition[2]

        def order(unit):
            return (unit in (own, CLOCK_UNIT, UNASSIGNED), unit == CLOCK_UNIT, unit == UNASSIGNED, unit)

        rows = []
        total = [0.0, 0.0, 0.0]
        cells = 0
        for unit in sorted(set(members) | set(fixed), key=order):
            names = members[unit]
            values = self.sums(names)
            traced = sum(1 for name in names if name in self.traced)
            rows.append([unit, str(len(names)), str(traced), *(figure(value) for value in values),
                         figure(sum(values)), figure(fixed[unit]) if fixed[unit] else "",
                         figure(sum(values) + fixed[unit])])
            total = [left + right for left, right in zip(total, values)]
            cells += len(names)
        rows.append(["total", str(cells), str(len(self.traced)), *(figure(value) for value in total),
                     figure(sum(total)), figure(sum(fixed.values())), figure(sum(total) + sum(fixed.values()))])
        if abs(sum(total) - self.liberty_mw) > TOLERANCE_MW:
            self.failures.append(f"unit sum {figure(sum(total), 4)} differs from group sum "
                                 f"{figure(self.liberty_mw, 4)}")

        caption = ("Power by unit (mW). A cell without a unit in its name goes to the unit with most of the "
                   "registers, SRAMs, clock gates, partition pins and output ports that its output reaches through "
                   "combinational cells, ties to the first in name order.")
        text = heading("By unit", "-")
        text += table(caption, ["unit", "cells", "by tracing", "internal", "switching", "leakage", "Liberty",
                                "fixed", "total"], rows)
        traced_mw = sum(self.sums(self.traced))
        split_mw = sum(self.sums(self.split))
        idle = members.get(UNASSIGNED, [])
        text += [f"Tracing assigned {len(self.traced)} of {cells} cells with {figure(traced_mw)} of "
                 f"{figure(sum(total))} mW. {len(self.split)} of them ({figure(split_mw)} mW) reach more than one "
                 f"unit and went to the one with most endpoints, and {len(idle)} reach no endpoint. The clock "
                 f"network holds the clock tree's buffers and inverters, and each clock gate stays with the unit "
                 f"in its name.", ""]
        return text

    # SRAM clock energy
    def srams(self):
        period_ns = float(self.figures.get("period_clk_core_ns") or 0.0)
        if self.members["sram"] and not period_ns:
            self.failures.append("report.json has no period_clk_core_ns")
        rows = []
        for name in sorted(self.members["sram"]):
            clock, enable, write = (self.activity.get(f"{name}.{pin}") for pin in ("clk", "ce_in", "we_in"))
            if clock is None or enable is None or write is None:
                self.failures.append(f"no activity for the clk, ce_in or we_in pin of {name}")
                continue
            internal = milliwatts(self.instances[name][1])
            cycles_per_s = clock[0] / 2
            energy = internal * 1e-3 / cycles_per_s * 1e12 if cycles_per_s else 0.0
            clocked = 100 * cycles_per_s * period_ns * 1e-9
            rows.append([name, figure(clock[0] / 1e6, 1), figure(clocked, 1), "yes" if self.sinks.get(name) else "no",
                         figure(100 * enable[1], 1), figure(100 * write[1], 1), figure(100 * (1 - enable[1]), 1),
                         figure(internal), figure(energy, 2), figure(internal * (1 - enable[1]))])
        if not rows:
            return []
        text = heading("SRAM clock energy", "-")
        text += table("SRAM clock pins. Clocked cycles are counted against the clk_core period; the last column "
                      "is the internal power pro rata to the cycles with ce_in low (mW).",
                      ["SRAM", "clk toggles (1e6/s)", "clocked (%)", "gated", "ce_in high (%)", "we_in high (%)",
                       "ce_in low (%)", "internal (mW)", "pJ per cycle", "on ce_in low"], rows)
        return text

    # registers clocked without new data
    def registers(self):
        groups = collections.defaultdict(lambda: {"bits": 0, "internal": 0.0, "clock": 0.0, "data": 0.0,
                                                  "gated": 0})
        missing = []
        for name in self.members["registers"]:
            entry = groups[(self.unit_of[name], register_group(name))]
            entry["bits"] += 1
            entry["internal"] += milliwatts(self.instances[name][1])
            clock = self.activity.get(f"{name}.CLK")
            data = self.activity.get(f"{name}.QN") or self.activity.get(f"{name}.Q")
            if clock is None or data is None:
                missing.append(name)
                continue
            entry["clock"] += clock[0]
            entry["data"] += data[0]
            entry["gated"] += bool(self.sinks.get(name, True))
        if missing:
            self.failures.append(f"{len(missing)} registers lack clock or output activity, "
                                 f"such as {sorted(missing)[0]}")
        ranked = sorted(groups.items(), key=lambda item: (-item[1]["internal"], item[0]))
        flagged = []
        rows = []
        for index, ((unit, register), entry) in enumerate(ranked):
            ratio = entry["data"] / entry["clock"] if entry["clock"] else 0.0
            mark = entry["gated"] == 0 and 2 * ratio < RARE_DATA
            if mark:
                flagged.append(entry)
            if index < TOP_GROUPS:
                gated = "no" if entry["gated"] == 0 else "yes" if entry["gated"] == entry["bits"] else "partly"
                rows.append([unit, f"``{register}``", str(entry["bits"]), figure(entry["internal"]),
                             figure(entry["clock"] / entry["bits"] / 1e6, 1), figure(ratio), figure(200 * ratio, 1),
                             gated, "no new data" if mark else ""])
        text = heading("Registers clocked without new data", "-")
        text += table(f"The {TOP_GROUPS} register groups with the most internal power (mW). New data is the Q toggle "
                      f"rate over half the clock toggle rate. A group is marked where no bit's clock passes a clock "
                      f"gate and the data changes on under {RARE_DATA:.0%} of its cycles.",
                      ["unit", "register", "bits", "internal", "clk toggles per bit (1e6/s)", "Q / clk toggles",
                       "new data (%)", "gated", "mark"], rows)
        text += [f"{len(flagged)} of {len(groups)} register groups are marked, with "
                 f"{sum(entry['bits'] for entry in flagged)} bits and "
                 f"{figure(sum(entry['internal'] for entry in flagged))} mW of internal power.", ""]
        return text

    def write(self):
        text = heading(f"Power breakdown of {self.netlist.name or self.level}", "=")
        text += [f"Sign-off run ``{self.args.run.name}``, virus window, TT.", ""]
        text += self.groups()
        text += self.units()
        text += self.srams()
        text += self.registers()
        return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--run", type=Path, required=True, help="sign-off run folder")
    parser.add_argument("--level", choices=["pme_slice", "pme"], required=True)
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="fixed power of each instance of a macro, as in the limits' [power] macro_mw")
    parser.add_argument("--partition-report", type=Path, help="report.json of the partition's own run (top only)")
    parser.add_argument("--out", type=Path, help="file for the reStructuredText")
    args = parser.parse_args()

    needed = [args.run / name for name in
              ("report.json", "power/instances.tsv", "activity/activity.tcl", "layout/final.v")]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        print("\n".join(f"FAIL: {path} is missing" for path in missing))
        return 1

    failures = []
    try:
        breakdown = Breakdown(args, failures)
    except (ValueError, KeyError, TypeError) as error:
        print(f"FAIL: {args.run / 'report.json'}: no power figures ({error!r})")
        return 1
    text = breakdown.write()
    print(text)
    if failures:
        for failure in failures[:50]:
            print(f"FAIL: {failure}")
        if len(failures) > 50:
            print(f"FAIL: and {len(failures) - 50} more")
        return 1
    if args.out:
        args.out.write_text(text)
    print(f"PASS: group sums within {TOLERANCE_MW} mW of report.json, "
          f"total {figure(breakdown.liberty_mw + breakdown.fixed_mw)} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
