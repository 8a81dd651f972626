"""Holds the placed or final slice and its flow settings to the floorplan and scan targets.

Run from the project root: python3 scripts/check_floorplan.py [SLICE.odb [CONFIG.mk]]
"""

import os
import re
import sys

PLACED = "build/rseq_slice/results/asap7/rseq_slice/base/3_3_place_gp.odb"
CONFIG = "flow/rseq_slice/config.mk"

try:
    import odb
except ImportError:
    # The database reader lives in OpenROAD's own Python.
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", __file__, *sys.argv[1:]])

CLOCK_PAIR_GAP = 2.0
MIDDLE_SHARE = 0.05
COLUMN_MIN = 10.0
ROOT_GATE_REACH = 10.0
SIGNAL_TOP = "M6"
SUPPLY_LAYER = "M7"
FILL = re.compile(r"^(FILLER|DECAP)")

PENDING = "signoff/pending"

failures = []


def check(condition, what, item=None):
    print(("ok    " if condition else "FAIL  ") + what)
    if not condition:
        failures.append((what, item))


def listed(item):
    """Whether an item names a row of the pending list."""
    if item is None or not os.path.exists(PENDING):
        return False
    return any(line.split()[0] == item for line in open(PENDING) if line.strip())


def settings(path):
    """Exported make variables of a configuration and the stage files beside it."""
    found = {}
    folder = os.path.dirname(os.path.abspath(path))
    for name in sorted(os.listdir(folder)):
        if name.endswith(".mk"):
            for line in open(os.path.join(folder, name)):
                match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
                if match:
                    found[match.group(1)] = match.group(2)
    return found


class Box:
    """A plain copy of an odb rectangle."""

    def __init__(self, shape):
        self.x0, self.y0, self.x1, self.y1 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
        self.width = self.x1 - self.x0
        self.height = self.y1 - self.y0


def corners(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlap(first, second):
    """Area that two (x0, y0, x1, y1) boxes share."""
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0) * max(height, 0)


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d", name) else 0


def driver_port(net, block):
    """The port behind a net, through buffers and port buffers."""
    for _ in range(32):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if not inst.getMaster().getName().startswith("BUF"):
            return None
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return None


placed = sys.argv[1] if len(sys.argv) > 1 else PLACED
if not os.path.exists(placed):
    print(f"check_floorplan: FAIL: no database {placed}")
    sys.exit(2)
db = odb.dbDatabase.create()
odb.read_db(db, placed)
block = db.getChip().getBlock()
config = settings(sys.argv[2] if len(sys.argv) > 2 else CONFIG)
um = block.getDbUnitsPerMicron()
die = Box(block.getDieArea())
core = Box(block.getCoreArea())
insts = block.getInsts()
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]

# Outline and utilization
ratio = die.width / die.height
check(1.8 <= ratio <= 2.2, f"outline {die.width / um:.2f} x {die.height / um:.2f} um is about twice as wide as tall ({ratio:.2f})")

# Fill and decap cells of the routed slice take up free space and are not counted
counted = [inst for inst in insts if not FILL.match(inst.getMaster().getName())]
used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in counted)
utilization = 100.0 * used / (core.width * core.height)
target = float(config["SLICE_UTILIZATION"])
# The specification's utilization is that of the routed slice. Before
# routing, the standard cells are counted with the growth that the floorplan
# allows them for the clock tree, hold buffers and repair.
routed = any(net.getWire() is not None for net in block.getNets()
             if net.getSigType() not in ("POWER", "GROUND"))
if routed:
    judged = utilization
    basis = "routed"
else:
    growth = float(config["SLICE_CELL_GROWTH"])
    macro_used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros)
    judged = 100.0 * ((used - macro_used) * growth + macro_used) / (core.width * core.height)
    basis = f"not routed: {utilization:.2f}% placed, standard cells counted x {growth:.3f}"
check(abs(judged - target) <= 1.0, f"utilization {judged:.2f}% within 1 point of {target:.0f}% ({basis})"
      + (f", {len(insts) - len(counted)} fill and decap cells left out" if len(counted) < len(insts) else ""), "slice_utilization")
utilization = judged
check(all(inst.isPlaced() for inst in insts), "every instance is placed")

