First make signoff (run B3)
===========================

Run B3 is ``make signoff`` in a clean clone of commit 244b872, with ``build``
a link to an empty cache folder: synthesis, floorplan, scan, placement, the
clock tree, routing, the ECO stage, GDS, every sign-off check and the
project's own scripts. Its placement equals run P7 bit for bit (the same
``3_place.odb``). The first pass stopped during sign-off, once the ECO
stage was seen to have made setup worse (below). The clone was then brought
to commit fa18031, which changes only the ECO stage and the sign-off
configuration, and ``make signoff`` ran again, which redid the final stage
and sign-off and kept everything before them, since their inputs had not
changed.

Clock tree and routing
----------------------

From the post-tree hook's log::

   ports given a buffer: 14
   clock tree: 102 sinks on inner nets given a buffer of their own
   SRAM clock branch: 5 stages to each head, 4 from a head to each SRAM
   clock clk: flip-flop mean 2.755 ns, SRAM pins 1.642 to 1.838 ns, lead 1.015 ns
   SRAM pins on nets over 60 um given a buffer: 631 inputs, 274 outputs
   clock clk after repair: flip-flops 2.605 to 3.123 ns, mean 2.755 ns, 10234 of 10294 within 0.3 ns of the mean
   corner slow: setup WNS -0.273 ns, TNS -0.281 ns, hold WNS 0.109 ns, TNS 0.000 ns
   corner fast: setup WNS 1.848 ns, TNS 0.000 ns, hold WNS 0.040 ns, TNS 0.000 ns
   hold buffers: 535

Global routing, after 1201 diodes at the SRAM edges, had no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          330528        151391           45.80%             0 /  0 /  0
   Metal3          765641        266580           34.82%             0 /  0 /  0
   Metal4          814252         72430            8.90%             0 /  0 /  0
   Metal5         1298145         68453            5.27%             0 /  0 /  0
   TopMetal1       143263           680            0.47%             0 /  0 /  0
   corner slow after global route: setup WNS 0.007 ns, TNS 0.000 ns, hold WNS 0.091 ns, TNS 0.000 ns
   corner fast after global route: setup WNS 2.015 ns, TNS 0.000 ns, hold WNS 0.041 ns, TNS 0.000 ns

Detailed routing converged to no violation in 26 minutes on eight threads,
with antenna repair. The stages from synthesis to GDS took about 80 minutes.

ECO stage
---------

The stage extracts both corners with the slow corner's capacitance at 1.12
and the fast one's at 0.88 times the kit's nominal rules, as sign-off reads
them. Setup at the slow corner read -0.857 ns there, against +0.007 ns on
global-route estimates: weak gates on long wires in the register block's
read data and the consistency unit's residual.

The first pass repaired in one round. The resizer counted the antenna
diodes as fanout and split four nets with ``sg13g2_buf_1`` splitters that
then drove 0.24 pF of routed wire, and setup fell to -1.384 ns. The stage
now takes the diodes off their nets during the electrical repair, keeps
delay cells and the weakest buffers for hold, and repairs again on the
first round's extracted wires. A second finding of that pass was a net that
kept the name ``scan_out[3]`` after the port buffer took over that port. The
netlist wrote it as the port itself, so sign-off's structure check saw a
loop and two drivers, equivalence found 16 registers whose next states
differed, and the workload failed on the final netlist. The stage now
renames such a net.

.. list-table:: ECO stage of the second pass (slow corner unless named)
   :header-rows: 1

   * - 
     - before
     - after round 1
     - after round 2
   * - setup WNS / TNS (ns)
     - -0.857 / -4.510
     - -0.141 / -0.162
     - -0.148 / -0.148
   * - hold WNS slow / fast (ns)
     - -0.059 / -0.029
     - +0.059 / +0.047
     - +0.059 / +0.050
   * - slew / capacitance pins over
     - 32 / 3
     - 0 / 2
     - 0 / 2
   * - instances changed, nets routed again
     - 
     - 280, 573
     - 9, 24

Round 1 resized 14 cells and added 7 buffers for slew and capacitance,
resized 13 cells for setup and added 248 hold buffers. Neither round left an
antenna fault.

Sign-off
--------

The second pass's sign-off, with the kit's main DRC rules::

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_epoch.hist_capture0[18]$_DFF_P_/Q 322.4 fF (at most 300), u_ingress.gain[18]$_DFF_PN0_/Q 308.3 fF (at most 300)
   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.14841 ns (at least 0), u_regs.access_addr[1]$_DFFE_PP_/Q to u_regs.rsp_rdata[19]$_DFFE_PP_/D; 1 of 21532 endpoints miss, by 0.1484 ns in all
   PASS  ir           2 of 2 items passed
         drop/VSS 1.2007 % (at most 1.6), 14.4 mV at clkbuf_8_247_0_clk_regs (1818.96, 1652.25)
   PASS  drc          3 of 3 items passed (590 KLayout rules)
   ERROR record       runs/signoff.csv has no row for drogue_spm: run once with --record, and commit it
   SIGNOFF FAIL drogue_spm (not signed off): 26 passed; failed: slack, electrical, record

