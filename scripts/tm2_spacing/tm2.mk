# TopMetal2 wide-line spacing (TM2.bR) and slit-free width (Slt.c.TM2)
#
#   make tm2-check                      final GDS, else the final or routed odb
#   make tm2-check TM2_LAYOUT=FILE      any .gds, .oas, .def or .odb
#   make tm2-self-test                  rule cases, and copies of the layout made to fail

TM2_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
TM2_RESULTS ?= build/flow/results/ihp-sg13g2/drogue_spm/base
TM2_LAYOUT ?= $(firstword $(wildcard $(TM2_RESULTS)/6_final.gds $(TM2_RESULTS)/6_final.odb $(TM2_RESULTS)/5_route.odb))
TM2_REPORT ?= build/pdncheck/tm2_spacing.txt

# cell LEFs for a DEF or odb input; none of them has TopMetal2
TM2_LEFS := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef)

TM2_SCRIPT := scripts/tm2_spacing/tm2_spacing.py
TM2_RUN = $(TM2_PYTHON) $(TM2_SCRIPT) $(TM2_LAYOUT) $(addprefix --lef ,$(TM2_LEFS))

.PHONY: tm2-check tm2-self-test tm2-layout

tm2-layout:
	@test -n "$(TM2_LAYOUT)" || { echo "TopMetal2: no 6_final.gds, 6_final.odb or 5_route.odb in $(TM2_RESULTS); set TM2_LAYOUT"; exit 2; }

tm2-check: tm2-layout
	$(TM2_RUN) --report $(TM2_REPORT)

tm2-self-test: tm2-layout
	$(TM2_PYTHON) scripts/tm2_spacing/test_tm2_spacing.py
	$(TM2_RUN) --self-test
