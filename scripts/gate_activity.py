#!/usr/bin/env python3
"""How long each clock gate of rseq_top and its slices is open, and the clock power behind it, over the bench's power windows."""

import argparse
import collections
import gzip
import os
import re
import sys

from flat_timing import corner_libraries, read_config, read_problem, spef, verilog
from gated_flops import BUFFER, CLOCK_GATE, FLOP, INVERTER, KIT_OUTPUTS, Design, NetlistError, Parser, kit_base
from power_ratios import RUNS, block_pairs, build, load_netlists, run_windows
from reset_xcheck import CheckError, run

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLOCK_PORTS = ("core_clk", "reg_clk")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")

SESSION = """\
{libraries}
read_verilog {top_netlist}
{block_netlists}
link_design {top}
{parasitics}
{constraints}
{parasitics}
read_saif -scope power_tb/bench/dut {saif}
report_activity_annotation
report_power -digits 6
source {cells}
source {measure}
"""

MEASURE = r"""
set scene [sta::cmd_scene]
set time_unit [sta::time_ui_sta 1.0]
set cap_unit [sta::capacitance_ui_sta 1.0]

proc pin_map { cell } {
  set pins {}
  foreach pin [get_pins -of_objects $cell] {
    dict set pins [get_property $pin lib_pin_name] $pin
  }
  return $pins
}

proc activity { pins name } {
  if { ![dict exists $pins $name] } {
    return "0 0 none"
  }
  lassign [get_property [dict get $pins $name] activity] density duty origin
  return "$density $duty $origin"
}

proc find_cell { name } {
  set cell [get_cells -quiet $name]
  if { $cell eq "" } {
    puts "MISSING $name"
  }
  return $cell
}

# Clocks and the nets that the clock ports drive
foreach clock {core_clk reg_clk} {
  set found [get_clocks -quiet $clock]
  if { $found ne "" } {
    puts "CLOCK $clock [expr { [get_property $found period] * $time_unit }]"
  }
}
foreach port {core_clk reg_clk} {
  if { [get_ports -quiet $port] eq "" } {
    continue
  }
  sta::redirect_string_begin
  report_net -digits 6 $port
  set text [sta::redirect_string_end]
  if { [regexp {Total capacitance: ([0-9.e+-]+)-([0-9.e+-]+)} $text -> low high] } {
    puts "PORTNET $port [expr { $low * $cap_unit }] [expr { $high * $cap_unit }]"
  }
}

puts "BEGIN gates"
foreach name $gate_cells {
  set cell [find_cell $name]
  if { $cell eq "" } {
    continue
  }
  set pins [pin_map $cell]
  set line "GATE $name [sta::instance_power $cell $scene]"
  foreach pin {ENA SE GCLK CLK} {
    append line " [activity $pins $pin]"
  }
  puts $line
}
puts "END gates"

puts "BEGIN buffers"
foreach name $buffer_cells {
  set cell [find_cell $name]
  if { $cell ne "" } {
    puts "BUFFER $name [sta::instance_power $cell $scene]"
  }
}
puts "END buffers"

puts "BEGIN flops"
set still {}
foreach name $flop_cells {
  set cell [find_cell $name]
  if { $cell eq "" } {
    continue
  }
  set pins [pin_map $cell]
  set output [expr { [dict exists $pins QN] ? "QN" : "Q" }]
  puts "FLOP $name [sta::instance_power $cell $scene] [activity $pins CLK] [activity $pins $output]"
  dict for {lib_pin pin} $pins {
    if { $lib_pin in {D SE SI Q QN} } {
      lappend still $pin [lindex [get_property $pin activity] 1]
    }
  }
}
puts "END flops"

# Clock pin alone: with the data pins and outputs held still, a flop's
# internal power is what its clock pin draws. Each pin keeps its duty, which
# weighs the Liberty's state-dependent tables. Every activity is read before
# the first is set, because a read after a change propagates them all again.
foreach {pin duty} $still {
  sta::set_power_pin_activity $pin 0.0 $duty
}
puts "BEGIN flop_clocks"
foreach name $flop_cells {
  set cell [get_cells -quiet $name]
  if { $cell ne "" } {
    puts "FLOPCLOCK $name [sta::instance_power $cell $scene]"
  }
}
puts "END flop_clocks"
puts "MEASURE_DONE"
"""


