# Top floorplan: slices above the spine, spine register files and pins (openroad -python)

import math
import os
import re

import odb

SLICE_GAP = 8.0
SLICE_SIDE = 3.0
# With 15% of its tracks free, the cut between slices 1 and 2 needs 59.4 um
# of tracks for the sum of M2, M4 and M6 and 61.0 um for M6 alone (place-38's
# global route), and the slices' 2 um halo adds its tracks to the rows'.
SPINE_HEIGHT = 59.0
SLICE_HALO = 2.0
CORE_MARGIN = 1.08
MACRO_CHANNEL = 10.0
BACK_GAP = 4.0
VICTIM_GAP = 10.8
VICTIM_OFFSET = 190.0

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270

# Pin tracks (offset, pitch) as the platform's make_tracks lays them
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M7": (0.016, 0.064)}
PIN_SIZE = {"M4": (0.3, 0.024), "M5": (0.024, 0.3), "M7": (0.032, 0.3)}
PIN_STEP = {"M4": 8, "M5": 10, "M7": 8}
AXI_ORDER = ("ar", "r", "aw", "b", "w")



# M6 straps of the top's grid (pdn.tcl): VDD and VSS 0.288 um wide, 0.096 um
# apart, every 5.4 um, the first centred this far above the core's south edge
# or further. Above the slices the core ends a fraction of a micron past
# their north edge; a strap pair cut by the core's edge there reaches no M7
# strap and the grid generator stops on it (PDN-0179), so the offset is moved
# on until no pair crosses that strip.
M6_PITCH = 5.4
M6_PAIR = 0.288 + 0.096 + 0.288
M6_FIRST_OFFSET = 0.513
M6_OFFSET_STEP = 0.054


def m6_strap_offset(slice_top, core_top):
    """Least M6 offset from the stock one at which no strap pair crosses the strip above the slices."""
    offset = M6_FIRST_OFFSET
    while offset < M6_FIRST_OFFSET + M6_PITCH:
        clear = True
        bottom = CORE_MARGIN + offset - 0.144
        while bottom < core_top:
            if bottom < core_top and bottom + M6_PAIR > slice_top:
                clear = False
                break
            bottom += M6_PITCH
        if clear:
            return offset
        offset += M6_OFFSET_STEP
    raise SystemExit("floorplan.py: no M6 strap offset keeps the strip above the slices clear")

def snap(value, grid):
    return round(value / grid) * grid


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def instances_of(block, master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: natural_key(inst.getName()))


def master_size(block, inst):
    master = inst.getMaster()
    return microns(block, master.getWidth()), microns(block, master.getHeight())


def blocked_spans(block, master, layer_name):
    """Spans in x, local to the master, that its pins or obstructions hold on one layer."""
    boxes = []
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            boxes += list(mpin.getGeometry())
    boxes += list(master.getObstructions())
    spans = []
    for box in boxes:
        layer = box.getTechLayer()
        if layer is not None and layer.getName() == layer_name:
            spans.append((microns(block, box.xMin()), microns(block, box.xMax())))
    return spans


def signal_span(block, master):
    """Span in x, local to the master, of its signal pins."""
    xs = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                xs += [microns(block, box.xMin()), microns(block, box.xMax())]
    return min(xs), max(xs)


def input_nets(inst):
    return {iterm.getNet().getName() for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getNet() is not None}


def sharing_pairs(banks):
    """Banks in pairs that share the most input nets, the write data of one half."""
    nets = {inst.getName(): input_nets(inst) for inst in banks}
    left = list(banks)
    pairs = []
    while len(left) >= 2:
        first = left.pop(0)
        partner = max(left, key=lambda other: len(nets[first.getName()] & nets[other.getName()]))
        left.remove(partner)
        pairs.append((first, partner, len(nets[first.getName()] & nets[partner.getName()])))
    return pairs


def port_groups(block):
    groups = {"south": [], "north": [], "east": [], "west": [], "clock": []}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        if name in ("core_clk", "core_rst_n"):
            groups["clock"].append(name)
        elif name.startswith("hdr_in_") or name.startswith("res_out_"):
            groups["south"].append(name)
        elif name.startswith("axi_"):
            groups["north"].append(name)
        elif name.startswith("csr_") or name in ("reg_clk", "reg_rst_n"):
            groups["east"].append(name)
        elif name.startswith("scan_") or name == "test_mode":
            groups["west"].append(name)
        else:
            raise SystemExit(f"floorplan.py: no edge planned for port {name}")
    for names in groups.values():
        names.sort(key=natural_key)
    return groups


