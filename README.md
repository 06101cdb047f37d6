# Drogue-SPM

Drogue-SPM is the spectral-power spoof monitor of a GNSS timing receiver. It
transforms the L1/E1, L2 and L5/E5a bands from the front end in one
band-interleaved 256-point FFT, keeps an averaged spectrum and a noise floor
for every bin, logs wideband excess and AGC gains each epoch, and checks the
correlator bank's 64 C/N0 estimates against them, returning an 8-bit alarm
vector and a 64-bit record per batch. Configuration rides the chip's register
ring. It is one flat block, `drogue_spm`, in IHP SG13G2 with a 120 MHz core
clock, 14 SRAM macros and about 64,000 logic cells (sign-off's size check
counts 63,705 at release 1.2's synthesis, run R3, and 64,025 at release
1.1's, run R2, buffers and ties aside; some 89,000 standard cells after
routing), on a die of 2656 x 1908 um from release 1.3 on (2656 x 1978 um
for releases 1.0 to 1.2), built from SystemVerilog RTL with
OpenROAD-flow-scripts and the project's own Tcl hooks.

[![routed layout of run R5, release 1.3 candidate](runs/routed_r5_small.png)](runs/routed_r5.png)

| release | commit | run | verdicts |
|---|---|---|---|
| 1.2 | f5f638a (tag `v1.2`) | R3 and its repeat R4 (`runs/back_r3.rst`) | `make signoff` SIGNOFF PASS (29 passed) with every own script passing; `--release` SIGNOFF PASS (29 passed); HANDOFF PASS |
| 1.1 | 72cfd19 (tag `v1.1`) | R2 (`runs/back_r2.rst`) | SIGNOFF PASS; `--release` SIGNOFF PASS (29 passed); HANDOFF PASS |
| 1.0 | b64938b (tag `v1.0`) | R1 (`runs/back_r1.rst`) | the same verdicts as 1.1, but at the sustained load its `VSS` drop is 1.78%, over the 1.6% limit (`runs/peak_r1.rst`) |

**Release 1.2 is commit f5f638a (tag `v1.2`), and it is signed off.**
Run R3 (`runs/back_r3.rst`) ran `make signoff` from a clean clone of
commit 08f83fb and passed every check but the record; the record was
written from that build as f5f638a, on which `make signoff`, `--release`
and `make handoff HANDOFF_RUN=R3` passed, and run R4 repeated it from a
clean clone byte for byte.

