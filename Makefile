# Drogue-SPM build; make ci is what continuous integration runs

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/drogue_spm.toml
PYTHON := /usr/bin/python3
SIGNOFF_CORES := 8
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: ci bench early layout-check cases model-check signoff

include flow/flow.mk
include scripts/tm2_spacing/tm2.mk
include scripts/ir_report/ir.mk
include scripts/scan_shift/scan_shift.mk
include scripts/xcheck/xcheck.mk
include flow/back_targets.mk
include scripts/layout_report/layout.mk
include scripts/rc_fit/rc_fit.mk
include scripts/area_report/area.mk
include scripts/clock_tree/clock_tree.mk
include tests/unit/fft/equivalence/equivalence.mk

# test inputs and expectations from the reference model
cases:
	$(PYTHON) tests/cases/gen_cases.py

model-check:
	$(PYTHON) model/check_model.py

# testbench, coverage and mutants on the RTL. Each run empties its --out
# folder, so bench and early keep their own beside make signoff's.
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/bench

# constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_ODB) --out build/early

# The RTL checks run beside the flow through placement, the longer of the
# two. Each side writes its own log, and the target fails if either did.
CI_LOGS := build/ci
CI_RTL_CORES := 6
.PHONY: ci-rtl ci-layout
ci: model-check
	mkdir -p $(CI_LOGS)
	rm -f $(CI_LOGS)/*.status
	{ $(MAKE) --no-print-directory ci-rtl SIGNOFF_CORES=$(CI_RTL_CORES) > $(CI_LOGS)/rtl.log 2>&1; \
	  echo $$? > $(CI_LOGS)/rtl.status; } & \
	{ $(MAKE) --no-print-directory ci-layout > $(CI_LOGS)/layout.log 2>&1; \
	  echo $$? > $(CI_LOGS)/layout.status; } & \
	wait
	cat $(CI_LOGS)/rtl.log $(CI_LOGS)/layout.log
	echo "RTL checks exit $$(cat $(CI_LOGS)/rtl.status), flow and layout checks exit $$(cat $(CI_LOGS)/layout.status)"
	test "$$(cat $(CI_LOGS)/rtl.status)" = 0 && test "$$(cat $(CI_LOGS)/layout.status)" = 0

ci-rtl: bench xcheck-rtl

ci-layout: place layout-check early scan-sim

# the whole flow to GDS, every sign-off check, and the project's own scripts
# on the final layout. Every step runs, and the target fails at the end if
# any of them failed; build/signoff_steps.txt lists each step's outcome.
FINAL_RESULTS := $(FLOW_RESULTS)
SIGNOFF_STEPS := build/signoff_steps.txt
SIGNOFF_STEP = { echo "== $(1)"; if $(2); then echo "$(1): pass" >> $(SIGNOFF_STEPS); \
  else echo "$(1): FAIL" >> $(SIGNOFF_STEPS); fi; }

signoff: final
	mkdir -p build
	rm -f $(SIGNOFF_STEPS)
	$(call SIGNOFF_STEP,signoff run,signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES))
	$(call SIGNOFF_STEP,clock tree table and load transitions,$(MAKE) --no-print-directory clock-tree CLOCK_TREE_RESULTS=$(FINAL_RESULTS))
	$(call SIGNOFF_STEP,clock tree self-test,$(MAKE) --no-print-directory clock-tree-self-test CLOCK_TREE_RESULTS=$(FINAL_RESULTS))
	$(call SIGNOFF_STEP,scan shift on the final layout,$(PYTHON) scripts/scan_shift/run_scan_shift.py --odb $(FINAL_RESULTS)/6_final.odb)
	$(call SIGNOFF_STEP,scan shift self-test,$(PYTHON) scripts/scan_shift/run_scan_shift.py --odb $(FINAL_RESULTS)/6_final.odb --self-test)
	$(call SIGNOFF_STEP,four-state simulation of RTL and final netlist,scripts/xcheck/run_xcheck.sh --rtl --netlist $(FINAL_RESULTS)/6_final.v --strict --self-test)
	$(call SIGNOFF_STEP,TopMetal2 spacing and width,$(MAKE) --no-print-directory tm2-check tm2-self-test TM2_LAYOUT=$(FINAL_RESULTS)/6_final.gds)
	$(call SIGNOFF_STEP,IR and current density,$(MAKE) --no-print-directory ir-report ir-report-test IR_ODB=$(FINAL_RESULTS)/6_final.odb)
	$(call SIGNOFF_STEP,layout report,$(MAKE) --no-print-directory layout-report layout-report-self-test LAYOUT_RESULTS=$(FINAL_RESULTS))
	cat $(SIGNOFF_STEPS)
	! grep -q ": FAIL$$" $(SIGNOFF_STEPS)
