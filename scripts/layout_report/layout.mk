# utilization, outline and clock insertion delay of the final layout
#
#   make layout-report             one report a corner, from the final odb and SPEF
#   make layout-report-self-test   the placed database, which has no tree, must fail

LAYOUT_RESULTS ?= build/flow/results/ihp-sg13g2/drogue_spm/base
LAYOUT_OUT ?= build/layout_report
LAYOUT_RUN = LAYOUT_SPEF=$(LAYOUT_RESULTS)/6_final.spef LAYOUT_SDC=constraints/drogue_spm.sdc \
  openroad -exit -no_init -no_splash -threads 2 scripts/layout_report/layout_report.tcl

.PHONY: layout-report layout-report-self-test

layout-report:
	mkdir -p $(LAYOUT_OUT)
	set -e; for corner in slow typ fast; do \
	  LAYOUT_CORNER=$$corner LAYOUT_ODB=$(LAYOUT_RESULTS)/6_final.odb \
	    LAYOUT_REPORT=$(LAYOUT_OUT)/$$corner.txt $(LAYOUT_RUN) > $(LAYOUT_OUT)/$$corner.log 2>&1 \
	    || { grep "^FAIL" $(LAYOUT_OUT)/$$corner.log; exit 1; }; \
	  cat $(LAYOUT_OUT)/$$corner.txt; \
	done

layout-report-self-test:
	mkdir -p $(LAYOUT_OUT)
	if LAYOUT_CORNER=slow LAYOUT_ODB=$(LAYOUT_RESULTS)/3_place.odb LAYOUT_REPORT=$(LAYOUT_OUT)/self_test.txt \
	  $(LAYOUT_RUN) > $(LAYOUT_OUT)/self_test.log 2>&1; then \
	  echo "layout report passed the placed database, which has no clock tree"; exit 1; fi
	grep "^FAIL clock net .* so no tree is built" $(LAYOUT_OUT)/self_test.log