class ClockTree:
    """Clock gates, clock buffers and flops, each filed under the nearest gate above it, or under its clock port."""

    def __init__(self, design, blocks):
        self.design = design
        self.blocks = blocks
        self.nodes = {}
        self.buffers = {}
        self.flops = {}
        self.leaves = {}
        self.untraced = []
        find = design.find

        drivers = {}
        self.inputs = {}
        loads = collections.defaultdict(list)
        for index, (cell, path, pins) in enumerate(design.leaves):
            if pins.get("A") and BUFFER.match(kit_base(cell) or ""):
                self.inputs[path] = pins["A"][0]
            for pin, nets in pins.items():
                for net in nets:
                    if pin in KIT_OUTPUTS:
                        drivers[find(net)] = (cell, path)
                    else:
                        loads[find(net)].append((index, pin))
        self.drivers = drivers
        self.fanout = {path: len(loads.get(net, [])) for net, (_, path) in drivers.items()}

        queue = collections.deque()
        for port in CLOCK_PORTS:
            nets = [net for net, entries in design.port_bits.items() if any(name == port for _, name in entries)]
            if nets:
                self.nodes[f"port {port}"] = self.node(None, port, None, None)
                queue.extend((net, f"port {port}") for net in nets)
        if not queue:
            raise CheckError(f"{design.top} has none of the clock ports {', '.join(CLOCK_PORTS)}")

        seen = set()
        while queue:
            net, owner = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            clock = self.nodes[owner]["clock"]
            for index, pin in loads.get(net, []):
                cell, path, pins = design.leaves[index]
                base = kit_base(cell)
                if base and CLOCK_GATE.match(base) and pin == "CLK":
                    enable = pins.get("ENA") or [None]
                    self.nodes[path] = self.node(owner, clock, cell, enable[0])
                    self.nodes[owner]["children"].append(path)
                    queue.extend((find(out), path) for out in pins.get("GCLK", []))
                elif base and (BUFFER.match(base) or INVERTER.match(base)) and pin == "A":
                    self.buffers[path] = owner
                    self.nodes[owner]["buffers"].append(path)
                    queue.extend((find(out), owner) for out in pins.get("Y", []))
                elif base and FLOP.match(base) and pin == "CLK":
                    self.flops[path] = owner
                    self.nodes[owner]["flops"].append(path)
                    self.leaves[path] = drivers[net][1] if net in drivers else None
                elif base is None:
                    self.nodes[owner]["macros"].append(path)
                else:
                    self.nodes[owner]["others"].append(f"{path}/{pin} ({cell})")

        for cell, path, pins in design.leaves:
            base = kit_base(cell)
            if base and FLOP.match(base) and path not in self.flops:
                self.untraced.append(path)

    @staticmethod
    def node(owner, clock, cell, enable):
        return {"owner": owner, "clock": clock, "cell": cell, "enable": enable,
                "children": [], "buffers": [], "flops": [], "macros": [], "others": []}

    def gates(self):
        return [path for path, node in self.nodes.items() if node["cell"]]

    def level(self, path):
        """Block instance and local name, or None and the path for the top."""
        head, separator, rest = path.partition("/")
        if separator and head in self.blocks:
            return head, rest
        return None, path

    def enable_name(self, path):
        """The enable's RTL net, or the logic cell that drives it, looking back through buffers."""
        net = self.nodes[path]["enable"]
        if net is None:
            return "(no enable)"
        for _ in range(20):
            net = self.design.find(net)
            name = self.design.names.get(net)
            # Repair buffers name their nets netNNNN
            if name and not re.fullmatch(r"net\d+", self.level(name)[1]):
                return self.level(name)[1]
            if net not in self.drivers:
                return "(undriven)"
            cell, driver = self.drivers[net]
            base = kit_base(cell) or cell
            if not BUFFER.match(base) or driver not in self.inputs:
                return f"({base} {self.level(driver)[1]})"
            net = self.inputs[driver]
        return "(a long buffer chain)"


