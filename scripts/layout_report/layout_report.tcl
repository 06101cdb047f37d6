# utilization, outline at the planned utilization, and clock insertion
# delay and skew of the routed layout at one corner (LAYOUT_CORNER), since
# with several corners loaded the arrivals mix them
#
# The report fails where a figure can't be read (a missing file, a clock
# that reaches no flip-flop), on a clock net over the fanout limit, which
# means no tree, and on utilization outside the band that the floorplan was
# sized for.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set planned 53.0
set band {48.0 58.0}
set failures 0
set lines {}

proc report_line { text } {
  upvar lines lines
  lappend lines $text
  puts $text
}

proc fail { text } {
  upvar failures failures
  upvar lines lines
  incr failures
  lappend lines "FAIL $text"
  puts "FAIL $text"
}

foreach name {LAYOUT_ODB LAYOUT_SPEF LAYOUT_SDC LAYOUT_REPORT LAYOUT_CORNER} {
  if { ![info exists ::env($name)] } {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach file [list $::env(LAYOUT_ODB) $::env(LAYOUT_SPEF) $::env(LAYOUT_SDC)] {
  if { ![file exists $file] } {
    puts "FAIL missing $file"
    exit 1
  }
}

# libraries of the corner
set corner $::env(LAYOUT_CORNER)
# the SRAMs' fast view is characterized at -55 C, the cells' at -40 C
set cell_suffixes {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_suffixes {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if { ![dict exists $cell_suffixes $corner] } {
  puts "FAIL unknown corner $corner"
  exit 1
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cell_suffixes $corner].lib
foreach lib [glob $kit/sg13g2_sram/lib/*_[dict get $sram_suffixes $corner].lib] {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# areas
set core [$block getCoreArea]
set core_width [expr { ([$core xMax] - [$core xMin]) / 1000.0 }]
set core_height [expr { ([$core yMax] - [$core yMin]) / 1000.0 }]
set core_area [expr { $core_width * $core_height }]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] / 1000.0 * [$master getHeight] / 1000.0 }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP} && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  }
}
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
report_line [format "standard cells: %d, %.0f um2 (fill and decap left out)" $cells $cell_area]
report_line [format "macros: %.0f um2" $macro_area]
report_line [format "core: %.1f x %.1f um, %.0f um2" $core_width $core_height $core_area]
report_line [format "utilization: %.1f%% (cells and macros over the core)" $utilization]
if { $utilization < [lindex $band 0] || $utilization > [lindex $band 1] } {
  fail [format "utilization %.1f%% outside %.0f%% to %.0f%%" $utilization [lindex $band 0] [lindex $band 1]]
}

# core at the planned utilization, with the present aspect ratio
set aspect [expr { $core_width / $core_height }]
set planned_area [expr { ($cell_area + $macro_area) / ($planned / 100.0) }]
set planned_height [expr { sqrt($planned_area / $aspect) }]
set planned_width [expr { $planned_area / $planned_height }]
report_line [format "core at %.0f%%: %.0f x %.0f um (%.2f:1)" $planned $planned_width $planned_height \
  [expr { max($aspect, 1.0 / $aspect) }]]

# tree nets within Liberty's fanout limit of 8
set widest 0
set widest_net ""
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL" } {
      incr loads
    }
  }
  if { $loads > $widest } {
    set widest $loads
    set widest_net [$net getName]
  }
}
report_line "clock nets: at most $widest loads a net ($widest_net)"
if { $widest > 8 } {
  fail "clock net $widest_net drives $widest pins, so no tree is built to the fanout limit of 8"
}

# clock arrivals at the registers
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
read_spef $::env(LAYOUT_SPEF)
set_propagated_clock [all_clocks]

foreach clock {clk ring_clk} {
  set times {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if { $inst ne "NULL" && [[$inst getMaster] isBlock] } {
      continue
    }
    lappend times [get_property $pin arrival_max_rise]
  }
  if { [llength $times] == 0 } {
    fail "clock $clock reaches no flip-flop"
    continue
  }
  set first [tcl::mathfunc::min {*}$times]
  set last [tcl::mathfunc::max {*}$times]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  report_line [format "clock %s, corner %s: %d flip-flops, insertion delay %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
    $clock $corner [llength $times] $first $last $mean [expr { $last - $first }]]
}

set out [open $::env(LAYOUT_REPORT) w]
puts $out [join $lines "\n"]
puts $out [expr { $failures == 0 ? "layout report: PASS" : "layout report: FAIL ($failures)" }]
close $out
if { $failures > 0 } {
  puts "layout report: FAIL ($failures)"
  exit 1
}
puts "layout report: PASS"
