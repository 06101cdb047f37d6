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
A fix of the first is in main and has been run on R5's database alone;
the second is still open (section What is open).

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
| testbench, 12 runs from the specification | 16 of 16 sign-off items on the RTL; gate-level 24 of 24 | R3, R5 |
| coverage | 99.84% of lines, 99.16% of branches | R3, R5 |
| mutants | 93.3% of the draw, 95% in control logic; in B8's draw survivors 16 (proved equivalent by `make fft-equivalence`), 22 (equivalent, proved by sign-off when its proof finishes in time) and 96 (equivalent by reasoning only) | R3, R5, B8; `tb/README.rst` |
| equivalence, RTL match, structure, crossings | pass | R3, R5 |
| DRC (kit's main rules), LVS, routing, antenna, parasitics | pass, 0 violations; the extra decks were not run (below) | R3, R5 |
| sdc, constrained, exceptions, corners, power, ir, grid, macros, placement, goals | pass; the goals hold the locked die area and the release's utilization and aspect | R3, R5 |
| clocks | pass; B8 failed, clock-pin slew 205 ps on 7 `ring_clk` pins at typical | R3, R5; B8 |
| record | R5: fail on the new outline's areas, the new aspect figure and excepted endpoints (4662 against R3's 4654); recorded from R5's second pass | R3, R4, R5 |
| lock | `signoff lock` in the project's folder: LOCK PASS, the die-area goal of release 1.3 included | this commit |
| scan shift through all eight chains | pass on the final layout, no SRAM enable during shift; the self-test's broken copy fails | R3, R5 |
| four-state simulation | RTL and final netlist pass; run B7's netlist failed (unknown bits on `alm_vector` and `rec_data`), fixed in the consistency unit's statistics capture | R3, R5; B7 |
| TopMetal2 spacing and slit width | pass on 30 um pins; fails on run B3's 40 um VDD pins as it must | R3, R5; B3 |
| IR report and layout report | pass; R5's worst drop 15.6 mV on VSS at 1.25 times the sustained load (12.5 mV at it, limit 24.0 mV), worst current density 0.35 of the limit on a `VSS` Metal1 rail (R3: 16.6 mV, 0.40) | R3, R5 |
| clock-tree table | fails on R5 (6 nets over 150 ps at typical, 3 over 225 ps at slow) and on R3's layout (9 and 6); its self-test passes on R5's second pass, after a fault of the test was fixed | R3, R5 |
| hand-off views | R3-dev2 (R3's layout, scripts of 9da646d): HANDOFF PASS, no clocked port above flat timing at 10 fF and at seven loads from 0 to 100 fF at both corners, and every output declaring the 100 fF limit; release 1.2's views fail that check at every load but 10 fF; not yet run on the new outline | R3-dev, R3-dev2, R3 |
| release bars | `--release` on run R3's build at f5f638a: SIGNOFF PASS, 29 passed; not run for release 1.3 | R3 |
| floorplan and scan targets | 23 of 23 items of the layout check on P12's placement (the release 1.3 outline); `make layout-check-bad` fails each planted fault on its item, a macro one row off its depth and a west pin below the north band included | P12 |

## What is closed in release 1.2

- The clock network: 27.5 mW against release 1.1's 63.0 mW, the block at
  133.7 mW against 169.3, read by class and level in `runs/tree_r3.rst`.
- The FFT stage-4 straddle of `u_avg0`, the channel input (+1.016 ns on
  R3) and hand-off views derived from sign-off's derated flat timing.

## In main since release 1.2

- The outline of release 1.3, 2656 x 1908 um, derived in the specification
  (section Floorplan) from R3's areas and set in one place
  (`flow/config.mk`); the layout check reads the same two lines, holds the
  west pins to the north band, and fails on a macro one row off its depth
  and on a pin below the band (`make layout-check-bad`). The IR report
  reads the band from the macro plan. Placement and global route of the
  outline were judged in runs P12, K4 and K5 (`runs/outline_p12.rst`),
  and the plan was read by one reviewer (design review, R22 to R30).
- Chains of buffers for every clock load far from its driver, port nets
  included, and a buffer beside the driver of each clock-gate enable that
  lies over 150 um away (the pipeline gate's enable, -0.18 ns at P12's
  global route, reads +0.683 ns on R5).
- Setup repaired to +0.10 ns at the tree, at global route and in the ECO
  stage, and a fourth ECO round that repairs hold at the fast corner
  alone in mode func with the constraints read after extraction, in
  passes until the extraction reads the margin.
- The clock-tree table reports every clock net's worst load transition at
  slow and typical and fails on a net over the tree plan's figures (150 ps
  at typical, 225 ps at slow); `make signoff` runs it.
