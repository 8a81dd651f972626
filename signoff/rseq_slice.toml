# Rosarno-SEQ slice partition
include = ["signoff/rseq_slice.limits.toml", "signoff/rseq_slice.sources.toml"]
design = "designs/rseq_slice.json"
patience = 3

[files]
synth = "build/rseq_slice/results/asap7/rseq_slice/base/1_2_yosys.v"
odb = "build/rseq_slice/results/asap7/rseq_slice/base/6_final.odb"
gds = "build/rseq_slice/results/asap7/rseq_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rseq_slice.sdc", "constraints/rseq_slice_func.sdc", "constraints/rseq_slice_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rseq_slice_shift.sdc", "constraints/rseq_slice_scan.sdc"]

# Drivers and loads on every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Slice port budgets, registered on both sides
[[timing.port]]
name = ["core_rst_n", "lookup_*", "fill_*", "slot_*", "replay_credit", "miss_credit"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["resp_*", "replay_valid", "replay_head*", "replay_tail*", "miss_valid", "miss_entry*", "miss_set*", "miss_tag*", "miss_idle"]
output_ns = [0.0, 0.450]

# Root clock-gate enable, straight to the gate
[[timing.port]]
name = ["gate_en"]
input_ns = [0.0, 0.250]

# Scan ports, chained through the slices from the top's spine
[[timing.port]]
name = ["scan_en", "scan_in*", "test_mode"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.450]

# Memories; the register files only serve the top's RTL around the slice in the bench
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

# The IR run is fed where the top's M8 straps cross the M7 supply pins
# (signoff/rseq_slice.sources.toml), so that the two levels' drops add up.
[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the placed database, so the RTL ties scan_out low"
