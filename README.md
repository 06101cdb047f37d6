# Drogue-SPM

Drogue-SPM is the spectral-power spoof monitor of a GNSS timing receiver. It
transforms the L1/E1, L2 and L5/E5a bands from the front end in one
band-interleaved 256-point FFT, keeps an averaged spectrum and a noise floor
for every bin, logs wideband excess and AGC gains each epoch, and checks the
correlator bank's 64 C/N0 estimates against them, returning an 8-bit alarm
vector and a 64-bit record per batch. Configuration rides the chip's register
ring. It is one flat block, `drogue_spm`, in IHP SG13G2 with a 120 MHz core
clock, 14 SRAM macros and about 89,000 standard cells after routing, built
from SystemVerilog RTL with OpenROAD-flow-scripts and the project's own Tcl
hooks.

![routed layout](runs/routed.png)

The design is **not signed off**. `make signoff` has run from a clean clone
to GDS and through every sign-off check (run B3, `runs/back_b3.rst`). Its
verdict was SIGNOFF FAIL on setup (one endpoint, -0.148 ns), capacitance
(two pins) and the missing record file; the record is now written, and
each miss stands in `signoff/pending` with its figure and reason. The
figures below come from run B3 unless a row says otherwise; B3 built
commit 244b872 to routing and commit fa18031 from the ECO stage on, with
the kit's main DRC rules.

## RTL freeze

The RTL is frozen as run B3 built it: `rtl/` is unchanged since commit
f7f3567. From here on, an RTL change needs a reason from a report, a review
or a failing test, named in its commit. The first such change is known: run
B3's setup miss calls for a register on the epoch unit's read-back select.
It was committed and then reverted, because its CI placement (run P8) read
-0.63 ns at the consistency unit's residual, beyond the placement bar, and
it waits for a fix of that path's margin. The outline is frozen with the
RTL: a die of 2656 x 1978 um (core 2636 x 1958 um), 53% of run B3's routed
standard-cell area and the macros, which sign-off now holds as goals. The
committed floorplan still uses the trial die of 2560 x 1910 um.

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| core clock | 120 MHz at slow, 1.08 V, 125 C, 5% OCV | setup WNS -0.148 ns on one endpoint (register read-back); every other endpoint met; placement -0.32 ns against the placement bar of -0.42 ns | B3 sign-off; P7 |
| hold | met at slow and fast | met at slow, typical and fast in both modes, worst +0.045 ns (fast) | B3 sign-off |
| utilization | 53% | 57.1% on the trial core; the frozen outline gives 53% | B3 sign-off |
| static IR drop | 2% per rail at 1.25 times peak power | 1.20% (VSS) and 0.82% (VDD) at the workload's 118.4 mW, against sign-off's 1.6%; 1.50% at 1.25 times | B3 sign-off |
| current density | under 70% of the LEF DC limit | worst 0.419 of that limit (a Metal1 rail) at 1.25 times the workload; straps and vias 0.30 or less | B3, IR report of `make signoff` |
| alarm latency | at most 73 cycles | 71 cycles (`FIGURE alarm_latency_cycles`) | bench, `+test=workload` |
| spectrum refresh | every 768 cycles | 768 cycles (`FIGURE refresh_cycles`) | bench, `+test=workload` |

## Verification

| check | result | run |
|---|---|---|
| testbench, 12 runs from the specification | 16 of 16 sign-off items on the RTL; on the synthesized and final netlists from three random starts and from all ones (24 of 24) | B3 sign-off |
| line and branch coverage | 99.84% of lines, 99.17% of branches (bar 90%) | B3 sign-off |
| mutants | 28 of 30 drawn (bar 85%), 18 of 20 in control logic (bar 70%); survivors and their reasons in `tb/README.rst` | B3 sign-off |
| equivalence, RTL match, structure, crossings | pass | B3 sign-off |
| DRC (kit's main rules, 590), LVS, routing, antenna | pass; the extra rules were not run (below) | B3 sign-off |
| clocks | clock-pin slew 134 ps at typical (limit 150), port registers within 0.18 ns of the mean arrival, skew 0.33 ns | B3 sign-off |
| four-state simulation | RTL and final netlist, every data bit judged, no unknown control output after reset; the self-test's broken copy fails | B3, `make signoff` |
| scan shift through all eight chains | every chain's length and bits exact on the final layout, no SRAM enable during shift; the self-test's broken copy fails | B3, `make signoff` |
| TopMetal2 wide-line spacing | no violation, closest 5.000 um over 2458 um | B3, `make signoff` |
| layout report | 88,773 cells, 1.454 mm2, 57.1%; insertion 2.44 to 2.79 ns, skew 0.35 ns at slow (nominal RC); failed in `make signoff` at the fast corner on a library pattern, mended in aabe7ac and passing when run alone | B3 |
| clock-tree slew script | not needed: the SDC sets no clock-path slew limit | |
| floorplan and scan targets | 22 of 22 items of the layout check | CI placement (P7) |

## What is open

- Setup at slow misses by 0.148 ns on one endpoint of the register
  read-back. Its fix moved the placement of the residual path in the
  consistency unit to -0.63 ns (run P8) and was reverted; that path has
  the least margin of the design at every placement so far.
- Two flip-flop outputs load 308 and 322 fF against 300 fF, which the ECO
  stage leaves.
- The DRC extra rules were left out, because two of their decks ran for
  over two hours without finishing; on run B1 they found Slt.c.TM2 at five
  TopMetal2 supply pins (40 um wide, 30 um allowed without slits), which
  are unchanged.
- The frozen outline (die 2656 x 1978 um) is not yet in the floorplan.
- The cell count is about twice the plan's 31,000, and the FFT length stays
  at 256 although 128 would come nearer it (the specification, section
  Data path).

Each sign-off miss stands in `signoff/pending`. The run records in `runs/`
say what each run measured and what it left out.

## Using it

Tools: the installed `signoff` command is the project's sign-off; the flow
needs OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout's Python module under
`$PYTHON_EXE`, and the IHP SG13G2 kit in `$PDK_ROOT`.

    make ci          # the test command: model check, sign-off's lock, design, bench,
                     # coverage and mutants, four-state RTL run, flow through placement,
                     # layout check, early sign-off, scan shift simulation
    make signoff     # the flow to GDS, every sign-off check, then the project's own
                     # scripts on the final layout; build/signoff_steps.txt lists each step
    make handoff     # GDS, LEF, Liberty at slow and fast, scan netlist with chain order,
                     # SPEF, SDC and the IR report in build/handoff (after make signoff)
    make place       # synthesis, floorplan, power grid, scan, placement (build/flow)
    make cts route final   # clock tree, routing, ECO stage, GDS
    make layout-check
    make layout-report
    make routed-image
    make cases       # regenerate tests/cases from the reference model
    make xcheck      # four-state simulation of RTL and netlist
    make scan-sim    # scan shift through every chain of the placed netlist
    make tm2-check   # TopMetal2 wide-line spacing on the layout
    make ir-report   # IR and current density from a sign-off ir run

`build/` holds every result; it may be a link to a cache folder.
`runs/signoff.csv` holds the main figures of the last recorded run; it is
written by `signoff run signoff/drogue_spm.toml --record` and compared by
sign-off's record check.
