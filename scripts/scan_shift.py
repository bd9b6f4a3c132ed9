#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

KIT_MODELS = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "empty.v",
]
# release 1.6 names its counter SRAM in the environment
SRAM_MODELS = [f"tb/sram/{os.environ.get('COUNTER_SRAM', 'fakeram_256x64')}.sv", "tb/sram/fakeram7_64x256.sv"]
PARTITION = "pme_slice"
SHIFT_PERIOD_NS = 10

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def parse_netlist(path):
    tokens = TOKEN.findall(strip_comments(Path(path).read_text()))
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise NetlistError(f"{path}: expected '{value}' at '{' '.join(tokens[position:position + 8])}'")
        position += 1

    def range_here():
        nonlocal position
        if tokens[position] != "[":
            return None
        msb = int(tokens[position + 1])
        expect_at = tokens[position + 2]
        if expect_at != ":":
            raise NetlistError(f"{path}: bad range at '{' '.join(tokens[position:position + 6])}'")
        lsb = int(tokens[position + 3])
        position += 4
        expect("]")
        return (msb, lsb)

    def expression(module):
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while True:
                bits += expression(module)
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if re.fullmatch(r"\d+'[bB][01xXzZ_]+", token):
            position += 1
            digits = token.split("'")[1][1:].replace("_", "")
            width = int(token.split("'")[0])
            digits = digits.rjust(width, "0")[-width:]
            return [f"<const{digit.lower()}>" for digit in digits]
        if not (token.startswith("\\") or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token)):
            raise NetlistError(f"{path}: unparsed expression at '{' '.join(tokens[position:position + 8])}'")
        position += 1
        if tokens[position] == "[":
            first = int(tokens[position + 1])
            if tokens[position + 2] == "]":
                position += 3
                return [f"{token}[{first}]"]
            if tokens[position + 2] == ":":
                last = int(tokens[position + 3])
                position += 4
                expect("]")
                step = -1 if first >= last else 1
                return [f"{token}[{index}]" for index in range(first, last + step, step)]
            raise NetlistError(f"{path}: bad select at '{' '.join(tokens[position - 1:position + 6])}'")
        if token in module.ranges:
            msb, lsb = module.ranges[token]
            step = -1 if msb >= lsb else 1
            return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
        return [token]

    while position < len(tokens):
        if tokens[position] != "module":
            raise NetlistError(f"{path}: unparsed text outside a module at '{' '.join(tokens[position:position + 8])}'")
        module = Module(tokens[position + 1])
        position += 2
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                bus = range_here()
                while True:
                    name = tokens[position]
                    position += 1
                    if bus:
                        module.ranges[name] = bus
                    if keyword != "wire":
                        module.ports[name] = keyword
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif keyword == "assign":
                position += 1
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assign of unequal widths to {left[0]}")
                module.assigns += list(zip(left, right))
            else:
                cell = keyword
                name = tokens[position + 1]
                position += 2
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    pins[pin] = [] if tokens[position] == ")" else expression(module)
                    expect(")")
                    if tokens[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                module.instances.append((cell, name, pins))
        position += 1
        modules[module.name] = module
    return modules


def port_bits(module, name):
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def pin_bit(pins, pin, index, width):
    bits = pins.get(pin, [])
    if len(bits) != width:
        return None
    return bits[width - 1 - index]


def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_buffer(cell):
    return re.match(r"(BUF|HB)", cell) is not None


def is_inverter(cell):
    return cell.startswith("INV")


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.length = 0
        self.error = None


def trace_chains(module, count, partition_chains):
    loads = {}
    for number, (cell, name, pins) in enumerate(module.instances):
        if is_scan_flop(cell):
            loads.setdefault(pin_bit(pins, "SI", 0, 1), []).append(("flop", number))
        elif is_buffer(cell) or is_inverter(cell):
            loads.setdefault(pin_bit(pins, "A", 0, 1), []).append(("gate", number))
        elif cell == PARTITION:
            for chain in range(len(partition_chains)):
                net = pin_bit(pins, "scan_in", chain, len(partition_chains))
                loads.setdefault(net, []).append(("partition", (number, chain)))
    for left, right in module.assigns:
        loads.setdefault(right, []).append(("assign", left))
    outputs = {bit: int(bit.split("[")[1].rstrip("]")) for bit in port_bits(module, "scan_out")}

    def next_stages(net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            if current in outputs:
                found.append(("out", outputs[current], inverted))
            for kind, target in loads.get(current, []):
                if kind == "flop":
                    found.append(("flop", target, inverted))
                elif kind == "partition":
                    found.append(("partition", target, inverted))
                elif kind == "assign":
                    pending.append((target, inverted))
                else:
                    cell, _, pins = module.instances[target]
                    pending.append((pin_bit(pins, "Y", 0, 1), inverted ^ int(is_inverter(cell))))
        return found

    chains = []
    visited = set()
    for index in range(count):
        chain = Chain(index)
        chains.append(chain)
        net = f"scan_in[{index}]"
        while True:
            stages = next_stages(net)
            if len(stages) != 1:
                where = chain.flops[-1] if chain.flops else f"scan_in[{index}]"
                chain.error = f"{len(stages)} next stages after {where}"
                break
            kind, target, inverted = stages[0]
            chain.inversions += inverted
            if kind == "out":
                if target != index:
                    chain.error = f"ends at scan_out[{target}]"
                break
            if kind == "flop":
                if target in visited:
                    chain.error = f"reaches {module.instances[target][1]} a second time"
                    break
                visited.add(target)
                _, name, pins = module.instances[target]
                chain.flops.append(name)
                chain.length += 1
                chain.inversions += 1
                net = pin_bit(pins, "QN", 0, 1)
            else:
                number, inner = target
                _, name, pins = module.instances[number]
                inner_length, inner_inversions = partition_chains[inner]
                chain.flops.append(f"{name}/chain{inner}")
                chain.length += inner_length
                chain.inversions += inner_inversions
                net = pin_bit(pins, "scan_out", inner, len(partition_chains))
    unchained = [name for number, (cell, name, _) in enumerate(module.instances)
                 if is_scan_flop(cell) and number not in visited]
    return chains, unchained


def stitching_report(place_log):
    lengths = {}
    pattern = re.compile(r"^scan: (\S+) chains ([\d, ]+) hold ([\d, ]+) flops")
    for line in Path(place_log).read_text().splitlines():
        match = pattern.match(line)
        if match:
            chains = [int(value) for value in match.group(2).split(",")]
            counts = [int(value) for value in match.group(3).split(",")]
            lengths.update(zip(chains, counts))
    return lengths


def cell_models(kit_dir, out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    files = []
    for name in KIT_MODELS:
        text = (Path(kit_dir) / name).read_text()
        for vt in ("R", "L", "SL"):
            target = out_dir / f"{vt}_{name}"
            target.write_text(re.sub(r"(_ASAP7_75t_)R\b", rf"\g<1>{vt}", text))
            files.append(target)
    return files


def stream_pattern():
    walking_one = [1] + [0] * 15
    alternating = [index % 2 for index in range(32)]
    state = 0xACE1
    pseudo_random = []
    for _ in range(64):
        bit = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        pseudo_random.append(state & 1)
    walking_zero = [0] + [1] * 15
    return [0] * 8 + walking_one + alternating + pseudo_random + walking_zero + [0] * 8


def write_bench(module, clocks, count, cycles, out_dir):
    declarations = []
    connections = []
    drives = []
    for name, direction in module.ports.items():
        width = len(port_bits(module, name))
        vector = f"[{width - 1}:0] " if name in module.ranges else ""
        declarations.append(f"  logic {vector}{name};")
        connections.append(f"    .{name}({name})")
        if direction != "input" or name == "scan_in" or name in clocks:
            continue
        value = "1'b1" if name in ("scan_en", "test_mode") else "'0"
        drives.append(f"    {name} = {value};")
    clock_drive = "\n".join(f"    {name} = {{value}};" for name in clocks)
    bench = f"""`timescale 1ns/10ps
module scan_shift_tb;
{chr(10).join(declarations)}
  logic [{count - 1}:0] stimulus [0:{cycles - 1}];
  integer cycle;
  integer out_file;

  {module.name} dut (
{("," + chr(10)).join(connections)}
  );

  initial begin
{chr(10).join(drives)}
{clock_drive.format(value="1'b0")}
    $readmemb("{out_dir}/stimulus.mem", stimulus);
    out_file = $fopen("{out_dir}/scan_out.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #{SHIFT_PERIOD_NS // 2};
{clock_drive.format(value="1'b1")}
      #{SHIFT_PERIOD_NS // 4};
      $fdisplay(out_file, "%b", scan_out);
      #{SHIFT_PERIOD_NS // 4};
{clock_drive.format(value="1'b0")}
    end
    $fclose(out_file);
    $display("SHIFT DONE %0d", cycle);
    $finish;
  end
endmodule
"""
    (out_dir / "scan_shift_tb.sv").write_text(bench)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["pme", PARTITION])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--report", required=True)
    parser.add_argument("--partition-report")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clocks", default="clk_core")
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out_dir = Path(args.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    failures = []

    for path in (args.netlist, args.report, args.partition_netlist, args.partition_report):
        if path and not Path(path).is_file():
            print(f"FAIL: {path} is missing")
            return 1

    # the placement log is written on after its netlist, so only a minute or more counts
    for netlist, log in ((args.netlist, args.report), (args.partition_netlist, args.partition_report)):
        if netlist and Path(netlist).stat().st_mtime < Path(log).stat().st_mtime - 60:
            print(f"note: {netlist} is older than {log}")

    # expected lengths
    report = stitching_report(args.report)
    partition_chains = []
    netlists = [Path(args.netlist).resolve()]
    if args.level == "pme":
        if not args.partition_netlist or not args.partition_report:
            print("FAIL: the top needs the partition netlist and its stitching report")
            return 1
        inner_modules = parse_netlist(args.partition_netlist)
        inner_report = stitching_report(args.partition_report)
        inner_chains, inner_unchained = trace_chains(inner_modules[PARTITION], 4, [])
        for chain in inner_chains:
            if chain.error or chain.length != inner_report.get(chain.index):
                failures.append(f"partition chain {chain.index}: {chain.error or chain.length} "
                                f"against {inner_report.get(chain.index)} in its report")
            partition_chains.append((chain.length, chain.inversions))
        if inner_unchained:
            failures.append(f"partition: {len(inner_unchained)} scan flops on no chain")
        netlists.append(Path(args.partition_netlist).resolve())
        for chain in range(16):
            report.setdefault(chain, inner_report.get(chain % 4))

    # chain structure
    modules = parse_netlist(args.netlist)
    module = modules[args.level]
    chains, unchained = trace_chains(module, args.chains, partition_chains)
    for chain in chains:
        expected = report.get(chain.index)
        polarity = "inverting" if chain.inversions % 2 else "true"
        print(f"chain {chain.index}: {chain.length} flops traced, {expected} in the stitching report, {polarity}")
        if chain.error:
            failures.append(f"chain {chain.index}: {chain.error}")
        elif expected is None:
            failures.append(f"chain {chain.index}: not in the stitching report")
        elif chain.length != expected:
            failures.append(f"chain {chain.index}: {chain.length} flops traced against {expected} stitched")
    if unchained and not any(chain.error for chain in chains):
        failures.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
    total = sum(1 for cell, _, _ in module.instances if is_scan_flop(cell))
    print(f"{args.level}: {total} scan flops at this level, {len(unchained)} on no chain")

    # shift stimulus
    pattern = stream_pattern()
    lengths = [report.get(chain.index) or chain.length for chain in chains]
    cycles = max(lengths) + len(pattern) + 4
    stimulus = []
    for cycle in range(cycles):
        bit = pattern[cycle] if cycle < len(pattern) else 0
        stimulus.append(str(bit) * args.chains)
    (out_dir / "stimulus.mem").write_text("\n".join(stimulus) + "\n")

    # simulation
    write_bench(module, args.clocks.split(","), args.chains, cycles, out_dir)
    files = cell_models(args.kit_models, out_dir / "cells")
    files += [Path(path).resolve() for path in SRAM_MODELS] + netlists + [out_dir / "scan_shift_tb.sv"]
    (out_dir / "files.f").write_text("".join(f"{path}\n" for path in files))
    command = args.simulator.format(top="scan_shift_tb", files=out_dir / "files.f")
    log = out_dir / "sim.log"
    (out_dir / "scan_out.txt").unlink(missing_ok=True)
    print(f"simulating {cycles} shift cycles, log in {log}")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        failures.append(f"simulation passed its {args.timeout} s limit")
        code = None
    done = f"SHIFT DONE {cycles}" in log.read_text(errors="replace")
    if code is not None and (code != 0 or not done):
        failures.append(f"simulation ended with code {code}{'' if done else ' before the last cycle'}")

    # comparison
    samples = []
    if (out_dir / "scan_out.txt").is_file():
        samples = (out_dir / "scan_out.txt").read_text().split()
    if len(samples) != cycles and not failures:
        failures.append(f"{len(samples)} samples of scan_out against {cycles} cycles")
    for chain, length in zip(chains, lengths):
        if len(samples) != cycles:
            break
        flip = chain.inversions % 2
        mismatches = []
        for cycle in range(length - 1, cycles):
            source = cycle - length + 1
            expected = str((pattern[source] if source < len(pattern) else 0) ^ flip)
            seen = samples[cycle][args.chains - 1 - chain.index]
            if seen != expected:
                mismatches.append((cycle, seen, expected))
        shifted = cycles - length + 1
        if mismatches:
            cycle, seen, expected = mismatches[0]
            failures.append(f"chain {chain.index}: {len(mismatches)} of {shifted} bits wrong at scan_out, "
                            f"first at shift {cycle + 1} ({seen} for {expected})")
        else:
            print(f"chain {chain.index}: {shifted} bits out after {length} shifts as expected")

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"scan shift {args.level}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, KeyError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
    except IndexError:
        print("FAIL: a netlist ends inside a statement")
        sys.exit(1)
