source $::env(FLOW_DIR)/lib.tcl

# the connection rules are set at the floorplan
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Sizing, at the peak power of run R5 (release 1.3's outline), 133.3 mW
# (111.1 mA a rail at 1.2 V), the workload's sustained phase at typical,
# against the 19.2 mV budget (1.6%) on the 2636 x 1888 um core, with
# current density at 1.25 times that (138.9 mA):
#
# TopMetal1 (21 mohm/sq), 8 um straps, one per net every 70 um: 37 a net,
#   3.0 mA each, 4.9 ohm over 1880 um; fed from the south and drawn along
#   the length, the far end drops I R / 2 = 7.4 mV.
# TopMetal2 (14.5 mohm/sq), 10 um straps in VDD/VSS pairs 5 um apart every
#   70 um, and five 30 um pins a net at 22.2 mA. A pin feeds one strap of
#   its net directly; the rest of its 527 um share reaches the other straps
#   along the southern pair, 9.6 mA falling to nothing over 264 um: 1.8 mV.
#   Each strap then takes its 3.0 mA through the 20 TopVia2 cuts of its
#   crossing (2.2 ohm a cut): 0.33 mV. A VDD pin adds 0.28 mV of its own.
# A VSS pin reaches its strap through a 28 um TopMetal1 plate, with three
#   TopVia2 arrays at the pin and three at the strap (supply.tcl): 2.1 mV.
# Rails (Metal1, 0.44 um, 0.31 ohm/um) are tied down at most 35 um from a
#   stack, 0.05 mV at the mean density; stacks of two cuts a level (20 ohm
#   a cut, 4 on TopVia1, 42 ohm in all) carry 17 uA: 0.73 mV.
# Totals: VDD 10.6 mV, VSS 12.4 mV. The rest of the budget covers Metal5
#   at the SRAMs and clusters of load. Run R5 measured 11.6 mV on VDD and
#   12.5 mV on VSS.
# Density at 138.9 mA, against 70% of DCCURRENTDENSITY: an end pin serves
#   up to a quarter of the width, 34.7 mA in 30 um of TopMetal2 (1.2 mA/um
#   of 11.2), and for VSS in its 28 um plate (1.2 of 10.5) and 60 TopVia2
#   cuts (0.58 mA of 7.0 a cut); a rail carries 11 uA (of 0.31 mA), a stack
#   cut 11 uA (of 0.28 mA on Via1 to Via4). R5 read at most 0.35 of the
#   limit, on a VSS Metal1 rail.

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 8.0 -spacing 27.0 -pitch 70.0 \
  -offset 15.0
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 5.0 -pitch 70.0 \
  -offset 15.0 -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 stripes across the Metal4 pins VDD!, VDDARRAY! and VSS!,
# one pair every 10 um so that the shortest macro (64 um) still crosses
# both of its VDD pin groups in either orientation
set sram_masters {}
foreach inst [flow_block_insts] {
  set name [[$inst getMaster] getName]
  if { [lsearch -exact $sram_masters $name] < 0 } {
    lappend sram_masters $name
  }
}
define_pdn_grid -name sram -macro -cells $sram_masters -orient {R0 MX} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# The straps stop at the core edge, clear of the neighbours' shapes at the
# die edge. The flow runs pdngen next; supply.tcl then adds the pins.
