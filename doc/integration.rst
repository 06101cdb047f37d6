Drogue-SPM integration
======================

Drogue-SPM is placed as a hard block of 2656 by 1908 um (die) from release
1.3 on. Releases 1.0 to 1.2 used 2656 by 1978 um, the outline fixed at RTL
freeze; release 1.3 takes 70 um off the height to bring utilization to the
requirements' 53% (Drogue-SPM specification, section Floorplan), and a chip
floorplan built for the earlier releases must take the new abstract. Its
core is 2636 by 1888 um, 2635.68 by 1886.22 um once snapped to whole sites
(0.48 um) and rows (3.78 um). The core lies 10.08 um inside the die at the
west edge, 10.24 um at the east edge, 11.34 um at the south edge and
10.44 um at the north edge (12.40 um before). The positions below are read
from the placed database of run P12, the first placement on this outline.
Against release 1.2, the north pins and the supply pins keep their x
positions, the north pins stand on the new north edge, and the west pins
lie 68.04 um lower in die coordinates (1.96 um nearer the north edge).

Two neighbours abut the north edge: the correlator bank over the west half
and the front end over the east half. The register ring, the alarm output,
the resets, the ring clock and the test ports leave at the west edge. The
supply enters at the south edge only. The east edge has no pins.

.. list-table:: Edges
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - north, west half
     - correlator bank: ``ch_valid``, ``ch_data``, ``rec_valid``,
       ``rec_data``, ``rec_ready``
     - Metal4
   * - north, centre
     - ``clk``
     - Metal4
   * - north, east half
     - front end: ``fe_valid``, ``fe_data``, ``fe_gain``
     - Metal4
   * - west
     - ``alm_*``, ``ring_*``, ``rst_n``, ``ring_rst_n``, ``ring_clk``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - Metal3
   * - south
     - five ``VDD`` and five ``VSS``
     - TopMetal2

Signal pins are 0.30 by 1.00 um, on the die edge.

North edge
----------

The pins face the neighbours in the order of the neighbours' ports, which
is the order of the port table of the Drogue-SPM interface specification
(section Ports), with every bus running from bit 0 at the west end. The
pin order file lists the north pins from west to east. It is written from
the two lists below: the correlator bank's ports, then ``clk``, then the
front end's ports, each bus expanded bit by bit from bit 0. It holds 201
names, and the layout check compares the placed north pins with it, one by
one.

.. list-table:: Correlator bank, west to east
   :header-rows: 1

   * - port
     - bits
     - direction at Drogue-SPM
   * - ``ch_valid``
     - 1
     - in
   * - ``ch_data[0]`` to ``ch_data[23]``
     - 24
     - in
   * - ``rec_valid``
     - 1
     - out
   * - ``rec_data[0]`` to ``rec_data[63]``
     - 64
     - out
   * - ``rec_ready``
     - 1
     - in

.. list-table:: Front end, west to east
   :header-rows: 1

   * - port
     - bits
     - direction at Drogue-SPM
   * - ``fe_valid``
     - 1
     - in
   * - ``fe_data[0]`` to ``fe_data[71]``
     - 72
     - in
   * - ``fe_gain[0]`` to ``fe_gain[35]``
     - 36
     - in

The 91 correlator pins are spread evenly from 40 um east of the core's west
edge to 100 um short of the centre (x 49.92 to 1227.84 um in die
coordinates, about 13.1 um apart). ``clk`` stands at the centre (x
1328.16 um). The 109 front-end pins are spread evenly from 100 um east of
the centre to 40 um short of the core's east edge (x 1428.00 to 2605.92 um,
about 10.9 um apart). The placer rounds each position to the Metal4 track grid (0.48 um).

West edge
---------

The west pins sit in the north band, above the west macro column, from
10 um above the band's lower edge to 10 um below the core's top edge (y
1657.74 to 1887.48 um, about 4.8 um apart). The band is the top 250 um of
the core. From south to north:

.. list-table:: West edge, south to north
   :header-rows: 1

   * - group
     - pins
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[7]``,
       ``scan_out[0]`` to ``scan_out[7]``
   * - resets and ring clock
     - ``rst_n``, ``ring_rst_n``, ``ring_clk``
   * - register ring
     - ``ring_in_valid``, ``ring_in_data[0]`` to ``ring_in_data[7]``,
       ``ring_out_valid``, ``ring_out_data[0]`` to ``ring_out_data[7]``
   * - alarm
     - ``alm_ready``, ``alm_valid``, ``alm_vector[0]`` to ``alm_vector[7]``

The alarm comes last, nearest the consistency unit in the north band.
Scan chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``; chains 0 to 6
are in the ``clk`` domain and chain 7 in the ``ring_clk`` domain.

South edge and supply
---------------------

