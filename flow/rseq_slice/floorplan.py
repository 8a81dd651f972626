"""Slice floorplan: core size, SRAM places and pin order, from the synthesized netlist."""

import collections
import math
import os
import re

import odb

ROW = 0.27
SITE = 0.054
M4_PITCH = 0.048
M5_OFFSET = 0.012
M5_PITCH = 0.048
TAP_DISTANCE = 25.0

# Die to core on every side: room for the pins on the south edge and for the
# grid's ends elsewhere.
MARGIN = 1.08

# Each logic column holds only the address and write-data selection of the
# two context SRAMs that face it, and their hold buffers. The write-combining
# buffer, the miss entries, the check stage and the tag compare are shared by
# all ways and sit in the middle, so the columns are kept narrow to bring the
# outer SRAMs closer to them.
COLUMN_SHARE = 0.12

# Least height of the strip of rows under the SRAMs, which holds the port
# registers
MIN_STRIP = 6.0

PIN_LAYER = "M5"
PIN_SLOT = 4 * M5_PITCH
PIN_WIDTH = 0.024
PIN_LENGTH = 0.5
CLOCK_GAP = 1.0

# M5 supply strap pairs of the grid (flow/rseq_slice/pdn.tcl): VDD and VSS,
# 0.12 um wide and 0.072 um apart, every 5.4 um, the first centred 0.3 um past the core's
# west edge. The rows stop one halo short of an SRAM, so their M1 and M2
# rails reach no strap that lies over the halo.
M5_STRAP_OFFSET = 0.24
M5_STRAP_PITCH = 5.4
M5_STRAP_PAIR = 0.12 + 0.072 + 0.12

TRACE_DEPTH = 8
TRACE_FANOUT = 64


def snap(value, grid, offset=0.0):
    return round((value - offset) / grid) * grid + offset


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def area(master):
    return master.getWidth() * master.getHeight() / 1e6


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_index(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else 0


def find_master(db, name):
    master = db.findMaster(name)
    if master is None:
        raise SystemExit(f"floorplan: no master {name}")
    return master


# Netlist
db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(os.environ["RESULTS_DIR"], "1_synth.odb"))
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
vt = os.environ["PRIMARY_VT_TAG"]

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]

# SRAM roles by instance name: one tag array, four context ways
tag_rams = [inst for inst in macros if "tag" in inst.getName().lower()]
context_rams = [inst for inst in macros if inst not in tag_rams]
if len(tag_rams) != 1 or len(context_rams) != 4:
    names = ", ".join(inst.getName() for inst in macros)
    raise SystemExit(f"floorplan: expected one tag and four context SRAMs, found {names}")


def way_of(inst):
    digits = re.findall(r"\d+", inst.getName())
    return int(digits[-1]) if digits else 0


context_rams.sort(key=lambda inst: (way_of(inst), inst.getName()))
ram_width = context_rams[0].getMaster().getWidth() / dbu
ram_height = context_rams[0].getMaster().getHeight() / dbu

# Area after scan insertion, port buffers and taps
cell_area = sum(area(inst.getMaster()) for inst in cells)
scan_area = 0.0
for inst in cells:
    found = re.match(r"^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(\w+)$", inst.getMaster().getName())
    if found:
        edge, negated, drive, flavour = found.groups()
        twin = find_master(db, f"SDF{edge}x{drive}_ASAP7_75t_{flavour}")
        scan_area += area(twin) - area(inst.getMaster())
        if not negated:
            scan_area += area(find_master(db, f"INVx2_ASAP7_75t_{flavour}"))
signal_ports = [
    bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
]
buffer_area = (len(signal_ports) - 1) * area(find_master(db, f"BUFx2_ASAP7_75t_{vt}"))
tap_master = find_master(db, os.environ["TAP_CELL_NAME"])
macro_area = sum(area(inst.getMaster()) for inst in macros)
halo_x = float(os.environ["MACRO_ROWS_HALO_X"])
halo_y = float(os.environ["MACRO_ROWS_HALO_Y"])
utilization = float(os.environ["SLICE_UTILIZATION"]) / 100.0
growth = float(os.environ["SLICE_CELL_GROWTH"])
aspect = float(os.environ["SLICE_ASPECT"])


