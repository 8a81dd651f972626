# Slice clock tree settings
export LAYER_PARASITICS_FILE = $(SLICE_FLOW_DIR)/wire_rc.tcl

# BUFx4 and BUFx8 only, no dummy loads, and clusters of up to 30 sinks. With
# BUFx12 and the stock clusters the tree took 340 um2 (6% of the cells),
# since each of the 200 stage gates got a three-level tree of its own.
# Leaf clusters of at most 40 um: on drt-9 a BUFx8 leaf with 30 flops over
# 57 um gave 69 ps of clock slew at TT against the sign-off's 60 ps.
# No non-default rule: the root nets' wide spacing met the tag SRAM's pins
# and the ports' traffic at the SRAM's south-west corner, where the second
# routed slice's violations all lay.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} -root_buf BUFx8_ASAP7_75t_L \
  -sink_clustering_size 30 -sink_clustering_max_diameter 40 -apply_ndr none

export PRE_CTS_TCL = $(SLICE_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(SLICE_FLOW_DIR)/cts_post.tcl

# Port budgets follow the built tree, so timing is repaired in POST_CTS_TCL
# after the SDC has been read again, and not by the stock step.
export SKIP_CTS_REPAIR_TIMING = 1
export SLICE_SDC = $(WORK_HOME)/rseq_slice_flow.sdc

# Tree buffers whose sinks see more slew than this at SS on the placement
# estimate are made stronger (clock_balance.tcl). drt-10's worst clock pin
# read 55 ps here, 77 ps at SS and 66 ps at TT in the sign-off, against 60 ps
# at TT.
export CLOCK_SLEW_TARGET = 45
# Registers on port paths are brought within this much (ps, SS) of the mean
# register arrival by taking out delay stages above the latest. drt-10's
# latest read 42.5 ps here and 48.0 ps in the sign-off, against 45.5 ps.
export PORT_SKEW_TARGET = 36

# The SRAMs are hung on the register tree this much ahead of the flops (ps).
export SRAM_CLOCK_LEAD = 50

# Repair margins (ps)
# The hold margin covers the few ps by which flat timing at the top reads
# hold inside a block worse than the block alone.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 6

# gate_en selects the clock ahead of its reference pin, and report_checks
# -from on such a port never ends.
export SKIP_REPORT_METRICS = 1

# Clock targets on the trial global route's wires (clock_route.tcl), at SS.
# On grt-9, the global route under drt-12, the worst clock pin read 88.9 ps
# there and 69.5 ps at TT in the sign-off (limit 60 ps), and fill_beat read
# +73.5 ps there and +66.3 ps in the sign-off (limit 45.5 ps about the mean).
# On drt-21 the latest port register, u_misses.miss_tag[28], read +45.1 ps
# here after one delay stage came out (the step stopped, the earliest lying
# 50.5 ps ahead) and +60.0 ps in the sign-off, so the trial route and the
# sign-off differ by up to 15 ps either way. Port registers are therefore
# brought within 25 ps on both sides, those too early by a buffer of their
# own in front of the clock pin.
export CLOCK_ROUTE_SLEW_TARGET = 70
export PORT_ROUTE_SKEW_TARGET = 25
export PORT_ROUTE_STAGES = 12
# Delay of one BUFx2 in front of a single clock pin (ps, SS), which sets how
# many such buffers an early port register gets in one round
export CLOCK_STAGE_DELAY = 18
# Leaf buffers further than this (um) from the centre of their sinks move
# to it before the trial route's checks (clock_route.tcl)
export CLOCK_ROUTE_LEAF_REACH = 15
# Clock pins further than this (um) from the median of their leaf's pins
# get a buffer of their own (clock_route.tcl, step 0a). On cts-16, the tree
# under drt-25, the three far pins of clkbuf_leaf_7__38489_ lay 30 to 38 um
# from the median of its 30 pins; 96 pins of 63 leaves lay over 30 um, 219
# of 105 leaves over 25 um.
export CLOCK_ROUTE_FAR_REACH = 30
