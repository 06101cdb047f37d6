# static IR and current density at 1.25 times the workload power, from the
# per-segment currents of signoff's ir check and the figures of its power check
#
#   make ir-report                      after signoff run signoff/drogue_spm.toml --only power,ir
#   make ir-report IR_FOLDER=... IR_ODB=...
#   make ir-report-test                 the report's own cases

IR_PYTHON ?= /usr/bin/python3
IR_FOLDER ?= build/signoff/drogue_spm/ir
IR_SIGNOFF ?= $(patsubst %/,%,$(dir $(IR_FOLDER)))
IR_ODB ?= build/flow/results/ihp-sg13g2/drogue_spm/base/6_final.odb
IR_TECH_LEF ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
IR_REPORT ?= build/pdncheck/ir_report.txt
IR_MAP ?= $(dir $(IR_REPORT))ir_drop_map.png

# the SRAM Liberty of every corner, in the kit and in the platform
IR_LIBERTY ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/lib \
  $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lib

# nom_voltage of the typical corner, which the ir check holds VDD at
IR_SUPPLY ?= 1.2

# height of the macro floorplan's north band, where the words enter the FFT,
# read from the macro plan; an empty value stops ir_report.py
IR_NORTH_BAND ?= $(shell sed -n 's/^set macro_band_height \([0-9.]*\)$$/\1/p' flow/macro_plan.tcl)

.PHONY: ir-report ir-report-test

ir-report:
	$(IR_PYTHON) scripts/ir_report/ir_report.py --ir $(IR_FOLDER) --odb $(IR_ODB) --signoff $(IR_SIGNOFF) \
	  $(addprefix --liberty ,$(IR_LIBERTY)) --tech-lef $(IR_TECH_LEF) --supply $(IR_SUPPLY) \
	  --north-band $(IR_NORTH_BAND) --report $(IR_REPORT) --map $(IR_MAP)

ir-report-test:
	$(IR_PYTHON) scripts/ir_report/test_ir_report.py
