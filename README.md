# Drogue-SPM

Drogue-SPM is the spectral-power spoof monitor of a GNSS timing receiver. It
transforms the L1/E1, L2 and L5/E5a bands from the front end in one
band-interleaved 256-point FFT, keeps an averaged spectrum and a noise floor
for every bin, logs wideband excess and AGC gains each epoch, and checks the
correlator bank's 64 C/N0 estimates against them, returning an 8-bit alarm
vector and a 64-bit record per batch. Configuration rides the chip's register
ring. It is one flat block, `drogue_spm`, in IHP SG13G2 with a 120 MHz core
clock, 14 SRAM macros and about 58,000 logic cells (some 90,000 standard
cells after routing), on a die of 2656 x 1978 um, built from SystemVerilog
RTL with OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed layout](runs/routed_b7.png)

`make signoff` from a clean clone gives **SIGNOFF PASS** on the frozen
outline: run B7 (`runs/back_b7.rst`), commit 213433e through routing and
commits fd646bb and 9e9b351 from the ECO stage on, read with the kit's main
DRC rules. Of the project's own scripts on that layout, the four-state
simulation of the final netlist fails (below), so the design is **not yet
signed off**: sign-off asks for SIGNOFF PASS and every own script passing.

## Targets and results

Figures are run B7's sign-off unless the row names another run.

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock | 120 MHz at slow, 1.08 V, 125 C, 5% OCV | setup +0.085 ns (func), +3.907 ns (shift) | B7 |
| hold | met at slow, typical and fast | +0.052 ns slow, +0.082 ns typical, +0.052 ns fast | B7 |
| slew, capacitance, fanout | Liberty limits, fanout 8 | met in both modes (run B3 had two outputs at 308 and 322 fF) | B7 |
| clock | clock-pin slew at most 150 ps at typical, port registers near the mean arrival | 141 ps; port skew 0.25 ns | B7 |
| outline | die 2656 x 1978 um, fixed at RTL freeze | 2656 x 1978 um, core 2635.68 x 1954.26 um; 49.6% placed, 53.4% routed (1.472 mm2, 89,920 cells) | B7; P9 |
| alarm latency | at most 73 cycles | 71 cycles | bench, B7 |
| spectrum refresh | every 768 cycles | 768 cycles | bench, B7 |
| static IR drop | 1.6% at the workload, per rail | 1.30% (15.6 mV) at 121.1 mW | B7 |
| current density | under 70% of the LEF DC limit at 1.25 times the workload | worst 0.59 of that limit on a Metal1 rail (VSS), TopMetal1 0.31 | B7 IR report |
| power | reported | 121.1 mW at typical (clock 63.4, sequential 40.9, macros 15.4) | B7 |

## Verification

| check | result | run |
|---|---|---|
| testbench, 12 runs from the specification | 16 of 16 sign-off items on the RTL; gate-level 24 of 24 | B7 |
| coverage | 99.84% of lines, 99.16% of branches | B7 |
| mutants | 93.3% of the draw, 95% in control logic; survivors 15 (proved equivalent by `make fft-equivalence`), 22 (equivalent, proved by sign-off when its proof finishes in time) and 96 (equivalent by reasoning only); 100 is caught by the core reset run | B7; `tb/README.rst` |
| equivalence, RTL match, structure, crossings | pass | B7 |
| DRC (kit's main rules), LVS, routing, antenna, parasitics | pass, 0 violations; the extra decks were not run (below) | B7 |
| sdc, constrained, exceptions, corners, power, ir, grid, macros, placement, goals, record | pass | B7 |
| scan shift through all eight chains | pass on the final layout, no SRAM enable during shift; the self-test's broken copy fails | B7, `make signoff` |
| four-state simulation | RTL passes; the final netlist **fails** with unknown bits on `alm_vector` and `rec_data` from cycle 3837 (below) | B7, `make signoff` |
| TopMetal2 spacing and slit width | pass on 30 um pins; fails on run B3's 40 um VDD pins as it must | B7; B3 |
| IR report and layout report | pass; worst drop 19.5 mV on VSS at 1.25 times the workload (15.6 mV at it), worst current density 0.59 of the limit on a Metal1 rail | B7, `make signoff` |
| hand-off views | `make handoff HANDOFF_RUN=B7`: HANDOFF PASS, each view checked and each self-test refused | B7 |
| floorplan and scan targets | 22 of 22 items of the layout check | P9, CI placement |

## What is open

- The four-state simulation of the final netlist failed in runs B5 and B7
  (unknown bits on `alm_vector` and `rec_data` from cycle 3837, with their
  valid outputs high; the RTL showed none). The statistics capture held the
  SRAM model's unknown word for identifiers not yet seeded, and the
  synthesized logic let it through to the alarm and record. The estimates
  now read a capture register of their own that loads zero unless the read
  was issued for an estimate (specification, Alarm latency). The synthesized
  netlist of this RTL passes the four-state simulation, where run B7's
  synthesized netlist fails it; the final netlist is judged by the next
  `make signoff`.
- Setup keeps 85 ps, hold 52 ps and clock-pin slew 9 ps of margin. In run
  B5, built with tree leaves of `sg13g2_buf_4`, an FFT stage-4 path whose
  gates stand on both sides of `u_avg0` was routed round the macro (150 fF
  on an `sg13g2_xnor2_1`) and missed by 0.750 ns; the closing run keeps the
  stock tree, whose routing of the same placement took that net straight.
  The cells' placement across the macro is not fixed, and the smaller tree
  of trial C1 (0.087 against 0.142 mm2, 96 against 121 mW) is not in the
  design.
- The DRC extra decks were not run on the final layout, since two of them
  ran for over two hours without finishing on run B1. The TopMetal2 script
  stands in for the slit rule Slt.c.TM2, the one extra rule that B1 found
  broken, and the supply pins are now 30 um wide.
- The Liberty views carry no OCV derate, so they read up to 0.43 ns more
  setup slack at the block's inputs than the layout does (integration
  notes). The release run (`signoff run --release` and a clean `make
  signoff` and `make handoff` of a release commit) has not been made.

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
