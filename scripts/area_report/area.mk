# standard-cell area by class, and the nets with the largest trees of
# inserted buffers
#
#   make area-report AREA_STAGE=place     synth, place, cts, route or final
#   make area-table                       every stage, as tables for a run record
#   make area-report-self-test            unknown cells and a missing database must fail

AREA_PYTHON ?= /usr/bin/python3
AREA_RESULTS ?= $(FLOW_RESULTS)
AREA_OUT ?= build/area
AREA_STAGE ?= final
AREA_STAGES := synth:1_synth place:3_place cts:4_cts route:5_route final:6_final
AREA_RUN = openroad -exit -no_init -no_splash -threads 2 scripts/area_report/area_report.tcl

.PHONY: area-report area-table area-report-self-test

# one stage; FAIL lines from the log when the report fails
AREA_ONE = AREA_ODB=$(AREA_RESULTS)/$(2).odb AREA_DATA=$(AREA_OUT)/$(1).tsv AREA_REPORT=$(AREA_OUT)/$(1).txt \
  $(AREA_RUN) > $(AREA_OUT)/$(1).log 2>&1 || { grep -A10 "^FAIL" $(AREA_OUT)/$(1).log || tail -20 $(AREA_OUT)/$(1).log; exit 1; }

area-report:
	@$(if $(filter $(AREA_STAGE):%,$(AREA_STAGES)),true,echo "AREA_STAGE $(AREA_STAGE) is none of $(AREA_STAGES)"; exit 1)
	mkdir -p $(AREA_OUT)
	$(call AREA_ONE,$(AREA_STAGE),$(patsubst $(AREA_STAGE):%,%,$(filter $(AREA_STAGE):%,$(AREA_STAGES))))
	cat $(AREA_OUT)/$(AREA_STAGE).txt

area-table:
	mkdir -p $(AREA_OUT)
	set -e; for pair in $(AREA_STAGES); do \
	  stage=$${pair%%:*}; file=$${pair#*:}; \
	  $(call AREA_ONE,$$stage,$$file); \
	done
	$(AREA_PYTHON) scripts/area_report/area_table.py --stage synthesis=$(AREA_OUT)/synth.tsv \
	  --stage placement=$(AREA_OUT)/place.tsv --stage "clock tree=$(AREA_OUT)/cts.tsv" \
	  --stage routed=$(AREA_OUT)/route.tsv --stage final=$(AREA_OUT)/final.tsv > $(AREA_OUT)/tables.rst
	cat $(AREA_OUT)/tables.rst

area-report-self-test:
	$(AREA_PYTHON) scripts/area_report/test_area_report.py --odb $(AREA_RESULTS)/3_place.odb \
	  --work $(AREA_OUT)/self_test
