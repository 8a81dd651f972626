#!/usr/bin/env python3
"""Standard-cell power of rseq_top when idle and at one header per four cycles, against full load."""

import argparse
import glob
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

from flat_timing import ANNOTATION, corner_libraries, read_config, read_problem, spef, verilog
from gated_flops import NetlistError, Parser, constant_bits
from reset_xcheck import CheckError, run, strip_specify
from scan_shift import ScanDesign, cell_models

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_VERILOG = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog")
IDLE_MAX_PCT = 15.0
QUARTER_MAX_PCT = 40.0

# Each run and the FIGURE names of its power window
RUNS = {
    "full": ("workload", "full_load_start_ns", "full_load_end_ns"),
    "idle": ("idle", "idle_start_ns", "idle_end_ns"),
    "quarter": ("quarter", "quarter_start_ns", "quarter_end_ns"),
}

WRAPPER = """\
// Written by scripts/power_ratios.py: the bench, with activity recorded over one window
module power_tb;
  rseq_tb bench ();

  real start_ns;
  real end_ns;
  string saif;

  initial begin
    if ($value$plusargs("power_start_ns=%f", start_ns) && $value$plusargs("power_end_ns=%f", end_ns)
        && $value$plusargs("saif=%s", saif)) begin
      #(start_ns);
      $dumpfile(saif);
      $dumpvars(0, bench.dut);
      #(end_ns - start_ns);
      $display("POWER_WINDOW_END %0.1f", $realtime);
      $finish;
    end
  end
endmodule
"""

SESSION = """\
{libraries}
read_verilog {top_netlist}
{block_netlists}
link_design {top}
{parasitics}
{constraints}
{parasitics}
{annotation}
read_saif -scope power_tb/bench/dut {saif}
report_activity_annotation
report_power -digits 6
puts "POWER_DONE"
"""


def corrected_ram(work):
    # The kit's fakeram model ORs a write into the old word. The scratch copy
    # writes the word whole, as the macro does, so the bench sees its data.
    source = os.path.join(KIT_VERILOG, "fakeram_256x128.v")
    target = os.path.join(work, "model_fakeram_256x128.v")
    strip_specify(source, target)
    with open(target) as handle:
        text = handle.read()
    written = text.replace("mem[addr_in] <= (wd_in) | (mem[addr_in]);", "mem[addr_in] <= wd_in;")
    if written == text:
        raise CheckError(f"{source}: the write statement has changed, so the model cannot be corrected")
    with open(target, "w") as handle:
        handle.write(written)
    return target


def build(netlists, work, threads):
    top_netlist, block_netlists = netlists
    modules = {}
    for path in [top_netlist] + block_netlists:
        with open(path) as handle:
            try:
                modules.update(Parser(handle.read()).modules())
            except NetlistError as error:
                raise CheckError(f"{path}: {error}") from None
    design = ScanDesign(modules, "rseq_top")
    models = sorted(glob.glob(os.path.join(ROOT, "tb", "macros", "*.v"))) + [corrected_ram(work)]
    models += cell_models(design, modules, work, models)
    wrapper = os.path.join(work, "power_tb.sv")
    with open(wrapper, "w") as handle:
        handle.write(WRAPPER)
    bench = [os.path.join(ROOT, "rtl", "common", "rseq_pkg.sv"),
             os.path.join(ROOT, "tb", "rseq_tb_pkg.sv"),
             os.path.join(ROOT, "tb", "rseq_tb.sv")]
    # The cells are inlined and their pins get no trace of their own, so only
    # nets are traced and later written out as pin records. The bench stays
    # traced, because switching off its file also drops the dut below it.
    # Small trace functions at -O0 keep the build to about 15 minutes.
    control = os.path.join(work, "trace.vlt")
    with open(control, "w") as handle:
        handle.write("`verilator_config\n")
        for path in models:
            handle.write(f'tracing_off -file "{path}"\n')
    objects = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "--top-module", "power_tb",
               "--output-split", "20000", "--output-split-cfuncs", "2000", "--output-split-ctrace", "2000",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "-Wno-TIMESCALEMOD", "-Wno-PINMISSING", "--timescale", "1ns/1ps",
               "-j", str(threads), "--build-jobs", str(threads), "-CFLAGS", "-O0",
               "--Mdir", objects, "-o", "power_sim", control] + bench + [wrapper, top_netlist] + block_netlists + models
    run(command, os.path.join(work, "verilator.log"), 5400, work)
    return os.path.join(objects, "power_sim"), modules