Every other check passed: lock (not applicable in the clone, which has no
locked files beside it; it passes in the project), design, size, structure,
bench, crossings, equiv, placement, coverage (99.84% of lines, 99.17% of
branches), antenna, parasitics, corners, grid, exceptions, constrained,
clocks, sdc, power, gatesim (24 of 24, synthesized and final netlists from
three random starts and from all ones), routing, ir, macros, mutants (28 of
30 and 18 of 20), rtl, lvs, drc and goals. Hold is met at every corner in
both modes (worst +0.045 ns at fast); clock-pin slew is 134 ps at typical
(limit 150), and port registers sit within 0.18 ns of the mean arrival.

.. list-table:: Main figures of run B3
   :header-rows: 1

   * - figure
     - value
   * - standard cells (fill out)
     - 88,773, 1.454 mm2
   * - utilization (cells and macros over the core)
     - 57.1%
   * - setup WNS slow / typical / fast, func (ns)
     - -0.148 / +1.611 / +2.469
   * - hold WNS slow / typical / fast, func (ns)
     - +0.060 / +0.058 / +0.045
   * - clock insertion (mean, slow) and skew (ns)
     - 2.420, 0.333
   * - power on the workload (typical corner)
     - 118.4 mW (clock 60.7, sequential 40.9, macros 15.4)
   * - static IR drop at the workload's power
     - VSS 1.20%, VDD 0.82% (limit 1.6%)
   * - wire length, vias
     - 4.06 m, 526,174

The setup miss crosses the die twice, from the register block's address
register to the epoch unit's history read-back select and back to the
response register. Commit 3cdf428 registered that select in the epoch
unit. Its CI placement (run P8) read -0.63 ns, TNS -7.48 ns, worst at
``u_consist.error5[12]``, where run P7 had read -0.32 ns on the RTL before
it, so the change was reverted: two flip-flops moved the placement enough
to put the consistency unit's residual path, the design's least margin at
every placement so far, beyond the bar. The two capacitance misses are
flip-flops whose outputs run long routes, left after the ECO stage's first
round; its second round repairs timing only. The record check needs
``runs/signoff.csv``, which a run with ``--record`` over the checks that
give the main figures then wrote from this layout.

The DRC extra rules were not run (see the sign-off configuration). On run
B1 they found Slt.c.TM2 at five TopMetal2 supply pins, which are 40 um wide
where the rule allows 30 um without slits; the pins are still 40 um wide.

The project's own scripts
-------------------------

``make signoff`` then ran the project's scripts on the final layout, and
listed each step's outcome::

   signoff run: FAIL
   scan shift on the final layout: pass
   scan shift self-test: pass
   four-state simulation of RTL and final netlist: pass
   TopMetal2 spacing: pass
   IR and current density: pass
   layout report: FAIL

The layout report failed at the fast corner because its library pattern
matched no SRAM view (the SRAMs' fast view is characterized at -55 C).
Commit aabe7ac mends the pattern; run alone on B3's layout, the report then
passed at all three corners and its self-test still failed on the placed
database. Excerpts:

.. list-table:: Own scripts on run B3's final layout
   :header-rows: 1

   * - script
     - result
   * - scan shift
     - seven chains of 1470 or 1471 flip-flops and one of 114, every bit as
       shifted in; no SRAM enable while ``scan_en`` was high over 215,616
       macro clock edges
   * - four-state simulation
     - RTL in 55 s and final netlist in 613 s, every data bit judged; the
       self-test's copy with ``ring_out_valid`` reset to X fails
   * - TopMetal2 spacing
     - 59 wide shapes, 27 facing pairs, closest 5.000 um over 2458 um,
       no violation
   * - IR at 1.25 times the workload
     - worst drop 18.01 mV on VSS and 12.35 mV on VDD, limit 24.0 mV
   * - current density at the same load
     - worst 0.419 of the 70% limit (a Metal1 rail); straps and vias 0.30
       or less
   * - layout report
     - insertion delay 2.444 to 2.794 ns at slow, 1.590 to 1.809 ns at
       typical, 1.121 to 1.323 ns at fast (nominal parasitics of the final
       report); skew 0.350, 0.220 and 0.203 ns

After sign-off, ``signoff run --record`` over the checks that give the main
figures (size, placement, routing, parasitics, corners, slack, electrical,
clocks, power, ir, goals, bench) wrote ``runs/signoff.csv`` from this
layout, which the record check compares later runs with.
