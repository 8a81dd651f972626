#!/usr/bin/env python3
"""Power of the handed-off netlists by level and unit, with the power, gating, SRAM and SLVT figures of the checks."""

import argparse
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from types import SimpleNamespace

import gated_flops
import sram_accesses
import vt_share
from flat_timing import ANNOTATION, corner_libraries, read_config, read_problem
from power_ratios import IDLE_MAX_PCT, QUARTER_MAX_PCT, RUNS, SESSION, spef_commands
from reset_xcheck import CheckError, run

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SLICE = "rseq_slice"
TOP = "rseq_top"

# Every leaf's power, summed by level, slice instance, unit and kind. A unit
# is the u_ name that a flattened cell's name starts with; the clock tree,
# buffers and glue that synthesis named afresh belong to no unit.
UNIT_SUMS = """\
set scene [sta::cmd_scene]
set macros {{{macros}}}
set slices {{{slices}}}
array set sums {{}}
foreach instance [sta::network_leaf_instances] {{
  set path [split [string map {{\\\\ {{}}}} [get_full_name $instance]] /]
  if {{ [llength $path] > 1 && [lindex $path 0] in $slices }} {{
    set key "{block} [lindex $path 0]"
    set local [lindex $path 1]
  }} else {{
    set key "{top} -"
    set local [lindex $path 0]
  }}
  set unit -
  regexp {{^(u_[A-Za-z0-9_]+)\\.}} $local -> unit
  set kind [expr {{ [get_property $instance ref_name] in $macros ? "macro" : "cells" }}]
  set total [lindex [sta::instance_power $instance $scene] 3]
  set index "$key $unit $kind"
  if {{ [info exists sums($index)] }} {{
    set sums($index) [expr {{ $sums($index) + $total }}]
  }} else {{
    set sums($index) $total
  }}
}}
foreach index [lsort [array names sums]] {{
  puts "UNIT_POWER $index $sums($index)"
}}
puts "UNITS_DONE"
"""


def newer(path, others):
    return all(os.path.getmtime(path) >= os.path.getmtime(other) for other in others)


def same_file(first, second):
    """A copy made with its time kept: same size and modification time."""
    one, two = os.stat(first), os.stat(second)
    return one.st_size == two.st_size and int(one.st_mtime) == int(two.st_mtime)


def read_record(checks, name, netlists):
    """Figure lines and verdict of one check's record, which must be of these netlists."""
    path = os.path.join(checks, f"{name}.txt")
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file (run make check-{name})")
    figures = {}
    verdict = None
    commands = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("$ "):
                commands.append(words[1:])
            elif line.startswith(f"check {name}: "):
                verdict = words[-1]
            elif len(words) == 3 and re.match(r"^[a-z_]+$", words[0]) and re.match(r"^[-+0-9.]+$", words[2]):
                figures[(words[0], words[1])] = float(words[2])
    if verdict is None:
        raise CheckError(f"{path}: the check has no verdict, so it did not finish")
    if netlists:
        used = [argument.split("=")[-1] for command in commands for argument in command
                if argument.split("=")[-1].endswith(".v")]
        if not used:
            raise CheckError(f"{path}: names no netlist")
        for netlist in used:
            if not os.path.isfile(netlist) or not any(same_file(netlist, ours) for ours in netlists):
                raise CheckError(f"{path}: ran on {netlist}, which is not one of the handed-off netlists")
            if not newer(path, [netlist]):
                raise CheckError(f"{path} is older than {netlist}")
    return figures, verdict, path


