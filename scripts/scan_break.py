#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import parse_netlist, trace_chains


def statement_span(text, name):
    match = re.search(r"\s" + re.escape(name) + r"\s*\(", text)
    if not match:
        raise SystemExit(f"instance {name} not found")
    return match.start(), text.index(";", match.end()) + 1


def pin_text(statement, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", statement)
    if not match:
        raise SystemExit(f"pin {pin} not found in '{statement[:80]}'")
    return match


def reconnect(text, name, pin, net):
    start, end = statement_span(text, name)
    statement = text[start:end]
    match = pin_text(statement, pin)
    statement = statement[:match.start(1)] + net + statement[match.end(1):]
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kind", required=True, choices=["skip", "cut", "scan-enable"])
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    module = parse_netlist(args.netlist)[args.module]
    chains, _ = trace_chains(module, args.chains, [])
    flops = chains[args.chain].flops
    middle = len(flops) // 2
    victim = flops[middle]
    follower = flops[middle + 1]

    # skip: the follower takes the victim's scan input, so the chain is one flop shorter
    if args.kind == "skip":
        start, end = statement_span(text, victim)
        source = pin_text(text[start:end], "SI").group(1)
        text = reconnect(text, follower, "SI", source)
    elif args.kind == "cut":
        text = reconnect(text, follower, "SI", "")
    else:
        text = reconnect(text, victim, "SE", "1'b0")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"{args.kind}: chain {args.chain} at {victim} (stage {middle + 1} of {len(flops)})")


if __name__ == "__main__":
    main()
