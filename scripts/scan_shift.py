#!/usr/bin/env python3
"""Shifts a random pattern through every scan chain of a netlist and checks what comes out."""

import argparse
import glob
import os
import random
import re
import subprocess
import sys

from gated_flops import KIT_CELL, Design, NetlistError, Parser, find_top, write_verilog_from_odb
from reset_xcheck import CheckError, run, strip_specify

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NLDM = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
KIT_VERILOG = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog")
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = ("LVT", "RVT", "SLVT")

SCAN_FLOP = re.compile(r"^SDF[HL]x\d$")
OTHER_STATE = re.compile(r"^(DFF|ASYNC_DFF|DHL|DLL)")
LOCKUP_LATCH = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
KIT_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


class ScanDesign(Design):
    """A flattened netlist that also keeps the nets of the top module's ports."""

    def declare(self, module, bound, prefix=""):
        local = super().declare(module, bound, prefix)
        if not hasattr(self, "top_local"):
            self.top_local = local
        return local

    def port_nets(self, port):
        return [self.find(net) for _, net in sorted(self.top_local[port].items(), key=lambda item: item[0] or 0)]


def read_netlists(paths, work):
    """Verilog files for the simulator and the modules parsed from them."""
    files = []
    modules = {}
    for index, path in enumerate(paths):
        if not os.path.isfile(path):
            raise NetlistError(f"{path}: no such file")
        if path.endswith(".odb"):
            # Both levels' databases are named 6_final.odb, so the scratch folder is numbered too
            scratch = os.path.join(work, f"netlist_{index}_" + os.path.basename(path)[:-4])
            os.makedirs(scratch, exist_ok=True)
            path = write_verilog_from_odb(path, scratch)
        if path.endswith(".gz"):
            raise NetlistError(f"{path}: give the netlist unpacked, because the simulator reads it too")
        with open(path) as handle:
            text = handle.read()
        try:
            parsed = Parser(text).modules()
        except NetlistError as error:
            raise NetlistError(f"{path}: {error}") from None
        for name in parsed:
            if name in modules:
                raise NetlistError(f"{path}: module {name} is defined twice")
        modules.update(parsed)
        files.append(os.path.abspath(path))
    return files, modules


def trace_chains(design, scan_in, scan_out):
    """Follows each scan output back through buffers, inverters and scan flops to its start."""
    drivers = {}
    for cell, path, pins in design.leaves:
        for pin, nets in pins.items():
            if pin in KIT_OUTPUTS and KIT_CELL.match(cell):
                for net in nets:
                    drivers.setdefault(design.find(net), (cell, path, pin, pins))
    constants = {design.find(net): bit for bit, net in design.constants.items()}
    inputs = {net: index for index, net in enumerate(design.port_nets(scan_in))}

    chains = []
    for index, net in enumerate(design.port_nets(scan_out)):
        flops = []
        lockups = []
        inversions = 0
        problem = None
        start = None
        seen = set()
        while True:
            net = design.find(net)
            if net in inputs:
                start = inputs[net]
                break
            if net in seen:
                problem = "the chain closes on itself"
                break
            seen.add(net)
            if net in constants:
                problem = f"the chain is tied to {constants[net]} ahead of {describe(flops)}"
                break
            if net not in drivers:
                problem = f"nothing drives the chain ahead of {describe(flops)}"
                break
            cell, path, pin, pins = drivers[net]
            match = KIT_CELL.match(cell)
            base = match.group(1) if match else cell
            if BUFFER.match(base) and pin == "Y":
                net = pins["A"][0]
            elif INVERTER.match(base) and pin == "Y":
                inversions += 1
                net = pins["A"][0]
            elif LOCKUP_LATCH.match(base) and pin == "Q":
                lockups.append(path)
                net = pins["D"][0]
            elif SCAN_FLOP.match(base) and pin == "QN":
                flops.append(path)
                inversions += 1
                if not pins.get("SI"):
                    problem = f"{path} has no scan input"
                    break
                net = pins["SI"][0]
            else:
                problem = f"the chain passes through {path} ({cell}, pin {pin}) ahead of {describe(flops)}"
                break
        flops.reverse()
        chains.append({"index": index, "start": start, "flops": flops, "lockups": lockups,
                       "inverted": inversions % 2 == 1, "problem": problem})
    return chains