def figures(log):
    found = {}
    verdict = None
    with open(log) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["FIGURE"] and len(words) == 3:
                found[words[1]] = words[2]
            elif line.startswith("BENCH "):
                verdict = line.strip()
    return found, verdict


def simulate(name, binary, modules, work, seed):
    """Runs the bench once whole, then again with activity over its power window."""
    test, start_name, end_name = RUNS[name]
    whole = os.path.join(work, f"{name}_whole.log")
    run([binary, f"+test={test}", f"+seed={seed}"], whole, 3600, work)
    found, verdict = figures(whole)
    if verdict != "BENCH PASS":
        raise CheckError(f"test={test} does not pass on the netlist ({verdict or 'no verdict'}, see {whole})")
    if start_name not in found or end_name not in found:
        raise CheckError(f"test={test} printed no {start_name} and {end_name} (see {whole})")
    start = float(found[start_name])
    end = float(found[end_name])

    saif = os.path.join(work, f"{name}.saif")
    windowed = os.path.join(work, f"{name}_window.log")
    if os.path.exists(saif):
        os.remove(saif)
    run([binary, f"+test={test}", f"+seed={seed}", f"+power_start_ns={start}",
         f"+power_end_ns={end}", f"+saif={saif}"], windowed, 3600, work)
    again, _ = figures(windowed)
    if again.get(start_name) != found[start_name] or not os.path.isfile(saif):
        raise CheckError(f"test={test} did not repeat its window with activity recorded (see {windowed})")

    pins = os.path.join(work, f"{name}_pins.saif")
    pin_activity(saif, pins, modules, end - start)
    return pins, end - start


def read_saif(path):
    """Net records of a SAIF file by scope below the bench's dut, with its time unit and duration."""
    scopes = {}
    stack = []
    timescale = None
    total = None
    record = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB \d+\) \(TC (\d+)\)\)$")
    in_nets = False
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            match = record.match(line)
            if match:
                if len(stack) >= 3:
                    scope = "/".join(stack[3:])
                    name = match.group(1).replace("\\", "")
                    scopes.setdefault(scope, {})[name] = tuple(int(match.group(index)) for index in range(2, 7))
            elif line.startswith("(INSTANCE "):
                stack.append(line.split(None, 1)[1])
            elif line == "(NET":
                in_nets = True
            elif line == ")":
                if in_nets:
                    in_nets = False
                elif stack:
                    stack.pop()
            elif line.startswith("(TIMESCALE "):
                timescale = line[len("(TIMESCALE "):-1]
            elif line.startswith("(DURATION "):
                total = int(line[len("(DURATION "):-1])
    return scopes, timescale, total


def pin_activity(source, target, modules, window_ns):
    """Rewrites the traced nets as records of the cell pins on them."""
    scopes, timescale, total = read_saif(source)
    scale = {"1ps": 1e-3, "1ns": 1.0, "1fs": 1e-6}.get(timescale)
    if scale is None or total is None:
        raise CheckError(f"{source}: no timescale or duration")
    duration = int(round(window_ns / scale))

    # Verilator's SAIF counts its duration from time zero and not from
    # $dumpvars, so the time before the window is taken off T0.
    before = total - duration

    def entry(name, values):
        low, high, floating, unknown, toggles = values
        escaped = re.sub(r"([\[\]])", r"\\\1", name)
        return (f"({escaped} (T0 {max(0, low - before)}) (T1 {high}) (TZ {floating}) (TX {unknown}) "
                f"(TB 0) (TC {toggles}))")

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )",
             f"(TIMESCALE {timescale})", f"(DURATION {duration})",
             "(INSTANCE power_tb", "(INSTANCE bench", "(INSTANCE dut"]

    def module_pins(module, scope):
        nets = scopes.get(scope, {})
        aliases = {}
        for left, right in module.assigns:
            for first, second in zip(reversed(bit_names(module, left)), reversed(bit_names(module, right))):
                aliases.setdefault(first, []).append(second)
                aliases.setdefault(second, []).append(first)

        def lookup(bit):
            if bit in nets:
                return nets[bit]
            for other in aliases.get(bit, []):
                if other in nets:
                    return nets[other]
            return None

        if not scope:
            ports = [entry(bit, nets[bit]) for port in module.ports
                     for bit in bit_names(module, ("name", port)) if bit in nets]
            if ports:
                lines.append("(NET " + " ".join(ports) + ")")
        for cell, instance, pins in module.instances:
            if cell in modules:
                child = modules[cell]
                lines.append(f"(INSTANCE {instance}")
                module_pins(child, f"{scope}/{instance}" if scope else instance)
                lines.append(")")
                continue
            records = []
            for pin, expression in pins.items():
                if expression is None:
                    continue
                bits = bit_names(module, expression)
                for position, bit in enumerate(bits):
                    values = lookup(bit) if bit else None
                    if values is not None:
                        name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                        records.append(entry(name, values))
            if records:
                lines.append(f"(INSTANCE {instance} (NET " + " ".join(records) + "))")

    top = next(module for module in modules.values() if module.name == "rseq_top")
    module_pins(top, "")
    lines += [")", ")", ")", ")"]
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def bit_names(module, expression):
    """Net bit names of an expression, most significant first; None for a constant."""
    kind = expression[0]
    if kind == "concat":
        bits = []
        for part in expression[1]:
            bits.extend(bit_names(module, part))
        return bits
    if kind == "const":
        return [None] * len(constant_bits(expression[1]))
    name = expression[1]
    bounds = module.ranges.get(name)
    if kind == "name":
        if bounds is None:
            return [name]
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    high, low = expression[2], expression[3]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def spef_commands(args, config):
    """read_spef lines for the top and each block instance, checked before the long build."""
    if not args.parasitics:
        return []
    commands = []
    for module, source in args.block_parasitics:
        for instance in config["instances"][module]:
            commands.append(f"read_spef -path {instance} {spef(source, args.corner)}")
    commands.append(f"read_spef {spef(args.parasitics, args.corner)}")
    return commands


