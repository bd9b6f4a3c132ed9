#!/usr/bin/env python3
"""Count a routed level's hold buffers by the endpoint that each chain of them delays.

Hold repair names its buffers holdN. A chain runs from the net that feeds its first buffer to the
pins that its last buffer drives; the chain belongs to the group of the pin it ends on (an SRAM or
partition pin by master and pin name, a register pin by unit, or an output port) and to the group
of its driver. Pin directions come from the LEF files given.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

HOLD = re.compile(r"hold\d+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^(){}\s]*)\s*\)")
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")
LOGIC_DEPTH = 40


def lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 2 and words[0] == "PIN" and master:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
    return directions


def connections(pins):
    """Each (pin, net) of an instance, with a concatenation spread over the bus's bits, MSB first."""
    found = []
    for pin, value in CONNECTION.findall(pins):
        value = value.strip()
        if value.startswith("{"):
            nets = [net.strip() for net in value.strip("{}").split(",")]
            found += [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets) if net]
        elif value:
            found.append((pin, value))
    return found


def bus_base(name):
    return re.sub(r"\[\d+\]$", "", name.strip().lstrip("\\"))


def unit_of(instance):
    name = instance.lstrip("\\")
    return name.split(".")[0] if "." in name else "top level"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    text = Path(args.netlist).read_text()
    body = text.split(";", 1)[1] if text.lstrip().startswith("module") else text
    ports = {}
    for kind, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name.strip()}[{bit}]"] = kind
            else:
                ports[name.strip()] = kind

    drivers = {}
    loads = defaultdict(list)
    masters = {}
    problems = []
    statements = body.split(";")
    for statement in statements:
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "inout", "wire", "endmodule", "assign", "//")):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            problems.append(statement[:100])
            continue
        master, instance, pins = match.groups()
        instance = instance.strip()
        masters[instance] = master
        if master not in directions:
            problems.append(f"{instance}: no LEF for {master}")
            continue
        for pin, net in connections(pins):
            direction = directions[master].get(pin, directions[master].get(bus_base(pin)))
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            elif direction in ("INPUT", "INOUT"):
                loads[net].append((instance, pin))
            else:
                problems.append(f"{instance}: pin {pin} of {master} has no direction")
    for name, kind in ports.items():
        if kind == "input":
            drivers[name] = ("port", name)
        else:
            loads[name].append(("port", name))
    if problems:
        for problem in problems[:20]:
            print(f"FAIL: unparsed or unknown: {problem}")
        return 1

    holds = {name for name in masters if HOLD.match(name.lstrip("\\"))}
    if not holds:
        print(f"FAIL: no hold buffer in {args.netlist}")
        return 1

    def group(instance, pin):
        if instance == "port":
            return f"port {bus_base(pin)}"
        master = masters[instance]
        if master.startswith(("fakeram", "pme_slice")):
            return f"{master} {bus_base(pin)}"
        if master.startswith(SEQUENTIAL):
            kind = {"SI": "scan input", "D": "data input", "SE": "scan enable", "QN": "output", "Q": "output"}.get(pin, "pin")
            return f"register {kind} in {unit_of(instance)}"
        return f"logic in {unit_of(instance)}"

    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for net, (instance, _) in drivers.items():
        outputs[instance].append(net)
    for net, pins in loads.items():
        for instance, _ in pins:
            inputs[instance].append(net)

    def combinational(instance):
        return instance != "port" and not group(instance, "D").startswith(("register", "fakeram", "pme_slice"))

    # a chain that ends on a gate delays the registers, SRAM or partition pins and ports behind it
    def reached(instance, pin, forward):
        if not combinational(instance):
            return {group(instance, pin)}
        found = set()
        visited = {instance}
        frontier = [instance]
        for _ in range(LOGIC_DEPTH):
            following = []
            for cell in frontier:
                nets = outputs[cell] if forward else inputs[cell]
                for net in nets:
                    ends = loads.get(net, []) if forward else [drivers[net]] if net in drivers else []
                    for other, other_pin in ends:
                        if other in visited:
                            continue
                        visited.add(other)
                        if combinational(other):
                            following.append(other)
                        else:
                            found.add(group(other, other_pin))
            frontier = following
        return found or {"logic only"}

    output_of = {}
    for net, (instance, _) in drivers.items():
        if instance in holds:
            output_of[instance] = net
    input_of = {}
    for net, pins in loads.items():
        for instance, _ in pins:
            if instance in holds:
                input_of[instance] = net

    chains = Counter()
    by_end = Counter()
    starts = [hold for hold in holds if drivers.get(input_of.get(hold), ("", ""))[0] not in holds]
    seen = set()
    for first in starts:
        source = drivers.get(input_of.get(first))
        if source is None:
            print(f"FAIL: {first} has no driver")
            return 1
        frontier = [first]
        ends = []
        count = 0
        while frontier:
            hold = frontier.pop()
            if hold in seen:
                continue
            seen.add(hold)
            count += 1
            net = output_of.get(hold)
            if net is None or not loads.get(net):
                print(f"FAIL: {hold} drives nothing")
                return 1
            for instance, pin in loads[net]:
                if instance in holds:
                    frontier.append(instance)
                else:
                    ends += reached(instance, pin, True)
        for start in sorted(reached(*source, False)):
            for end in sorted(set(ends)):
                chains[(start, end)] += 1
        ends = sorted(set(ends))
        for end in ends:
            by_end[end] += count / len(ends)
    if seen != holds:
        print(f"FAIL: {len(holds - seen)} hold buffers lie on no chain from a driver")
        return 1

    print(f"hold buffers of {args.level}: {len(holds)} in {len(starts)} chains")
    print("endpoint group | buffers, shared among the groups a chain reaches")
    for end, count in by_end.most_common():
        if count >= 0.5:
            print(f"{end} | {count:.0f}")
    print("driver group -> endpoint group | chains")
    for (start, end), count in chains.most_common(25):
        print(f"{start} -> {end} | {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