def describe(flops):
    return flops[-1] if flops else "the scan output"


def scan_flops(design):
    flops = set()
    others = []
    for cell, path, _ in design.leaves:
        match = KIT_CELL.match(cell)
        if not match:
            continue
        if SCAN_FLOP.match(match.group(1)):
            flops.add(path)
        elif OTHER_STATE.match(match.group(1)):
            others.append(f"{path} ({cell})")
    return flops, others


def cell_models(design, modules, work, extra_models):
    """Cell models from the kit's Liberty, with the clock gates written by hand."""
    libraries = []
    for group in LIBRARY_GROUPS:
        for flavour in FLAVOURS:
            found = sorted(glob.glob(os.path.join(NLDM, f"asap7sc7p5t_{group}_{flavour}_TT_nldm_2*.lib*")))
            if not found:
                raise CheckError(f"no {group} {flavour} typical Liberty under {NLDM}")
            libraries.append(found[0])
    models = os.path.join(work, "cells.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(libraries)}; write_verilog -noattr {models}"],
        os.path.join(work, "cells.log"), 600, work)
    with open(models) as handle:
        defined = set(re.findall(r"^module\s+(\w+)", handle.read(), re.MULTILINE))
    for path in extra_models:
        with open(path) as handle:
            defined |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.MULTILINE))

    # The kit's Liberty gives the clock gates no function, so each size and
    # flavour gets a renamed copy of the project's own model.
    gate_model = os.path.join(ROOT, "tb", "cells", "ICGx2_ASAP7_75t_L.v")
    with open(gate_model) as handle:
        gate_text = handle.read()
    used = {}
    for cell, _, pins in design.leaves:
        used.setdefault(cell, False)
        used[cell] = used[cell] or any(pins.values())
    written = []
    for cell in sorted(used):
        if cell in defined or cell in modules:
            continue
        match = KIT_CELL.match(cell)
        if match and CLOCK_GATE.match(match.group(1)):
            written.append(gate_text.replace("module ICGx2_ASAP7_75t_L", f"module {cell}"))
        elif not used[cell]:
            written.append(f"module {cell};\nendmodule\n")
        else:
            raise CheckError(f"no simulation model for {cell}")
    extra = os.path.join(work, "cells_extra.v")
    with open(extra, "w") as handle:
        handle.write("\n".join(written))
    return [models, extra]