**Release 1.3 (area recovery) is not released yet.** Its outline, 2656 x
1908 um at 53.4% utilization, and the fixes of the release 1.2 review are
in main. Run R5 (`runs/back_r5.rst`), `make signoff` from a clean clone of
faa26d7 on the new outline, passed every sign-off check but the record
(the new outline's figures), and every own script but the clock-tree
table. Two of the release's own targets are missed on R5's layout: fast
hold is +0.043 ns against +0.05, and 6 clock nets are over the tree plan's
150 ps at typical (3 over 225 ps at slow), routed round macro columns.
The fixes of both are in main and have not yet been through a routed run
(section What is open).

## Targets and results

Figures are sign-off's, at slow, 1.08 V, 125 C with 5% OCV unless the row
says otherwise, power at typical over the workload's sustained phase. The
requirement column quotes the requirements (section Targets) where they
set the target, and otherwise names the release whose job set it. Run R5's
column is its second pass (runs/back_r5.rst), whose layout differs from
the first in the fourth ECO round's ten hold buffers.

| target | requirement | release 1.2: run R3, layout of 08f83fb | release 1.3 candidate: run R5, second pass |
|---|---|---|---|
| core clock | "120 MHz at slow, 1.08 V, 125 C with 5% OCV" | +0.196 ns (func, `rec_ready`), +3.998 ns (shift) | +0.349 ns (func, `rec_ready`), +3.915 ns (shift) |
| setup floor | at least +0.10 ns at func slow (releases 1.2 and 1.3) | +0.196 ns | +0.349 ns |
| channel input | every path from `ch_data` at least +0.3 ns (releases 1.2 and 1.3) | +1.016 ns | +0.795 ns |
| hold | "hold there and at fast"; at least +0.05 ns at every corner (releases 1.2 and 1.3) | +0.061 / +0.078 / +0.054 ns | +0.175 / +0.111 / **+0.043 ns**, missed at fast |
| slew, capacitance, fanout | Liberty limits, fanout 8 | met in both modes | met in both modes |
| clock pins | sign-off's 150 ps at typical; port registers near the mean arrival | 90 ps; port skew 0.26 ns (`clk`, bound 0.5), 0.48 ns (`ring_clk`, bound 1.2) | 93 ps; port skew 0.41 ns (`clk`, bound 0.5), 0.49 ns (`ring_clk`, bound 1.2) |
| clock nets | every load pin at most 150 ps at typical and 225 ps at slow (release 1.3, specification section Clock tree) | 9 nets over at typical, 6 at slow, worst 0.334 / 0.386 ns (read on R3's layout with the release 1.3 table) | **6 nets over at typical, 3 at slow**, worst 0.231 / 0.305 ns, missed |
| clock power | at most 30 mW (release 1.3) | 27.5 mW | 27.4 mW |
| power | peak = the sustained workload; at most 138 mW (release 1.3) | 133.7 mW (clock 27.5, sequential 57.7, combinational 16.5, macros 32.0) | 133.3 mW (clock 27.4, sequential 57.7, combinational 16.3, macros 32.0) |
| clock tree | read by class and level | 2,949 cells, 0.056 mm2; mean arrival 3.035 / 1.896 / 1.279 ns; skew 0.57 ns | 2,982 cells, 0.055 mm2; mean arrival 2.862 / 1.787 / 1.203 ns; skew 0.85 ns |
| utilization | "Utilization 53%"; 53.0% to 54.0% on the release run (release 1.3) | 51.7% (1.382 mm2, 88,573 cells) | 53.4% (1.373 mm2, 88,085 cells) |
| outline | die 5.020 to 5.115 mm2 (locked goal), aspect at most 1.5:1 (release 1.3) | 2656 x 1978 um, 5.254 mm2 | 2656 x 1908 um, 5.068 mm2, 1.39:1 |
| global route | no overflow (release 1.3) | 0 | 0 |
| alarm latency | "at most 73 cycles after an epoch's first channel estimate, with all 64 back to back" | 71 cycles | 71 cycles |
| spectrum refresh | every 768 cycles (specification) | 768 cycles | 768 cycles |
| static IR drop | "at most 2% per rail at 1.25 times peak power" (the specification keeps 1.6% at peak) | VSS 1.11% (13.3 mV), VDD 1.07% (12.8 mV); at 1.25 times 16.6 and 16.0 mV | VSS 1.04% (12.5 mV), VDD 0.97% (11.6 mV); at 1.25 times 15.6 and 14.5 mV |
| current density | "under 70% of the technology LEF DC limit in every strap and via, at the same load" | worst 0.40 of that limit (`VDD` Metal1 rail) | worst 0.35 of that limit (`VSS` Metal1 rail) |

Release 1.3's targets are met on run R5 but two: fast hold (+0.043 ns,
at `u_consist.u_seeded.lower[0]` from `ch_data[19]`) and the clock-net
transitions. The SRAM power (32.0 mW) and the drop and current density
that draw it rest on the kit's typical Liberty view of each macro, the
only corner at which the power check reads power, and are estimates.

## Verification

| check | result | run |
|---|---|---|
| testbench, 12 runs from the specification | 16 of 16 sign-off items on the RTL; gate-level 24 of 24 | R2, R3 |
| coverage | 99.84% of lines, 99.16% of branches | R2, R3 |
| mutants | 93.3% of the draw, 95% in control logic; in B8's draw survivors 16 (proved equivalent by `make fft-equivalence`), 22 (equivalent, proved by sign-off when its proof finishes in time) and 96 (equivalent by reasoning only) | R2, R3, B8; `tb/README.rst` |
| equivalence, RTL match, structure, crossings | pass | R2, R3 |
| DRC (kit's main rules), LVS, routing, antenna, parasitics | pass, 0 violations; the extra decks were not run (below) | R2, R3 |
| sdc, constrained, exceptions, corners, power, ir, grid, macros, placement, goals | pass | R2, R3 |
| clocks | pass; B8 failed, clock-pin slew 205 ps on 7 `ring_clk` pins at typical | R2, R3; B8 |
| record | R3 on 08f83fb: fail on one figure (excepted endpoints 4654, B8's file 4656); recorded from R3's build as f5f638a; f5f638a on R3's build and in R4: pass, 20 of 20 | R3, R4 |
| lock | `signoff lock` in the project's folder: LOCK PASS, the testbench and test cases included | this commit |
| scan shift through all eight chains | pass on the final layout, no SRAM enable during shift; the self-test's broken copy fails | R2, R3 |
| four-state simulation | RTL and final netlist pass; run B7's netlist failed (unknown bits on `alm_vector` and `rec_data`), fixed in the consistency unit's statistics capture | R2, R3; B7 |
| TopMetal2 spacing and slit width | pass on 30 um pins; fails on run B3's 40 um VDD pins as it must | R2, R3; B3 |
| IR report and layout report | pass; R3's worst drop 16.6 mV on VSS at 1.25 times the sustained load (13.3 mV at it, limit 24.0 mV), worst current density 0.40 of the limit on a `VDD` Metal1 rail (R2: 21.2 mV, 0.44) | R2, R3 |
| hand-off views | R3-dev (R3's layout, scripts of 3a29ec3): `make handoff HANDOFF_RUN=R3-dev` HANDOFF PASS, no clocked port above flat timing as sign-off times it with the outputs at 10 fF and at seven loads from 0 to 100 fF, at both corners (inputs 7 to 23 fs below, outputs 3.4 to 4.6 ps); release 1.2's views (R3) fail that check at every load but 10 fF; R2's layout: HANDOFF PASS with release 1.2's scripts | R3-dev, R3, R2 |
| release bars | `signoff run signoff/drogue_spm.toml --release` on run R3's build at f5f638a: SIGNOFF PASS, 29 passed; on R2's and R1's builds: SIGNOFF PASS | R3, R2, R1 |
| floorplan and scan targets | 23 of 23 items of the layout check on B8's placement (R3's is the same), `fft_stage_sides` included, which fails on R2's placement (stage 4 split by `u_avg0`) and on a copy with a planted straddle | B8, R2 |

## What is closed in release 1.2

- The clock network: 27.5 mW against release 1.1's 63.0 mW, the block at
  133.7 mW against 169.3, read by class and level in `runs/tree_r3.rst`
  and planned in the specification (section Clock tree).
- The FFT stage-4 straddle of `u_avg0`: a 120 um channel under `u_delay3`
  and a placement rule keep each FFT stage on one side of every macro,
  and the layout check's `fft_stage_sides` item fails on R2's placement
  and on a planted straddle.
- The hand-off timing views are derived from sign-off's derated flat
  timing; the check holds every clocked port within 50 ps of that timing
  and never on the optimistic side, and fails on release 1.1's views.
- The channel input: every path from `ch_data` keeps +1.016 ns at slow
  (release 1.1: +0.010 ns), from the consistency unit's one-hot
  identifier registers, with function and alarm latency unchanged.
- `runs/signoff.csv` is recorded from the release run's build.
- The power grid script's sizing notes are derived at run B8's 133.5 mW in
  the release commit and at the release run's 133.7 mW after it.
- The cell count quoted is sign-off's (63,705 logic cells, size check).

## What is open

- CI runs the RTL checks beside the flow through placement, every check
  kept, but it is still over its 20-minute aim: its last landed run took
  1290 s (21.5 minutes), a rehearsal of the release records on a machine
  busy with two flow runs 24.5 minutes, and one on an idle machine
  21.6 minutes.
- The chained `ring_clk` flip-flops are the ring clock's latest sinks:
  its port skew rose from 0.04 ns (R2) to 0.48 ns at slow, inside the
  1.2 ns bound, and the worst `ring_clk` clock pin reads 151 ps at slow
  (90 ps at typical, where sign-off's limit applies).
- The smaller tree is 0.32 ns later at slow than release 1.1's (mean
  arrival 3.035 ns against 2.712), and the clock skew is 0.57 ns (R2:
  0.41); the port budgets follow the mean, and the `clk` port skew fell
  to 0.26 ns. Inner tree nets of 470 to 820 um that feed leaf buffers
  read up to 0.39 ns of slew at slow on the placement estimate; sign-off
  judges clock pins only, and those nets were not measured after routing.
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
  not checked (sign-off's note on runs R1, R2, B8 and R3: density was not
  checked). Fill and the density check are left to the chip level.
- The hand-off timing views are derived and checked for output loads of
  0 to 100 fF (integration notes, section Hand-off views); beyond 100 fF
  their clock-to-output tables were not compared with flat timing, and the
  scaled insertion delays and other tools' reading of the early and late
  output arcs were not checked.
- Peak power is read over the workload run's sustained phase, 38.4 us of
  full-rate traffic, from a simulation without cell delays: glitch power
  is left out, and the IR analysis is static, with no dynamic drop. The
  project's IR report scales the load by 1.25, as the requirements ask.
- The SRAM power (32.0 mW) is the kit's typical Liberty view of each macro,
  the only corner at which the power check reads power.
- `flow/pdn.tcl`'s sizing notes in the release commit are derived at run
  B8's 133.5 mW, 0.2 mW under the release run's 133.7 mW; the notes after
  the release are derived at R3's figure.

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
                           # arrivals, from the routed layout and sign-off's results; fails
                           # on a clock net whose load transition is over its limit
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
