#!/usr/bin/env python3
"""Reads every hand-off view back as its user would, and says what was read and what was not."""

import argparse
import os
import re
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor

from flat_timing import corner_libraries, instances_of, read_problem
from reset_xcheck import CheckError, run

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
CELL_LEFS = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
SLICE = "rseq_slice"
TOP = "rseq_top"
CORNERS = ("slow", "typical", "fast")

# Ports whose model arcs do not match a flat path one for one: clocks,
# resets behind synchronizers with their own exceptions, and test controls
# that the model was written with at a constant
MODEL_SKIPPED = re.compile(r"^(core_clk|reg_clk|core_rst_n|reg_rst_n|scan_en|test_mode)$")

# Test controls held constant when each level's model was written, by the
# flow's own constraints
MODEL_CASES = {SLICE: [], TOP: ["set_case_analysis 0 [get_ports test_mode]"]}

DELAY_TYPES = ("combinational", "rising_edge", "falling_edge")
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


class Views:
    """Files of one level in the hand-off folder."""

    def __init__(self, folder, name):
        self.name = name
        self.folder = os.path.join(folder, name)
        with open(os.path.join(ROOT, "signoff", f"{name}.toml"), "rb") as handle:
            config = tomllib.load(handle)
        self.modes = [mode["name"] for mode in config.get("mode", [])]
        self.macros = [macro["name"] for macro in config.get("macro", []) if "lib" not in macro]

    def path(self, kind):
        return os.path.join(self.folder, f"{self.name}{kind}")

    def expected(self):
        kinds = [".odb", ".gds", ".lef", ".v", ".spef"] + [f"_{corner}.lib" for corner in CORNERS]
        kinds += [f"_{mode}.sdc" for mode in self.modes]
        return [self.path(kind) for kind in kinds]


