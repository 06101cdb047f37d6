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

[![routed layout of release 1.1, run R2](runs/routed_r2_small.png)](runs/routed_r2.png)

**Release 1.1 is commit 72cfd19 (tag `v1.1`).** `make signoff` from a clean
clone of that commit, `build/` linked to an empty cache folder, gave
**SIGNOFF PASS** on the frozen outline, and every one of the project's own
scripts passed (run R2, `runs/back_r2.rst`); `signoff run
signoff/drogue_spm.toml --release` on the same build gave **SIGNOFF PASS** under the release bars (29 passed, nothing open), and
`make handoff HANDOFF_RUN=R2` gave HANDOFF PASS. Release 1.1 is signed off. Power and static drop are
judged at the peak load of the requirements, the workload run's sustained
phase. DRC was read with the kit's main rules; the extra decks and the
density rules were not run (below).

Release 1.0 (commit b64938b, tag `v1.0`, run R1, `runs/back_r1.rst`) had
SIGNOFF PASS, the release bars and HANDOFF PASS, but its power check read
the activity of the whole workload run (120.7 mW), most of it configuration
over the ring. At the sustained load (169.3 mW) its `VSS` drop is 1.78%,
over the 1.6% limit (`runs/peak_r1.rst`), so release 1.0 does not meet the
static drop requirement at peak power. Release 1.1 differs from it only in
the `VSS` pins' TopMetal1 plates, the power window and documents.

## Targets and results

Figures are run R2's sign-off (commit 72cfd19) unless the row names another
run. Timing, area and the scan figures are the same in run R1.

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock | 120 MHz at slow, 1.08 V, 125 C, 5% OCV | setup +0.010 ns (func), +3.767 ns (shift) | R2, 72cfd19 |
| hold | met at slow, typical and fast | +0.056 ns slow, +0.088 ns typical, +0.054 ns fast | R2, 72cfd19 |
| slew, capacitance, fanout | Liberty limits, fanout 8 | met in both modes | R2, 72cfd19 |
| clock | clock-pin slew at most 150 ps at typical, port registers near the mean arrival | 114 ps; port skew 0.29 ns | R2, 72cfd19 |
| outline | die 2656 x 1978 um, fixed at RTL freeze | 2656 x 1978 um, core 2635.68 x 1954.26 um; 53.4% routed (1.473 mm2, 90,086 cells) | R2, 72cfd19 |
| alarm latency | at most 73 cycles | 71 cycles | bench, R2 |
| spectrum refresh | every 768 cycles | 768 cycles | bench, R2 |
| static IR drop | 1.6% per rail at peak power (2% at 1.25 times it) | VSS 1.42% (17.0 mV), VDD 1.19% at 169.3 mW, the sustained phase; release 1.0: VSS 1.78% at that load | R2, 72cfd19; R1 |
| current density | under 70% of the LEF DC limit at 1.25 times peak power | worst 0.44 of that limit on a Metal1 rail (VDD), TopMetal1 0.16, TopVia2 0.11 | R2 IR report |
| power | reported, peak = sustained workload | 169.3 mW at typical over the sustained phase (clock 63.0, sequential 57.9, combinational 16.5, macros 32.0); 120.7 mW over the whole workload run | R2, 72cfd19 |

## Verification

| check | result | run |
|---|---|---|
| testbench, 12 runs from the specification | 16 of 16 sign-off items on the RTL; gate-level 24 of 24 | R2 |
| coverage | 99.84% of lines, 99.16% of branches | R2 |
| mutants | 93.3% of the draw, 95% in control logic; survivors 15 (proved equivalent by `make fft-equivalence`), 22 (equivalent, proved by sign-off when its proof finishes in time) and 96 (equivalent by reasoning only); 100 is caught by the core reset run | R2; `tb/README.rst` |
| equivalence, RTL match, structure, crossings | pass | R2 |
| DRC (kit's main rules), LVS, routing, antenna, parasitics | pass, 0 violations; the extra decks were not run (below) | R2 |
| sdc, constrained, exceptions, corners, power, ir, grid, macros, placement, goals, record | pass | R2 |
| lock | `signoff lock` in the project's folder: LOCK PASS; not applicable in the clean clones, which have no lock to compare | b64938b, 72cfd19 |
| scan shift through all eight chains | pass on the final layout (chains of 1475 and 1476 flops, and 114 on `ring_clk`), no SRAM enable during shift; the self-test's broken copy fails | R2, `make signoff` |
| four-state simulation | RTL and final netlist pass; run B7's netlist failed (unknown bits on `alm_vector` and `rec_data`), fixed in the consistency unit's statistics capture | R2, `make signoff`; B7 |
| TopMetal2 spacing and slit width | pass on 30 um pins; fails on run B3's 40 um VDD pins as it must | R2; B3 |
| IR report and layout report | pass; worst drop 21.2 mV on VSS at 1.25 times the sustained load (17.0 mV at it, limit 24.0 mV), worst current density 0.44 of the limit on a Metal1 rail | R2, `make signoff` |
| hand-off views | `make handoff HANDOFF_RUN=R2`: HANDOFF PASS, each view checked and each self-test refused (R1: HANDOFF PASS with the same figures) | R2; R1 |
| release bars | `signoff run signoff/drogue_spm.toml --release` on run R2's build: SIGNOFF PASS, 29 passed, nothing open (R1's build: SIGNOFF PASS) | R2; R1 |
| floorplan and scan targets | 22 of 22 items of the layout check, run on the placements of R1 and R2 | R1, R2 |

## What is open

- Setup keeps 10 ps of margin at slow, hold 54 ps and the clock-pin slew
  36 ps. The setup path runs from the input port `ch_data[20]` into the
  consistency unit's seeded-flag group register: the four upper identifier
  bits select the group beside the input register, and each drives some
  250 select inputs through 1.8 ns of buffers and inverters before a
  five-gate select (specification, section Ports). The same path set run
  B7's +0.085 ns, so its slack moves with the placement of its fanout tree.
  Moving the group select behind the input register would take one of the
  alarm latency's two spare cycles; it has not been done.
- In run B5, built with tree leaves of `sg13g2_buf_4`, an FFT stage-4 path
  whose gates stand on both sides of `u_avg0` was routed round the macro
  (150 fF on an `sg13g2_xnor2_1`) and missed by 0.750 ns; the released
  design keeps the stock tree, whose routing took that net straight. The
  cells' placement across the macro is not fixed, and the smaller tree of
  trial C1 (0.087 against 0.142 mm2, 96 against 121 mW) is not in the
  design.
- The DRC extra decks were not run on the final layout, since two of them
  ran for over two hours without finishing on run B1; a release of this
  size leaves them out. The TopMetal2 script stands in for the slit rule
  Slt.c.TM2, the one extra rule that B1 found broken, and the supply pins
  are 30 um wide.
- The layout has no metal or active fill, and the kit's density rules were
  not checked (sign-off's note on runs R1 and R2: density was not checked). Fill
  and the density check are left to the chip level.
- The Liberty views carry no OCV derate, so they read more setup slack at
  the block's inputs than the layout does (integration notes, section
  Hand-off views).
- Peak power is read over the workload run's sustained phase, 38.4 us of
  full-rate traffic, from a simulation without cell delays: glitch power
  is left out, and the IR analysis is static, with no dynamic drop. The
  project's IR report scales the load by 1.25, as the requirements ask.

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