# Macros
halo_x = round(float(config["MACRO_ROWS_HALO_X"]) * um)
halo_y = round(float(config["MACRO_ROWS_HALO_Y"]) * um)
rows = [corners(row.getBBox()) for row in block.getRows()]
for macro in macros:
    name = macro.getName()
    box = macro.getBBox()
    outline = corners(box)
    orient = macro.getOrient()
    check(orient in ("R0", "MY"), f"{name} is upright ({orient})")
    check(
        box.xMin() >= core.x0 and box.xMax() <= core.x1
        and box.yMin() >= core.y0 and box.yMax() <= core.y1,
        f"{name} lies inside the core",
    )
    keep_out = (box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y)
    check(not any(overlap(row, keep_out) for row in rows), f"{name} keeps its halo free of rows")

    # The pins sit on the west edge of an R0 macro and the east edge of an MY one.
    if orient == "R0":
        face = (box.xMin() - halo_x - round(COLUMN_MIN * um), box.yMin(), box.xMin() - halo_x, box.yMax())
    else:
        face = (box.xMax() + halo_x, box.yMin(), box.xMax() + halo_x + round(COLUMN_MIN * um), box.yMax())
    inside = face[0] >= core.x0 and face[2] <= core.x1
    blocked = any(other != macro and overlap(corners(other.getBBox()), face) for other in macros)
    check(inside and not blocked, f"{name} faces its pin edge to a logic column at least {COLUMN_MIN:.0f} um wide")

    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        joined = 0
        for wire in net.getSWires() if net else []:
            for shape in wire.getWires():
                if not shape.isVia():
                    continue
                via = shape.getTechVia() or shape.getBlockVia()
                layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                if layers == {"M4", "M5"} and overlap(corners(shape), outline):
                    joined += 1
        check(joined > 0, f"{name} {net_name} rails are joined to the grid ({joined} vias)")

# Pins
signal_ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
supply_ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")]
off_south = []
too_high = []
centre = {}
for bterm in signal_ports:
    pins = bterm.getBPins()
    if not pins:
        off_south.append(bterm.getName())
        continue
    for pin in pins:
        for shape in pin.getBoxes():
            if shape.yMin() != die.y0:
                off_south.append(bterm.getName())
            if layer_number(shape.getTechLayer().getName()) > layer_number(SIGNAL_TOP):
                too_high.append(bterm.getName())
            centre[bterm.getName()] = (shape.xMin() + shape.xMax()) / 2
check(not off_south, f"all {len(signal_ports)} signal pins are on the south edge"
      + (f" ({off_south[0]} is not)" if off_south else ""))
check(not too_high, f"signal pins are on {SIGNAL_TOP} or below" + (f" ({too_high[0]} is not)" if too_high else ""))

clock_x = centre.get("core_clk")
gate_x = centre.get("gate_en")
middle = (die.x0 + die.x1) / 2
check(
    clock_x is not None and gate_x is not None and abs(clock_x - gate_x) <= CLOCK_PAIR_GAP * um,
    f"core_clk and gate_en are within {CLOCK_PAIR_GAP} um of each other",
)
check(
    clock_x is not None and abs(clock_x - middle) <= MIDDLE_SHARE * die.width,
    "core_clk is near the middle of the south edge",
)

supply_layers = {
    shape.getTechLayer().getName()
    for bterm in supply_ports for pin in bterm.getBPins() for shape in pin.getBoxes()
}
check(len(supply_ports) == 2 and supply_layers == {SUPPLY_LAYER},
      f"VDD and VSS pins are on {SUPPLY_LAYER} only ({', '.join(sorted(supply_layers)) or 'none'})")

# Routing layers
check(config.get("MIN_ROUTING_LAYER") == "M2" and config.get("MAX_ROUTING_LAYER") == SIGNAL_TOP,
      f"signal routing is set to M2..{SIGNAL_TOP} "
      f"({config.get('MIN_ROUTING_LAYER')}..{config.get('MAX_ROUTING_LAYER')})")
def wire_layers(wire):
    """Layers that a routed net's wire segments lie on."""
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.POINT, odb.dbWireDecoder.RECT):
            layers.add(decoder.getLayer().getName())
        opcode = decoder.next()
    return layers


