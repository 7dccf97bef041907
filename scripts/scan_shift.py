#!/usr/bin/env python3
# Scan shift through every chain of a stitched netlist, in Icarus

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^(DLL|DHL)")
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(DFF|SDF)")
SHIFT_HALF_PERIOD_NS = 5
EXTRA_CYCLES = 100
DENSE_BITS = 64
LONGEST_RUN = 32


# Loads and drivers of each net of one module
class NetIndex:
    def __init__(self, module, modules):
        self.loads = {}
        self.outputs = {}
        for instance in module.instances:
            definition = modules.get(instance.cell)
            for pin, net in gate_sim.pin_bits(instance, modules).items():
                if definition is not None:
                    base = pin.split("[")[0]
                    is_output = definition.directions.get(base) == "output"
                else:
                    is_output = pin in OUTPUT_PINS
                if is_output:
                    self.outputs[(instance.name, pin)] = net
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.aliases = {}
        for left, right in module.assigns:
            self.aliases.setdefault(right, []).append(left)
        self.port_outputs = set(module.port_bits("output"))


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.indexed = {}
        self.segments = {}

    def index(self, name):
        if name not in self.indexed:
            self.indexed[name] = NetIndex(self.modules[name], self.modules)
        return self.indexed[name]

    # Next chain element from a net: an SI pin, a scan_in pin of a block or
    # a scan_out port, through buffers, inverters and lock-up latches. Each
    # hit carries the inversions and the latches on the way.
    def next_stop(self, module, net):
        hits = []
        reached = {net: (0, 0)}
        pending = [net]
        while pending:
            current = pending.pop()
            state = reached[current]
            if current in module.port_outputs and current.startswith("scan_out["):
                hits.append(("port", current, state))
            following = [(alias, state) for alias in module.aliases.get(current, [])]
            for instance, pin in module.loads.get(current, []):
                if SCAN_FLOP.match(instance.cell) and pin == "SI":
                    hits.append(("flop", instance, state))
                elif instance.cell in self.modules and pin.startswith("scan_in["):
                    hits.append(("block", (instance, pin), state))
                elif pin == "A" and BUFFER.match(instance.cell):
                    following.append((module.outputs.get((instance.name, "Y")), state))
                elif pin == "A" and INVERTER.match(instance.cell):
                    following.append((module.outputs.get((instance.name, "Y")), (state[0] + 1, state[1])))
                elif pin == "D" and LATCH.match(instance.cell):
                    following.append((module.outputs.get((instance.name, "Q")), (state[0], state[1] + 1)))
            for next_net, next_state in following:
                if next_net is not None and next_net not in reached:
                    reached[next_net] = next_state
                    pending.append(next_net)
        return hits

    # One chain from a port bit of a module to its scan_out port bit:
    # returns the flop names in order, the inversions, the lock-up latches
    # and the output port
    def segment(self, name, start):
        key = (name, start)
        if key in self.segments:
            return self.segments[key]
        module = self.index(name)
        flops = []
        inversions = 0
        latches = 0
        net = start
        while True:
            hits = self.next_stop(module, net)
            if len(hits) != 1:
                where = f"{name} after {flops[-1] if flops else start}"
                found = ", ".join(describe(hit) for hit in hits) or "nothing"
                raise gate_sim.NetlistError(f"chain from {start} breaks in {where}: it reaches {found}")
            kind, item, (parity, lockups) = hits[0]
            inversions += parity
            latches += lockups
            if kind == "port":
                self.segments[key] = (flops, inversions, latches, item)
                return self.segments[key]
            if kind == "flop":
                if item.name in flops:
                    raise gate_sim.NetlistError(f"chain from {start} loops back to {item.name} in {name}")
                flops.append(item.name)
                inversions += 1
                net = module.outputs.get((item.name, "QN"))
                if net is None:
                    raise gate_sim.NetlistError(f"scan flop {item.name} in {name} drives nothing")
                continue
            instance, pin = item
            inner, inner_inversions, inner_latches, end_port = self.segment(instance.cell, pin)
            flops.extend(f"{instance.name}/{flop}" for flop in inner)
            inversions += inner_inversions
            latches += inner_latches
            net = module.outputs.get((instance.name, end_port))
            if net is None:
                raise gate_sim.NetlistError(f"{end_port} of {instance.name} drives nothing")