The supply pins are the block's only supply connections. Each is 30 um wide
on TopMetal2, the widest shape that the kit's slit rule (Slt.c.TM2) allows
without slits, reaches the die's south edge, and is centred on a TopMetal1
strap of its own net. The pin centres lie at x 130.08, 375.08, 690.08,
935.08, 1180.08, 1425.08, 1740.08, 1985.08, 2230.08 and 2545.08 um. They alternate, ``VDD`` first from the west, one in
each tenth of the core's width. A ``VDD`` pin runs up into the southern
``VDD`` strap of TopMetal2 (it reaches about 30 um into the die). A ``VSS``
pin stops 5 um short of that strap and joins its TopMetal1 strap through
TopVia2 cuts. The top level must reach each pin on TopMetal2 and keep its own
TopMetal2 5 um from the block's wherever they run side by side for more than
50 um (rule TM2.bR).

.. list-table:: Power grid
   :header-rows: 1

   * - layer
     - shapes
     - width
     - pitch
   * - TopMetal2
     - east-west straps, ``VDD`` and ``VSS`` pairs 5 um apart
     - 10 um
     - 70 um a pair
   * - TopMetal1
     - north-south straps over the whole die height, nets alternating
     - 8 um
     - 70 um a net
   * - Metal5
     - east-west stripes over each SRAM, across its Metal4 ``VDD!``,
       ``VDDARRAY!`` and ``VSS!`` pins
     - 1.6 um
     - 10 um a pair
   * - Metal1
     - rails along the rows, with via stacks to TopMetal1
     - 0.44 um
     - rows

Signals route on Metal2 to TopMetal1, with Metal1 for cell pins. TopMetal2
carries no signal. The grid is sized in the Drogue-SPM specification
(section Floorplan, Power grid) for the workload power that run B3 measured,
118.4 mW (98.7 mA a rail at 1.2 V): an estimated static drop of 9.7 mV on
``VDD`` and 15.2 mV on ``VSS`` within the 19.2 mV (1.6%) budget, and no
layer or cut above 70% of its current density limit at 1.25 times that
current. At the peak load of the requirements, the sustained phase of the
workload run (169.3 mW), run R2 (release 1.1) measured 1.42% on ``VSS`` and
1.77% at 1.25 times it (section Power).

Clocks, resets and budgets
--------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
     - registers
   * - core
     - ``clk``
     - 8.333 ns (120 MHz)
     - 40 ns (25 MHz)
     - everything but the ring node, scan chains 0 to 6
   * - ring
     - ``ring_clk``
     - 40 ns (25 MHz)
     - 40 ns (25 MHz)
     - the ring node, scan chain 7

.. list-table:: Clock arrival at the registers, run R3 (release 1.2, layout of commit 08f83fb), ns
   :header-rows: 1

   * - clock
     - corner
     - minimum
     - mean
     - maximum
   * - ``clk``
     - slow
     - 2.867
     - 3.035
     - 3.349
   * - ``clk``
     - typical
     - 1.792
     - 1.896
     - 2.102
   * - ``clk``
     - fast
     - 
     - 1.279
     - 
   * - ``ring_clk``
     - slow
     - 1.033
     - 1.118
     - 1.599
   * - ``ring_clk``
     - typical
     - 0.642
     - 0.693
     - 0.989
   * - ``ring_clk``
     - fast
     - 
     - 0.460
     - 

The arrivals are those of the clock's rising edge at the ports, with
sign-off's extraction, in both modes alike. The fast corner's means are
sign-off's, and its minimum and maximum were not read. The SRAMs take
``clk`` about 1.0 ns ahead of the mean at slow through a branch of their
own. The ``clk`` port registers lie within 0.26 ns of the mean at slow
(0.16 ns at typical, 0.15 ns at fast), and the port budgets count from the
mean. The ``ring_clk`` port registers lie within 0.48 ns of their mean at
slow (0.30 ns at typical, 0.19 ns at fast), against a bound of 1.2 ns: the
``ring_out_data`` flip-flops at the west edge take their clock through a
chain of buffers from the ring tree and are its latest sinks.

The two clocks are asynchronous. Their uncertainty is 0.25 ns for setup and
0.05 ns for hold, and every cell and net is derated by 5% (0.95 early, 1.05
late). The register ring's request and acknowledge cross inside the block,
each through a two-flop synchronizer. The block bounds every path between
the clocks to 8.333 ns with ``set_max_delay`` (clock latency ignored) and
drops their hold checks. A chip-level run that times the block flat takes
these exceptions from the standalone constraints of the hand-off.

The constraints drive every input with an ``sg13g2_buf_4`` and load every
output with 10 fF. Every minimum delay is 0.

