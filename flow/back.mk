# clock tree
# Liberty's fanout limit of 8 holds on clock nets as well, so a leaf
# cluster takes at most 8 sinks and the trunk gets a buffer every 100 um.
# The cluster diameter is left to the tree builder: a fixed 60 um spread
# the flip-flops over 2.44 to 3.24 ns, against 2.44 to 3.11 ns without it.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Left to itself the tree builder takes sg13g2_buf_16 for every buffer, the
# leaves too. Leaves of sg13g2_buf_4 (trial C1) cut the tree from 0.142 to
# 0.087 mm2 at the same timing before routing, but the routed run B5 built
# with them put an FFT stage-4 path whose cells straddle u_avg0 at -0.93 ns,
# on a net detoured round the macro, which the ECO stage cannot buffer. The
# closing run keeps the stock tree, whose routing of the same placement
# (run P10) left that path at +0.95 ns.
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# The port delays follow the built tree, so timing repair after the tree
# runs in POST_CTS_TCL once the SDC has been read again. The stage unsets
# SDC_FILE, which is why the path goes under a name of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC_FILE = $(SDC_FILE)

# The early branch that clocks the SRAMs ahead of their channel registers
# is set by this offset from the registers' mean arrival (ns, slow corner).
export MACRO_CLOCK_LEAD = 0.9

# hold margin for the repairs at the tree and at global route
export HOLD_SLACK_MARGIN = 0.04

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl

# the stock antenna repair at global route takes no ratio margin, so the
# post-route hook repairs instead
export SKIP_ANTENNA_REPAIR = 1

# detailed route
export DETAILED_ROUTE_END_ITERATION = 64

# Filler cells only. The decap cells break Metal1 spacing (M1.b) where the
# router meets them, so any decap goes in before detailed routing.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