def layout(core_width, core_height):
    """SRAM lower-left corners (core coordinates) and orientations, west to east."""
    logic = core_width - 5 * ram_width
    column = COLUMN_SHARE * logic
    middle = (logic - 2 * column) / 2
    ram_y = snap_down(core_height - ram_height + MARGIN, M4_PITCH) - MARGIN
    west = [0.0, ram_width + column]
    tag = west[1] + ram_width + middle
    east = [tag + ram_width + middle, core_width - ram_width]
    places = [
        (context_rams[0], west[0], "MY"),
        (context_rams[1], west[1], "R0"),
        (tag_rams[0], tag, "R0"),
        (context_rams[2], east[0], "MY"),
        (context_rams[3], east[1], "R0"),
    ]
    aligned = []
    for index, (inst, x, orient) in enumerate(places):
        if 0 < index < len(places) - 1:
            x = strap_aligned(x)
        aligned.append((inst, snap_down(x, SITE), ram_y, orient))
    return aligned, column, middle


def strap_aligned(x):
    """Nearest SRAM place whose row ends on both sides have a strap pair close by.

    In the first routed slice a row end 4.6 um from its nearest strap, beside
    the tag SRAM, held the worst IR drop (0.80% against 0.6%). The SRAMs
    between logic on both sides are moved by at most half a strap pitch so
    that the spare width of the strap pitches that the SRAM and its halos
    span is shared equally between the two row ends.
    """
    span = ram_width + 2 * halo_x
    pitches = math.ceil((span + M5_STRAP_PAIR) / M5_STRAP_PITCH)
    gap = (pitches * M5_STRAP_PITCH - span - M5_STRAP_PAIR) / 2
    # Lower edge of the strap pair west of the SRAM, for each strap index
    shift = halo_x + M5_STRAP_PAIR + gap + M5_STRAP_OFFSET
    index = round((x - shift) / M5_STRAP_PITCH)
    return index * M5_STRAP_PITCH + shift


def row_end_gaps(x):
    """Distances from the row ends beside an SRAM to the nearest strap pair inside the rows."""
    west_end = x - halo_x
    east_end = x + ram_width + halo_x
    west = (west_end - M5_STRAP_OFFSET - M5_STRAP_PAIR) % M5_STRAP_PITCH
    east = (M5_STRAP_OFFSET - east_end) % M5_STRAP_PITCH
    return west, east


def tap_count(core_width, core_height, places):
    """Endcaps at both ends of every row segment, plus a tap every TAP_DISTANCE."""
    count = 0
    rows = int(core_height / ROW)
    for row in range(rows):
        bottom = row * ROW
        top = bottom + ROW
        blocked = []
        for _, x, y, _ in places:
            if top > y - halo_y and bottom < y + ram_height + halo_y:
                blocked.append((x - halo_x, x + ram_width + halo_x))
        blocked.sort()
        start = 0.0
        segments = []
        for low, high in blocked:
            if low > start:
                segments.append(low - start)
            start = max(start, high)
        if core_width > start:
            segments.append(core_width - start)
        count += sum(2 + int(length / TAP_DISTANCE) for length in segments if length > 2 * SITE)
    return count


# Core size: the core is sized so that standard cells, taps and SRAMs of the
# routed slice fill the specification's utilization, with the outline about
# twice as wide as tall. The standard cells grow by the clock tree, hold
# buffers and repair after this estimate (SLICE_CELL_GROWTH).
# Since RTL freeze the outline is fixed (SLICE_CORE_SIZE, the frozen core),
# and the same estimate gives the utilization that the netlist reaches in it.
frozen_core = os.environ.get("SLICE_CORE_SIZE", "").split()
taps = 0
for _ in range(4):
    total = cell_area + scan_area + buffer_area + taps * area(tap_master) + macro_area
    routed = (total - macro_area) * growth + macro_area
    core_area = routed / utilization
    core_height = max(snap(math.sqrt(core_area / aspect), ROW), snap(ram_height + MIN_STRIP, ROW))
    core_width = snap(core_area / core_height, SITE)
    if frozen_core:
        core_width, core_height = (float(value) for value in frozen_core)
    places, column, middle = layout(core_width, core_height)
    taps = tap_count(core_width, core_height, places)