def axi_channel(name):
    match = re.match(r"axi_(ar|aw|b|r|w)", name)
    if not match:
        raise SystemExit(f"floorplan.py: {name} belongs to no AXI channel")
    return match.group(1)


def track_positions(layer, start, stop):
    offset, pitch = TRACKS[layer]
    first = math.ceil((start - offset) / pitch)
    last = math.floor((stop - offset) / pitch)
    return [offset + index * pitch for index in range(first, last + 1)]


def spread(names, tracks, step):
    """Centre names on tracks, step tracks apart, thinned if the tracks run short."""
    step = min(step, max(1, len(tracks) // max(1, len(names))))
    span = step * (len(names) - 1)
    if span >= len(tracks):
        raise SystemExit(f"floorplan.py: {len(names)} pins do not fit on {len(tracks)} tracks")
    first = (len(tracks) - 1 - span) // 2
    return [(name, tracks[first + index * step]) for index, name in enumerate(names)]


def main():
    synth_odb = os.path.join(os.environ["RESULTS_DIR"], "1_synth.odb")
    out_dir = os.environ["FLOORPLAN_DIR"]
    db, block = load(synth_odb)

    slices = instances_of(block, "rseq_slice")
    header_banks = instances_of(block, "fakeregfile_128x64")
    link_tables = instances_of(block, "fakeregfile_64x64")
    victim_entries = instances_of(block, "fakeregfile_32x46")
    if len(slices) != 4 or len(header_banks) != 4 or len(link_tables) != 1 or len(victim_entries) != 4:
        raise SystemExit("floorplan.py: expected 4 slices, 4 header banks, 1 link table and 4 victim entries, found "
                         f"{len(slices)}, {len(header_banks)}, {len(link_tables)}, {len(victim_entries)}")

    # Die and core
    slice_width, slice_height = master_size(block, slices[0])
    die_width = snap(2 * SLICE_SIDE + 4 * slice_width + 3 * SLICE_GAP, SITE_WIDTH * 10)
    spine_top = snap(CORE_MARGIN + SPINE_HEIGHT, ROW_HEIGHT)
    slice_y = spine_top + SLICE_HALO
    die_height = math.ceil((slice_y + slice_height + CORE_MARGIN) / ROW_HEIGHT) * ROW_HEIGHT
    core = (CORE_MARGIN, CORE_MARGIN, die_width - CORE_MARGIN, die_height - CORE_MARGIN)
    m6_offset = m6_strap_offset(slice_y + slice_height, core[3])

    slice_x = []
    row_width = 4 * slice_width + 3 * SLICE_GAP
    x = (die_width - row_width) / 2
    for _ in slices:
        slice_x.append(x)
        x += slice_width + SLICE_GAP
    centre = die_width / 2

    # Early-header buffer, just east of slice 0's port
    # Its register files are 34 um tall and block M1 to M4, so they stand
    # flush with the south edge and leave one band above them for the nets
    # that pass. The two banks' halves that take the same write data face a
    # shared channel, which holds their write fanout and read mux, so only
    # one copy of each bus leaves the pair. The link table faces east toward
    # the replay logic that follows its read data.
    placements = []
    bank_width, bank_height = master_size(block, header_banks[0])
    _, port_east = signal_span(block, slices[0].getMaster())
    x = slice_x[0] + port_east + MACRO_CHANNEL
    y = CORE_MARGIN + SLICE_HALO
    pairs = sharing_pairs(header_banks)
    for first, second, shared in pairs:
        placements.append((first, x, y, "MY"))
        placements.append((second, x + bank_width + MACRO_CHANNEL, y, "R0"))
        x += 2 * bank_width + MACRO_CHANNEL + BACK_GAP
    placements.append((link_tables[0], x, y, "MY"))

    # Victim buffer, east of the middle beyond the fetch, under the AXI
    # crossing. Its register files lie low on the south edge one at a time,
    # 10.8 um (an M7 strap pitch) apart, so each has open rows on both sides
    # and straps of its own. Back-to-back pairs shared their straps and had
    # the top's worst drop.
    victim_width, victim_height = master_size(block, victim_entries[0])
    x = centre + VICTIM_OFFSET
    y = CORE_MARGIN + SLICE_HALO
    for entry in victim_entries:
        placements.append((entry, x, y, "R0"))
        x += victim_width + VICTIM_GAP

    # Pins: header and result south of the middle, AXI north over slices 1
    # and 2 on M7 between the slices' M7 shapes, register port east, scan west
    groups = port_groups(block)
    pins = []
    header = [name for name in groups["south"] if name.startswith("hdr_in_")]
    result = [name for name in groups["south"] if name.startswith("res_out_")]
    south_tracks = track_positions("M5", 0.0, die_width)
    west_of_centre = [x for x in south_tracks if x < centre - 4.0]
    east_of_centre = [x for x in south_tracks if x > centre + 4.0]
    header_span = len(header) * PIN_STEP["M5"]
    pins += [("M5", name, x, 0.0) for name, x in spread(header, west_of_centre[-header_span:], PIN_STEP["M5"])]
    result_span = len(result) * PIN_STEP["M5"]
    pins += [("M5", name, x, 0.0) for name, x in spread(result, east_of_centre[:result_span], PIN_STEP["M5"])]
    clock_tracks = [x for x in south_tracks if abs(x - centre) < 2.0]
    pins += [("M5", name, x, 0.0) for name, x in spread(groups["clock"], clock_tracks, PIN_STEP["M5"])]

    # AXI pins go by channel, read address and read data (context fetch) west of
    # write address, response and write data (victim buffer), packed toward the
    # east end of slice 2, above both units. In name order over both slices the
    # address channels would stand 200 to 300 um west of their logic, and their
    # nets would cross the mouth of the channel between slices 1 and 2.
    master = slices[0].getMaster()
    held = []
    for x in slice_x[1:3]:
        held += [(x + low - 0.2, x + high + 0.2) for low, high in blocked_spans(block, master, "M7")]
    north_tracks = [x for x in track_positions("M7", slice_x[1] + 2.0, slice_x[2] + slice_width - 2.0)
                    if not any(low <= x <= high for low, high in held)]
    north = sorted(groups["north"], key=lambda name: (AXI_ORDER.index(axi_channel(name)), natural_key(name)))
    north_tracks = north_tracks[-len(north) * PIN_STEP["M7"]:]
    pins += [("M7", name, x, die_height) for name, x in spread(north, north_tracks, PIN_STEP["M7"])]

    side_tracks = track_positions("M4", CORE_MARGIN + 2.0, spine_top - 2.0)
    pins += [("M4", name, die_width, y) for name, y in spread(groups["east"], side_tracks, PIN_STEP["M4"])]
    pins += [("M4", name, 0.0, y) for name, y in spread(groups["west"], side_tracks, PIN_STEP["M4"])]

    # Files for the flow
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "floorplan.mk"), "w") as out:
        out.write("# Generated by flow/rseq_top/floorplan.py\n")
        out.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
        out.write("export CORE_AREA = " + " ".join(f"{value:.3f}" for value in core) + "\n")
        out.write(f"export TOP_SPINE_TOP = {spine_top:.3f}\n")
        out.write(f"export TOP_M6_OFFSET = {m6_offset:.3f}\n")

    with open(os.path.join(out_dir, "macros.tcl"), "w") as out:
        out.write("# Generated by flow/rseq_top/floorplan.py\n")
        for inst, x in zip(slices, slice_x):
            out.write(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {slice_y:.3f}}} -orientation R0\n")
        for inst, x, y, orientation in placements:
            out.write(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation}\n")

    with open(os.path.join(out_dir, "pins.tcl"), "w") as out:
        out.write("# Generated by flow/rseq_top/floorplan.py\n")
        for layer, name, x, y in pins:
            width, height = PIN_SIZE[layer]
            out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                      f"-pin_size {{{width} {height}}} -force_to_die_boundary\n")

    print(f"die {die_width:.3f} x {die_height:.3f} um, spine top {spine_top:.3f} um, "
          f"slices at x {', '.join(f'{x:.3f}' for x in slice_x)}, y {slice_y:.3f}")
    print(f"{len(pins)} pins: " + ", ".join(f"{edge} {len(names)}" for edge, names in groups.items()))
    north_pins = [x for layer, name, x, y in pins if layer == "M7"]
    print(f"{len(north_pins)} AXI pins at x {min(north_pins):.1f} to {max(north_pins):.1f} um")
    for first, second, shared in pairs:
        print(f"header banks {first.getName()} and {second.getName()} share {shared} input nets")


main()