def session(name, saif, arguments, config, parasitics, work):
    top_netlist, block_netlist = arguments.netlists
    script = SESSION.format(
        libraries="\n".join(f"read_liberty {path}" for path in corner_libraries(arguments.corner, config["macros"])),
        top_netlist=top_netlist,
        block_netlists=f"read_verilog {block_netlist}",
        top=config["top"],
        parasitics="\n".join(parasitics),
        constraints="\n".join(f"read_sdc {os.path.join(ROOT, path)}" for path in config["modes"]["func"]),
        annotation=ANNOTATION,
        saif=saif,
    )
    script += UNIT_SUMS.format(macros=" ".join(config["macros"]), slices=" ".join(config["instances"][SLICE]),
                               block=SLICE, top=TOP)
    path = os.path.join(work, f"{name}_units.tcl")
    with open(path, "w") as handle:
        handle.write(script)
    log = os.path.join(work, f"{name}_units.log")
    run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", path], log, 3600, ROOT)

    with open(log) as handle:
        text = handle.read()
    if "UNITS_DONE" not in text:
        raise CheckError(f"{name}: the power session ended early (see {log})")
    problems = [line.strip() for line in text.splitlines() if read_problem(line)]
    if problems:
        raise CheckError(f"{name}: {len(problems)} errors or unmatched names, such as {problems[0]} (see {log})")
    bare = re.search(r"^PARASITICS bare (\d+) loadless \d+$", text, re.MULTILINE)
    if not bare or int(bare.group(1)):
        raise CheckError(f"{name}: {bare.group(1) if bare else 'an unknown number of'} drivers without parasitics (see {log})")
    sums = {}
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["UNIT_POWER"] and len(words) == 6:
            sums[tuple(words[1:5])] = float(words[5]) * 1e3
    if not sums:
        raise CheckError(f"{name}: no instance power (see {log})")
    return sums


