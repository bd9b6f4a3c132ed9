#!/usr/bin/env python3
import argparse
import collections
import re
from pathlib import Path

from scan_shift import parse_netlist

MACROS = {"pme_slice", "fakeram7_64x256", "fakeram_256x64", "fakeram_256x128"}
HOLD = re.compile(r"hold\d+$")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN"}
KINDS = [
    ("hold repair", re.compile(r"hold\d+$")),
    ("clock tree", re.compile(r"(clkbuf_|clkload).*|.*_clock_buffer$|.*_clock_delay\d*$")),
    ("port buffers", re.compile(r"(input|output)\d+$")),
    ("scan_en tree", re.compile(r"scan_en\w*$")),
    ("setup repair", re.compile(r"(rebuffer|split)\d+$")),
    ("slew, load and length repair", re.compile(r"(max_length|load_slew|wire|fanout)\d+$")),
]


def kind_of(name, master):
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith("FILLER"):
        return "fill"
    if master in MACROS:
        return "macros"
    for kind, pattern in KINDS:
        if pattern.match(name):
            return kind
    return "synthesis"


def components(path):
    text = path.read_text()
    section = re.search(r"COMPONENTS (\d+) ;(.*?)END COMPONENTS", text, re.S)
    if not section:
        raise SystemExit(f"{path}: no COMPONENTS section")
    found = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if len(words) >= 3 and words[0] == "-":
            found.append((words[1].replace("\\", ""), words[2]))
    if len(found) != int(section.group(1)):
        raise SystemExit(f"{path}: {len(found)} components read of {section.group(1)}")
    return found


def hold_ends(path):
    modules = parse_netlist(path)
    if len(modules) != 1:
        raise SystemExit(f"{path}: {len(modules)} modules, one expected")
    module = next(iter(modules.values()))
    drivers, loads, cells = {}, collections.defaultdict(list), {}
    for master, name, pins in module.instances:
        name = name.lstrip("\\")
        cells[name] = (master, pins)
        for pin, bits in pins.items():
            for bit in bits:
                if pin in OUTPUT_PINS:
                    drivers[bit] = name
                else:
                    loads[bit].append((name, pin))
    outputs = {bit for left, right in module.assigns for bit in [right]
               if left.split("[")[0] in module.ports and module.ports[left.split("[")[0]] == "output"}
    outputs |= {bit for bit in drivers if bit.split("[")[0] in module.ports}
    ends = collections.Counter()
    for name, (master, pins) in cells.items():
        if not HOLD.match(name) or HOLD.match(drivers.get(pins["A"][0], "")):
            continue
        net = pins["Y"][0]
        for _ in range(64):
            following = [load for load, pin in loads[net] if HOLD.match(load)]
            if not following:
                break
            net = cells[following[0]][1]["Y"][0]
        else:
            raise SystemExit(f"{path}: hold chain from {name} longer than 64 buffers")
        if net in outputs:
            ends["output port"] += 1
            continue
        if not loads[net]:
            raise SystemExit(f"{path}: hold chain from {name} ends on {net}, which has no load")
        load, pin = loads[net][0]
        load_master = cells[load][0]
        if load_master in MACROS:
            ends[f"{load_master} pin"] += 1
        elif load_master.startswith(("SDF", "DFF", "ASYNC")):
            ends["register scan input" if pin == "SI" else "register data input"] += 1
        else:
            ends["logic or buffer"] += 1
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", type=Path, nargs="+", help="DEF files of one level, stage by stage")
    parser.add_argument("--netlist", type=Path, help="routed netlist, for where hold repair chains end")
    args = parser.parse_args()
    order = ["synthesis", "scan_en tree", "clock tree", "port buffers", "slew, load and length repair",
             "setup repair", "hold repair", "macros", "taps"]
    rows = []
    for path in args.defs:
        counts = collections.Counter(kind_of(name, master) for name, master in components(path))
        placed = sum(v for k, v in counts.items() if k not in ("taps", "fill", "macros"))
        rows.append((path.name, counts, placed))
    print("kind," + ",".join(name for name, _, _ in rows))
    for kind in order:
        print(kind + "," + ",".join(str(counts[kind]) for _, counts, _ in rows))
    print("placed cells," + ",".join(str(placed) for _, _, placed in rows))
    if args.netlist:
        for end, count in hold_ends(args.netlist).most_common():
            print(f"hold chains ending at {end},{count}")


if __name__ == "__main__":
    main()