.. list-table:: Port budgets (maximum delay, ns)
   :header-rows: 1

   * - ports
     - clock
     - direction
     - func
     - shift
   * - ``fe_valid``, ``fe_data``, ``fe_gain``
     - ``clk``
     - in
     - 3.3
     - 16.0
   * - ``ch_valid``, ``ch_data``, ``rec_ready``, ``alm_ready``
     - ``clk``
     - in
     - 4.2
     - 16.0
   * - ``rec_valid``, ``rec_data``, ``alm_valid``, ``alm_vector``
     - ``clk``
     - out
     - 3.8
     - 16.0
   * - ``scan_en``, ``test_mode``, ``scan_in[6:0]``
     - ``clk``
     - in
     - 3.333
     - 16.0
   * - ``scan_out[6:0]``
     - ``clk``
     - out
     - 3.333
     - 16.0
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - in
     - 18.0
     - 16.0
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - out
     - 18.0
     - 16.0
   * - ``scan_in[7]``
     - ``ring_clk``
     - in
     - 16.0
     - 16.0
   * - ``scan_out[7]``
     - ``ring_clk``
     - out
     - 16.0
     - 16.0

The scan and test budgets, and every budget in shift, are 40% of the
clock's period. The delays count from the clock edge as it reaches the
block's registers, not from the clock pin. Once the tree is built, each
delay takes as its reference the register clock pin nearest the mean
arrival at that clock's registers at every corner (clock gates and macros
are left out of the mean). An input budget is therefore the time that the
sending register may take from its clock edge to the pin when it is clocked
at the same moment as the block's registers, and an output budget is what
the receiving register needs on the same terms. The chip's clock tree must
balance the block's insertion delay against the neighbours' registers to
keep these budgets. On run R1 the mean insertion of ``clk`` at its
registers was 2.71 ns at slow and 1.20 ns at fast (skew 0.41 ns at slow),
and the port registers' arrivals spread over 0.29 ns; ``ring_clk`` arrived
at 1.04 ns at slow. The Liberty
views of the hand-off include the insertion delay in their arcs.

.. list-table:: Resets
   :header-rows: 1

   * - port
     - released by
     - seen in the other domain by
     - minimum low time
   * - ``rst_n``
     - ``u_core_reset``, two flops on ``clk``
     - ``u_core_view`` on ``ring_clk``
     - 2 cycles of ``clk``
   * - ``ring_rst_n``
     - ``u_ring_reset``, two flops on ``ring_clk``
     - ``u_ring_view`` on ``clk``
     - 2 cycles of ``ring_clk``

Both resets are active low and asserted asynchronously. What each one clears
and how the other domain sees it are given in the Drogue-SPM interface
specification (section Resets). With ``test_mode`` high the synchronizers are
bypassed, so each port clears the flops of its domain directly.

No clock times the resets inside the block. The block's constraints bound
the path from each reset pin to every synchronizer and view to 8.333 ns and
drop the removal checks, so the chip must constrain the path from the reset
source to the pin and ensure the minimum low time itself. The Liberty views
model this bound poorly: at the reset pins they read 0.44 ns (fast) to
1.00 ns (slow) more slack than flat timing of the layout with the project
constraints. The chip level
must therefore time these two pins flat with the hand-off netlist and
parasitics, or keep 1.0 ns of margin over what the views report.

Test mode
---------

Every flip-flop is a scan flip-flop. The flops are stitched into eight chains
after global placement, in placement order: chains 0 to 6 hold the ``clk``
flops in pieces of nearly equal length, and chain 7 holds the ``ring_clk``
flops. Each chain holds the flops of one clock only, so no chain needs a
lockup latch, and no chain ends on the first stage of a synchronizer. The
order changes with every layout, so test patterns must follow the chain
order file of the hand-off of the same run.

.. list-table:: Scan chains of run R1
   :header-rows: 1

   * - chains
     - clock
     - flops
   * - 0, 2, 3, 4, 6
     - ``clk``
     - 1476 each
   * - 1, 5
     - ``clk``
     - 1475 each
   * - 7
     - ``ring_clk``
     - 114
   * - all
     - 
     - 10,444

Shift runs at 25 MHz on both clocks, which is mode ``shift`` of the
constraints.

.. list-table:: Test ports
   :header-rows: 1

   * - port
     - clock
     - in shift
     - in functional mode
   * - ``scan_en``
     - 
     - 1
     - 0
   * - ``test_mode``
     - 
     - 1
     - 0
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - chain data
     - ``scan_in`` ignored, ``scan_out`` undefined
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - chain data
     - ``scan_in`` ignored, ``scan_out`` undefined
   * - ``clk``, ``ring_clk``
     - 
     - 25 MHz
     - 120 MHz, 25 MHz
   * - ``rst_n``, ``ring_rst_n``
     - 
     - held high
     - through the synchronizers

