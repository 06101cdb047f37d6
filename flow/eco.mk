# ECO stage on the routed database (flow/eco.tcl), as the final stage's
# post-fill hook, which writes 6_1_fill.odb. The stage's own settings carry
# names of their own, because the final stage drops the route stage's.
# The stage extracts each corner as sign-off does, and the hold margin is
# kept for the timer's other differences, such as the parasitics' reduction:
# after a repair to 0.05 ns, sign-off read run B8's fast hold at 0.0486 ns.
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/eco.tcl
export ECO_HOLD_MARGIN = 0.06
# setup to the release's own floor of +0.10 ns at slow, as at the tree and
# at global route
export ECO_SETUP_MARGIN = 0.1
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
export ECO_ROUTE_END_ITERATION = 64
export ECO_FILL_CELLS = $(FILL_CELLS)
