source $::env(FLOW_DIR)/lib.tcl

flow_write_settings place
flow_check_macros

# FFT stages on both sides of a macro
# Global placement sees no macro between two cells that it pulls apart,
# and left part of stage 4 under u_avg0, beside stage 5, on nets that the
# router then took round the macro's end.
puts "FFT stage cells moved past a macro's end: [llength [flow_fft_stage_sides]]"

source $::env(FLOW_DIR)/scan_stitch.tcl

# the stitched scan paths and ports must be constrained as well
flow_check_endpoints "global placement"

# The detailed placer treats a partial blockage as a full one and then
# cannot legalize the channel registers, so the channel limits go once
# global placement has met them. The back gaps stay blocked. The layout
# check measures the channels itself.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 } {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "channel blockages removed after global placement: $removed"