The functional inputs may take any value during shift. In shift the block
behaves as follows:

* Every clock gate (``sg13g2_slgcp_1``) takes ``scan_en`` on its test
  enable, so all of them are open while ``scan_en`` is high. With
  ``scan_en`` low they follow their functional enables.
* Every SRAM wrapper gates the memory enables with ``scan_en``, so no macro
  is read or written during shift and the contents survive it. With
  ``scan_en`` low the enables follow the logic, so a capture cycle can
  access a macro. The macros are in no chain.
* With ``test_mode`` high each reset synchronizer passes its port straight
  to the flops of its domain, and the reset views are cleared by the other
  domain's port as in functional mode. A reset pulled low during shift
  therefore clears chain flops, and both must be held high.

Sign-off times two modes: ``func``, with ``scan_en`` and ``test_mode`` held
at 0, and ``shift``, with both held at 1. Neither times a change of those
two inputs, nor capture with ``test_mode`` high and ``scan_en`` low. Only the
flow's own timing during placement and repair leaves them free, at the
``clk`` budget of 3.333 ns, which covers the scan enable tree and the reset
bypass. Scan capture between the two clocks was not covered by the design
review (section Not reached by the review).

The block provides no scan compression and no access to the SRAMs'
built-in self-test, whose inputs every wrapper ties to 0 (the Drogue-SPM
specification, section Memories). No ATPG patterns exist and no fault
coverage has been computed. What exists is the project's scan shift
simulation, which ``make signoff`` runs on the final netlist. It holds
``scan_en`` and ``test_mode`` high and both resets inactive, shifts a single
one, a pseudo-random pattern and its inverse through every chain while the
functional inputs toggle at random, and watches every macro enable. It is a
logic simulation without cell delays, and the SRAMs are replaced by models
that only watch their enables. On run R1 every chain came out at the
length of the order file with every bit as shifted in, and no memory enable
was high at any of 216,336 macro clock edges. Its self-test runs a netlist
with one chain a flop short and one macro enable driven by a chain flop, and
must see both.

Power
-----

The power figures are those of run R6 (release 1.3, commit f0bc5d9) at
the typical corner (1.2 V, 25 C), with the activity of the testbench's
workload run (``+test=workload``) annotated on every pin of the final
netlist over its sustained phase alone: 38.4 us (216,381 to 254,773 ns) of
three bands at full rate, the bin memories updated every frame and a batch
of 64 estimates each epoch, the requirements' peak load. The IR analysis
scales the currents by 1.25. Release 1.2 (run R3) read 133.7 mW at the same
load, and release 1.1 (run R2) 169.3 mW, 63.0 mW of it in the clock
network.

.. list-table:: Power of run R6 at the sustained load (mW)
   :header-rows: 1

   * - group
     - sustained
     - 1.25 times
   * - clock
     - 27.4
     - 34.2
   * - sequential
     - 57.6
     - 72.1
   * - combinational
     - 16.4
     - 20.5
   * - macros
     - 32.0
     - 40.0
   * - total
     - 133.4
     - 166.7

Of the total, 105.7 mW is internal power, 27.7 mW switching and 0.02 mW
leakage. The macros' power is the kit's typical Liberty view of each SRAM.

.. list-table:: Static IR drop of run R6 at the sustained load
   :header-rows: 1

   * - rail
     - sustained
     - 1.25 times
   * - ``VDD``
     - 11.61 mV (0.97%)
     - 14.52 mV
   * - ``VSS``
     - 12.52 mV (1.04%)
     - 15.65 mV
   * - limit
     - 19.2 mV (1.6%, the Drogue-SPM specification)
     - 24.0 mV (2%, the requirements)

The worst ``VSS`` point lies in the east part of the north band (x 1955
um), which holds the ingress, the window and FFT stage 0 (the Drogue-SPM
specification, section Floorplan), about 1.6 mm north of the supply pins,
and the worst ``VDD`` point at x 2264, y 1202 um beside the east column;
beside the supply pins the worst drop at 1.25 times the load is 6.15 mV on
``VDD`` and 8.40 mV on ``VSS``. At 1.25 times the load the worst current
density is 0.35 of 70% of the technology LEF's DC limit, on a ``VSS``
Metal1 rail. The worst strap, a ``VSS`` TopMetal1 strap just north of a
pin's plate, reaches 0.13, and no via exceeds 0.15. The report's drop map
of run R6 is ``runs/ir_drop_r6.png``. Run R3, on the 2656 x 1978 um
outline, dropped 13.26 mV (1.11%) on ``VSS`` at its 133.7 mW, run R2 17.0
mV (1.42%) at 169.3 mW, and release 1.0 (run R1), without the ``VSS``
pins' TopMetal1 plates, 21.3 mV (1.78%).

