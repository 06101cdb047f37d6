# clock tree
# Liberty's fanout limit of 8 holds on clock nets as well, so a leaf
# cluster takes at most 8 sinks and the trunk gets a buffer every 100 um.
# The cluster diameter is left to the tree builder: a fixed 60 um spread
# the flip-flops over 2.44 to 3.24 ns, against 2.44 to 3.11 ns without it.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Buffers by level, as the specification's clock tree plan derives them:
# sg13g2_buf_4 for the leaves (8 sinks, about 36 fF), sg13g2_buf_8 for the
# inner levels and sg13g2_buf_16 at the root. Left to itself the tree
# builder took sg13g2_buf_16 for every buffer. Its dummy loads, which pad
# the lighter branches of a level, are left out: on run R2's placement
# they cost 4.7 mW and 17,000 um2 and the tree's spread stayed the same
# without them (trial K3). CTS_ARGS replaces the flow's own arguments, so
# they are repeated.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -sink_clustering_buffer sg13g2_buf_4 \
  -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_8 -dont_use_dummy_load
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

# Setup is repaired to the release's own floor of +0.10 ns at slow. With no
# margin, the 2656 x 1908 um outline left the record queue's rec_ready paths
# at +0.09 ns at global route, where release 1.2 (run R3) had +0.25 ns and
# ended at +0.196 ns.
export SETUP_SLACK_MARGIN = 0.1

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl

# the stock antenna repair at global route takes no ratio margin, so the
# post-route hook repairs instead
export SKIP_ANTENNA_REPAIR = 1

# detailed route
export DETAILED_ROUTE_END_ITERATION = 64

# Filler cells only, here and in the ECO stage: no step places a decap cell,
# so the block holds none. Filler goes in after detailed routing, where the
# decap cells would break Metal1 spacing (M1.b) against the routed wires; a
# decap would have to be placed before detailed routing, and the drop analysis
# that would size it (dynamic) is not run.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

