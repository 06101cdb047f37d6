# layer RC for estimates before routing, fitted to a routed layout and its
# slow-corner extraction
#
#   make rc-fit               writes flow/rc_slow.tcl and build/rcfit/fit_report.txt
#   make rc-fit-self-test     the generator's own cases, bad inputs among them
#   make rc-compare           worst endpoints on estimates against the extraction

RC_FIT_PYTHON ?= /usr/bin/python3
RC_FIT_RESULTS ?= build/flow/results/ihp-sg13g2/drogue_spm/base
RC_FIT_SPEF ?= build/signoff/drogue_spm/parasitics/slow_1p08V_125C.spef
RC_FIT_LABEL ?= $(RC_FIT_RESULTS), slow corner
RC_FIT_OUT ?= build/rcfit
RC_FIT_TCL ?= flow/rc_slow.tcl
RC_FIT_CORNER ?= slow
RC_FIT_PLATFORM = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2

.PHONY: rc-fit rc-fit-self-test rc-compare

rc-fit:
	mkdir -p $(RC_FIT_OUT)
	$(RC_FIT_PYTHON) scripts/rc_fit/rc_fit.py --def $(RC_FIT_RESULTS)/6_final.def --spef $(RC_FIT_SPEF) \
	  --tech-lef $(RC_FIT_PLATFORM)/lef/sg13g2_tech.lef \
	  --rules $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
	  --platform $(RC_FIT_PLATFORM)/setRC.tcl --label "$(RC_FIT_LABEL)" --corner $(RC_FIT_CORNER) \
	  --output $(RC_FIT_TCL) --report $(RC_FIT_OUT)/fit_report.txt

rc-fit-self-test:
	$(RC_FIT_PYTHON) scripts/rc_fit/test_rc_fit.py

rc-compare:
	$(RC_FIT_PYTHON) scripts/rc_fit/compare.py --odb $(RC_FIT_RESULTS)/6_final.odb \
	  --grt-odb $(RC_FIT_RESULTS)/5_1_grt.odb --spef $(RC_FIT_SPEF) --rc-file $(RC_FIT_TCL) \
	  --out $(RC_FIT_OUT)/compare