The block holds no decoupling cells; its free row space holds filler cells
only, and no dynamic drop has been analysed. The drop analysis is static,
with ideal supplies at the ten pins. The activity comes from a simulation
without cell delays, so glitch power is left out.

Hand-off views
--------------

The views are built by ``make handoff HANDOFF_RUN=NAME`` after ``make
signoff``, from the final results, the ECO stage's extraction and sign-off's
extraction of the same layout (``HANDOFF_SIGNOFF_SPEF``, by default
``build/signoff/drogue_spm/parasitics``), into ``build/handoff``
(``HANDOFF_DIR``). They are not committed. Each check must refuse a broken
copy of its view in a self-test: an abstract with a pin moved by 0.48 um or
without its Metal5 obstruction, a timing view as ``write_timing_model``
writes it, one with a setup arc 0.2 ns longer and one with a hold arc 2 ps
shorter, one whose latest rise at an output is 5 ps short at 100 fF, one
without the ``max_capacitance`` of ``rec_valid``, one with a bare 100 fF as
that of ``scan_out[5]`` (refused by the attribute check and again when
timed at 100 fF), a chain order without one flop or with a ``clk`` flop
listed in ``ring_clk``, constraints that source a helper or have ``clk``
0.5 ns faster, and a manifest of a folder without the GDS. Run R6 refused
all 14 copies.

The views described here were built by run R6 from the layout and sign-off
results of release 1.3 (commit f0bc5d9, on the 2656 by 1908 um outline),
with that commit's scripts. ``make handoff HANDOFF_RUN=R6`` ended with
``HANDOFF PASS`` after 21 minutes, of which the readings of flat timing at
the check's loads took 11. Release 1.2's own views, those of run R3, fail
the timing view check at every load but the constraints' 10 fF (below).
Release 1.1's views (run R2, commit 72cfd19), written without derates,
fail the timing view check at both corners. Release 1.0 (run R1, commit
b64938b) lacks the ``VSS`` pins' TopMetal1 plates.

.. list-table:: Views
   :header-rows: 1

   * - view
     - file
     - check, and its result on run R6 (release 1.3)
   * - layout
     - ``drogue_spm.gds``
     - Sign-off's DRC (the kit's main deck) and LVS passed. The extra decks
       were not run; the project's TopMetal2 script, which stands in for
       their slit rule Slt.c.TM2, passed on the 30 um supply pins. The
       rows' free space holds filler cells only, no decoupling cells
       (section Power). The layout has no metal or active fill, and the
       kit's density rules were not checked: the chip level fills the
       block's area and checks density.
   * - abstract
     - ``drogue_spm.lef``
     - Read back with the technology LEF and compared pin by pin with the
       layout: size, every pin's direction, use and shapes, five ``VDD``
       and five ``VSS`` shapes on TopMetal2, and an obstruction on every
       layer that the layout uses. Run R6 gave 252 pins (250 signal) on
       2656 by 1908 um, with obstructions on Metal1 to TopMetal2.
   * - timing views
     - ``drogue_spm_slow.lib``, ``drogue_spm_fast.lib``
     - Derived from flat timing of the layout as sign-off times it and
       compared with that timing port by port (below). On run R6 none of
       the 246 clocked ports read more slack than flat timing, at both
       corners, for setup and for hold, with the outputs at 10 fF and at
       the seven loads of the check from 0 to 100 fF. The inputs read within
       0.5 ps of flat timing and the outputs 2.0 to 5.8 ps less.
   * - netlist
     - ``drogue_spm.v``
     - The final netlist with the scan chains. The chain check and the scan
       shift simulation read it.
   * - chain order
     - ``drogue_spm_scan_chains.txt``
     - Traced in the layout database. Every flop's order and clock domain
       matched the netlist and the order stitched at placement (R6: 10,460
       flops, seven chains of 1,478 and one of 114).
   * - parasitics
     - ``drogue_spm_slow.spef``, ``drogue_spm_fast.spef``
     - The ECO stage's extraction, with capacitance at 1.12 and 0.88 times
       the kit's nominal rules. The constraints checks read it. The timing
       views follow sign-off's extraction.
   * - constraints
     - ``drogue_spm_MODE_CORNER.sdc`` for ``func`` and ``shift`` at
       ``slow`` and ``fast``
     - Written by ``write_sdc`` from the project constraints on the layout
       and free of Tcl and helper procedures. Each read back to the same
       worst slacks as the project constraints and to the same slack at
       every port (within 0.0 ps); on run R6, func at slow +0.348 ns setup
       and func at fast +0.064 ns hold on the ECO stage's extraction.
   * - IR report
     - ``drogue_spm_ir_report.txt``
     - Copied from the IR report of ``make signoff`` (section Power). The
       drop map that the report names stays beside the report and is not
       copied.
   * - manifest
     - ``drogue_spm_manifest.txt``
     - Gives the run name, the commit and state of the work tree that wrote
       the views, the layout database's SHA-256, and each view's size and
       SHA-256.