def describe(hit):
    kind, item, _ = hit
    if kind == "flop":
        return f"SI of {item.name}"
    if kind == "block":
        return f"{item[1]} of {item[0].name}"
    return f"port {item}"


# Flops of the whole hierarchy under one module, by kind
def count_flops(modules, name, counts=None):
    counts = counts if counts is not None else {"scan": 0, "plain": 0}
    for instance in modules[name].instances:
        if instance.cell in modules:
            count_flops(modules, instance.cell, counts)
        elif SCAN_FLOP.match(instance.cell):
            counts["scan"] += 1
        elif FLOP.match(instance.cell):
            counts["plain"] += 1
    return counts


# Every bit of the stream passes every flop, so a short random head gives each
# flop dense transitions. The runs behind it keep the rest of the chain, and
# the logic that it drives, quieter: the bank's run fell from 87 s to 38 s.
def shift_stream(generator, cycles):
    stream = [generator.randint(0, 1) for _ in range(min(DENSE_BITS, cycles))]
    value = 1 - stream[-1]
    while len(stream) < cycles:
        stream.extend([value] * generator.randint(1, LONGEST_RUN))
        value = 1 - value
    return stream[:cycles]


def write_bench(path, module, chains, cycles, pattern_path):
    clocks = [port for port in ("clk", "axi_clk") if port in module.directions]
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;"]
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        width = ""
        if port in module.ranges:
            msb, lsb = module.ranges[port]
            width = f"[{msb}:{lsb}] "
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {width}{port};")
        connections.append(f"    .{port}({port})")
    lines.append(f"  reg [{chains - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append(f"  {module.name} dut (\n" + ",\n".join(connections) + "\n  );")
    lines.append("")
    lines.append("  // Shift clocks, aligned as in scan mode")
    lines.append("  initial begin")
    for clock in clocks:
        lines.append(f"    {clock} = 0;")
    lines.append(f"    forever #{SHIFT_HALF_PERIOD_NS} begin")
    for clock in clocks:
        lines.append(f"      {clock} = ~{clock};")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("  // Shift, new data at each falling edge")
    lines.append("  initial begin")
    for port in module.ports:
        if module.directions[port] == "input" and port not in clocks:
            value = "1" if port.endswith("rst_n") else "0"
            lines.append(f"    {port} = {value};")
    lines.append("    scan_en = 1;")
    lines.append(f"    $readmemb(\"{pattern_path}\", pattern);")
    lines.append("    scan_in = pattern[0];")
    lines.append(f"    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin")
    lines.append("      @(negedge clk);")
    lines.append("      $display(\"SHIFT %0d %b\", cycle, scan_out);")
    lines.append(f"      if (cycle < {cycles}) scan_in = pattern[cycle];")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--model", action="append", default=[], help="macro simulation model")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("netlists", nargs="+", help="Verilog netlists or databases (.odb)")
    args = parser.parse_args()
    label = f"scan_shift {args.top}"
    kit_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")

    # Netlists and chains by structure
    os.makedirs(args.work, exist_ok=True)
    try:
        for path in args.model:
            if not os.path.isfile(path):
                raise gate_sim.NetlistError(f"missing model {path}")
        args.netlists = gate_sim.netlist_paths(args.netlists, args.work)
        modules = gate_sim.read_netlists(args.netlists)
        if args.top not in modules:
            raise gate_sim.NetlistError(f"no module {args.top} in {' '.join(args.netlists)}")
        top = modules[args.top]
        expected_ports = {"scan_en"} | {f"scan_in[{i}]" for i in range(args.chains)}
        missing = expected_ports - set(top.port_bits("input"))
        missing |= {f"scan_out[{i}]" for i in range(args.chains)} - set(top.port_bits("output"))
        if missing:
            raise gate_sim.NetlistError("missing ports " + " ".join(sorted(missing)))
        tracer = Tracer(modules)
        traced = []
        errors = []
        for chain in range(args.chains):
            try:
                flops, inversions, latches, end = tracer.segment(args.top, f"scan_in[{chain}]")
                if end != f"scan_out[{chain}]":
                    errors.append(f"chain {chain} ends at {end}")
                traced.append((flops, inversions, latches))
            except gate_sim.NetlistError as error:
                errors.append(str(error))
                traced.append(None)
        counts = count_flops(modules, args.top)
    except gate_sim.NetlistError as error:
        gate_sim.fail(f"FAIL {label}: {error}")
    for error in errors:
        print(f"structure: {error}")
    on_chains = sum(len(item[0]) for item in traced if item)
    if not errors and on_chains != counts["scan"]:
        errors.append(f"{counts['scan'] - on_chains} scan flops are on no chain")
    print(f"{counts['scan']} scan flops and {counts['plain']} other flops in {args.top}")

    # One stream for each chain, all shifted at once
    lengths = [len(item[0]) for item in traced if item] or [0]
    cycles = max(lengths) + EXTRA_CYCLES
    streams = [shift_stream(random.Random(args.seed * 1000 + chain), cycles) for chain in range(args.chains)]
    pattern = [[streams[chain][cycle] for chain in range(args.chains)] for cycle in range(cycles)]
    pattern_path = os.path.join(args.work, "pattern.txt")
    with open(pattern_path, "w") as handle:
        for bits in pattern:
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    bench_path = os.path.join(args.work, "scan_shift_bench.v")
    models_path = os.path.join(args.work, "cells.v")
    try:
        write_bench(bench_path, top, args.chains, cycles, os.path.abspath(pattern_path))
        macros = {os.path.splitext(os.path.basename(path))[0] for path in args.model}
        gate_sim.write_cell_models(gate_sim.used_cells(modules) - macros, models_path, kit_dir, 0.01)
        output, compile_seconds, run_seconds = gate_sim.simulate(
            args.work, [models_path] + args.model + args.netlists + [bench_path], "scan_shift_bench", args.timeout)
    except gate_sim.NetlistError as error:
        gate_sim.fail(f"FAIL {label}: {error}")
    samples = {}
    for line in output:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "SHIFT":
            samples[int(fields[1])] = fields[2][::-1]
    if len(samples) != cycles:
        gate_sim.fail(f"FAIL {label}: {len(samples)} of {cycles} shift cycles ran, see {args.work}/sim.log")

    # Each chain: unknown until its length, then the pattern delayed by the
    # length and inverted once for every flop and inverter on the way. A
    # lock-up latch opens on the low phase and adds no shift.
    results = []
    for chain in range(args.chains):
        stream = [samples[cycle][chain] for cycle in range(1, cycles + 1)]
        known = next((index for index, bit in enumerate(stream) if bit in "01"), None)
        measured = None if known is None else known + 1
        item = traced[chain]
        seen = "never known" if measured is None else f"known after {measured} shifts"
        if item is None:
            results.append((chain, None, f"structure broken, output {seen}"))
            continue
        length, inversions, latches = len(item[0]), item[1], item[2]
        if length == 0:
            results.append((chain, (0, latches, "-"), "no flop on the chain"))
            errors.append(f"chain {chain} holds no flop")
            continue
        polarity = inversions % 2
        mismatches = 0
        for cycle in range(length, cycles + 1):
            if stream[cycle - 1] != str(pattern[cycle - length][chain] ^ polarity):
                mismatches += 1
        compared = cycles - length + 1
        if measured != length:
            verdict = f"output {seen}, traced length {length}"
        elif mismatches:
            verdict = f"{mismatches} of {compared} bits wrong"
        else:
            verdict = f"{compared} bits match"
        results.append((chain, (length, latches, "inverted" if polarity else "true"), verdict))
        if measured != length or mismatches:
            errors.append(f"chain {chain}: {verdict}")

    print(f"{'chain':>5} {'length':>7} {'latches':>8} {'output':>9}  result")
    for chain, figures, verdict in results:
        length, latches, sense = figures if figures else ("-", "-", "-")
        print(f"{chain:>5} {length:>7} {latches:>8} {sense:>9}  {verdict}")
    print(f"pattern: {cycles} bits a chain, {DENSE_BITS} random, then runs of 1 to {LONGEST_RUN} equal bits "
          f"(seed {args.seed}), shift clock {2 * SHIFT_HALF_PERIOD_NS} ns")
    print(f"iverilog {compile_seconds:.0f} s, vvp {run_seconds:.0f} s")
    figures = f"{args.chains} chains, {on_chains} of {counts['scan']} scan flops, lengths {min(lengths)} to {max(lengths)}"
    if errors:
        for error in errors:
            print(f"error: {error}")
        gate_sim.fail(f"FAIL {label}: {len(errors)} error{'s' if len(errors) > 1 else ''}, {figures}")
    print(f"PASS {label}: {figures}, {cycles} shift cycles")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        gate_sim.fail(f"FAIL scan_shift: stopped by {type(error).__name__}: {error}")