def read_liberty(path):
    """Pins of the one cell in a timing model, each with its direction and arcs."""
    pins = {}
    stack = []
    arc = None
    pending = ""
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        text = (pending + " " + line.strip()).strip() if pending else line.strip()
        if text.endswith("\\"):
            pending = text[:-1]
            continue
        pending = ""
        group = re.match(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', text)
        if group:
            kind, name = group.groups()
            stack.append((kind, name))
            if kind == "pin":
                pins.setdefault(name, {"direction": None, "arcs": []})
            elif kind == "timing":
                arc = {"related_pin": None, "timing_type": "combinational", "values": {}}
            continue
        if text == "}":
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            kind, _ = stack.pop()
            if kind == "timing":
                owner = [name for group_kind, name in stack if group_kind == "pin"]
                if owner:
                    pins[owner[-1]]["arcs"].append(arc)
                arc = None
            continue
        attribute = re.match(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;$', text)
        if attribute:
            key, value = attribute.groups()
            owner = [name for group_kind, name in stack if group_kind == "pin"]
            if arc is not None and key in ("related_pin", "timing_type"):
                arc[key] = value
            elif key == "direction" and owner and arc is None:
                pins[owner[-1]]["direction"] = value
            continue
        values = re.match(r'^values\s*\((.*)\)\s*;$', text)
        if values and arc is not None and stack:
            numbers = [float(number) for number in re.findall(r"[-+0-9.eE]+", values.group(1))]
            arc["values"][stack[-1][0]] = numbers
    if stack:
        raise CheckError(f"{path}: {len(stack)} groups left open")
    cells = re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', "\n".join(lines), re.MULTILINE)
    return cells, pins


def arc_figures(pins):
    """Worst setup and hold constraint per input and worst delay per output, in ps."""
    setup, hold, delay = {}, {}, {}
    for name, pin in pins.items():
        for arc in pin["arcs"]:
            numbers = [value for table, values in arc["values"].items() if table in TABLES for value in values]
            if not numbers:
                continue
            kind = arc["timing_type"]
            key = (name, arc["related_pin"], kind)
            if kind.startswith("setup"):
                setup[key] = max(numbers)
            elif kind.startswith("hold"):
                hold[key] = max(numbers)
            elif kind in DELAY_TYPES:
                delay[key] = max(numbers)
    return setup, hold, delay


def netlist_ports(path, module):
    """Port bits of a module in a flow netlist, with their directions."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^module\s+{module}\s*\(", text, re.MULTILINE)
    if not start:
        raise CheckError(f"{path}: no module {module}")
    end = text.index("endmodule", start.end())
    ports = {}
    buses = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\?\S+?)\s*;", re.MULTILINE)
    for direction, high, low, name in declaration.findall(text, start.end(), end):
        name = name.lstrip("\\")
        if high:
            high, low = int(high), int(low)
            buses[name] = (high, low)
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise CheckError(f"{path}: module {module} declares no port")
    return ports, buses


def check_files(levels, report):
    problems = []
    for level in levels:
        database = level.path(".odb")
        for path in level.expected():
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                problems.append(f"{path} is missing")
            elif os.path.isfile(database) and os.path.getmtime(path) < os.path.getmtime(database):
                problems.append(f"{path} is older than {database}")
    report.append(f"files: {sum(len(level.expected()) for level in levels)} expected, {len(problems)} missing or stale")
    return problems


def check_gds(levels, report):
    """Top cell, empty cells and, at the top, the slices merged in."""
    import klayout.db as db

    problems = []
    sizes = {}
    for level in levels:
        path = level.path(".gds")
        layout = db.Layout()
        layout.read(path)
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [level.name]:
            problems.append(f"{path}: top cells {tops}, expected {level.name} alone")
            continue
        top = layout.cell(level.name)
        box = top.dbbox()
        sizes[level.name] = (box.width(), box.height())
        # The kit has no layout for the SRAM and register files
        empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in level.macros]
        if empty:
            problems.append(f"{path}: {len(empty)} cells without layout, such as {empty[0]}")
        line = f"read {path}: top cell {level.name}, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells"
        if level.name == TOP:
            placed = sum(1 for instance in top.each_inst() if instance.cell.name == SLICE)
            wanted = len(instances_of(level.path(".v"), SLICE))
            slice_cell = layout.cell(SLICE)
            filled = slice_cell is not None and not slice_cell.is_empty() and slice_cell.child_cells() > 0
            line += f", {placed} slices placed ({wanted} in the netlist), slice layout {'merged' if filled else 'absent'}"
            if placed != wanted or not filled:
                problems.append(f"{path}: {placed} slices placed against {wanted} in the netlist, "
                                f"slice layout {'merged' if filled else 'absent'}")
        report.append(line)
    return problems, sizes


LEF_SESSION = """\
read_lef {tech}
{cell_lefs}
read_lef {lef}
set master [[ord::get_db] findMaster {name}]
if {{ $master eq "NULL" }} {{
  puts "VIEW_ERROR no macro {name} in {lef}"
  exit 1
}}
puts "LEF_SIZE [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]"
foreach mterm [$master getMTerms] {{
  puts "LEF_PIN [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
}}
{liberty}
puts "VIEW_DONE"
"""

LINK_SESSION = """\
read_lef {tech}
{lefs}
{libraries}
read_verilog {netlist}
link_design {name}
{parasitics}
read_sdc {sdc}
{parasitics}
set linked 0
foreach instance [get_cells -hierarchical *] {{
  if {{ [get_property $instance ref_name] eq "{block}" }} {{
    incr linked
  }}
}}
puts "LINKED {block} $linked"
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
puts $unconstrained
puts "SLACK setup [sta::worst_slack_cmd max]"
puts "SLACK hold [sta::worst_slack_cmd min]"
puts "VIEW_DONE"
"""

# Same clocks, port delays and loads around the model and around the flat
# netlist, so that their port paths can be compared. Neither has a derate,
# because write_timing_model leaves the constraints' derates out of its arcs.
# The model's clock pin carries the tree's insertion delay as clock tree path
# arcs, and its output arcs count from the end of the tree, so the clocks are
# propagated around the model too.
PORT_TIMING = """\
proc worst_slack {{side args}} {{
  set worst ""
  foreach path [find_timing_paths {{*}}$args -path_delay $side -group_path_count 1] {{
    set slack [sta::time_ui_sta [get_property $path slack]]
    if {{ $worst eq "" || $slack < $worst }} {{
      set worst $slack
    }}
  }}
  return [expr {{ $worst eq "" ? "none" : $worst }}]
}}
{clocks}
set_propagated_clock [all_clocks]
{delays}
set_load 4 [all_outputs]
set inputs [get_ports {{{inputs}}}]
set outputs [get_ports {{{outputs}}}]
puts "PORT_SLACK input setup [worst_slack max -from $inputs]"
puts "PORT_SLACK input hold [worst_slack min -from $inputs]"
puts "PORT_SLACK output setup [worst_slack max -to $outputs]"
puts "PORT_SLACK output hold [worst_slack min -to $outputs]"
puts "VIEW_DONE"
"""


def session(tool, script, name, work):
    path = os.path.join(work, f"{name}.tcl")
    with open(path, "w") as handle:
        handle.write(script)
    log = os.path.join(work, f"{name}.log")
    command = [tool, "-no_init", "-no_splash", "-threads", "1", "-exit", path]
    run(command, log, 3600, work)
    with open(log) as handle:
        text = handle.read()
    if "VIEW_DONE" not in text:
        raise CheckError(f"{name}: the session ended early (see {log})")
    return text, log


def macro_lefs(level, extra=()):
    return [os.path.join(PLATFORM, "lef", f"{macro}.lef") for macro in level.macros] + list(extra)


def read_views(level, work):
    """LEF and every Liberty view of a level in one fresh session."""
    libraries = "\n".join(f"read_liberty {level.path(f'_{corner}.lib')}\n"
                          f"puts \"LIB_CELLS {corner} [get_full_name [get_lib_cells {level.name}_{corner}/*]]\""
                          for corner in CORNERS)
    script = LEF_SESSION.format(tech=TECH_LEF, cell_lefs="\n".join(f"read_lef {path}" for path in CELL_LEFS),
                                lef=level.path(".lef"), name=level.name, liberty=libraries)
    text, log = session("openroad", script, f"{level.name}_views", work)
    size = None
    lef_pins = {}
    cells = {}
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LEF_SIZE"]:
            size = (float(words[1]), float(words[2]))
        elif words[:1] == ["LEF_PIN"]:
            lef_pins[words[1]] = (words[2], words[3])
        elif words[:1] == ["LIB_CELLS"]:
            cells[words[1]] = words[2:]
    errors = [line.strip() for line in text.splitlines() if re.match(r"^\[ERROR", line) or read_problem(line)]
    return size, lef_pins, cells, errors, log


def compare_pins(level, lef_pins, liberties, report):
    """LEF, Liberty and netlist agree on every signal pin and its direction."""
    problems = []
    ports, _ = netlist_ports(level.path(".v"), level.name)
    signal = {name: kind.lower() for name, (kind, use) in lef_pins.items() if use not in ("POWER", "GROUND")}
    supplies = sorted(name for name, (_, use) in lef_pins.items() if use in ("POWER", "GROUND"))
    if set(signal) != set(ports):
        only_lef = sorted(set(signal) - set(ports))
        only_netlist = sorted(set(ports) - set(signal))
        problems.append(f"{level.path('.lef')}: pins differ from the netlist ({len(only_lef)} only in the LEF, "
                        f"such as {only_lef[:3]}; {len(only_netlist)} only in the netlist, such as {only_netlist[:3]})")
    turned = sorted(name for name in set(signal) & set(ports) if signal[name] != ports[name])
    if turned:
        problems.append(f"{level.path('.lef')}: {len(turned)} pins with another direction than in the netlist, such as {turned[0]}")
    for corner, (cells, pins) in liberties.items():
        bits = {name: pin["direction"] for name, pin in pins.items() if name not in supplies}
        if cells != [level.name]:
            problems.append(f"{level.path(f'_{corner}.lib')}: cells {cells}, expected {level.name}")
        missing = sorted(set(ports) - set(bits))
        extra = sorted(set(bits) - set(ports))
        if missing or extra:
            problems.append(f"{level.path(f'_{corner}.lib')}: {len(missing)} ports without a pin, such as {missing[:3]}; "
                            f"{len(extra)} pins that are no port, such as {extra[:3]}")
        turned = sorted(name for name in set(bits) & set(ports) if bits[name] != ports[name])
        if turned:
            problems.append(f"{level.path(f'_{corner}.lib')}: {len(turned)} pins with another direction, such as {turned[0]}")
    report.append(f"  pins: {len(ports)} ports in the netlist, {len(signal)} signal pins in the LEF, "
                  f"supplies {', '.join(supplies) or 'none'}")
    return problems


def compare_corners(level, liberties, report):
    """Each delay arc is ordered fast, typical, slow across the three views."""
    problems = []
    figures = {corner: arc_figures(pins) for corner, (_, pins) in liberties.items()}
    slow_delay = figures["slow"][2]
    fast_delay = figures["fast"][2]
    typical_delay = figures["typical"][2]
    common = sorted(set(slow_delay) & set(fast_delay) & set(typical_delay))
    turned = [key for key in common if not fast_delay[key] <= typical_delay[key] <= slow_delay[key]]
    for corner in CORNERS:
        setup, hold, delay = figures[corner]
        worst_setup = max(setup.items(), key=lambda item: item[1], default=None)
        worst_delay = max(delay.items(), key=lambda item: item[1], default=None)
        parts = [f"{len(setup)} setup, {len(hold)} hold, {len(delay)} delay arcs"]
        if worst_setup:
            parts.append(f"largest setup {worst_setup[1]:.1f} ps at {worst_setup[0][0]}")
        if worst_delay:
            parts.append(f"slowest output {worst_delay[1]:.1f} ps at {worst_delay[0][0]}")
        report.append(f"  {corner}: " + ", ".join(parts))
        if not setup or not delay:
            problems.append(f"{level.path(f'_{corner}.lib')}: no setup or no delay arc")
    arcs = set(slow_delay) | set(fast_delay) | set(typical_delay)
    if len(common) != len(arcs):
        problems.append(f"{level.name}: the corners' views have different delay arcs ({len(common)} of {len(arcs)} in all three)")
    if turned:
        key = turned[0]
        problems.append(f"{level.name}: {len(turned)} delay arcs are not ordered fast <= typical <= slow, such as "
                        f"{key[0]} from {key[1]}: {fast_delay[key]:.1f}, {typical_delay[key]:.1f}, {slow_delay[key]:.1f} ps")
    report.append(f"  corners: {len(common) - len(turned)} of {len(common)} delay arcs ordered fast <= typical <= slow")
    return problems


def link_level(level, mode, slice_views, work):
    """The level's netlist linked against its own cells and, at the top, the slice's views, then timed at SS."""
    macros = corner_libraries("SS", level.macros)
    lefs = [f"read_lef {path}" for path in CELL_LEFS + macro_lefs(level)]
    block = "none"
    parasitics = [f"read_spef {level.path('.spef')}"]
    if slice_views:
        lefs.append(f"read_lef {slice_views.path('.lef')}")
        macros.append(slice_views.path("_slow.lib"))
        block = SLICE
    script = LINK_SESSION.format(tech=TECH_LEF, lefs="\n".join(lefs),
                                 libraries="\n".join(f"read_liberty {path}" for path in macros),
                                 netlist=level.path(".v"), name=level.name, block=block,
                                 parasitics="\n".join(parasitics), sdc=level.path(f"_{mode}.sdc"))
    text, log = session("openroad", script, f"{level.name}_{mode}_link", work)
    figures = {}
    linked = None
    unconstrained = 0
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["SLACK"] and len(words) == 3:
            figures[words[1]] = float(words[2]) * 1e9
        elif words[:1] == ["LINKED"] and len(words) == 3:
            linked = int(words[2])
        match = re.search(r"There (?:are|is) (\d+) unconstrained endpoints?", line)
        if match:
            unconstrained = int(match.group(1))
    errors = [line.strip() for line in text.splitlines() if re.match(r"^\[ERROR", line) or read_problem(line)]
    return figures, linked, unconstrained, errors, log


def port_constraints(level, model_pins):
    """Clocks of the level's functional constraints, and zero port delays on the clock of each model arc."""
    clocks = []
    clock_of_port = {}
    with open(level.path("_func.sdc")) as handle:
        for line in handle:
            if line.startswith(("create_clock", "set_clock_uncertainty")):
                clocks.append(line.rstrip())
            match = re.match(r"^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]", line)
            if match:
                clock_of_port[match.group(2)] = match.group(1)
    if not clock_of_port:
        raise CheckError(f"{level.path('_func.sdc')}: no clock")
    delays = []
    inputs = []
    outputs = []
    for name, pin in sorted(model_pins.items()):
        if MODEL_SKIPPED.match(name.split("[")[0]):
            continue
        related = {(arc["related_pin"], arc["timing_type"]) for arc in pin["arcs"]}
        setup_clocks = sorted({clock for clock, kind in related if kind.startswith("setup") and clock})
        output_clocks = sorted({clock for clock, kind in related if kind == "rising_edge" and clock})
        if pin["direction"] == "input" and len(setup_clocks) == 1 and setup_clocks[0] in clock_of_port:
            delays.append(f"set_input_delay 0 -clock {clock_of_port[setup_clocks[0]]} [get_ports {{{name}}}]")
            inputs.append(name)
        elif pin["direction"] == "output" and len(output_clocks) == 1 and output_clocks[0] in clock_of_port:
            delays.append(f"set_output_delay 0 -clock {clock_of_port[output_clocks[0]]} [get_ports {{{name}}}]")
            outputs.append(name)
    return clocks, delays, inputs, outputs


def parse_port_slack(text):
    found = {}
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["PORT_SLACK"] and len(words) == 4:
            found[(words[1], words[2])] = None if words[3] == "none" else float(words[3]) * 1e9
    return found


def time_model(level, model_pins, work):
    """The level as one cell of its slow view, in a wrapper of its own ports."""
    ports, buses = netlist_ports(level.path(".v"), level.name)
    names = sorted({name.split("[")[0] for name in ports})
    lines = [f"module {level.name}_wrapper ({', '.join(names)});"]
    for name in names:
        direction = ports.get(name) or ports[f"{name}[{buses[name][1]}]"]
        width = f" [{buses[name][0]}:{buses[name][1]}]" if name in buses else ""
        lines.append(f"  {direction}{width} {name};")
    lines.append(f"  {level.name} u_unit (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    wrapper = os.path.join(work, f"{level.name}_wrapper.v")
    with open(wrapper, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    clocks, delays, inputs, outputs = port_constraints(level, model_pins)
    script = (f"read_liberty {level.path('_slow.lib')}\nread_verilog {wrapper}\nlink_design {level.name}_wrapper\n"
              + PORT_TIMING.format(clocks="\n".join(clocks), delays="\n".join(delays),
                                   inputs=" ".join(inputs), outputs=" ".join(outputs)))
    text, log = session("sta", script, f"{level.name}_model_ports", work)
    return parse_port_slack(text), len(inputs), len(outputs), log


def time_flat(level, block, model_pins, work):
    """The same port paths on the level's own netlist, with any slices linked flat from theirs."""
    libraries = corner_libraries("SS", level.macros)
    netlists = [level.path(".v")]
    parasitics = []
    if block:
        netlists.append(block.path(".v"))
        parasitics = [f"read_spef -path {instance} {block.path('.spef')}"
                      for instance in instances_of(level.path(".v"), SLICE)]
    parasitics.append(f"read_spef {level.path('.spef')}")
    clocks, delays, inputs, outputs = port_constraints(level, model_pins)
    script = ("\n".join(f"read_liberty {path}" for path in libraries) + "\n"
              + "\n".join(f"read_verilog {path}" for path in netlists) + f"\nlink_design {level.name}\n"
              + "\n".join(parasitics + MODEL_CASES[level.name]) + "\n"
              + PORT_TIMING.format(clocks="\n".join(clocks),
                                   delays="\n".join(delays), inputs=" ".join(inputs), outputs=" ".join(outputs)))
    text, log = session("sta", script, f"{level.name}_flat_ports", work)
    return parse_port_slack(text), log


def flat_record(path):
    """Figures of the last check-flat_timing run, when there is one."""
    if not path or not os.path.isfile(path):
        return None
    found = {}
    verdict = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] in ("flat_setup_ns", "flat_hold_ns"):
                found[f"{words[0]} {words[1]}"] = float(words[2])
            elif line.startswith("check flat_timing:"):
                verdict = line.strip()
    return found, verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", help="hand-off folder, with one folder a level")
    parser.add_argument("--flat-record", help="record of check-flat_timing, quoted beside the model's figures")
    # A model arc has one table for both path types, so hold at its outputs
    # can read some ps more than flat (16 ps on the slice's drt-18 views)
    parser.add_argument("--tolerance", type=float, default=0.020,
                        help="largest difference in ns between the model's port slack and the flat one")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", help="folder for the sessions (default: check/ in the hand-off folder)")
    args = parser.parse_args()

    folder = os.path.abspath(args.handoff)
    work = os.path.abspath(args.work or os.path.join(folder, "check"))
    os.makedirs(work, exist_ok=True)
    report = [f"handoff_check: {folder}"]
    problems = []
    unreadable = []
    try:
        block = Views(folder, SLICE)
        top = Views(folder, TOP)
        levels = (block, top)
        unreadable += check_files(levels, report)
        if unreadable:
            raise CheckError("the hand-off is incomplete")

        with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
            views = {level.name: pool.submit(read_views, level, work) for level in levels}
            links = {(level.name, mode): pool.submit(link_level, level, mode, block if level is top else None, work)
                     for level in levels for mode in level.modes}
            gds_problems, gds_sizes = check_gds(levels, report)
            problems += gds_problems

            liberties = {}
            for level in levels:
                size, lef_pins, cells, errors, log = views[level.name].result()
                report.append(f"read {level.path('.lef')}: {size[0]:.3f} x {size[1]:.3f} um, {len(lef_pins)} pins "
                              f"(tech LEF and {len(CELL_LEFS)} cell LEFs first)")
                for corner in CORNERS:
                    report.append(f"read {level.path(f'_{corner}.lib')}: cells {' '.join(cells.get(corner, [])) or 'none'}")
                if errors:
                    unreadable.append(f"{level.name}: {len(errors)} errors reading the views, such as {errors[0]} (see {log})")
                gds_size = gds_sizes.get(level.name)
                if gds_size and max(abs(gds_size[0] - size[0]), abs(gds_size[1] - size[1])) > 0.001:
                    problems.append(f"{level.name}: GDS {gds_size[0]:.3f} x {gds_size[1]:.3f} um against the LEF's "
                                    f"{size[0]:.3f} x {size[1]:.3f} um")
                liberties[level.name] = {corner: read_liberty(level.path(f"_{corner}.lib")) for corner in CORNERS}
                problems += compare_pins(level, lef_pins, liberties[level.name], report)
                problems += compare_corners(level, liberties[level.name], report)

            ports = {}
            for level in levels:
                model_pins = liberties[level.name]["slow"][1]
                ports[level.name] = (pool.submit(time_model, level, model_pins, work),
                                     pool.submit(time_flat, level, block if level is top else None, model_pins, work))

            for (name, mode), future in links.items():
                level = block if name == SLICE else top
                figures, linked, unconstrained, errors, log = future.result()
                wanted = len(instances_of(level.path(".v"), SLICE)) if level is top else 0
                line = (f"read {level.path('.v')} with {level.path('.spef')} and {level.path(f'_{mode}.sdc')}, SS: "
                        f"setup {figures.get('setup', float('nan')):.4f} ns, hold {figures.get('hold', float('nan')):.4f} ns, "
                        f"{unconstrained} unconstrained endpoints")
                if level is top:
                    line += f", {linked} slices linked to {block.path('.lef')} and {block.path('_slow.lib')}"
                report.append(line)
                if errors:
                    unreadable.append(f"{name} {mode}: {len(errors)} errors or unmatched names, such as {errors[0]} (see {log})")
                if len(figures) != 2:
                    unreadable.append(f"{name} {mode}: no slack (see {log})")
                if level is top and linked != wanted:
                    unreadable.append(f"{name} {mode}: {linked} of {wanted} slices linked to the slice's views (see {log})")

            ports = {name: (model.result(), flat.result()) for name, (model, flat) in ports.items()}
    except (CheckError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        unreadable.append(str(error))
        ports = {}

    for name, ((model_slack, inputs, outputs, model_log), (flat_slack, flat_log)) in ports.items():
        report.append(f"timed {name}_wrapper on {name}_slow.lib against {name}.v flat, both with clocks at the "
                      f"ports, zero port delays, 4 fF loads and no derate ({inputs} inputs, {outputs} outputs)")
        report.append("  paths           model ns   flat ns")
        for key in (("input", "setup"), ("input", "hold"), ("output", "setup"), ("output", "hold")):
            ours, theirs = model_slack.get(key), flat_slack.get(key)
            shown = " ".join(f"{value:9.4f}" if value is not None else "     none" for value in (ours, theirs))
            report.append(f"  {key[0]:6s} {key[1]:5s}   {shown}")
            if ours is None or theirs is None:
                unreadable.append(f"{name} {key[0]} {key[1]}: no path in the {'model' if ours is None else 'flat'} "
                                  f"session (see {model_log if ours is None else flat_log})")
            elif abs(ours - theirs) > args.tolerance:
                problems.append(f"{name} {key[0]} {key[1]} slack of the model is {ours:.4f} ns, flat {theirs:.4f} ns, "
                                f"more than {args.tolerance:g} ns apart")

    record = flat_record(args.flat_record)
    if record:
        figures, verdict = record
        report.append(f"read {args.flat_record}: " + ", ".join(f"{key} {value:.4f}" for key, value in sorted(figures.items()))
                      + f" ({verdict or 'no verdict'})")
    else:
        report.append(f"not read: no check-flat_timing record{f' at {args.flat_record}' if args.flat_record else ''}")

    report.append("not read: the databases, which are copied only")
    report.append("not timed: the typical and fast views, which are compared with the slow one arc by arc")
    report.append("not read: the layers of the GDS, of which only the cells and the size are checked")
    for line in report:
        print(line)
    for line in unreadable:
        print(f"handoff_check: FAIL: {line}")
    for line in problems:
        print(f"handoff_check: FAIL: {line}")
    if unreadable:
        return 2
    if problems:
        return 1
    print("handoff_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