def total(sums, **match):
    fields = ("level", "instance", "unit", "kind")
    return sum(value for key, value in sums.items()
               if all(key[fields.index(field)] == wanted for field, wanted in match.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", help="hand-off folder, with NAME/NAME.v and NAME/NAME.spef of each level")
    parser.add_argument("--checks", default=os.path.join(ROOT, "build", "checks"),
                        help="folder of the check records and of check-power_ratios' activity")
    parser.add_argument("--corner", default="TT", choices=("TT", "SS", "FF"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--work", help="folder for the sessions (default: power/ in the hand-off folder)")
    args = parser.parse_args()

    folder = os.path.abspath(args.handoff)
    work = os.path.abspath(args.work or os.path.join(folder, "power"))
    os.makedirs(work, exist_ok=True)
    top_netlist = os.path.join(folder, TOP, f"{TOP}.v")
    block_netlist = os.path.join(folder, SLICE, f"{SLICE}.v")
    netlists = [top_netlist, block_netlist]
    try:
        for path in netlists + [os.path.join(folder, name, f"{name}.spef") for name in (TOP, SLICE)]:
            if not os.path.isfile(path):
                raise CheckError(f"{path}: no such file")
        records = {name: read_record(args.checks, name, netlists if name != "sram_accesses" else [])
                   for name in ("power_ratios", "gated_flops", "sram_accesses", "vt_share")}
        activity = {}
        for name in RUNS:
            saif = os.path.join(args.checks, "power_ratios", f"{name}_pins.saif")
            if not os.path.isfile(saif):
                raise CheckError(f"{saif}: no such file (run make check-power_ratios)")
            if not newer(saif, netlists):
                raise CheckError(f"{saif} is older than the netlists")
            activity[name] = saif

        arguments = SimpleNamespace(
            parasitics=os.path.join(folder, TOP, f"{TOP}.spef"),
            block_parasitics=[(SLICE, os.path.join(folder, SLICE, f"{SLICE}.spef"))],
            corner=args.corner, netlists=(top_netlist, block_netlist))
        config = read_config(os.path.join(ROOT, "signoff", f"{TOP}.toml"), top_netlist, [block_netlist])
        if SLICE not in config["instances"]:
            raise CheckError(f"{top_netlist}: no instance of {SLICE}")
        parasitics = spef_commands(arguments, config)
        with ThreadPoolExecutor(max_workers=max(1, min(args.threads, len(RUNS)))) as pool:
            futures = {name: pool.submit(session, name, activity[name], arguments, config, parasitics, work)
                       for name in RUNS}
            sums = {name: future.result() for name, future in futures.items()}
    except (CheckError, gated_flops.NetlistError, OSError, KeyError, ValueError) as error:
        print(f"power_report: FAIL: {error}")
        return 2

    windows = list(RUNS)
    slices = config["instances"][SLICE]
    print(f"power_report: {top_netlist} with {len(slices)} x {block_netlist}, their SPEF, {args.corner} corner, "
          f"activity of {os.path.join(args.checks, 'power_ratios')}")

    # By level
    print("\nPower by level, mW          " + "".join(f"{name:>10s} cells{name:>8s} macros" for name in windows))
    rows = [(f"{TOP} own", {"level": TOP})] + [(instance, {"instance": instance}) for instance in slices]
    rows.append(("whole unit", {}))
    for label, match in rows:
        print(f"  {label:24s}" + "".join(f"{total(sums[name], kind='cells', **match):16.3f}"
                                         f"{total(sums[name], kind='macro', **match):15.3f}" for name in windows))

    # By unit, standard cells and macros
    for kind, title in (("cells", "Standard cells"), ("macro", "Macros")):
        print(f"\n{title} by unit, mW          " + "".join(f"{name:>10s}" for name in windows)
              + "      idle %   quarter %")
        for level, label in ((TOP, "top"), (SLICE, f"{len(slices)} slices")):
            units = sorted({key[2] for name in windows for key, value in sums[name].items()
                            if key[0] == level and key[3] == kind and value > 0})
            for unit in units:
                figures = [total(sums[name], level=level, unit=unit, kind=kind) for name in windows]
                if not any(figures):
                    continue
                shares = [100.0 * figure / figures[0] if figures[0] else 0.0 for figure in figures[1:]]
                shown = "cells of no unit" if unit == "-" else unit
                print(f"  {label:9s} {shown:24s}" + "".join(f"{figure:10.3f}" for figure in figures)
                      + "".join(f"{share:11.1f}%" for share in shares))

    print("  Macro power rests on the kit's typical-only SRAM and register-file views, so it is an estimate.")

    failures = []
    unreadable = []

    # Ratios, checked against the check's own figures from the same activity
    cells = {name: total(sums[name], kind="cells") for name in windows}
    figures, verdict, path = records["power_ratios"]
    print("\nStandard-cell power against full load")
    for name, limit in (("idle", IDLE_MAX_PCT), ("quarter", QUARTER_MAX_PCT)):
        ours = 100.0 * cells[name] / cells["full"]
        theirs = figures.get((f"{name}_power_pct", TOP))
        print(f"  {name:8s} {cells[name]:8.3f} of {cells['full']:.3f} mW, {ours:.2f}% (limit {limit:g}%, "
              f"check-power_ratios {theirs if theirs is not None else 'none'}%)")
        print(f"{name}_power_pct {TOP} {ours:.2f}")
        if theirs is None or abs(ours - theirs) > 0.1:
            unreadable.append(f"{name}: {ours:.2f}% here against {theirs}% in {path}, so the sums are not of the same activity")
        if ours > limit:
            failures.append(f"{name} power is {ours:.2f}% of full load, above {limit:g}%")

    # Figures of the other checks, as they stand in their records
    print("\nFigures of the checks")
    quoted = (("gated_flops", "gated_flops_pct", gated_flops.TARGET_PCT, "at least"),
              ("sram_accesses", "sram_accesses_per_hit", sram_accesses.TARGET, "at most"),
              ("vt_share", "slvt_cells_pct", vt_share.TARGET_PCT, "at most"))
    for name, figure, limit, sense in quoted:
        figures, verdict, path = records[name]
        found = {level: value for (key, level), value in figures.items() if key == figure}
        if not found:
            unreadable.append(f"{path}: no {figure}")
        for level, value in sorted(found.items()):
            print(f"  {figure} {level} {value:g} ({sense} {limit:g}, from {path}, {verdict})")
            if (value < limit) if sense == "at least" else (value > limit):
                failures.append(f"{figure} of {level} is {value:g}, {sense} {limit:g} wanted")
    if "vt_share" in records:
        levels = {level for (key, level) in records["vt_share"][0] if key == "slvt_cells_pct"}
        for level in (SLICE, TOP):
            if level not in levels:
                unreadable.append(f"{records['vt_share'][2]}: no SLVT share of {level}")

    for line in unreadable:
        print(f"power_report: FAIL: {line}")
    for line in failures:
        print(f"power_report: FAIL: {line}")
    if unreadable:
        return 2
    if failures:
        return 1
    print("power_report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