- The hand-off timing views are derived and checked for output loads of 0
  to 100 fF, declare that limit on every output, and fail the check with
  release 1.2's views (integration notes, section Hand-off views, run
  R3-dev2 on R3's layout).
- `runs/signoff.csv` is recorded from R5's second pass.

## What is open

- Release 1.3 is not released. `make signoff` of the release commit from a
  clean checkout, `--release` and `make handoff` on its build are still to
  run; so is `make handoff` on the new outline.
- Fast hold is +0.043 ns on R5 against the release's +0.05 ns, on inputs
  from `ch_data` (first attempt: the stage's hold margin; second: the
  fourth ECO round). The repair times its new buffers on estimated wires,
  which read these paths about 0.02 ns high. The round now repairs 0.02 ns
  further beyond its margin at each pass, with an extraction after each
  (59ac258); run alone on R5's database it reached +0.063 ns on the
  stage's extraction (trial E1), but no `make signoff` has run it.
- Six clock nets read over 150 ps at typical and three over 225 ps at slow
  on R5 (worst `clknet_8_239_0_clk_regs`, 0.231 and 0.305 ns), so the
  clock-tree step of `make signoff` fails. They were routed round macro
  columns (1.5 to 1.75 mm for a 300 um span), which the placement estimate
  does not see. Chains routed round the crossed macros' open end were
  tried on P12's placement (trial K6): they doubled the chain buffers to
  127, and the detailed route still had 5 violations after 64 iterations,
  so they are not in main and the nets remain to be fixed. A global route
  of R5's tree database with the clock nets on Metal4 to TopMetal1 took
  `clknet_8_239_0_clk_regs` over `u_delay3` on TopMetal1 and round
  `u_delay2` on Metal4 and Metal5, about 1.0 mm against 1.6 mm, without
  overflow. The same setting in the flow's global route of R5's tree
  (trial K7) read -0.003 ns of setup in the flow's view and no overflow,
  but its detailed route still had 112 violations after 13 iterations,
  where R5's had none after 8, and was stopped unfinished, so its clock
  nets were not measured.
- The `clk` port skew rose to 0.41 ns at slow on R5 (bound 0.5), and the
  clock skew to 0.85 ns (R3: 0.26 and 0.57), from the chains' later
  branches; `ring_clk` reads 0.49 ns (bound 1.2).
- CI runs the RTL checks beside the flow through placement, every check
  kept. Its last landed run took 1443 s, over the 20-minute aim; a
  rehearsal of b09dd2c from a clean clone with an empty HOME, on an
  otherwise idle machine, passed in 1141 s (19.0 minutes) on the smaller
  outline.
- The DRC extra decks were not run on the final layout, since two of them
  ran for over two hours without finishing on run B1; a release of this
  size leaves them out. The TopMetal2 script stands in for the slit rule
  Slt.c.TM2, the one extra rule that B1 found broken, and the supply pins
  are 30 um wide.
- The layout has no metal or active fill, and the kit's density rules were
  not checked (sign-off's note: density was not checked). Fill and the
  density check are left to the chip level.
- The hand-off views beyond 100 fF were not compared with flat timing, the
  scaled insertion delays and other tools' reading of the early and late
  output arcs were not checked, and only OpenSTA has read the views.
- Peak power is read over the workload run's sustained phase, 38.4 us of
  full-rate traffic, from a simulation without cell delays: glitch power
  is left out, and the IR analysis is static, with no dynamic drop. The
  block holds no decoupling cells: its free row space holds filler cells
  only. The project's IR report scales the load by 1.25, as the
  requirements ask.
- The SRAM power (32.0 mW) is the kit's typical Liberty view of each macro,
  the only corner at which the power check reads power.
- The layout check holds the supply pins' layer, width, order and edge,
  but not their centring on a TopMetal1 strap of their net.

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
    make density-image     # placement density map of the placed database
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
