#!/usr/bin/env python3
"""Setup and hold slack of rseq_top with its slices linked flat, in every mode at the slow and fast corners."""

import argparse
import glob
import json
import os
import re
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor

from gated_flops import NetlistError, write_verilog_from_odb
from reset_xcheck import CheckError, run

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = ("LVT", "RVT", "SLVT")
CORNERS = {"SS": "slow", "FF": "fast"}

# Cells with no pins have no timing model and link as black boxes, harmlessly
PHYSICAL_CELL = re.compile(r"module (TAPCELL|FILLER|DECAP)\w* not found")

SESSION = """\
{libraries}
read_verilog {top_netlist}
{block_netlists}
link_design {top}
{parasitics}
{tree}
{constraints}
{parasitics}
report_checks -path_delay max -digits 3 -fields {{slew cap fanout}}
report_checks -path_delay min -digits 3 -fields {{slew cap fanout}}
{annotation}
puts "FLAT_SLACK setup [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max]"
puts "FLAT_SLACK hold [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd min]"
puts "FLAT_DONE"
"""

# A net that reaches no load and no port has no wire, so its driver has no
# parasitics after extraction either. Only the other drivers count as bare.
ANNOTATION = """\
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set listed 0
set bare 0
set loadless 0
foreach line [split $annotation "\\n"] {
  if { [string match "Found * partially unannotated drivers." $line] } {
    set listed 0
    puts $line
  } elseif { [string match "Found * unannotated drivers." $line] } {
    set listed 1
  } elseif { $listed && [regexp {^ (\\S+)$} $line -> name] } {
    # A port's net carries the port's name in the flow's netlists
    set driver [get_pins -quiet $name]
    set net [expr { $driver eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver] }]
    set ends [expr { $net eq "" ? 2 : [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] }]
    if { $ends <= 1 } {
      incr loadless
    } else {
      incr bare
      if { $bare <= 5 } {
        puts "Unannotated driver $name"
      }
    }
  }
}
puts "PARASITICS bare $bare loadless $loadless"
"""


def read_problem(line):
    """True for a tool message that names something it could not read or find."""
    return bool(re.match(r"^(Error|Warning)( \d+)?: ", line)) and not PHYSICAL_CELL.search(line) \
        and (line.startswith("Error") or bool(re.search(r"not found|unknown|cannot|no .* found|black box", line)))


def corner_libraries(corner, macros):
    libraries = []
    for group in LIBRARY_GROUPS:
        for flavour in FLAVOURS:
            found = sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_2*.lib*")))
            if not found:
                raise CheckError(f"no {group} {flavour} {corner} Liberty under {PLATFORM}/lib/NLDM")
            libraries.append(found[0])
    for macro in macros:
        # The SRAM and register-file views are typical only; the SDC derates them.
        path = os.path.join(PLATFORM, "lib", "NLDM", f"{macro}.lib")
        if not os.path.isfile(path):
            raise CheckError(f"{path}: no such file")
        libraries.append(path)
    return libraries


def verilog(path, work):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    if path.endswith(".odb"):
        # Every level's results folder ends in base/, so the scratch folder is
        # named after the whole path.
        scratch = os.path.join(work, "netlist_" + re.sub(r"\W+", "_", os.path.abspath(path)).strip("_"))
        os.makedirs(scratch, exist_ok=True)
        try:
            path = write_verilog_from_odb(path, scratch)
        except NetlistError as error:
            raise CheckError(str(error)) from None
    return os.path.abspath(path)


def instances_of(netlist, module):
    with open(netlist) as handle:
        text = handle.read()
    return re.findall(rf"^\s*{module}\s+(\\?\S+)\s*\(", text, re.MULTILINE)


def spef(path, corner):
    # ASAP7 has one set of extraction rules, so the flow writes one SPEF that
    # serves every corner. A folder holds one file a corner instead.
    if os.path.isdir(path):
        path = os.path.join(path, f"{corner}.spef")
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    return os.path.abspath(path)


