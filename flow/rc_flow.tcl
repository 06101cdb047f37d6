# layer and via values fitted to sign-off's extraction of run B3, one set a
# corner
source $::env(FLOW_DIR)/rc_slow.tcl
source $::env(FLOW_DIR)/rc_fast.tcl

# Placement estimates keep the platform's wire resistance, about five times
# the layers' own, since it stands in for the vias that a Steiner estimate
# leaves out. On run B3 the fitted resistance read the worst endpoints
# further from the extraction (mean error +0.22 ns against +0.15 ns). The
# capacitance is the fitted one of each corner.
set_wire_rc -corner slow -signal -resistance 2.07259E-03 -capacitance 1.70523E-04
set_wire_rc -corner slow -clock -resistance 2.48603E-03 -capacitance 1.66529E-04
set_wire_rc -corner fast -signal -resistance 2.07259E-03 -capacitance 1.33983E-04
set_wire_rc -corner fast -clock -resistance 2.48603E-03 -capacitance 1.30844E-04
