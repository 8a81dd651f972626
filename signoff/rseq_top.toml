# Rosarno-SEQ top level
include = ["signoff/rseq_top.limits.toml", "signoff/rseq_top.sources.toml"]
design = "designs/rseq_top.json"
patience = 4

[files]
synth = "build/rseq_top/results/asap7/rseq_top/base/1_2_yosys.v"
odb = "build/rseq_top/results/asap7/rseq_top/base/6_final.odb"
gds = "build/rseq_top/results/asap7/rseq_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rseq_top.sdc", "constraints/rseq_top_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rseq_top_shift.sdc", "constraints/rseq_top_scan.sdc"]

# Scan and test inputs, from the scan controller beside the unit
[[timing.port]]
name = ["scan_en", "scan_in*", "test_mode"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.450]

# Shift mode keeps the functional budgets of each interface
[[timing.port]]
name = ["hdr_in_*"]
modes = ["shift"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["res_out_*"]
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["csr_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Memories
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

# Hardened slices
[[macro]]
name = "rseq_slice"
lef = "build/rseq_slice/results/asap7/rseq_slice/base/rseq_slice.lef"
gds = "build/rseq_slice/results/asap7/rseq_slice/base/6_final.gds"
lib = { slow = "build/rseq_slice/results/asap7/rseq_slice/base/rseq_slice_slow.lib", fast = "build/rseq_slice/results/asap7/rseq_slice/base/rseq_slice_fast.lib", typical = "build/rseq_slice/results/asap7/rseq_slice/base/rseq_slice_typical.lib" }

# Power from the full-load phase of the workload run. The IR run is fed on
# the M9 straps under the bump pads (signoff/rseq_top.sources.toml), so the
# drop along M9 between pads counts.
[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the placed database, so the RTL ties scan_out low. The stitching puts a lockup latch ahead of the scan_in pins of slices 1 to 3, which the RTL does not have. A slice's scan_in reaches only the SI pins of its scan flops, which scan_en = 0 leaves unused, so these pins are held rather than compared"

# Address bits that the unit never varies: contexts are 16-byte words in
# host memory, so the AXI addresses' four low bits are 0
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]"]
reason = "contexts are 16-byte aligned in host memory, so the four low address bits of every AXI read and write are 0"

# Inputs that carry nothing the unit needs: the AXI responses' low bit
# (an error is any response with its high bit set, SLVERR or DECERR), and
# the register address's two low bits (registers are 32-bit words)
[[allow]]
what = "unread_input"
names = ["axi_bresp[0]", "axi_rresp[0]", "csr_addr[0]", "csr_addr[1]"]
reason = "an AXI error is a response with bit 1 set, so bit 0 is not needed; registers are 32-bit words, so the register address's two low bits are not decoded"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["u_slice*_lockup_*"]
reason = "each core chain passes a lockup latch where it leaves a slice for another branch of the clock tree, and only shift uses it"

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "reg_rst_n"]
reason = "resets are asynchronous at the ports and pass two-flop synchronizers"

# Register port handshake (csr_bridge): the request level crosses into the
# core domain and the acknowledge level back, each through a two-flop
# synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_bridge.ack_level", "u_csr_bridge.request_level"]
reason = "the four-phase handshake's request and acknowledge levels, each through a two-flop synchronizer into the other domain"

# The access (address, write flag, write data) and the read data are loaded
# no later than the level that announces them rises, and stay unchanged until
# the other side has seen that level fall. Neither has a reset, and the
# acknowledge holds through a core reset, so this also holds across a reset
# of either domain.
[[crossing]]
scheme = "qualified"
from = ["u_csr_bridge.access_addr", "u_csr_bridge.access_wdata", "u_csr_bridge.access_write", "u_csr_regs.access_rdata"]
reason = "held data of the four-phase handshake, unchanged from the rise of the level that announces it until the other side has seen that level fall, also across a reset of either domain, and taken only after the synchronized request or acknowledge level has risen"