die_width = core_width + 2 * MARGIN
die_height = core_height + 2 * MARGIN
measured = total / (core_width * core_height)
expected = routed / (core_width * core_height)

print("Slice core from the synthesized netlist (um2)")
print(f"  standard cells            {cell_area:10.1f}  ({len(cells)} cells)")
print(f"  scan flops over plain     {scan_area:10.1f}")
print(f"  port buffers              {buffer_area:10.1f}  ({len(signal_ports) - 1} ports)")
print(f"  taps and endcaps          {taps * area(tap_master):10.1f}  ({taps} cells)")
print(f"  SRAMs                     {macro_area:10.1f}  ({len(macros)} x {ram_width} x {ram_height})")
print(f"  total                     {total:10.1f}")
print(f"  routed, cells x {growth:.3f}      {routed:10.1f}")
print(f"  core at {utilization:.0%}               {routed / utilization:10.1f}")
print(f"  core {core_width:.3f} x {core_height:.3f} um = {core_width * core_height:.1f} um2, "
      f"utilization {measured:.2%} here and {expected:.2%} routed, aspect {core_width / core_height:.2f}")
print(f"  die {die_width:.3f} x {die_height:.3f} um")
print(f"  logic columns {column:.2f} um, middle {2 * middle:.2f} um around the tag SRAM")
for inst, x, _, _ in places:
    west, east = row_end_gaps(x)
    print(f"  {inst.getName():40s} x {MARGIN + x:7.3f}  row end to strap pair: west {west:.2f} um, east {east:.2f} um")

# Data flow of each port: the SRAMs that it reaches within a few cells
ram_centre = {
    inst.getName(): MARGIN + x + ram_width / 2 for inst, x, _, _ in places
}


def trace(bterm):
    """SRAM names and the depth at which the port's cone first meets them."""
    found = {}
    net = bterm.getNet()
    if net is None:
        return found
    output = bterm.getIoType() == "OUTPUT"
    frontier = [(net, 0)]
    seen = {net.getId()}
    while frontier:
        net, depth = frontier.pop(0)
        terms = [
            iterm for iterm in net.getITerms()
            if (iterm.isOutputSignal() if output else iterm.isInputSignal())
        ]
        if len(terms) > TRACE_FANOUT:
            continue
        for iterm in terms:
            inst = iterm.getInst()
            if inst.getMaster().isBlock():
                found.setdefault(inst.getName(), depth + 1)
                continue
            if depth + 1 >= TRACE_DEPTH:
                continue
            for other in inst.getITerms():
                if other.getMTerm().getSigType() in ("POWER", "GROUND", "CLOCK"):
                    continue
                wanted = other.isInputSignal() if output else other.isOutputSignal()
                next_net = other.getNet()
                if wanted and next_net is not None and next_net.getId() not in seen:
                    seen.add(next_net.getId())
                    frontier.append((next_net, depth + 1))
    return found


centre = MARGIN + core_width / 2
clock_ports = ["core_clk", "gate_en"]
scan_west = ["scan_in", os.environ["SCAN_ENABLE_PORT"], os.environ["TEST_MODE_PORT"]]
scan_east = ["scan_out"]
buses = collections.defaultdict(list)
for bterm in signal_ports:
    buses[bus_name(bterm.getName())].append(bterm)
missing = [name for name in clock_ports + scan_west + scan_east if name not in buses]
if missing:
    raise SystemExit(f"floorplan: no ports {missing}")

targets = {}
for name, bits in buses.items():
    if name in clock_ports + scan_west + scan_east:
        continue
    points = []
    for bterm in bits:
        reached = trace(bterm)
        if reached:
            weights = {ram: 1.0 / depth**2 for ram, depth in reached.items()}
            points.append(sum(ram_centre[ram] * w for ram, w in weights.items()) / sum(weights.values()))
        else:
            points.append(centre)
    targets[name] = sum(points) / len(points)

