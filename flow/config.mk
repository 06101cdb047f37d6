export DESIGN_NAME = drogue_spm
export DESIGN_NICKNAME = drogue_spm
export PLATFORM = ihp-sg13g2

export FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_ROOT := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# sources and constraints
export RTL_DIR ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES = $(RTL_DIR)/spm_pkg.sv $(filter-out %/spm_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SYNTH_HDL_FRONTEND = slang
# The SDC is read with SIGNOFF_MODE unset, which gives the functional
# clocks and budgets with scan_en and test_mode free, so that placement and
# repair see the scan enable tree and the reset bypass as well.
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/drogue_spm.sdc

# the core clock sets the mapping target; the SDC is not parsed for it
export ABC_CLOCK_PERIOD_IN_PS = 8333

# memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = \
  RM_IHPSG13_1P_256x16_c2_bm_bist \
  RM_IHPSG13_1P_512x64_c2_bm_bist \
  RM_IHPSG13_1P_64x64_c2_bm_bist \
  RM_IHPSG13_2P_256x16_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist \
  RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# corners; synthesis maps against the slow corner
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# run control
export NUM_CORES = 8
export OR_SEED = 20

# synthesis
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_hier.tcl

# The platform's dont_use list without sg13g2_slgcp_1, the clock gate that
# the RTL instantiates. The override keeps the platform from appending it
# again. A dont_touch on the gates instead would stop the resizer from
# buffering scan_en and the enables, which reach their test and gate pins.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# Outline of release 1.3: 53.5% utilization of release 1.2's routed
# standard cells and the macros (Drogue-SPM specification, section
# Floorplan). The die is changed here and only here: the core keeps the
# margin on every side, the layout check reads the same two lines, and
# every hook and report reads the boxes from the database.
OUTLINE_DIE = 2656 1908
OUTLINE_MARGIN = 10
export DIE_AREA = 0 0 $(OUTLINE_DIE)
export CORE_AREA = $(OUTLINE_MARGIN) $(OUTLINE_MARGIN) $(shell echo $$(( $(word 1,$(OUTLINE_DIE)) - $(OUTLINE_MARGIN) )) $$(( $(word 2,$(OUTLINE_DIE)) - $(OUTLINE_MARGIN) )))

# floorplan
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export NORTH_PIN_ORDER = $(FLOW_DIR)/pins/north.order
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 5 5
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply.tcl

# placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_check.tcl

# wire parasitics for the estimates ahead of extraction, fitted to
# sign-off's extraction of a routed run (flow/rc_flow.tcl). The electrical
# repairs keep a margin, since a Steiner estimate still reads long nets
# shorter than their routes.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc_flow.tcl
export CAP_MARGIN = 10
export SLEW_MARGIN = 10

# routing layers; Metal1 carries cell pins and rails, the router reaches
# it for pin access only
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# back end: clock tree, routing and final stages
-include $(FLOW_DIR)/back.mk
-include $(FLOW_DIR)/eco.mk
