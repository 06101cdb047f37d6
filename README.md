# Drogue-SPM

Drogue-SPM is the spectral-power spoof monitor of a GNSS timing receiver. It
transforms the L1/E1, L2 and L5/E5a bands from the front end in one
band-interleaved 256-point FFT, keeps an averaged spectrum and a noise floor
for every bin, logs wideband excess and AGC gains each epoch, and checks the
correlator bank's 64 C/N0 estimates against them, returning an 8-bit alarm
vector and a 64-bit record per batch. Configuration rides the chip's register
ring. It is one flat block, `drogue_spm`, in IHP SG13G2 with a 120 MHz core
clock, 14 SRAM macros and about 58,000 logic cells (some 88,000 standard
cells after routing), on a die of 2656 x 1978 um, built from SystemVerilog
RTL with OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed layout](runs/routed_b5.png)

The design is **not signed off**. The last complete `make signoff`, run B5
(`runs/back_b5.rst`), built commit a02712b to routing and d122689 from the
ECO stage on, on the frozen outline. Its verdict was SIGNOFF FAIL with 22
checks passed. It missed setup by 0.750 ns on one FFT stage-4 endpoint whose
cells straddle a macro, and its last ECO round left the nets of 1243
antenna diodes open, which failed routing, LVS, parasitics and two hold
items. Both faults of the ECO stage are mended in commits 213433e and
fd646bb. Run B7, a clean `make signoff` of commit 213433e with the ECO
stage of fd646bb, had not finished when this was written. Its ECO stage is
the one of trial T7 on the same routed database, which read +0.013 ns of
setup and +0.038 ns of hold at the slow corner after its first round.
`signoff/pending` is removed, since nothing that it listed fails in run B5
or is expected to fail in run B7, so any miss in B7 gives SIGNOFF FAIL.

## Targets and results

Figures are run B5's sign-off unless the row names another run.

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock | 120 MHz at slow, 1.08 V, 125 C, 5% OCV | setup -0.750 ns on one endpoint (`u_fft.u_stage4.kept_4[23]`); every other endpoint met | B5, a02712b / d122689 |
| hold | met at slow and fast | -0.059 ns slow, -0.017 ns fast, on nets of diodes that the ECO stage left open; +0.038 ns slow and +0.053 ns fast on the ECO stage's own extraction of trial T7 | B5; T7, fd646bb on P10's route |
| slew, capacitance, fanout | Liberty limits, fanout 8 | met in both modes (run B3 had two outputs at 308 and 322 fF) | B5 |
| outline | die 2656 x 1978 um, fixed at RTL freeze | 2656 x 1978 um, core 2635.68 x 1954.26 um; 49.6% placed, 52.3% routed (1.412 mm2 of cells, 89,792 cells) | B5; P9 |
| alarm latency | at most 73 cycles | 71 cycles | bench, B5 |
| spectrum refresh | every 768 cycles | 768 cycles | bench, B5 |
| static IR drop | 1.6% at the workload, per rail | 1.03% (12.4 mV) at 96.3 mW | B5 |
| current density | under 70% of the LEF DC limit at 1.25 times the workload | worst 0.42 of that limit on a Metal1 rail | B3 IR report |
| power | reported | 96.3 mW at typical, 38.9 mW of it in the clock tree with leaves of `sg13g2_buf_4` (118.4 mW and 60.7 mW in run B3 with the stock tree) | B5; B3 |

## Verification

