#!/usr/bin/env python3
# Four-state simulation of a netlist through reset: no control output may be X or Z

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim

CONTROL_OUTPUTS = {
    "vlsu_bank": [
        "in_stall", "bank_ready", "vrd_valid", "sent_valid", "ret_valid",
        "cache_req_valid", "cache_req_last", "cache_rsp_credit",
    ],
    "vlsu": [
        "seq_ready", "seq_ordered", "seq_done", "seq_done_err", "rf_valid", "rf_last",
        "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid",
    ] + [f"cache{bank}_{name}" for bank in range(4) for name in ("req_valid", "req_last", "rsp_credit")],
}

# The top's registers are reset at the third clk edge of reset and the banks'
# at the fifth, so checking starts at the eighth.
CLOCK_HALF_PERIODS_PS = (556, 555)
RESET_CYCLES = 16
CHECK_FROM_CYCLE = 8
RUN_CYCLES = 48


def write_bench(path, module, monitored):
    clocks = [port for port in ("clk", "axi_clk") if port in module.directions]
    lines = ["`timescale 1ns/1ps", "module four_state_bench;"]
    connections = []
    for port in module.ports:
        width = ""
        if port in module.ranges:
            msb, lsb = module.ranges[port]
            width = f"[{msb}:{lsb}] "
        kind = "reg" if module.directions[port] == "input" else "wire"
        lines.append(f"  {kind} {width}{port};")
        connections.append(f"    .{port}({port})")
    lines.append("  integer cycle;")
    lines.append(f"  {module.name} dut (\n" + ",\n".join(connections) + "\n  );")
    lines.append("")

    # axi_clk rises on every other rising edge of clk, as the divider outside the block makes it
    high_ps, low_ps = CLOCK_HALF_PERIODS_PS
    lines.append("  // Clocks")
    lines.append("  initial begin")
    for clock in clocks:
        lines.append(f"    {clock} = 0;")
    lines.append("    forever begin")
    lines.append(f"      #{low_ps / 1000:.3f};")
    lines.append("      clk = 1;")
    if "axi_clk" in clocks:
        lines.append("      axi_clk = ~axi_clk;")
    lines.append(f"      #{high_ps / 1000:.3f};")
    lines.append("      clk = 0;")
    lines.append("    end")
    lines.append("  end")
    lines.append("")

    # Idle inputs, resets held, then released
    lines.append("  // Reset, release and idle")
    lines.append("  initial begin")
    for port in module.ports:
        if module.directions[port] == "input" and port not in clocks:
            lines.append(f"    {port} = 0;")
    lines.append(f"    for (cycle = 1; cycle <= {RESET_CYCLES + RUN_CYCLES}; cycle = cycle + 1) begin")
    lines.append("      @(negedge clk);")
    fields = " ".join(["%b"] * len(monitored))
    lines.append(f"      $display(\"STATE %0d {fields}\", cycle, {', '.join(monitored)});")
    lines.append(f"      if (cycle == {RESET_CYCLES}) begin")
    for port in module.ports:
        if module.directions[port] == "input" and port.endswith("rst_n"):
            lines.append(f"        {port} = 1;")
    lines.append("      end")
    lines.append("    end")
    outputs = [port for port in module.ports if module.directions[port] == "output"]
    lines.append(f"    $display(\"OUTPUTS {' '.join(['%b'] * len(outputs))}\", {', '.join(outputs)});")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--model", action="append", default=[], help="macro simulation model")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("netlists", nargs="+", help="Verilog netlists or databases (.odb)")
    args = parser.parse_args()
    label = f"four_state {args.top}"
    kit_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    if args.top not in CONTROL_OUTPUTS:
        gate_sim.fail(f"FAIL {label}: no list of control outputs for {args.top}")
    monitored = CONTROL_OUTPUTS[args.top]

    # Netlists, models and bench
    os.makedirs(args.work, exist_ok=True)
    bench_path = os.path.join(args.work, "four_state_bench.v")
    models_path = os.path.join(args.work, "cells.v")
    try:
        for path in args.model:
            if not os.path.isfile(path):
                raise gate_sim.NetlistError(f"missing model {path}")
        args.netlists = gate_sim.netlist_paths(args.netlists, args.work)
        modules = gate_sim.read_netlists(args.netlists)
        if args.top not in modules:
            raise gate_sim.NetlistError(f"no module {args.top} in {' '.join(args.netlists)}")
        top = modules[args.top]
        missing = [name for name in monitored if top.directions.get(name) != "output"]
        if missing:
            raise gate_sim.NetlistError("no output " + " ".join(missing))
        for name in ("clk", "rst_n"):
            if top.directions.get(name) != "input":
                raise gate_sim.NetlistError(f"no input {name}")
        write_bench(bench_path, top, monitored)
        macros = {os.path.splitext(os.path.basename(path))[0] for path in args.model}
        gate_sim.write_cell_models(gate_sim.used_cells(modules) - macros, models_path, kit_dir, 0.01)
        output, compile_seconds, run_seconds = gate_sim.simulate(
            args.work, [models_path] + args.model + args.netlists + [bench_path], "four_state_bench", args.timeout)
    except gate_sim.NetlistError as error:
        gate_sim.fail(f"FAIL {label}: {error}")

    # Every bit of every control output, from the check cycle on
    states = {}
    final_outputs = None
    outputs = [port for port in top.ports if top.directions[port] == "output"]
    for line in output:
        fields = line.split()
        if fields and fields[0] == "STATE" and len(fields) == len(monitored) + 2:
            states[int(fields[1])] = fields[2:]
        elif fields and fields[0] == "OUTPUTS" and len(fields) == len(outputs) + 1:
            final_outputs = dict(zip(outputs, fields[1:]))
    total_cycles = RESET_CYCLES + RUN_CYCLES
    if len(states) != total_cycles or final_outputs is None:
        gate_sim.fail(f"FAIL {label}: {len(states)} of {total_cycles} cycles ran, see {args.work}/sim.log")
    unknown = []
    for index, name in enumerate(monitored):
        width = len(states[total_cycles][index])
        for bit in range(width):
            cycles = [cycle for cycle in range(CHECK_FROM_CYCLE, total_cycles + 1)
                      if states[cycle][index][width - 1 - bit] not in "01"]
            if cycles:
                bit_name = f"{name}[{bit}]" if width > 1 else name
                value = states[cycles[0]][index][width - 1 - bit]
                unknown.append(f"{bit_name} is {value} in {len(cycles)} cycles, first in cycle {cycles[0]}")
    bits = sum(len(value) for value in states[total_cycles])

    # Figures
    print(f"reset held {RESET_CYCLES} clk cycles, then {RUN_CYCLES} idle cycles; "
          f"checked from cycle {CHECK_FROM_CYCLE} to {total_cycles}")
    print(f"{'output':<18} {'cycle 1':>10} {'in reset':>10} {'at end':>10}")
    for index, name in enumerate(monitored):
        values = [states[cycle][index] for cycle in (1, RESET_CYCLES, total_cycles)]
        print(f"{name:<18} {values[0]:>10} {values[1]:>10} {values[2]:>10}")
    for name in ("seq_ready", "bank_ready"):
        if name in monitored:
            index = monitored.index(name)
            rise = next((cycle for cycle in range(RESET_CYCLES + 1, total_cycles + 1)
                         if states[cycle][index] == "1"), None)
            after = f"first 1 in cycle {rise - RESET_CYCLES} after release" if rise else "0 in every cycle after release"
            print(f"{name}: {after}")
    unknown_bits = {name: sum(1 for bit in value if bit not in "01") for name, value in final_outputs.items()}
    listed = ", ".join(f"{name} {count}" for name, count in unknown_bits.items() if count) or "none"
    print(f"unknown bits of all outputs at the end: {listed}")
    print(f"iverilog {compile_seconds:.0f} s, vvp {run_seconds:.0f} s")
    if unknown:
        for item in unknown:
            print(f"error: {item}")
        gate_sim.fail(f"FAIL {label}: {len(unknown)} of {bits} control bits unknown after reset")
    print(f"PASS {label}: {len(monitored)} control outputs, {bits} bits, all known "
          f"from cycle {CHECK_FROM_CYCLE} of reset to {RUN_CYCLES} cycles after release")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        gate_sim.fail(f"FAIL four_state: stopped by {type(error).__name__}: {error}")
