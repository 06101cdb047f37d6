# Drogue-SPM

Drogue-SPM is the spectral-power spoof monitor of a GNSS timing receiver. It
transforms the L1/E1, L2 and L5/E5a bands from the front end in one
band-interleaved 256-point FFT, keeps an averaged spectrum and a noise floor
for every bin, logs wideband excess and AGC gains each epoch, and checks the
correlator bank's 64 C/N0 estimates against them, returning an 8-bit alarm
vector and a 64-bit record per batch. Configuration rides the chip's register
ring. It is one flat block, `drogue_spm`, in IHP SG13G2 with a 120 MHz core
clock, 14 SRAM macros and about 64,000 logic cells (sign-off's size check
counts 63,705 at run B8's synthesis and 64,025 at release 1.1's, run R2,
buffers and ties aside; some 89,000 standard cells after routing), on a die of 2656 x 1978 um, built from SystemVerilog
RTL with OpenROAD-flow-scripts and the project's own Tcl hooks.

[![routed layout of run B8](runs/routed_b8_small.png)](runs/routed_b8.png)

**Release 1.1 is commit 72cfd19 (tag `v1.1`), and it is signed off.**
`make signoff` from a clean clone of that commit, `build/` linked to an
empty cache folder, gave **SIGNOFF PASS** on the frozen outline with every
one of the project's own scripts passing (run R2, `runs/back_r2.rst`);
`signoff run signoff/drogue_spm.toml --release` on the same build gave
SIGNOFF PASS (29 passed, nothing open), and `make handoff HANDOFF_RUN=R2`
gave HANDOFF PASS. Release 1.0 (commit b64938b, tag `v1.0`, run R1,
`runs/back_r1.rst`) had the same verdicts, but at the sustained load its
`VSS` drop is 1.78%, over the 1.6% limit (`runs/peak_r1.rst`), so it does
not meet the static drop requirement at peak power.

**Release 1.2 is not made yet, and the current main is not signed off.**
It recovers the clock network's power on the same outline: tree buffers by
level (`sg13g2_buf_4` leaves, `sg13g2_buf_8` inner levels) without dummy
loads, a wider channel and a placement rule that keep each FFT stage on one
side of every macro, the consistency unit's seeded-flag lookup from one-hot
identifier registers, and hand-off timing views derived from sign-off's
derated timing. Run B8 (`runs/back_b8.rst`: `make final` and the whole
sign-off from a clean clone of commit 1c29560) met every target of the job
but two and gave **SIGNOFF FAIL** on one check: 7 `ring_clk` clock pins at
205 ps at typical, over the 150 ps limit. Commit 2603e01 sizes the tree's
buffers by the slew at their pins and raises the ECO stage's hold margin
for the fast-corner hold of 0.0486 ns; it has been run through the clock
tree stage only, and the release run from a clean checkout has not been
made.

## Targets and results

Figures are sign-off's, at slow, 1.08 V, 125 C with 5% OCV unless the row
says otherwise, power at typical over the workload's sustained phase.
Release 1.0 had the timing, area and scan figures of release 1.1.

| target | requirement | release 1.1: run R2, 72cfd19 | run B8, 1c29560 |
|---|---|---|---|
| core clock | 120 MHz, setup met in func and shift | +0.010 ns (func), +3.767 ns (shift) | +0.137 ns (func), +3.896 ns (shift) |
| channel input | every path from `ch_data` at least +0.3 ns (release 1.2) | +0.010 ns | +0.723 ns |
| hold | met at slow, typical and fast; at least +0.05 ns (release 1.2) | +0.056 / +0.088 / +0.054 ns | +0.112 / +0.091 / **+0.0486** ns |
| slew, capacitance, fanout | Liberty limits, fanout 8 | met in both modes | met in both modes |
| clock | clock-pin slew at most 150 ps at typical, port registers near the mean arrival | 114 ps; port skew 0.29 ns | **205 ps** on 7 `ring_clk` pins; port skew 0.25 ns |
| clock power | at most 42 mW (release 1.2) | 63.0 mW | 27.3 mW |
| power | reported, peak = sustained workload; at most 150 mW (release 1.2) | 169.3 mW (clock 63.0, sequential 57.9, combinational 16.5, macros 32.0) | 133.5 mW (clock 27.3, sequential 57.7, combinational 16.6, macros 32.0) |
| clock tree | (release 1.2: read by class and level) | 4,211 cells, 0.148 mm2, mean arrival 2.712 ns | 2,937 cells, 0.055 mm2, mean arrival 3.021 ns |
| outline | die 2656 x 1978 um, fixed at RTL freeze | 53.4% routed (1.473 mm2, 90,086 cells) | 51.6% routed (1.380 mm2, 88,537 cells) |
| alarm latency | at most 73 cycles | 71 cycles | 71 cycles |
| spectrum refresh | every 768 cycles | 768 cycles | 768 cycles |
| static IR drop | 1.6% per rail at peak power (2% at 1.25 times it) | VSS 1.42% (17.0 mV), VDD 1.19% | VSS 1.10% (13.2 mV), VDD 1.03% (12.4 mV) |
| current density | under 70% of the LEF DC limit at 1.25 times peak power | worst 0.44 of that limit (Metal1 rail) | worst 0.34 of that limit (Metal1 rail, VDD) |

## Verification