def session(mode, corner, args, netlists, config, work):
    top_netlist, block_netlists = netlists
    libraries = corner_libraries(corner, config["macros"])
    parasitics = []
    if args.parasitics:
        for module, source in args.block_parasitics:
            for instance in config["instances"][module]:
                parasitics.append(f"read_spef -path {instance} {spef(source, corner)}")
        parasitics.append(f"read_spef {spef(args.parasitics, corner)}")
    script = SESSION.format(
        libraries="\n".join(f"read_liberty {path}" for path in libraries),
        top_netlist=top_netlist,
        block_netlists="\n".join(f"read_verilog {path}" for path in block_netlists),
        top=config["top"],
        # A later set_load is timed wrongly until the SPEF is read again, so it
        # is read before the SDC (for the mean clock arrival) and after it.
        parasitics="\n".join(parasitics),
        tree="" if args.ideal_clocks else "set clock_tree_built 1",
        constraints="\n".join(f"read_sdc {os.path.join(ROOT, path)}" for path in config["modes"][mode]),
        annotation=ANNOTATION if args.parasitics else "",
    )
    name = f"{mode}_{corner}"
    path = os.path.join(work, f"{name}.tcl")
    with open(path, "w") as handle:
        handle.write(script)
    log = os.path.join(work, f"{name}.log")
    run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", path], log, 3600, ROOT)

    slack = {}
    errors = []
    unannotated = None
    partial = 0
    with open(log) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["FLAT_SLACK"] and len(words) == 4:
                slack[words[1]] = (float(words[2]), float(words[3]))
            elif words[:2] == ["PARASITICS", "bare"] and len(words) == 5:
                unannotated = (int(words[2]), int(words[4]))
            elif read_problem(line):
                errors.append(line.strip())
            elif re.match(r"^\s*Found \d+ partially unannotated drivers", line):
                partial = int(line.split()[1])
    if "FLAT_DONE" not in open(log).read() or len(slack) != 2:
        raise CheckError(f"{name}: the timing session ended early (see {log})")
    if args.parasitics and unannotated is None:
        raise CheckError(f"{name}: no count of drivers without parasitics (see {log})")
    bare, loadless = unannotated or (0, 0)
    return name, slack, errors, (bare, partial, loadless), log