def power(name, saif, args, netlists, config, parasitics, work):
    top_netlist, block_netlists = netlists
    script = SESSION.format(
        libraries="\n".join(f"read_liberty {path}" for path in corner_libraries(args.corner, config["macros"])),
        top_netlist=top_netlist,
        block_netlists="\n".join(f"read_verilog {path}" for path in block_netlists),
        top=config["top"],
        # As in the timing check, the SPEF is read again after the SDC's loads.
        parasitics="\n".join(parasitics),
        constraints="\n".join(f"read_sdc {os.path.join(ROOT, path)}" for path in config["modes"]["func"]),
        annotation=ANNOTATION if parasitics else "",
        saif=saif,
    )
    path = os.path.join(work, f"{name}_power.tcl")
    with open(path, "w") as handle:
        handle.write(script)
    log = os.path.join(work, f"{name}_power.log")
    run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", path], log, 3600, ROOT)

    groups = {}
    origins = {}
    with open(log) as handle:
        text = handle.read()
    if "POWER_DONE" not in text:
        raise CheckError(f"{name}: the power session ended early (see {log})")
    for line in text.splitlines():
        words = line.split()
        if len(words) >= 5 and words[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            groups[words[0]] = float(words[4])
        if len(words) == 2 and words[0] in ("saif", "vcd", "unannotated", "user", "constant", "clock",
                                             "propagated", "input", "default", "global") and words[1].isdigit():
            origins[words[0]] = int(words[1])
    if "Total" not in groups:
        raise CheckError(f"{name}: no power table (see {log})")

    # Lines that the tools could not read, and drivers without parasitics
    problems = [line.strip() for line in text.splitlines() if read_problem(line)]
    problems = [f"{name}: {len(problems)} errors or unmatched names, such as {problems[0]}"] if problems else []
    bare = re.search(r"^PARASITICS bare (\d+) loadless \d+$", text, re.MULTILINE)
    if parasitics and (not bare or int(bare.group(1))):
        problems.append(f"{name}: {bare.group(1) if bare else 'an unknown number of'} drivers without parasitics")
    cells = groups["Total"] - groups.get("Macro", 0.0) - groups.get("Pad", 0.0)
    pins = sum(origins.values())
    annotated = 100.0 * origins.get("saif", 0) / pins if pins else None
    return cells, groups, annotated, log, problems


def block_pairs(entries):
    """MODULE=SPEF arguments as (module, source) pairs."""
    pairs = []
    for entry in entries:
        module, separator, source = entry.partition("=")
        if not separator:
            raise CheckError(f"--block-parasitics {entry}: expected MODULE=SPEF")
        pairs.append((module, source))
    return pairs


def load_netlists(args, work):
    """The top's and the blocks' netlists as Verilog, with the sign-off configuration read against them."""
    netlists = (verilog(args.netlist, work), [verilog(path, work) for path in args.block])
    if not netlists[1]:
        raise CheckError("give --block with each hardened block's netlist")
    return netlists, read_config(args.config, netlists[0], netlists[1])


def run_windows(binary, modules, work, args, session, netlists, config, extra):
    """Each run simulated with its window's activity, then one session per window."""
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        simulations = {name: pool.submit(simulate, name, binary, modules, work, args.seed) for name in RUNS}
        windows = {name: future.result() for name, future in simulations.items()}
        sessions = {name: pool.submit(session, name, windows[name][0], args, netlists, config, extra, work)
                    for name in RUNS}
        return windows, {name: future.result() for name, future in sessions.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="top level's final netlist (.v or .odb)")
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST",
                        help="a hardened block's final netlist, linked into every instance")
    parser.add_argument("--parasitics", metavar="SPEF", help="top level's SPEF, or a folder with its CORNER.spef")
    parser.add_argument("--block-parasitics", action="append", default=[], metavar="MODULE=SPEF",
                        help="a block's SPEF (or folder of them), read into each of its instances")
    parser.add_argument("--no-parasitics", action="store_true",
                        help="count pin loads only, for netlists that have no extraction yet (an estimate)")
    parser.add_argument("--corner", default="TT", choices=("TT", "SS", "FF"))
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff", "rseq_top.toml"))
    parser.add_argument("--min-annotated", type=float, default=90.0,
                        help="lowest share of pins with activity from the run, in percent")
    parser.add_argument("--idle-max", type=float, default=IDLE_MAX_PCT)
    parser.add_argument("--quarter-max", type=float, default=QUARTER_MAX_PCT)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "power_ratios"))
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    try:
        if not args.parasitics and not args.no_parasitics:
            raise CheckError("give --parasitics and --block-parasitics, or --no-parasitics for an estimate")
        pairs = block_pairs(args.block_parasitics)
        args.block_parasitics = pairs
        netlists, config = load_netlists(args, work)
        if args.parasitics and sorted(config["instances"]) != sorted(module for module, _ in pairs):
            raise CheckError(f"give --block-parasitics for each of {sorted(config['instances'])}")
        parasitics = spef_commands(args, config)

        binary, modules = build(netlists, work, args.threads)
        windows, results = run_windows(binary, modules, work, args, power, netlists, config, parasitics)
    except (CheckError, NetlistError, OSError, KeyError, AttributeError) as error:
        print(f"power_ratios: FAIL: {error}")
        return 2

    print(f"power_ratios: netlist {args.netlist} with {', '.join(args.block) or 'no blocks'}, "
          f"{'no parasitics (estimate)' if args.no_parasitics else 'extracted parasitics'}, {args.corner} corner")
    low_annotation = []
    for name in RUNS:
        cells, groups, annotated, log, _ = results[name]
        window = windows[name][1]
        print(f"  {name}: {window:.0f} ns window, standard cells {cells * 1e3:.3f} mW "
              f"(sequential {groups.get('Sequential', 0) * 1e3:.3f}, combinational {groups.get('Combinational', 0) * 1e3:.3f}, "
              f"clock {groups.get('Clock', 0) * 1e3:.3f}), macros {groups.get('Macro', 0) * 1e3:.3f} mW, "
              f"{annotated if annotated is not None else 0:.1f}% of pins annotated")
        if annotated is None or annotated < args.min_annotated:
            low_annotation.append(f"{name}: activity reached {annotated}% of pins, below {args.min_annotated:g}% (see {log})")
    if low_annotation:
        for line in low_annotation:
            print(f"power_ratios: FAIL: {line}")
        return 2

    full = results["full"][0]
    idle_pct = 100.0 * results["idle"][0] / full
    quarter_pct = 100.0 * results["quarter"][0] / full
    print(f"idle_power_pct rseq_top {idle_pct:.2f}")
    print(f"quarter_power_pct rseq_top {quarter_pct:.2f}")

    # The figures are printed for diagnosis, but they do not count
    problems = [problem for name in RUNS for problem in results[name][4]]
    if problems:
        for problem in problems:
            print(f"power_ratios: FAIL: {problem} (see {os.path.join(work, problem.split(':')[0] + '_power.log')})")
        return 2
    failed = False
    if idle_pct > args.idle_max:
        print(f"power_ratios: FAIL: idle power is {idle_pct:.2f}% of full load, above the specification's {args.idle_max:g}%")
        failed = True
    if quarter_pct > args.quarter_max:
        print(f"power_ratios: FAIL: power at one header per four cycles is {quarter_pct:.2f}% of full load, "
              f"above the specification's {args.quarter_max:g}%")
        failed = True
    if failed:
        return 1
    print("power_ratios: PASS" + (" (estimate)" if args.no_parasitics else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