def write_bench(module, work, cycles, clocks, holds, scan_in, scan_out):
    bounds = module.ranges[scan_in]
    chains = abs(bounds[0] - bounds[1]) + 1 if bounds else 1
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in clocks:
            connections.append(f".{port}(clock)")
        elif port == scan_in:
            connections.append(f".{port}(chain_in)")
        elif port == scan_out:
            connections.append(f".{port}(chain_out)")
        elif direction == "input":
            value = "1'b1" if holds.get(port) else "'0"
            connections.append(f".{port}({value})")
        else:
            connections.append(f".{port}()")
    bench = os.path.join(work, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write(f"""// Written by scripts/scan_shift.py for one run
`timescale 1ps/1ps
module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int HALF_PERIOD = 5000;

  logic clock = 1'b0;
  logic [CHAINS-1:0] chain_in;
  logic [CHAINS-1:0] chain_out;
  logic [CHAINS-1:0] pattern [CYCLES];

  {module.name} dut (
    {(","+chr(10)+"    ").join(connections)}
  );

  initial begin
    $readmemb("pattern.mem", pattern);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      chain_in = pattern[cycle];
      #(HALF_PERIOD);
      $display("SCAN_OUT %b", chain_out);
      clock = 1'b1;
      #(HALF_PERIOD);
      clock = 1'b0;
    end
    $display("SCAN_DONE");
    $finish;
  end
endmodule
""")
    return bench, chains


def simulate(files, models, bench, work, patterns, cycles, threads):
    chains = len(patterns)
    with open(os.path.join(work, "pattern.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str((patterns[chain] >> cycle) & 1) for chain in reversed(range(chains))) + "\n")
    objects = os.path.join(work, "obj")
    build = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
             "-Wno-TIMESCALEMOD", "-Wno-PINMISSING", "--timescale", "1ps/1ps",
             "-j", str(threads), "--build-jobs", str(threads), "-CFLAGS", "-O1",
             "--Mdir", objects, "-o", "scan_shift"] + [bench] + files + models
    run(build, os.path.join(work, "verilator.log"), 3600, work)
    log = os.path.join(work, "simulation.log")
    run([os.path.join(objects, "scan_shift")], log, 1800, work)
    outputs = [0] * chains
    count = 0
    finished = False
    with open(log) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["SCAN_OUT"] and len(words) == 2 and len(words[1]) == chains:
                for chain in range(chains):
                    if words[1][chains - 1 - chain] == "1":
                        outputs[chain] |= 1 << count
                count += 1
            elif words[:1] == ["SCAN_DONE"]:
                finished = True
    if not finished or count != cycles:
        raise CheckError(f"the simulation gave {count} of {cycles} cycles (see {log})")
    return outputs


def matches(output, pattern, delay, cycles):
    """0 or 1 for a copy of the pattern, delayed and possibly inverted, else None."""
    mask = ((1 << cycles) - 1) & ~((1 << delay) - 1)
    difference = (output ^ (pattern << delay)) & mask
    if difference == 0:
        return 0
    if difference == mask:
        return 1
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog netlist (.v) or OpenROAD database (.odb)")
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST",
                        help="netlist of a hardened block that the top instantiates")
    parser.add_argument("--top", help="top module, where the netlists hold more than one top")
    parser.add_argument("--name", help="name printed with the figure (default: the top module)")
    parser.add_argument("--chains", type=int, help="number of chains that the top must have")
    parser.add_argument("--clock", action="append", help="clock port, shifted at 100 MHz (default: every input named *clk)")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--model", action="append", help="simulation model of a macro (default: tb/macros and the kit's fakeram_256x128)")
    parser.add_argument("--margin", type=int, default=256, help="cycles compared after the longest chain has filled")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "scan_shift"))
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    for stale in ("simulation.log", "pattern.mem", "scan_shift_tb.sv"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))

    # Netlists and chain structure
    try:
        files, modules = read_netlists([args.netlist] + args.block, work)
        if not modules:
            raise NetlistError(f"{args.netlist}: no module")
        design = ScanDesign(modules, find_top(modules, args.top))
        top = modules[design.top]
        for port, direction in ((args.scan_in, "input"), (args.scan_out, "output")):
            if top.directions.get(port) != direction:
                raise NetlistError(f"{design.top} has no {direction} {port}")
        chains = trace_chains(design, args.scan_in, args.scan_out)
        flops, unscanned = scan_flops(design)
    except (NetlistError, CheckError, OSError, subprocess.SubprocessError) as error:
        print(f"scan_shift: FAIL: {error}")
        return 2
    name = args.name or design.top
    if not flops:
        print(f"scan_shift: FAIL: no scan flop in {design.top}")
        return 2

    faults = []
    if args.chains is not None and len(chains) != args.chains:
        faults.append(f"{design.top} has {len(chains)} chains, not {args.chains}")
    on_chain = {}
    for chain in chains:
        if chain["problem"]:
            faults.append(f"chain {chain['index']}: {chain['problem']}")
        elif chain["start"] != chain["index"]:
            faults.append(f"chain {chain['index']}: {args.scan_out}[{chain['index']}] is fed from {args.scan_in}[{chain['start']}]")
        for flop in chain["flops"]:
            if flop in on_chain:
                faults.append(f"{flop} stands on chains {on_chain[flop]} and {chain['index']}")
            on_chain[flop] = chain["index"]
    missing = sorted(flops - set(on_chain))
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, for example {', '.join(missing[:3])}")
    # Lockup latches on a chain are part of it
    on_chains = {latch for chain in chains for latch in chain["lockups"]}
    unscanned = [entry for entry in unscanned if entry.split(" (")[0] not in on_chains]
    if unscanned:
        faults.append(f"{len(unscanned)} flops or latches have no scan input, for example {', '.join(unscanned[:3])}")

    # Shift simulation
    clocks = args.clock or [port for port in top.ports
                            if top.directions.get(port) == "input" and port.endswith("clk")]
    holds = {"scan_en": 1, "test_mode": 1}
    holds.update({port: 1 for port in top.ports if port.endswith("rst_n")})
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = longest + args.margin
    generator = random.Random(args.seed)
    patterns = [generator.getrandbits(cycles) for _ in chains]
    try:
        if not clocks:
            raise CheckError(f"{design.top} has no input named *clk; give --clock")
        kit_ram = os.path.join(KIT_VERILOG, "fakeram_256x128.v")
        macro_models = args.model or sorted(glob.glob(os.path.join(ROOT, "tb", "macros", "*.v"))) + [kit_ram]
        models = []
        for path in macro_models:
            if not os.path.isfile(path):
                raise CheckError(f"{path}: no such file")
            target = os.path.join(work, "model_" + os.path.basename(path))
            strip_specify(path, target)
            models.append(target)
        models += cell_models(design, modules, work, models)
        bench, width = write_bench(top, work, cycles, clocks, holds, args.scan_in, args.scan_out)
        if width != len(chains):
            raise CheckError(f"{args.scan_in} and {args.scan_out} differ in width")
        outputs = simulate(files, models, bench, work, patterns, cycles, args.threads)
    except (CheckError, NetlistError, OSError) as error:
        print(f"scan_shift: FAIL: {error}")
        return 2

    shifting = 0
    for chain in chains:
        index = chain["index"]
        length = len(chain["flops"])
        polarity = 1 if chain["inverted"] else 0
        ok = (not chain["problem"] and chain["start"] == index
              and matches(outputs[index], patterns[index], length, cycles) == polarity)
        if ok:
            shifting += 1
            print(f"  chain {index}: {length} flops and {len(chain['lockups'])} lockup latches, "
                  f"{'inverting' if polarity else 'not inverting'}, shifts as traced")
            continue

        # Find what the output carries instead
        seen = "a pattern that matches no chain input"
        for source in range(len(chains)):
            for delay in range(cycles - 32):
                inverted = matches(outputs[index], patterns[source], delay, cycles)
                if inverted is not None:
                    seen = (f"{args.scan_in}[{source}] after {delay} cycles"
                            f"{', inverted' if inverted else ''}")
                    break
            else:
                continue
            break
        expected = f"{length} flops{', inverting' if polarity else ''}" if not chain["problem"] else "a broken chain"
        print(f"  chain {index}: traced as {expected}, but {args.scan_out}[{index}] carries {seen}")
        faults.append(f"chain {index} does not shift as traced")

    total = sum(len(chain["flops"]) for chain in chains)
    print(f"scan_shift: {design.top}: {len(chains)} chains, {total} of {len(flops)} scan flops on them, "
          f"{cycles} shift cycles at 100 MHz")
    print(f"scan_chains_shifting {name} {shifting}/{len(chains)}")
    if faults:
        for fault in faults:
            print(f"scan_shift: FAIL: {fault}")
        return 1
    print("scan_shift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