The abstract's obstructions cover every layer from Metal1 to TopMetal2 over
the whole occupied area (on run R2, x 0 to 2645.76 um at full height), so
the chip level cannot route over the block. The abstract carries no antenna
data, so antennas at the pins can only be checked on the flat layout.

The timing views hold one cell, ``drogue_spm``, in functional mode. Each
corner is written in a session of its own, with the standard cells and the
SRAMs at their own libraries for that corner: slow is 1.08 V and 125 C for
both, and fast is 1.32 V with the cells at -40 C and the SRAMs at -55 C, the
temperature at which the kit characterizes them. ``VDD`` and ``VSS`` are
supply pins. The views are written without the constraints' driving cells,
whose delay the chip level adds with its own drivers, but each input keeps
the slew that its ``sg13g2_buf_4`` gave in the layout.

The chip level may load each output with 0 to 100 fF, the wire and pins
that it drives outside the block. The upper end is ten times the
constraints' 10 fF and the largest load that these notes name. Of the 91
outputs, 79 are driven by an ``sg13g2_buf_1``, the scan outputs by an
``sg13g2_buf_4`` or ``sg13g2_buf_8``, and ``rec_data[63:60]`` by tie cells.
At 100 fF the views give a median output transition of 0.73 ns at slow and
up to 1.31 ns (``rec_valid``), so a larger load needs a buffer at the chip
level. The drivers' own limit in the Liberty (300 fF for ``sg13g2_buf_1``,
the net inside the block included) would allow transitions near 2 ns and is
not used as the bound. The timing views are derived and checked over this
range (below), and not beyond it.

Every output of both timing views declares the 100 fF limit as its
``max_capacitance``, written 100 fF above the pin's own ``capacitance``.
That capacitance stands for the net inside the block, and the timer counts
it in the load that it holds against the limit (a bare 100 fF would be
exceeded at ``scan_out[5]``, 352 fF at slow, with no load at all).
OpenSTA, reading the views of run R3-dev2 with the same load on every
output, reported no output over its limit at 100 fF and all 91 at 102 fF.
The views of runs R2, R3 and R3-dev carry no ``max_capacitance``.

OpenSTA's ``write_timing_model`` does not apply ``set_timing_derate``. It
moves the constraints' derates aside while it times the block and restores
them afterwards, and on the layout of run R2 it wrote the same model, byte
for byte, with the project's derate, with none, and with derates of 0.5 and
2.0. The views of release 1.1 were written that way and carried no OCV
derate.
Each view is therefore derived from flat timing of the layout as sign-off
times it: sign-off's extraction, the project constraints in ``func`` with
their 5% derate, and on-chip-variation analysis. The steps are:

#. Flat timing gives each port's setup and hold slack for each transition,
   with every output loaded with the constraints' 10 fF, and again with
   every output at each load from 0 to 100 fF in steps of 5 fF and at each
   load of the check below. The timer keeps a net's reduced model once it
   has timed it, and ``set_load`` does not reach that model, so the
   outputs' nets are read again after each load from a SPEF that holds them
   alone. At 10 fF this must repeat the first reading exactly.
#. ``write_timing_model`` writes the model from the same extraction, and the
   model is timed alone in a wrapper with the constraints resolved to
   numbers. A port delay that counts from a register clock pin takes that
   pin's derated arrival, late for ``-max`` and early for ``-min``, as flat
   timing reads it.
#. Each setup and hold arc is moved by the slack that the model reads beyond
   flat timing for the same port, transition and clock. ``rst_n`` and
   ``ring_rst_n`` reach recovery checks of both clocks and take their worse
   flat slack on both arcs.
#. Each output has two clock-to-output arcs, the latest for setup and the
   earliest for hold. The earliest carries ``sdf_cond : "early"``, because
   OpenSTA keeps only one of two timing groups that differ in their tables
   alone. The model's tables follow the driving cell alone and leave out
   the wire to the pin, so they do not grow with the load as flat timing
   does. Each table is therefore written again with a point at every 5 fF
   from 0 to 100 fF, placed at that load plus the pin's capacitance, which
   stands for the net inside the block and which the timer adds to the
   load. A point takes the model's value at the constraints' 10 fF, moved
   by the slack that the model reads there beyond flat timing at the
   point's own load. Beyond 100 fF the model's points follow, with their
   slope derated by 1.05 or 0.95 like that of the driving cell.
#. The insertion delays on ``clk`` and ``ring_clk`` are scaled by 0.95
   (earliest) and 1.05 (latest).

