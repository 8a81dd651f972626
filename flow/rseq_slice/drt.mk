# Slice detailed route settings, passed on the command line of the route step
# The router ends after its fifth pass. In drt-2 and drt-4 the passes after
# the fifth (guide-tile iterations) ran on about one core for an hour each
# and took 70 violations to 43; what is left after the fifth pass is mended
# by the scripted ECO on the routed database instead. The router counts its
# passes from 0 and runs the last one named, so pass 5 is number 4.
SLICE_DRT_END_ITERATION ?= 4
# Threads of the detailed route, pinned so that the run repeats. On 11
# threads (drt-5) the second pass stood between 60% and 70% for almost two
# hours, a stretch that drt-2 and drt-4 crossed in 11 minutes on 8.
SLICE_DRT_CORES ?= 8
# The kit has no antenna diode cell (GRT-0246 at global route), so the
# repair after detailed routing has nothing to insert.
SLICE_DRT_ARGS = NUM_CORES=$(SLICE_DRT_CORES) \
  DETAILED_ROUTE_END_ITERATION=$(SLICE_DRT_END_ITERATION) \
  SKIP_ANTENNA_REPAIR_POST_DRT=1
