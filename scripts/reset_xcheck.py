#!/usr/bin/env python3
"""Four-state check that no control output of rseq_top is unknown after reset."""

import argparse
import glob
import os
import re
import signal
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "xcheck", "rseq_xcheck_tb.v")


class CheckError(Exception):
    pass


def default_models():
    flow_home = os.environ.get("FLOW_HOME", "")
    kit_ram = os.path.join(flow_home, "platforms", "asap7", "verilog", "fakeram_256x128.v")
    models = sorted(glob.glob(os.path.join(ROOT, "tb", "macros", "*.v")))
    models += sorted(glob.glob(os.path.join(ROOT, "tb", "cells", "*.v")))
    return models + [kit_ram]


def run(command, log, timeout, cwd):
    # The tool runs in its own process group, so that a time-out also ends
    # the compiler stages that iverilog starts.
    try:
        with open(log, "w") as handle:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT,
                                       cwd=cwd, start_new_session=True)
    except OSError as error:
        raise CheckError(f"{command[0]} cannot run: {error}") from None
    try:
        returncode = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        raise CheckError(f"{command[0]} ran past {timeout} s (see {log})") from None
    if returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        raise CheckError(f"{command[0]} failed with code {returncode} (see {log}):\n" + "".join(tail))


def strip_specify(source, target):
    # Icarus cannot parse the kit model's edge-sensitive path delays, and they
    # carry no values, so the specify block is dropped from a scratch copy.
    with open(source) as handle:
        text = handle.read()
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.DOTALL | re.MULTILINE)
    with open(target, "w") as handle:
        handle.write(text)


def write_netlist(sources, models, work, top):
    """Flatten the RTL into a netlist of word-level operators with Yosys."""
    netlist = os.path.join(work, f"{top}_flat.v")
    script = os.path.join(work, "netlist.ys")
    packages = [path for path in sources if path.endswith("_pkg.sv")]
    others = [path for path in sources if not path.endswith("_pkg.sv")]
    lines = [
        "read_verilog -lib " + " ".join(models),
        # The flow's synthesis reads the RTL with slang's --compat=vcs (the
        # flow's synth_preamble.tcl), which lets a module use a signal that it
        # declares further down, as context_fetch does; the check reads it
        # the same way.
        f"read_slang --compat=vcs --top {top} " + " ".join(packages + others),
        f"hierarchy -check -top {top}",
        "proc",
        "flatten",
        "chformal -remove",
        "delete t:$print",
        "opt -fast",
        "memory -nomap",
        "memory_map",
        "opt -fast",
        "pmuxtree",
        "bwmuxmap",
        "opt -fast",
        # Enables and synchronous resets become multiplexers, as in the mapped
        # netlist, so that an unknown enable is not read as a hold.
        "dffunmap",
        "opt_clean -purge",
        f"write_verilog -noattr {netlist}",
    ]
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    run(["yosys", "-q", "-l", os.path.join(work, "yosys.log"), script],
        os.path.join(work, "yosys.out"), 1800, work)
    return netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sources", nargs="+", help="RTL files of the unit (packages are read first)")
    parser.add_argument("--top", default="rseq_top")
    parser.add_argument("--model", action="append", help="simulation model of a macro or cell (default: tb/macros, tb/cells and the kit's fakeram_256x128)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "reset_xcheck"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--core-reset-cycles", type=int, help="core reset length (default: the bench's, which overlaps the register reset)")
    parser.add_argument("--reg-reset-cycles", type=int, help="register reset length in register-clock cycles")
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    try:
        sources = [os.path.abspath(path) for path in args.sources]
        models = [os.path.abspath(path) for path in (args.model or default_models())]
        for path in sources + models + [BENCH]:
            if not os.path.isfile(path):
                raise CheckError(f"{path}: no such file")

        simulation_models = []
        for path in models:
            target = os.path.join(work, "model_" + os.path.basename(path))
            strip_specify(path, target)
            simulation_models.append(target)

        for stale in ("xcheck.vvp", "simulation.log", f"{args.top}_flat.v"):
            if os.path.exists(os.path.join(work, stale)):
                os.remove(os.path.join(work, stale))
        netlist = write_netlist(sources, simulation_models, work, args.top)
        image = os.path.join(work, "xcheck.vvp")
        run(["iverilog", "-g2005", "-o", image, "-s", "rseq_xcheck_tb", BENCH, netlist] + simulation_models,
            os.path.join(work, "iverilog.log"), 1800, work)
        log = os.path.join(work, "simulation.log")
        plusargs = [f"+seed={args.seed}"]
        if args.core_reset_cycles is not None:
            plusargs.append(f"+core_reset_cycles={args.core_reset_cycles}")
        if args.reg_reset_cycles is not None:
            plusargs.append(f"+reg_reset_cycles={args.reg_reset_cycles}")
        run(["vvp", "-n", image] + plusargs, log, 1800, work)
    except CheckError as error:
        print(f"reset_xcheck: FAIL: {error}")
        return 2

    with open(log) as handle:
        lines = [line.rstrip() for line in handle if line.startswith("XCHECK")]
    for line in lines:
        print("  " + line)
    summary = [line for line in lines if line.startswith("XCHECK samples")]
    verdict = lines[-1] if lines else ""
    if not summary or verdict not in ("XCHECK PASS", "XCHECK FAIL"):
        print(f"reset_xcheck: FAIL: the simulation ended without a verdict (see {log})")
        return 2
    unknown = int(summary[0].split()[-1])
    print(f"reset_xcheck_unknown_samples {args.top} {unknown}")
    if verdict != "XCHECK PASS" or unknown != 0:
        print("reset_xcheck: FAIL: a control output is unknown after reset")
        return 1
    print("reset_xcheck: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