# Pin slots on the M5 tracks of the south edge
slot_count = int((die_width - 2 * MARGIN) / PIN_SLOT)
first_slot = snap(MARGIN, M5_PITCH, M5_OFFSET)


def slot_x(slot):
    return first_slot + slot * PIN_SLOT


def group_bits(name):
    return sorted((bterm.getName() for bterm in buses[name]), key=bit_index)


centre_slot = int(round((centre - first_slot) / PIN_SLOT))
clock_span = int(math.ceil(CLOCK_GAP / PIN_SLOT))
assigned = {
    "core_clk": centre_slot,
    "gate_en": centre_slot + clock_span,
}
left_edge = centre_slot - clock_span
right_edge = centre_slot + 2 * clock_span

# Groups in data-flow order; the western half of the pins goes west of the
# clock pair, so that the cluster stays centred when most targets coincide.
ordered = sorted(targets, key=lambda n: (targets[n], n))
half = sum(len(buses[n]) for n in ordered) / 2
west_groups, east_groups, count = [], [], 0
for name in ordered:
    (west_groups if count + len(buses[name]) / 2 <= half else east_groups).append(name)
    count += len(buses[name])
west_groups.reverse()

def wanted_slot(name):
    return int(round((targets[name] - first_slot) / PIN_SLOT))


for name in west_groups + scan_west:
    bits = group_bits(name)
    end = left_edge
    if name in targets:
        end = min(wanted_slot(name) + len(bits) // 2, left_edge)
    for offset, bit in enumerate(bits):
        assigned[bit] = end - len(bits) + 1 + offset
    left_edge = end - len(bits) - 1

for name in east_groups + scan_east:
    bits = group_bits(name)
    start = right_edge
    if name in targets:
        start = max(wanted_slot(name) - len(bits) // 2, right_edge)
    for offset, bit in enumerate(bits):
        assigned[bit] = start + offset
    right_edge = start + len(bits) + 1

if left_edge < -1 or right_edge > slot_count + 1:
    raise SystemExit(f"floorplan: {len(assigned)} pins do not fit on the south edge")
if len(assigned) != len(signal_ports):
    raise SystemExit("floorplan: some ports have no pin slot")

# Outputs
out_dir = os.environ["FLOORPLAN_DIR"]
os.makedirs(out_dir, exist_ok=True)
header = "# Generated by flow/rseq_slice/floorplan.py from 1_synth.odb; do not edit\n"

with open(os.path.join(out_dir, "macros.tcl"), "w") as out:
    out.write(header)
    for inst, x, y, orient in places:
        out.write(
            f"place_macro -macro_name {{{inst.getName()}}} "
            f"-location {{{MARGIN + x:.3f} {MARGIN + y:.3f}}} -orientation {orient}\n"
        )

with open(os.path.join(out_dir, "pins.tcl"), "w") as out:
    out.write(header)
    for bit, slot in sorted(assigned.items(), key=lambda item: item[1]):
        out.write(
            f"place_pin -pin_name {{{bit}}} -layer {PIN_LAYER} "
            f"-location {{{slot_x(slot):.3f} {PIN_LENGTH / 2:.3f}}} "
            f"-pin_size {{{PIN_WIDTH} {PIN_LENGTH}}} -force_to_die_boundary\n"
        )

with open(os.path.join(out_dir, "outline.mk"), "w") as out:
    out.write(header)
    out.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
    out.write(
        f"export CORE_AREA = {MARGIN:.3f} {MARGIN:.3f} "
        f"{MARGIN + core_width:.3f} {MARGIN + core_height:.3f}\n"
    )
    out.write(f"export MACRO_PLACEMENT_TCL = {out_dir}/macros.tcl\n")
    out.write(f"export FOOTPRINT_TCL = {out_dir}/pins.tcl\n")

print("Pin groups, west to east:")
for name in sorted(buses, key=lambda n: min(assigned[b.getName()] for b in buses[n])):
    slots = [assigned[b.getName()] for b in buses[name]]
    print(f"  {name:22s} {len(slots):4d} pins  x {slot_x(min(slots)):7.2f} .. {slot_x(max(slots)):7.2f}"
          + (f"  (data flow at {targets[name]:.1f})" if name in targets else ""))