def register(name, whole=False):
    """RTL register of a flop and its bit, from the instance name; whole drops every index."""
    name = re.sub(r"\$.*$", "", name)
    if whole:
        return re.sub(r"\[\d+\]", "", name) or "(unnamed)", None
    match = re.match(r"^(.*?)\[(\d+)\]$", name)
    if match:
        name, bit = match.group(1), int(match.group(2))
    else:
        bit = None
    return (name if name and not name.startswith("_") else "(unnamed)"), bit


def registers_text(flops, tree, limit=4):
    bits = collections.defaultdict(list)
    for flop in flops:
        name, bit = register(tree.level(flop)[1])
        bits[name].append(bit)
    ordered = sorted(bits.items(), key=lambda item: -len(item[1]))
    parts = []
    for name, found in ordered[:limit]:
        numbers = sorted(bit for bit in found if bit is not None)
        span = f"[{numbers[0]}:{numbers[-1]}]" if len(numbers) > 1 else ""
        parts.append(f"{name}{span} ({len(found)})")
    if len(ordered) > limit:
        parts.append(f"{len(ordered) - limit} more")
    return ", ".join(parts) or "none"


def read_tree(netlists, config):
    top_netlist, block_netlists = netlists
    modules = {}
    for path in [top_netlist] + block_netlists:
        with open(path) as handle:
            try:
                modules.update(Parser(handle.read()).modules())
            except NetlistError as error:
                raise CheckError(f"{path}: {error}") from None
    if config["top"] not in modules:
        raise CheckError(f"{top_netlist} has no module {config['top']}")
    blocks = {instance for found in config["instances"].values() for instance in found}
    tree = ClockTree(Design(modules, config["top"]), blocks)
    levels = collections.Counter(tree.level(path)[0] is None for path in tree.gates())
    if not levels[True]:
        raise CheckError(f"{top_netlist}: no clock gate cell (ICG*) on the top's clock nets")
    for module, instances in config["instances"].items():
        for instance in instances:
            if not any(tree.level(path)[0] == instance for path in tree.gates()):
                raise CheckError(f"{instance} ({module}): no clock gate cell (ICG*) on its clock nets")
    return tree, modules