Each moved value is written 10 fs to the pessimistic side, above the
timer's single-precision rounding, and each clock-to-output point a further
4 ps. Flat timing of an output does not grow smoothly with its load, since
it steps wherever the timer's effective capacitance for the driving cell
changes course. It was read every 1 fF from 0 to 150 fF on run R3's
layout, the way the hand-off reads it, in a session of its own. At fast the arrival at ``rec_data[14]`` steps by 3.4 ps between 98
and 99 fF, where that effective capacitance jumps from 95.6 to 99.9 fF, and
at slow the readings of ``scan_out[5]`` jump by up to 1.6 ps from one
femtofarad to the next. A step can fall anywhere between two points of a
table, which then misses it by up to its full height. Drawn through the
1 fF readings at every 5 fF, the tables would have read up to 1.2 ps (slow)
and 2.3 ps (fast) more slack than flat timing at some whole femtofarad of
the range. The 4 ps cover the largest step seen.

The check times each view in the same wrapper and compares it with flat
timing at every clocked port, that is every port with a timing arc in the
view or a port delay in the constraints, apart from ``scan_en`` and
``test_mode``, which case analysis holds. For setup and for hold, at the
port and for each transition, the view must read no more slack than flat
timing (within the 1 fs of the slack files) and at most 50 ps less. It is
made with every output at the constraints' 10 fF and again at 0, 3, 27,
48, 74, 91 and 100 fF, all but the ends of the range between points of the
tables. The check also requires every output's ``max_capacitance``, and it
fails where the view's own session reads an output over that limit at a
load of the range. No two outputs share a net, so a mix of loads at the
chip level reads each output as the check does. ``make handoff-timing-check
HANDOFF_VIEWS=DIR`` runs the same check on the views of an earlier hand-off,
against the layout of ``HANDOFF_RESULTS``, and writes its tables to
``HANDOFF_DIR``. ``HANDOFF_CHECK_LOADS`` replaces the check's loads with
others, given in fF.

Release 1.2's check compared the views with the outputs at 10 and 50 fF
alone. With it, the views of release 1.1 failed at both corners and at
both loads. Of the 246 clocked ports, 242 read more slack than flat timing,
and ``rec_data[63:60]`` have no path. The largest differences are given
below, with the port. The resets read up to 0.962 ns more (``rst_n`` at
slow). Release 1.2's own views, derived on runs R2 and R3, read the same
differences at 50 fF as at 10 fF, the two loads that their tables were
fitted to. The rows of run R3-dev span every load of the present check.

.. list-table:: Timing views against flat timing (view minus flat timing,
   largest and smallest over the clocked ports and their transitions):
   release 1.1's views on run R2's layout, release 1.2's on run R2's and on
   run R3's with the outputs at 10 and 50 fF, and run R3-dev's on run R3's
   :header-rows: 1

   * - views
     - corner
     - setup
     - hold
   * - release 1.1
     - slow
     - +0.314 ns (``rec_ready``)
     - +0.260 ns (``scan_out[5]``)
   * - release 1.1
     - fast
     - +0.201 ns (``ring_in_valid``)
     - +0.095 ns (``ch_data[0]``)
   * - release 1.2, R2
     - slow
     - -5 to -23 fs
     - -10 to -20 fs
   * - release 1.2, R2
     - fast
     - -8 to -21 fs
     - -10 to -20 fs
   * - release 1.2, R3
     - slow
     - -9 to -21 fs
     - -9 to -21 fs
   * - release 1.2, R3
     - fast
     - -7 to -21 fs
     - -10 to -20 fs
   * - R3-dev
     - slow
     - -9 fs to -4.210 ps
     - -9 fs to -4.541 ps
   * - R3-dev
     - fast
     - -7 fs to -4.186 ps
     - -10 fs to -4.380 ps

With the outputs at the other loads of the check, release 1.2's views fail
on run R3's layout at every load and both corners, and those of run R3-dev
pass. The table gives the largest difference at each load, over the
outputs and their transitions. Release 1.2's views read up to 5.4 ps more
setup slack than flat timing at 100 fF at slow (``scan_out[2]``) and up to
3.0 ps more hold slack at fast (``scan_out[2]``). Run R3-dev's read 3.4 to
4.6 ps less at every output, nearly all of it the 4 ps margin. Read at
every whole femtofarad from 0 to 100 fF (``HANDOFF_CHECK_LOADS``, 36
minutes), they passed at all 101 loads at both corners, with the outputs
1.7 to 6.6 ps below flat timing. The least margin is that of
``scan_out[2]`` at 96 fF, hold at fast, just past a step of its flat
timing.

