# clock network of a routed run by class and level: cells, wire, load,
# power and insertion delay, from the database, sign-off's extraction and
# sign-off's per-instance power
#
#   make clock-tree                writes CLOCK_TREE_TABLE, and fails on a clock
#                                  net over its transition limit
#   make clock-tree-self-test      bad inputs must fail, on the dumps of clock-tree

CLOCK_TREE_PYTHON ?= /usr/bin/python3
CLOCK_TREE_RESULTS ?= build/flow/results/ihp-sg13g2/drogue_spm/base
CLOCK_TREE_ODB ?= $(CLOCK_TREE_RESULTS)/6_final.odb
CLOCK_TREE_SDC ?= constraints/drogue_spm.sdc
CLOCK_TREE_MODE ?= func
CLOCK_TREE_SPEF_DIR ?= build/signoff/drogue_spm/parasitics
CLOCK_TREE_POWER ?= build/signoff/drogue_spm/power/instances.tsv
CLOCK_TREE_GROUPS ?= $(dir $(CLOCK_TREE_POWER))clocks.log
CLOCK_TREE_REPORT ?= $(dir $(CLOCK_TREE_POWER))../report.json
CLOCK_TREE_OUT ?= build/clock_tree
CLOCK_TREE_TABLE ?= $(CLOCK_TREE_OUT)/tree.rst
CLOCK_TREE_SLOW ?= slow_1p08V_125C
CLOCK_TREE_TYPICAL ?= typ_1p20V_25C
CLOCK_TREE_LIBERTY = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib
CLOCK_TREE_SRAM_LIBERTY ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Two sessions, one a corner, run side by side on two threads each.
CLOCK_TREE_SESSION = CLOCK_TREE_ODB=$(CLOCK_TREE_ODB) CLOCK_TREE_SDC=$(CLOCK_TREE_SDC) \
  CLOCK_TREE_MODE=$(CLOCK_TREE_MODE) CLOCK_TREE_CORNER=$(1) CLOCK_TREE_SPEF=$(CLOCK_TREE_SPEF_DIR)/$(1).spef \
  CLOCK_TREE_LIBERTY=$(call CLOCK_TREE_LIBERTY,$(1)) CLOCK_TREE_SRAM_LIBERTY=$(CLOCK_TREE_SRAM_LIBERTY) \
  CLOCK_TREE_DUMP=$(CLOCK_TREE_OUT)/$(1).tsv \
  openroad -exit -no_init -no_splash -threads 2 scripts/clock_tree/clock_tree.tcl > $(CLOCK_TREE_OUT)/$(1).log 2>&1
CLOCK_TREE_SHOW = { grep -h "^FAIL\|^Error" $(CLOCK_TREE_OUT)/$(1).log || tail -20 $(CLOCK_TREE_OUT)/$(1).log; }

CLOCK_TREE_FILES = --slow $(CLOCK_TREE_OUT)/$(CLOCK_TREE_SLOW).tsv --typical $(CLOCK_TREE_OUT)/$(CLOCK_TREE_TYPICAL).tsv \
  --power $(CLOCK_TREE_POWER) --groups $(CLOCK_TREE_GROUPS) --report $(CLOCK_TREE_REPORT)

.PHONY: clock-tree clock-tree-self-test

clock-tree:
	mkdir -p $(CLOCK_TREE_OUT)
	rm -f $(CLOCK_TREE_TABLE)
	{ $(call CLOCK_TREE_SESSION,$(CLOCK_TREE_SLOW)); } & slow=$$!; \
	{ $(call CLOCK_TREE_SESSION,$(CLOCK_TREE_TYPICAL)); } & typical=$$!; \
	failed=0; \
	wait $$slow || { failed=1; $(call CLOCK_TREE_SHOW,$(CLOCK_TREE_SLOW)); }; \
	wait $$typical || { failed=1; $(call CLOCK_TREE_SHOW,$(CLOCK_TREE_TYPICAL)); }; \
	exit $$failed
	status=0; \
	$(CLOCK_TREE_PYTHON) scripts/clock_tree/clock_tree_table.py $(CLOCK_TREE_FILES) --output $(CLOCK_TREE_TABLE) || status=$$?; \
	if [ -f $(CLOCK_TREE_TABLE) ]; then echo "clock tree table: $(CLOCK_TREE_TABLE)"; fi; \
	exit $$status

clock-tree-self-test:
	$(CLOCK_TREE_PYTHON) scripts/clock_tree/test_clock_tree.py $(CLOCK_TREE_FILES) --work $(CLOCK_TREE_OUT)/self_test \
	  --odb $(CLOCK_TREE_ODB) --sdc $(CLOCK_TREE_SDC) --liberty $(call CLOCK_TREE_LIBERTY,$(CLOCK_TREE_TYPICAL)) \
	  --sram-liberty $(CLOCK_TREE_SRAM_LIBERTY)
