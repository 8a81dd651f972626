"""Widths of the channels between the slices in the top's database."""

import argparse
import os
import sys

try:
    import odb
except ImportError:
    # The database reader lives in OpenROAD's own Python.
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-threads", "1", __file__, *sys.argv[1:]])

TARGET_UM = 10.0

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("database", help="the top's routed database (.odb)")
parser.add_argument("--master", default="rseq_slice", help="the hardened block placed in the row")
parser.add_argument("--count", type=int, default=4, help="instances of the block in the row")
parser.add_argument("--max", type=float, default=TARGET_UM, help="widest passing channel in um")
args = parser.parse_args()

if not os.path.isfile(args.database):
    print(f"check_channels: FAIL: no database {args.database}")
    sys.exit(2)
db = odb.dbDatabase.create()
odb.read_db(db, args.database)
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    print(f"check_channels: FAIL: {args.database} holds no design")
    sys.exit(2)
block = chip.getBlock()
um = block.getDbUnitsPerMicron()

slices = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == args.master),
                key=lambda inst: inst.getBBox().xMin())
if len(slices) < 2:
    print(f"check_channels: FAIL: {block.getName()} has {len(slices)} instances of {args.master}")
    sys.exit(2)

failures = []
if len(slices) != args.count:
    failures.append(f"{len(slices)} instances of {args.master}, not {args.count}")
if not all(inst.isPlaced() for inst in slices):
    failures.append(f"some instances of {args.master} are not placed")

# Neighbours in the row
rows = {inst.getBBox().yMin() for inst in slices}
if len(rows) != 1:
    failures.append(f"the slices stand at {len(rows)} heights, not in one row")
for left, right in zip(slices, slices[1:]):
    width = (right.getBBox().xMin() - left.getBBox().xMax()) / um
    name = f"{left.getName()}-{right.getName()}"
    print(f"  channel {name}: {width:.3f} um")
    print(f"channel_width_um {block.getName()}/{name} {width:.3f}")
    if width <= 0:
        failures.append(f"{left.getName()} and {right.getName()} overlap by {-width:.3f} um")
    elif width > args.max:
        failures.append(f"the channel {name} is {width:.3f} um wide, above the specification's {args.max:g} um")

for failure in failures:
    print(f"check_channels: FAIL: {failure}")
if failures:
    sys.exit(1)
print("check_channels: PASS")
sys.exit(0)