| check | result | run |
|---|---|---|
| testbench, 12 runs from the specification | 16 of 16 sign-off items on the RTL; gate-level 24 of 24 | R2, B8 |
| coverage | 99.84% of lines, 99.16% of branches | R2, B8 |
| mutants | 93.3% of the draw, 95% in control logic; in B8's draw survivors 16 (proved equivalent by `make fft-equivalence`), 22 (equivalent, proved by sign-off when its proof finishes in time) and 96 (equivalent by reasoning only) | R2, B8; `tb/README.rst` |
| equivalence, RTL match, structure, crossings | pass | R2, B8 |
| DRC (kit's main rules), LVS, routing, antenna, parasitics | pass, 0 violations; the extra decks were not run (below) | R2, B8 |
| sdc, constrained, exceptions, corners, power, ir, grid, macros, placement, goals | pass | R2, B8 |
| clocks | R2 pass; B8 fail, clock-pin slew 205 ps on 7 `ring_clk` pins at typical | R2, B8 |
| record | R2 pass (20 of 20); B8 recorded `runs/signoff.csv` (18 figures) | R2, B8 |
| lock | `signoff lock` in the project's folder: LOCK PASS, the testbench and test cases included | this commit |
| scan shift through all eight chains | pass on the final layout, no SRAM enable during shift; the self-test's broken copy fails | R2, B8 |
| four-state simulation | RTL and final netlist pass; run B7's netlist failed (unknown bits on `alm_vector` and `rec_data`), fixed in the consistency unit's statistics capture | R2, B8; B7 |
| TopMetal2 spacing and slit width | pass on 30 um pins; fails on run B3's 40 um VDD pins as it must | R2, B8; B3 |
| IR report and layout report | pass; B8's worst drop 16.5 mV on VSS at 1.25 times the sustained load (13.2 mV at it, limit 24.0 mV), worst current density 0.34 of the limit on a Metal1 rail (R2: 21.2 mV, 0.44) | R2, B8 |
| hand-off views | R2: HANDOFF PASS with the derated views (this commit's scripts); R2's own views fail the new check at both corners; B8: `make handoff HANDOFF_RUN=B8` HANDOFF PASS, every clocked port 9 to 21 fs below flat timing at both corners | R2, B8 |
| release bars | `signoff run signoff/drogue_spm.toml --release` on run R2's build: SIGNOFF PASS, 29 passed (R1's build: SIGNOFF PASS); not run on B8 | R2, R1 |
| floorplan and scan targets | 23 of 23 items of the layout check on B8's placement, `fft_stage_sides` included, which fails on R2's placement (stage 4 split by `u_avg0`) and on a copy with a planted straddle | B8, R2 |

## What is open

- Release 1.2 is not made. Its release run (`make signoff` from a clean
  checkout, `--release` and `make handoff`) waits for commit 2603e01's
  clock-tree sizing to be routed; B8 failed sign-off's clock-pin slew on
  7 `ring_clk` pins (205 ps at typical) and the job's fast-corner hold
  target by 1.4 ps (0.0486 against 0.05 ns).
- The smaller tree is 0.31 ns later at slow than release 1.1's (mean
  arrival 3.021 ns), and the clock skew is 0.49 ns; the port budgets follow
  the mean, and the port skew fell to 0.25 ns.
- The tree builder has no command that resizes the tree's buffers once
  routing estimates exist; the flow sizes them by the slew at their pins
  on the placement estimate after the tree, and the routed runs measure
  them.
- The DRC extra decks were not run on the final layout, since two of them
  ran for over two hours without finishing on run B1; a release of this
  size leaves them out. The TopMetal2 script stands in for the slit rule
  Slt.c.TM2, the one extra rule that B1 found broken, and the supply pins
  are 30 um wide.
- The layout has no metal or active fill, and the kit's density rules were
  not checked (sign-off's note on runs R1, R2 and B8: density was not
  checked). Fill and the density check are left to the chip level.
- The hand-off timing views were checked against flat timing at 10 and
  50 fF on the outputs; at 100 fF their clock-to-output reads up to 3.1 ps
  more slack than flat timing (read once at slow), and the scaled insertion
  delays and other tools' reading of the early and late output arcs were
  not checked.
- Peak power is read over the workload run's sustained phase, 38.4 us of
  full-rate traffic, from a simulation without cell delays: glitch power
  is left out, and the IR analysis is static, with no dynamic drop. The
  project's IR report scales the load by 1.25, as the requirements ask.
- The SRAM power (32.0 mW) is the kit's typical Liberty view of each macro,
  the only corner at which the power check reads power.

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
    make layout-check-bad  # the layout check must fail on copies with a planted fault
    make layout-report
    make routed-image      # the routed layout with the macros named
    make congestion-image  # global-route congestion map and overflow per layer
    make area-table        # standard-cell area by class and origin at every stage
    make clock-tree        # clock network by class and level: cells, wire, load, power and
                           # arrivals, from the routed layout and sign-off's results
    make rc-fit            # layer RC fitted to a routed layout's extraction
    make fft-equivalence   # equivalence proof of the stage-6 counter mutant, with negative proofs
    make cases       # regenerate tests/cases from the reference model
    make xcheck      # four-state simulation of RTL and netlist
    make scan-sim    # scan shift through every chain of the placed netlist
    make tm2-check   # TopMetal2 wide-line spacing and slit width on the layout
    make ir-report   # IR, current density and power at the peak load from a sign-off ir run

`build/` holds every result; it may be a link to a cache folder.
`runs/signoff.csv` holds the main figures of the last recorded run; it is
written by `signoff run signoff/drogue_spm.toml --record` and compared by
sign-off's record check.