high_wires = [
    net.getName() for net in block.getNets()
    if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None
    and any(layer_number(layer) > layer_number(SIGNAL_TOP) for layer in wire_layers(net.getWire()))
]
check(not high_wires, f"no signal wire above {SIGNAL_TOP}")

# Scan
plain = [inst.getName() for inst in cells if re.match(r"^(DFF|ASYNC|DHL|DLL)", inst.getMaster().getName())]
flops = [inst for inst in cells if inst.getMaster().getName().startswith("SDFH")]
check(flops and not plain, f"every flop is a scan flop ({len(flops)} SDFH"
      + (f", {len(plain)} not, such as {plain[0]})" if plain else ")"))

scan_enable = config["SCAN_ENABLE_PORT"]
test_mode = config["TEST_MODE_PORT"]
loose = [flop.getName() for flop in flops if driver_port(flop.findITerm("SE").getNet(), block) != scan_enable]
check(not loose, f"every scan flop's SE is on {scan_enable}" + (f" ({loose[0]} is not)" if loose else ""))

gates = [inst for inst in cells if inst.getMaster().getName().startswith("ICG")]
open_gates = [gate.getName() for gate in gates if driver_port(gate.findITerm("SE").getNet(), block) != test_mode]
check(gates and not open_gates, f"every clock gate's SE is on {test_mode} ({len(gates)} gates)"
      + (f", {open_gates[0]} is not" if open_gates else ""))

clock_net = block.findBTerm("core_clk").getNet()
root_gates = [iterm.getInst() for iterm in clock_net.getITerms() if iterm.getInst().getMaster().getName().startswith("ICG")]
far = [
    gate.getName() for gate in root_gates
    if clock_x is None or abs((gate.getBBox().xMin() + gate.getBBox().xMax()) / 2 - clock_x) > ROOT_GATE_REACH * um
    or gate.getBBox().yMin() - die.y0 > ROOT_GATE_REACH * um
]
check(root_gates and not far, f"{len(root_gates)} root clock gate(s) within {ROOT_GATE_REACH:.0f} um of the core_clk pin")

# Chains: scan_in[i] through SI and QN to scan_out[i]
def reach(net):
    """SI pins and ports that a net drives, directly or through buffers."""
    scan_inputs, ports, frontier = [], [], [net]
    while frontier:
        net = frontier.pop()
        if net is None:
            continue
        ports += [bterm.getName() for bterm in net.getBTerms()]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SI":
                scan_inputs.append(iterm)
            elif iterm.getInst().getMaster().getName().startswith("BUF"):
                frontier.append(iterm.getInst().findITerm("Y").getNet())
    return scan_inputs, ports


chained = set()
for chain in range(int(config["SCAN_CHAINS"])):
    scan_in = f"{config['SCAN_IN_PORT']}[{chain}]"
    scan_out = f"{config['SCAN_OUT_PORT']}[{chain}]"
    net = block.findBTerm(scan_in).getNet()
    length = 0
    ended = False
    while length <= len(flops):
        scan_inputs, ports = reach(net)
        if scan_out in ports:
            ended = not scan_inputs
            break
        if len(scan_inputs) != 1:
            break
        flop = scan_inputs[0].getInst()
        chained.add(flop.getName())
        length += 1
        net = flop.findITerm("QN").getNet()
    check(ended and length > 0, f"chain {chain} runs from {scan_in} to {scan_out} ({length} flops)")
check(len(chained) == len(flops), f"every scan flop is on a chain ({len(chained)} of {len(flops)})")

print(f"slice_utilization_pct {block.getName()} {utilization:.2f}")
print(f"slice_aspect_ratio {block.getName()} {ratio:.2f}")
# A failure passes CI only while its item stands on the pending list, as the
# sign-off's own checks do
unlisted = [what for what, item in failures if not listed(item)]
for what, item in failures:
    if listed(item):
        print(f"listed in {PENDING} as {item}: {what}")
print(f"floorplan_failures {block.getName()} {len(failures)}")
print(f"floorplan_failures_unlisted {block.getName()} {len(unlisted)}")
sys.exit(1 if unlisted else 0)
