#!/usr/bin/env python3
"""Copy the routing of some nets from one DEF into another.

The target DEF keeps every other line. Each named net must stand once in the NETS section of both
files with the same connections, and the routed file must give it wires unless it has a single pin.
"""
import argparse
import re
import sys

NET_START = re.compile(r"^    - (\S+) ")


def net_entries(lines):
    """Line ranges of each net in the NETS section, as name: (first, last + 1)."""
    entries = {}
    inside = False
    name = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = NET_START.match(line)
        if match:
            name = match.group(1)
            if name in entries:
                raise SystemExit(f"FAIL: net {name} stands twice in the NETS section")
            entries[name] = [number, None]
        if name is not None and line.rstrip().endswith(";"):
            entries[name][1] = number + 1
            name = None
    if not inside:
        raise SystemExit("FAIL: no NETS section")
    return entries


def connections(lines):
    text = " ".join(line.strip() for line in lines)
    head = text.split(" + ", 1)[0]
    return sorted(re.findall(r"\( (\S+ \S+) \)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--target", required=True, help="the DEF whose nets are replaced")
    parser.add_argument("--routed", required=True, help="the DEF that routed the nets")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [name for name in open(args.nets).read().split() if name]
    target = open(args.target).read().split("\n")
    routed = open(args.routed).read().split("\n")
    target_nets = net_entries(target)
    routed_nets = net_entries(routed)

    replaced = {}
    for name in names:
        for label, entries in (("target", target_nets), ("routed", routed_nets)):
            if name not in entries or entries[name][1] is None:
                raise SystemExit(f"FAIL: net {name} is not in the {label} DEF")
        first, last = target_nets[name]
        new_first, new_last = routed_nets[name]
        old = target[first:last]
        new = routed[new_first:new_last]
        if connections(old) != connections(new):
            raise SystemExit(f"FAIL: net {name} has other connections in the routed DEF")
        pins = len(connections(new)) + sum(1 for line in new if "( PIN " in line)
        if not any("+ ROUTED" in line for line in new) and pins > 1:
            raise SystemExit(f"FAIL: net {name} has no wires in the routed DEF")
        replaced[first] = (last, new)

    out = []
    number = 0
    while number < len(target):
        if number in replaced:
            last, new = replaced[number]
            out.extend(new)
            number = last
        else:
            out.append(target[number])
            number += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"splice: {len(replaced)} nets copied from {args.routed} into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
