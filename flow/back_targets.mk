.PHONY: cts route final redo-cts redo-grt redo-drt redo-route redo-final back-clean

# A change to a back-end hook or setting drops the clock tree, routing and
# final results, and a change to the ECO stage the final results only, as
# the floorplan stamp does for the earlier stages. Each stamp is named by
# the hooks' content, not their dates.
BACK_HOOKS := flow/back.mk flow/cts.tcl flow/post_cts.tcl flow/route.tcl flow/layers.tcl
BACK_HOOK_SUM := $(firstword $(shell cat $(BACK_HOOKS) | sha1sum))
BACK_STAMP := $(FLOW_RESULTS)/back_hooks.$(BACK_HOOK_SUM).stamp
ECO_HOOKS := flow/eco.mk flow/eco.tcl flow/eco_extract.tcl
ECO_HOOK_SUM := $(firstword $(shell cat $(ECO_HOOKS) | sha1sum))
ECO_STAMP := $(FLOW_RESULTS)/eco_hooks.$(ECO_HOOK_SUM).stamp

$(BACK_STAMP):
	$(ORFS) clean_cts clean_route clean_finish
	mkdir -p $(dir $@)
	rm -f $(FLOW_RESULTS)/back_hooks.*.stamp
	touch $@

$(ECO_STAMP):
	$(ORFS) clean_finish
	mkdir -p $(dir $@)
	rm -f $(FLOW_RESULTS)/eco_hooks.*.stamp
	touch $@

# The stock rules bring the placement up to date when it is missing.
cts: $(BACK_STAMP)
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route $(ECO_STAMP)
	$(ORFS) final

# rerun a stage from the previous stage's saved database
redo-cts:
	$(ORFS) do-cts

# global route alone, to judge congestion and timing before detailed routing
redo-grt:
	$(ORFS) do-grt

# detailed route and filler cells from the saved global route
redo-drt:
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

redo-route:
	$(ORFS) do-route

redo-final:
	$(ORFS) do-final do-gds

back-clean:
	$(ORFS) clean_cts clean_route clean_finish

# views for chip integration, from the final results and the ECO stage's
# extraction of each corner; the timing views follow sign-off's extraction,
# and the IR and current-density report comes from make signoff
FLOW_OBJECTS := $(FLOW_WORK)/objects/ihp-sg13g2/drogue_spm/base
HANDOFF_DIR ?= build/handoff
HANDOFF_RESULTS ?= $(FLOW_RESULTS)
HANDOFF_OBJECTS ?= $(FLOW_OBJECTS)
HANDOFF_SIGNOFF_SPEF ?= build/signoff/drogue_spm/parasitics
HANDOFF_IR_REPORT ?= $(IR_REPORT)
HANDOFF_RUN ?=
HANDOFF_VIEWS ?=
HANDOFF_CHECK_LOADS ?=

.PHONY: handoff handoff-timing-check routed-image congestion-image

routed-image:
	IMAGE_ODB=$(FLOW_RESULTS)/6_final.odb IMAGE_PNG=$(FLOW_WORK)/routed.png IMAGE_VIEW=routed IMAGE_WIDTH=1600 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -gui -no_init -threads 4 flow/image.tcl

# global route again from the saved one, in the flow's environment
congestion-image:
	IMAGE_ODB=$(FLOW_RESULTS)/5_1_grt.odb IMAGE_PNG=$(FLOW_WORK)/congestion.png IMAGE_REPORT=$(FLOW_WORK)/congestion.txt \
	  IMAGE_WIDTH=1600 QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(abspath flow/congestion_image.tcl) \
	  RUN_LOG_NAME_STEM=congestion_image NUM_CORES=4 OR_ARGS=-gui

# HANDOFF_RUN names the run that made the layout, for the manifest
handoff:
	$(PYTHON) scripts/handoff/handoff.py --results $(HANDOFF_RESULTS) --objects $(HANDOFF_OBJECTS) \
	  --signoff-parasitics $(HANDOFF_SIGNOFF_SPEF) --ir-report $(HANDOFF_IR_REPORT) --run "$(HANDOFF_RUN)" \
	  --out $(HANDOFF_DIR)

# the timing views of an earlier hand-off (HANDOFF_VIEWS) against the same
# layout, with the checks written to HANDOFF_DIR; HANDOFF_CHECK_LOADS (fF)
# replaces the check's own output loads
handoff-timing-check:
	$(PYTHON) scripts/handoff/handoff.py --results $(HANDOFF_RESULTS) --signoff-parasitics $(HANDOFF_SIGNOFF_SPEF) \
	  --check-views "$(HANDOFF_VIEWS)" --check-loads "$(HANDOFF_CHECK_LOADS)" --out $(HANDOFF_DIR)