def nominal_voltage(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        for line in handle:
            match = re.match(r"\s*nom_voltage\s*:\s*([0-9.]+)", line)
            if match:
                return float(match.group(1))
    raise CheckError(f"{path}: no nom_voltage")


def session(name, saif, args, netlists, config, tree, work):
    top_netlist, block_netlists = netlists
    parasitics = []
    for module, source in args.block_parasitics:
        for instance in config["instances"][module]:
            parasitics.append(f"read_spef -path {instance} {spef(source, args.corner)}")
    if args.parasitics:
        parasitics.append(f"read_spef {spef(args.parasitics, args.corner)}")

    cells = os.path.join(work, "clock_cells.tcl")
    measure = os.path.join(work, "measure.tcl")
    script = SESSION.format(
        libraries="\n".join(f"read_liberty {path}" for path in corner_libraries(args.corner, config["macros"])),
        top_netlist=top_netlist,
        block_netlists="\n".join(f"read_verilog {path}" for path in block_netlists),
        top=config["top"],
        parasitics="\n".join(parasitics),
        constraints="\n".join(f"read_sdc {os.path.join(ROOT, path)}" for path in config["modes"]["func"]),
        saif=saif,
        cells=cells,
        measure=measure,
    )
    path = os.path.join(work, f"{name}_gates.tcl")
    with open(path, "w") as handle:
        handle.write(script)
    log = os.path.join(work, f"{name}_gates.log")
    run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", path], log, 3600, ROOT)
    return read_session(name, log, tree)


def read_session(name, log, tree):
    """Figures of one power session, checked for every section and every cell."""
    with open(log) as handle:
        text = handle.read()
    if "MEASURE_DONE" not in text:
        raise CheckError(f"{name}: the power session ended early (see {log})")
    for section in ("gates", "buffers", "flops", "flop_clocks"):
        if f"BEGIN {section}\n" not in text or f"END {section}\n" not in text:
            raise CheckError(f"{name}: no {section} section (see {log})")
    problems = [line.strip() for line in text.splitlines() if read_problem(line)]
    if problems:
        raise CheckError(f"{name}: {len(problems)} errors or unmatched names, such as {problems[0]} (see {log})")

    result = {"groups": {}, "origins": {}, "clocks": {}, "ports": {},
              "gates": {}, "buffers": {}, "flops": {}, "flop_clocks": {}, "missing": []}
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in GROUPS and len(words) >= 5:
            result["groups"][words[0]] = float(words[4])
        elif len(words) == 2 and words[1].isdigit() and words[0] in ("saif", "vcd", "unannotated", "user", "constant",
                                                                       "clock", "propagated", "input", "default", "global"):
            result["origins"][words[0]] = int(words[1])
        elif words[0] == "CLOCK" and len(words) == 3:
            result["clocks"][words[1]] = float(words[2])
        elif words[0] == "PORTNET" and len(words) == 4:
            result["ports"][words[1]] = (float(words[2]) + float(words[3])) / 2
        elif words[0] == "GATE" and len(words) == 18:
            power = [float(word) for word in words[2:6]]
            pins = {}
            for position, pin in enumerate(("ENA", "SE", "GCLK", "CLK")):
                density, duty, origin = words[6 + 3 * position:9 + 3 * position]
                pins[pin] = (float(density), float(duty), origin)
            result["gates"][words[1]] = (power, pins)
        elif words[0] == "BUFFER" and len(words) == 6:
            result["buffers"][words[1]] = [float(word) for word in words[2:6]]
        elif words[0] == "FLOP" and len(words) == 12:
            result["flops"][words[1]] = ([float(word) for word in words[2:6]], float(words[6]), words[8], float(words[9]))
        elif words[0] == "FLOPCLOCK" and len(words) == 6:
            result["flop_clocks"][words[1]] = [float(word) for word in words[2:6]]
        elif words[0] == "MISSING":
            result["missing"].append(words[1])

    if result["missing"]:
        raise CheckError(f"{name}: {len(result['missing'])} cells not found in the session, such as {result['missing'][0]}")
    if "Total" not in result["groups"]:
        raise CheckError(f"{name}: no power table (see {log})")
    if "core_clk" not in result["clocks"] or "core_clk" not in result["ports"]:
        raise CheckError(f"{name}: no core_clk clock or port net (see {log})")
    expected = {"gates": tree.gates(), "buffers": tree.buffers, "flops": tree.flops, "flop_clocks": tree.flops}
    for section, cells in expected.items():
        if len(result[section]) != len(cells):
            raise CheckError(f"{name}: {len(result[section])} rows in the {section} section for {len(cells)} cells (see {log})")

    # Every gate's enable and gated clock must come from the run, and every
    # flop's clock too, unless it hangs straight off a clock port
    bare = [gate for gate, (_, pins) in result["gates"].items()
            if any(pins[pin][2] not in ("saif", "constant") for pin in ("ENA", "GCLK"))]
    bare += [flop for flop, (_, _, origin, _) in result["flops"].items()
             if origin not in ("saif", "constant") and not (origin == "clock" and tree.flops[flop].startswith("port "))]
    if bare:
        raise CheckError(f"{name}: {len(bare)} gate or flop clock pins without activity from the run, such as {bare[0]}")
    return result


def dynamic(power):
    return power[0] + power[1]


def leaf_power(tree, result, flop):
    """The flop's share of the net that clocks it: of its leaf buffer, or of a gate's switching alone."""
    leaf = tree.leaves.get(flop)
    if leaf in result["buffers"]:
        power = dynamic(result["buffers"][leaf])
    elif leaf in result["gates"]:
        power = result["gates"][leaf][0][1]
    else:
        return 0.0
    return power / max(1, tree.fanout.get(leaf, 1))


def changes(result, flop):
    """Cycles in which the flop's output changes, per core cycle."""
    return result["flops"][flop][3] * result["clocks"]["core_clk"]


def summarize(tree, results):
    """Figures per gate, with the instances of a block's gate summed."""
    rows = {}
    for gate in tree.gates():
        instance, local = tree.level(gate)
        node = tree.nodes[gate]
        row = rows.setdefault(("slice" if instance else "top", local), {
            "instances": [], "node": node, "flops": len(node["flops"]), "buffers": len(node["buffers"]),
            "macros": len(node["macros"]), "enable": tree.enable_name(gate),
            "open": collections.defaultdict(list), "enabled": collections.defaultdict(list),
            "busiest": collections.defaultdict(list), "gate_mw": collections.Counter(),
            "net_mw": collections.Counter(), "flop_mw": collections.Counter()})
        row["instances"].append(gate)
        for name, result in results.items():
            power, pins = result["gates"][gate]
            clock_density = 2.0 / result["clocks"][node["clock"]]
            row["open"][name].append(pins["GCLK"][0] / clock_density)
            row["enabled"][name].append(max(pins["ENA"][1], pins["SE"][1]))
            row["busiest"][name].append(max((changes(result, flop) for flop in node["flops"]), default=0.0))
            row["gate_mw"][name] += 1e3 * dynamic(power)
            row["net_mw"][name] += 1e3 * sum(dynamic(result["buffers"][buffer]) for buffer in node["buffers"])
            row["flop_mw"][name] += 1e3 * sum(result["flop_clocks"][flop][0] for flop in node["flops"])
    for row in rows.values():
        row["clock_mw"] = {name: row["gate_mw"][name] + row["net_mw"][name] + row["flop_mw"][name] for name in results}
        for key in ("open", "enabled", "busiest"):
            row[key] = {name: sum(values) / len(values) for name, values in row[key].items()}
    return rows


def register_table(tree, results, flops, limit):
    """Flops by whole register: count, clock pin and leaf net power, and how often the busiest bit changes."""
    groups = collections.defaultdict(list)
    for flop in flops:
        groups[register(tree.level(flop)[1], whole=True)[0]].append(flop)
    table = []
    for name, members in groups.items():
        figures = {}
        for window, result in results.items():
            figures[window] = (1e3 * sum(result["flop_clocks"][flop][0] for flop in members),
                               1e3 * sum(leaf_power(tree, result, flop) for flop in members),
                               max(changes(result, flop) for flop in members))
        table.append((name, len(members), figures))
    table.sort(key=lambda entry: -(entry[2]["quarter"][0] + entry[2]["quarter"][1]))
    return table[:limit], len(table)


def print_registers(tree, results, flops, limit, per):
    table, total = register_table(tree, results, flops, limit)
    print(f"    {'register':<40} {'flops':>5} " + " ".join(f"{'pins+leaf ' + name:>17} {'bit ' + name:>12}" for name in RUNS))
    for name, count, figures in table:
        print(f"    {name[:40]:<40} {count // per:>5} "
              + " ".join(f"{figures[window][0] + figures[window][1]:>17.4f} {100.0 * figures[window][2]:>11.1f}%"
                         for window in RUNS))
    if total > limit:
        print(f"    and {total - limit} more registers")


def report(tree, results, windows, args, voltage):
    names = list(RUNS)
    rows = summarize(tree, results)
    blocks = sorted(tree.blocks)

    print(f"gate_activity: {args.netlist} with {', '.join(args.block)}, {args.corner} corner, "
          f"{'top SPEF' if args.parasitics else 'top without parasitics (pin loads only)'}, "
          f"{'block SPEF' if args.block_parasitics else 'blocks without parasitics'}")
    for name in names:
        result = results[name]
        groups = result["groups"]
        cycles = windows[name] / (result["clocks"]["core_clk"] * 1e9)
        pins = sum(result["origins"].values())
        annotated = 100.0 * result["origins"].get("saif", 0) / pins if pins else 0.0
        measured = sum(dynamic(power) for power, _ in result["gates"].values())
        measured += sum(dynamic(power) for power in result["buffers"].values())
        print(f"  {name}: {windows[name]:.0f} ns ({cycles:.0f} cycles), standard cells "
              f"{1e3 * (groups['Total'] - groups.get('Macro', 0.0) - groups.get('Pad', 0.0)):.3f} mW, "
              f"clock group {1e3 * groups.get('Clock', 0.0):.3f} mW, of which gates and clock buffers "
              f"{1e3 * measured:.3f} mW dynamic; {annotated:.1f}% of pins annotated")

    print()
    print(f"Clock gates. A slice gate's figures are summed over {', '.join(blocks)}, its shares are the mean of "
          f"the {len(blocks)}, and its flops are per instance.")
    print("Open: gated clock pulses per clock cycle. ENA: share of time ENA|SE is high. Bit: cycles in which the "
          "busiest flop behind the gate changes.")
    print("mW: the gate, its gated net and buffers, and the clock pins of the flops right behind it (dynamic, "
          "gates further down excluded).")
    print(f"{'rank':>4} {'level':<5} {'gate':<28} {'flops':>5} "
          + " ".join(f"{'open ' + name:>12}" for name in names) + " "
          + " ".join(f"{'ENA ' + name:>11}" for name in names) + " "
          + " ".join(f"{'bit ' + name:>11}" for name in names) + " "
          + " ".join(f"{'mW ' + name:>10}" for name in names))
    ordered = sorted(rows.items(), key=lambda item: -item[1]["clock_mw"]["quarter"])
    for rank, ((level, gate), row) in enumerate(ordered, 1):
        print(f"{rank:>4} {level:<5} {gate[:28]:<28} {row['flops']:>5} "
              + " ".join(f"{100.0 * row['open'][name]:>11.1f}%" for name in names) + " "
              + " ".join(f"{100.0 * row['enabled'][name]:>10.1f}%" for name in names) + " "
              + " ".join(f"{100.0 * row['busiest'][name]:>10.1f}%" for name in names) + " "
              + " ".join(f"{row['clock_mw'][name]:>10.4f}" for name in names))

    print()
    print("Gate details: mW split as gate / gated net and buffers / flop clock pins, the enable, the registers behind")
    for rank, ((level, gate), row) in enumerate(ordered, 1):
        split = "; ".join(f"{name} {row['gate_mw'][name]:.4f}/{row['net_mw'][name]:.4f}/{row['flop_mw'][name]:.4f}"
                          for name in names)
        extra = f", {row['macros']} macro clock pins" if row["macros"] else ""
        below = f", {len(row['node']['children'])} gates below" if row["node"]["children"] else ""
        print(f"{rank:>4} {level} {gate}: {row['buffers']} buffers{extra}{below}; {split}")
        print(f"       enable {row['enable']}; registers {registers_text(row['node']['flops'], tree)}")

    print()
    print("Clock ports: the tree, the port net and the flops with no gate above them")
    for port in CLOCK_PORTS:
        node = tree.nodes.get(f"port {port}")
        if node is None:
            continue
        buffers = [buffer for buffer in node["buffers"] if tree.level(buffer)[0] is None]
        stages = [buffer for buffer in buffers if "clock_delay" in buffer]
        flops = [flop for flop in node["flops"] if tree.level(flop)[0] is None]
        block_roots = sum(1 for gate in node["children"] if tree.level(gate)[0])
        print(f"  {port}: {len(buffers)} top clock buffers, {len(stages)} of them delay stages; {len(flops)} top flops "
              f"and {len(node['flops']) - len(flops)} block flops; {len(node['children']) - block_roots} top gates and "
              f"{block_roots} block root gates; {len(node['macros'])} macro clock pins; {len(node['others'])} other loads")
        for name in names:
            result = results[name]
            tree_mw = 1e3 * sum(dynamic(result["buffers"][buffer]) for buffer in buffers)
            stage_mw = 1e3 * sum(dynamic(result["buffers"][buffer]) for buffer in stages)
            # A port drives its net with no cell, so the tools count no
            # switching power for it. It is added here from the net's load.
            net_mw = 1e3 * result["ports"].get(port, 0.0) * voltage ** 2 / result["clocks"].get(port, float("inf"))
            pins_mw = 1e3 * sum(result["flop_clocks"][flop][0] for flop in flops)
            leaf_mw = 1e3 * sum(leaf_power(tree, result, flop) for flop in flops)
            print(f"    {name}: tree {tree_mw:.4f} mW (delay stages {stage_mw:.4f}), port net {net_mw:.4f} mW, "
                  f"ungated flops' clock pins {pins_mw:.4f} mW and their leaf nets {leaf_mw:.4f} mW")
        if flops:
            print_registers(tree, results, flops, 25, 1)

    print()
    print("Slice root gates (each instance), and the slice flops right behind them (summed over the instances)")
    roots = sorted(gate for gate in tree.gates()
                   if tree.level(gate)[0] and tree.nodes[gate]["owner"].startswith("port "))
    for gate in roots:
        node = tree.nodes[gate]
        shares = ", ".join(f"{name} {100.0 * results[name]['gates'][gate][1]['GCLK'][0] * results[name]['clocks'][node['clock']] / 2.0:.1f}%"
                           for name in names)
        print(f"  {gate}: open {shares}; {len(node['children'])} gates, {len(node['buffers'])} buffers "
              f"and {len(node['flops'])} flops right behind it")
    if roots:
        flops = [flop for gate in roots for flop in tree.nodes[gate]["flops"]]
        print(f"  Flops right behind the root gates, by register (flops per instance; pins+leaf in mW, "
              f"summed; bit: busiest flop's changes per cycle)")
        print_registers(tree, results, flops, 30, len(roots))

    others = [entry for node in tree.nodes.values() for entry in node["others"]]
    if others:
        print(f"\nOther loads on clock nets: {len(others)}, such as {others[0]}")
    if tree.untraced:
        print(f"Flops whose clock does not come from {' or '.join(CLOCK_PORTS)}: {len(tree.untraced)}, "
              f"such as {tree.untraced[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="top level's netlist (.v or .odb)")
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST",
                        help="a hardened block's netlist, linked into every instance")
    parser.add_argument("--parasitics", metavar="SPEF", help="top level's SPEF (none before routing)")
    parser.add_argument("--block-parasitics", action="append", default=[], metavar="MODULE=SPEF",
                        help="a block's SPEF, read into each of its instances")
    parser.add_argument("--corner", default="TT", choices=("TT", "SS", "FF"))
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff", "rseq_top.toml"))
    parser.add_argument("--min-annotated", type=float, default=90.0,
                        help="lowest share of pins with activity from the run, in percent")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--reuse-build", action="store_true",
                        help="use the simulator already built in the work folder, if it is newer than the netlists")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "gate_activity"))
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    try:
        pairs = block_pairs(args.block_parasitics)
        args.block_parasitics = pairs
        netlists, config = load_netlists(args, work)
        for module, source in pairs:
            if module not in config["instances"]:
                raise CheckError(f"--block-parasitics {module}: no instance of it in {netlists[0]}")
            spef(source, args.corner)
        voltage = nominal_voltage(corner_libraries(args.corner, [])[0])

        tree, modules = read_tree(netlists, config)
        with open(os.path.join(work, "clock_cells.tcl"), "w") as handle:
            for variable, cells in (("gate_cells", tree.gates()), ("buffer_cells", tree.buffers),
                                    ("flop_cells", tree.flops)):
                handle.write(f"set {variable} {{\n" + "".join(f"  {{{cell}}}\n" for cell in cells) + "}\n")
        with open(os.path.join(work, "measure.tcl"), "w") as handle:
            handle.write(MEASURE)

        binary = os.path.join(work, "obj", "power_sim")
        if args.reuse_build:
            newest = max(os.path.getmtime(path) for path in [netlists[0]] + netlists[1])
            if not os.path.isfile(binary) or os.path.getmtime(binary) < newest:
                raise CheckError(f"{binary}: no simulator newer than the netlists to reuse")
        else:
            binary, modules = build(netlists, work, args.threads)

        windows, results = run_windows(binary, modules, work, args, session, netlists, config, tree)
    except (CheckError, NetlistError, OSError, KeyError, ValueError) as error:
        print(f"gate_activity: FAIL: {error}")
        return 2

    low = []
    for name, result in results.items():
        pins = sum(result["origins"].values())
        annotated = 100.0 * result["origins"].get("saif", 0) / pins if pins else 0.0
        if annotated < args.min_annotated:
            low.append(f"{name}: activity reached {annotated:.1f}% of pins, below {args.min_annotated:g}%")
    report(tree, results, {name: window for name, (_, window) in windows.items()}, args, voltage)
    if low:
        for line in low:
            print(f"gate_activity: FAIL: {line}")
        return 2
    print("gate_activity: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