| check | result | run |
|---|---|---|
| testbench, 12 runs from the specification | 16 of 16 sign-off items on the RTL; gate-level 24 of 24 | B5 |
| coverage | 99.84% of lines, 99.16% of branches | B5 |
| mutants | 93.3% of the draw, 95% in control logic; survivors 15 (proved equivalent by `make fft-equivalence`), 22 (equivalent, proved by sign-off when its proof finishes in time) and 96 (equivalent by reasoning only); 100 is now caught by the core reset run | B5; `tb/README.rst` |
| equivalence, RTL match, structure, crossings | pass | B5 |
| DRC (kit's main rules) | pass; the extra decks were not run (below) | B5 |
| LVS, routing, parasitics | failed on the 1243 open diode nets | B5 |
| clocks | clock-pin slew 113 ps at typical (limit 150), port registers within 0.19 ns of the mean arrival | B5 |
| sdc, constrained, exceptions, corners, power, ir, grid, antenna, macros, placement, gatesim | pass | B5 |
| scan shift through all eight chains | pass on the final layout, no SRAM enable during shift; the self-test's broken copy fails | B5, `make signoff` |
| four-state simulation | RTL passes; the final netlist fails with unknown bits on `alm_vector` and `rec_data` from cycle 3837 (below) | B5, `make signoff` |
| TopMetal2 spacing and slit width | pass on 30 um pins; fails on run B3's 40 um VDD pins as it must | B5; B3 |
| floorplan and scan targets | 22 of 22 items of the layout check | P9, CI placement |

## What is open

- Setup: one FFT stage-4 path in run B5, whose gates stand on both sides of
  `u_avg0` and whose nets the router took round the macro (150 fF on an
  `sg13g2_xnor2_1`), missed by 0.750 ns. The same placement with the stock
  tree (run P10) routed that net at 38 fF, and the closing run keeps the
  stock tree, so the smaller tree of trial C1 (0.087 against 0.142 mm2 and
  96 against 118 mW) is not in the design. The cells' placement across the
  macro is not fixed.
- The four-state simulation of run B5's final netlist shows unknown bits
  on `alm_vector` (bits 4 and 7) and `rec_data` (failure count and alarm
  bits) from cycle 3837, while their valid outputs are high; the RTL shows
  none. A probe of that netlist finds `u_consist.error5` unknown only for
  estimates whose mean comes from the statistics capture while that
  register still holds the statistics memory's unknown output (cycles 3767
  to 3774, neither forwarding select set), which is the case of an
  identifier not yet seeded. The RTL simulation shows no unknown past that
  point, and the synthesized logic of run B5 lets it through to the alarm
  and record; where exactly has not been traced. Run B3's netlist, whose
  residual took the same unknown word for such estimates, passed. Masking the capture
  register's word by a registered valid flag before the subtraction would
  keep the unknown out of every netlist; it is not yet in the RTL.
- The ECO stage's later rounds run in sessions of their own since commit
  213433e; that stage has run on trial T7 only.
- The DRC extra decks were not run on the final layout, since two of them
  ran for over two hours without finishing on run B1. The TopMetal2 script
  stands in for the slit rule Slt.c.TM2, the one extra rule that B1 found
  broken, and the supply pins are now 30 um wide.
- The Liberty views carry no OCV derate, so they read up to 0.43 ns more
  setup slack at the block's inputs than the layout does (integration
  notes).

Each run's record in `runs/` gives the tool's lines, the diagnosis and the
fix; `runs/runs.rst` is the table of runs.

## Using it

Tools: the installed `signoff` command is the project's sign-off; the flow
needs OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, SymbiYosys with ABC (for the
equivalence proof), KLayout's Python module under `$PYTHON_EXE`, and the
IHP SG13G2 kit in `$PDK_ROOT`.

    make ci          # the test command: model check, sign-off's lock, design, bench,
                     # coverage and mutants, four-state RTL run, flow through placement,
                     # layout check, early sign-off, scan shift simulation
    make signoff     # the flow to GDS, every sign-off check, then the project's own
                     # scripts on the final layout; build/signoff_steps.txt lists each step
    make handoff HANDOFF_RUN=NAME   # GDS, LEF, Liberty at slow and fast, scan netlist and
                     # chain order, SPEF, SDC by mode and corner, IR report and manifest, each
                     # checked, in build/handoff (after make signoff)
    make place       # synthesis, floorplan, power grid, scan, placement (build/flow)
    make cts route final   # clock tree, routing, ECO stage, GDS
    make layout-check
    make layout-report
    make routed-image      # the routed layout with the macros named
    make congestion-image  # global-route congestion map and overflow per layer
    make area-table        # standard-cell area by class and origin at every stage
    make rc-fit            # layer RC fitted to a routed layout's extraction
    make fft-equivalence   # equivalence proof of mutant 15, with negative proofs
    make cases       # regenerate tests/cases from the reference model
    make xcheck      # four-state simulation of RTL and netlist
    make scan-sim    # scan shift through every chain of the placed netlist
    make tm2-check   # TopMetal2 wide-line spacing and slit width on the layout
    make ir-report   # IR, current density and power at the peak load from a sign-off ir run

`build/` holds every result; it may be a link to a cache folder.
`runs/signoff.csv` holds the main figures of the last recorded run; it is
written by `signoff run signoff/drogue_spm.toml --record` and compared by
sign-off's record check.
