# Drogue-SPM limits, from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned at about 31,000 standard cells; the trial synthesis at FFT length 256 held about 58,000 logic cells,
# and the length stays at 256 because the kit has no 128-deep SRAM, so the planned size is corrected to that count
cells = 62000

[limits]
# 2% per rail at 1.25 times peak power; static drop scales with current, so 1.6% at the workload's own power
ir_drop_pct = 1.6

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]

# functional mode: 120 MHz core clock, 25 MHz ring clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# scan shift at 25 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# samples and gains from the abutting front end
[[timing.port]]
name = ["fe_*"]
modes = ["func"]
input_ns = [0.0, 3.3]

# channel estimates from the correlator bank
[[timing.port]]
name = ["ch_*"]
modes = ["func"]
input_ns = [0.0, 4.2]

# epoch record and alarm outputs; their ready inputs take the channel stream's budget
[[timing.port]]
name = ["rec_*", "alm_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 3.8]

# register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# every other port and mode (scan ports, and all ports in scan shift): 40% of its clock's period
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# throughput: all three spectra refresh every 768 cycles (three times the FFT length)
[[goal]]
figure = "bench_max_refresh_cycles"
max = 768

# alarm registered at most 73 cycles after an epoch's first channel estimate, all 64 back to back
[[goal]]
figure = "bench_max_alarm_latency_cycles"
max = 73

# outline of release 1.3 (area recovery): 53% to 54% utilization (standard cells and macros over the core)
# of release 1.2's routed standard cells (1.382 mm2) and the macros (1.280 mm2), with a 10 um margin round
# the core; release 1.0 to 1.2 used a die of 2656 x 1978 um
[[goal]]
figure = "die_area_um2"
min = 5020000
max = 5115000