.. list-table:: Largest view minus flat timing at an output (ps), release
   1.2's views / run R3-dev's, on run R3's layout
   :header-rows: 1

   * - load
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - 0 fF
     - +0.07 / -4.01
     - +0.72 / -4.01
     - +0.19 / -4.01
     - +0.60 / -4.01
   * - 3 fF
     - +0.29 / -3.44
     - +0.52 / -3.92
     - +0.15 / -3.82
     - +0.50 / -3.97
   * - 10 fF
     - -0.01 / -4.01
     - -0.01 / -4.01
     - -0.01 / -4.01
     - -0.01 / -4.01
   * - 27 fF
     - +0.52 / -3.92
     - +1.03 / -3.84
     - +0.51 / -3.95
     - +0.03 / -3.97
   * - 48 fF
     - +0.25 / -3.76
     - +0.23 / -3.86
     - +0.04 / -3.98
     - +0.02 / -4.00
   * - 74 fF
     - +1.67 / -3.62
     - +0.81 / -3.95
     - +0.26 / -3.61
     - +0.80 / -3.98
   * - 91 fF
     - +4.19 / -3.94
     - +1.21 / -3.90
     - +0.45 / -3.99
     - +1.84 / -3.87
   * - 100 fF
     - +5.43 / -4.01
     - +1.46 / -4.01
     - +3.42 / -4.01
     - +2.99 / -4.01

Flat timing in the hand-off matches sign-off's timing of run R3. Its worst
slacks in ``func`` equal those of sign-off's report to the last digit, setup
+0.196288 ns (``rec_ready`` to ``u_consist.u_record_queue.data[3]``) and
hold +0.061114 ns at slow, and +2.473897 ns and +0.054272 ns at fast; on
run R2 they were +0.009895 ns (``ch_data[20]``), +0.056047 ns, +2.411589 ns
and +0.054191 ns. On run R2 each of the 87 outputs read sign-off's slack
within 0.01 ps, which was not read again on R3. Sign-off lists each
endpoint with its worst path, so an input appears there only where it
starts that path. No input read more slack than the least that sign-off
lists for it (within 0.01 ps), and all but one input in setup and up to
seven in hold read the same slack at each corner.

The chip level must allow for the following:

* Each check arc holds one value, for the input slew that the
  ``sg13g2_buf_4`` gives in the layout.
* From 0 to 100 fF the clock-to-output arcs read less slack than flat
  timing on run R3-dev, 3.4 to 4.6 ps at the loads of the check and 1.7 to
  6.6 ps at every whole femtofarad, most of it the 4 ps margin for the
  timer's steps. Beyond 100 fF they follow the model's derated slope and
  were not compared with flat timing.
* The resets are bounded only by ``set_max_delay`` with the clock latency
  ignored (section Clocks, resets and budgets), so their recovery arcs hold
  the path and the recovery time without the insertion delay (+0.529 ns at
  slow, where the model gave -2.081 ns to ``clk``). They are exact with the
  standalone constraints, and pessimistic by the insertion delay where the
  chip level times the resets against a propagated clock.
* The views contain the block's derate. A chip-level derate on the block's
  instance counts it twice.
* The least setup slack at a port is ``rec_ready``'s, +0.196 ns at slow in
  release 1.2, in the views as in flat timing, so the chip must deliver it
  within its budget with no more than that to spare. ``ch_data`` keeps
  +1.016 ns (release 1.1: +0.010 ns within its 4.2 ns budget).

The chain order file begins with two comment lines. Each chain then has a
header line, ``chain N scan_in[N] scan_out[N] length L``, followed by one
line a flop in shift order, the first taking
``scan_in`` and the last driving ``scan_out``. A flop line gives the
instance name as in the netlist and its clock domain, ``clk`` or
``ring_clk``::

   chain 7 scan_in[7] scan_out[7] length 114
     u_ring.ring_out_data\[7\]$_DFF_PN0_ ring_clk
     u_ring.ring_out_data\[3\]$_DFF_PN0_ ring_clk

In the standalone constraints every port delay names as its reference pin
the clock pin of a register of the hand-off netlist, the one nearest the
mean arrival of its clock at that corner, so each corner has a file of its
own. The header gives the mode, the corner and the generator.

.. list-table:: Worst slacks with the standalone constraints, run R3 (ns)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - ``func``
     - slow
     - +0.196
     - +0.061
   * - ``func``
     - fast
     - +2.513
     - +0.058
   * - ``shift``
     - slow
     - +3.998
     - +0.208
   * - ``shift``
     - fast
     - +6.682
     - +0.058

These are read with the hand-off parasitics, the ECO stage's extraction.
Sign-off, on its own extraction of the same layout, read +0.196 ns setup
and +0.061 ns hold in ``func`` at slow, and +2.474 ns and +0.054 ns at
fast. The difference at fast (39 ps of setup, 4 ps of hold; on run R2 40
and 3 ps) has not been traced. It does not reach the timing views, which follow sign-off's
extraction.