def read_config(path, top_netlist, block_netlists, modes=None, top=None):
    """Modes and macros from the sign-off configuration, blocks from their netlists."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    if top is None:
        with open(os.path.join(ROOT, config["design"])) as handle:
            top = json.load(handle)["top"]
    if modes:
        modes = dict(modes)
    else:
        modes = {mode["name"]: mode["sdc"] for mode in config.get("mode", [])}
    if not modes:
        raise CheckError(f"{path} names no mode")
    macros = [macro["name"] for macro in config.get("macro", []) if "lib" not in macro]
    instances = {}
    for netlist in block_netlists:
        with open(netlist) as handle:
            for block in re.findall(r"^module\s+(\w+)", handle.read(), re.MULTILINE):
                instances[block] = instances_of(top_netlist, block)
    if not any(instances.values()):
        raise CheckError(f"{top_netlist} has no instance of a block, among {sorted(instances)}")
    instances = {block: found for block, found in instances.items() if found}
    return {"top": top, "modes": modes, "macros": macros, "instances": instances}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="top level's final netlist (.v or .odb)")
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST",
                        help="a hardened block's final netlist, linked flat into every instance")
    parser.add_argument("--parasitics", metavar="SPEF",
                        help="top level's SPEF, or a folder with its SS.spef and FF.spef")
    parser.add_argument("--block-parasitics", action="append", default=[], metavar="MODULE=SPEF",
                        help="a block's SPEF (or folder of them), read into each of its instances")
    parser.add_argument("--no-parasitics", action="store_true",
                        help="time without wires, for netlists that have no extraction yet (an estimate)")
    parser.add_argument("--ideal-clocks", action="store_true", help="for netlists without a clock tree (an estimate)")
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff", "rseq_top.toml"),
                        help="sign-off configuration of the top, for its modes, macros and blocks")
    parser.add_argument("--top", help="top module (default: the configuration's design)")
    parser.add_argument("--mode", action="append", default=[], metavar="NAME=SDC[,SDC]",
                        help="a mode and its constraints, in place of the configuration's modes")
    parser.add_argument("--name", default="rseq_top_flat")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "flat_timing"))
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    try:
        if not args.parasitics and not args.no_parasitics:
            raise CheckError("give --parasitics and --block-parasitics, or --no-parasitics for an estimate")
        pairs = []
        for entry in args.block_parasitics:
            module, separator, source = entry.partition("=")
            if not separator:
                raise CheckError(f"--block-parasitics {entry}: expected MODULE=SPEF")
            pairs.append((module, source))
        args.block_parasitics = pairs
        top_netlist = verilog(args.netlist, work)
        block_netlists = [verilog(path, work) for path in args.block]
        modes = []
        for entry in args.mode:
            mode, separator, files = entry.partition("=")
            if not separator:
                raise CheckError(f"--mode {entry}: expected NAME=SDC[,SDC]")
            modes.append((mode, files.split(",")))
        if not block_netlists:
            raise CheckError("give --block with each hardened block's netlist")
        config = read_config(args.config, top_netlist, block_netlists, modes, args.top)
        if args.parasitics and sorted(config["instances"]) != sorted(module for module, _ in pairs):
            raise CheckError(f"give --block-parasitics for each of {sorted(config['instances'])}")

        jobs = [(mode, corner) for mode in config["modes"] for corner in CORNERS]
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(session, mode, corner, args, (top_netlist, block_netlists), config, work)
                       for mode, corner in jobs]
            results = [future.result() for future in futures]
    except (CheckError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"flat_timing: FAIL: {error}")
        return 2

    estimate = args.no_parasitics or args.ideal_clocks
    if estimate:
        left_out = [text for flag, text in ((args.no_parasitics, "no parasitics"),
                                            (args.ideal_clocks, "ideal clocks")) if flag]
        print(f"flat_timing: estimate with {' and '.join(left_out)}")
    failed = []
    unreadable = []
    for (mode, corner), (name, slack, errors, unannotated, log) in zip(jobs, results):
        for line in errors[:5]:
            print(f"  {name}: {line}")
        if errors:
            unreadable.append(f"{name}: {len(errors)} errors or unmatched names (see {log})")
        # A net that crosses into a block is split between two SPEF files, so
        # its driver may count as partly annotated. Only bare drivers fail.
        if args.parasitics and unannotated[0]:
            unreadable.append(f"{name}: {unannotated[0]} drivers without parasitics (see {log})")
        elif args.parasitics:
            print(f"  {name}: every driver has parasitics, {unannotated[1]} of them in part "
                  f"({unannotated[2]} drive no load and have none)")
        for check, figure in (("hold", "flat_hold_ns"), ("setup", "flat_setup_ns")):
            worst, total = slack[check]
            if abs(worst) > 1.0:
                unreadable.append(f"{name}: no constrained {check} path")
                continue
            print(f"  {name} {check}: worst {worst * 1e9:.4f} ns, total negative {total * 1e9:.4f} ns")
            print(f"{figure} {args.name}/{mode}/{CORNERS[corner]} {worst * 1e9:.4f}")
            if worst < 0:
                failed.append(f"{name} {check} slack {worst * 1e9:.4f} ns")
    if unreadable:
        for line in unreadable:
            print(f"flat_timing: FAIL: {line}")
        return 2
    if failed:
        for line in failed:
            print(f"flat_timing: FAIL: {line}")
        return 1
    print("flat_timing: PASS" + (" (estimate)" if estimate else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
